// Fit decision and result

module tof_decision #(
    parameter int NUM_LANES = 2
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,

    // thresholds
    input  logic [15:0]                    chi2_max,
    input  logic [11:0]                    slope_min,
    input  logic [11:0]                    slope_max,
    input  logic [9:0]                     t0_min,
    input  logic [9:0]                     t0_max,
    input  logic                           t0_outside,

    // candidate of one operand bank
    input  logic                           info_load,
    input  logic                           info_bank,
    input  logic [3:0]                     info_tag,
    input  logic [5:0]                     info_road,
    input  logic [11:0]                    info_ref,
    input  logic                           info_fitted,

    // best combination of each lane
    input  logic [NUM_LANES-1:0]           keep_done,
    input  logic [NUM_LANES-1:0]           keep_bank,
    input  logic [NUM_LANES-1:0]           keep_valid,
    input  logic [NUM_LANES-1:0][15:0]     keep_chi2,
    input  logic [NUM_LANES-1:0][6:0]      keep_index,
    input  logic [NUM_LANES-1:0][11:0]     keep_slope,
    input  logic [NUM_LANES-1:0][11:0]     keep_icpt,

    // result
    output logic                           res_valid,
    output logic [31:0]                    res_data
);

    logic decision_clk;
    logic decision_busy;

    logic [1:0][3:0]  info_tag_q;
    logic [1:0][5:0]  info_road_q;
    logic [1:0][11:0] info_ref_q;
    logic [1:0]       info_fitted_q;

    logic             merge_valid_q;
    logic             merge_found_q;
    logic             merge_fitted_q;
    logic [15:0]      merge_chi2_q;
    logic [11:0]      merge_slope_q;
    logic [11:0]      merge_icpt_q;
    logic [3:0]       merge_tag_q;
    logic [5:0]       merge_road_q;
    logic [11:0]      merge_ref_q;

    logic             check_valid_q;
    logic             check_fitted_q;
    logic             check_accept_q;
    logic [9:0]       check_slope_q;
    logic [11:0]      check_icpt_q;
    logic [18:0]      check_prod_q;
    logic [3:0]       check_tag_q;
    logic [5:0]       check_road_q;

    logic             res_valid_q;
    logic [31:0]      res_data_q;

    // Gate the decision clock
    assign decision_busy = info_load | keep_done[0] | merge_valid_q | check_valid_q | res_valid_q;

    tof_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (decision_busy),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    // Hold the candidate of each bank
    always_ff @(posedge decision_clk) begin
        if (info_load) begin
            info_tag_q[info_bank] <= info_tag;
            info_road_q[info_bank] <= info_road;
            info_ref_q[info_bank] <= info_ref;
            info_fitted_q[info_bank] <= info_fitted;
        end
    end

    // Merge the lanes, lowest chi-square then lowest index
    logic        best_found;
    logic [15:0] best_chi2;
    logic [6:0]  best_index;
    logic [11:0] best_slope;
    logic [11:0] best_icpt;

    always_comb begin
        best_found = 1'b0;
        best_chi2 = '0;
        best_index = '0;
        best_slope = '0;
        best_icpt = '0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (keep_valid[lane] && (!best_found || {keep_chi2[lane], keep_index[lane]} < {best_chi2, best_index})) begin
                best_found = 1'b1;
                best_chi2 = keep_chi2[lane];
                best_index = keep_index[lane];
                best_slope = keep_slope[lane];
                best_icpt = keep_icpt[lane];
            end
        end
    end

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid_q <= 1'b0;
        end else begin
            merge_valid_q <= keep_done[0];
        end
    end

    always_ff @(posedge decision_clk) begin
        if (keep_done[0]) begin
            merge_found_q <= best_found;
            merge_chi2_q <= best_chi2;
            merge_slope_q <= best_slope;
            merge_icpt_q <= best_icpt;
            merge_tag_q <= info_tag_q[keep_bank[0]];
            merge_road_q <= info_road_q[keep_bank[0]];
            merge_ref_q <= info_ref_q[keep_bank[0]];
            merge_fitted_q <= info_fitted_q[keep_bank[0]];
        end
    end

    // Check the window and threshold, multiply for t0
    logic signed [24:0] ref_prod;
    logic               slope_inside;
    logic [9:0]         slope_limited;

    assign ref_prod = $signed(merge_slope_q) * $signed({1'b0, merge_ref_q});
    assign slope_inside = ($signed(merge_slope_q) >= $signed(slope_min)) && ($signed(merge_slope_q) <= $signed(slope_max));

    always_comb begin
        if ($signed(merge_slope_q) > 12'sd511) begin
            slope_limited = 10'h1FF;
        end else if ($signed(merge_slope_q) < -12'sd512) begin
            slope_limited = 10'h200;
        end else begin
            slope_limited = merge_slope_q[9:0];
        end
    end

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid_q <= 1'b0;
        end else begin
            check_valid_q <= merge_valid_q;
        end
    end

    always_ff @(posedge decision_clk) begin
        if (merge_valid_q) begin
            check_fitted_q <= merge_fitted_q & merge_found_q;
            check_accept_q <= merge_fitted_q & merge_found_q & slope_inside & (merge_chi2_q <= chi2_max);
            check_slope_q <= slope_limited;
            check_icpt_q <= merge_icpt_q;
            check_prod_q <= ref_prod[24:6];
            check_tag_q <= merge_tag_q;
            check_road_q <= merge_road_q;
        end
    end

    // Form t0 and the result word
    logic [18:0] t0_value;
    logic [9:0]  t0_limited;
    logic        t0_inside;
    logic        t0_pass;

    assign t0_value = {{7{check_icpt_q[11]}}, check_icpt_q} - check_prod_q;

    always_comb begin
        if ($signed(t0_value) > 19'sd511) begin
            t0_limited = 10'h1FF;
        end else if ($signed(t0_value) < -19'sd512) begin
            t0_limited = 10'h200;
        end else begin
            t0_limited = t0_value[9:0];
        end
    end

    // Accept only a t0 inside the window, compared after the limit
    assign t0_inside = ($signed(t0_limited) >= $signed(t0_min)) && ($signed(t0_limited) <= $signed(t0_max));

    // Invert the window for out-of-time triggers
    assign t0_pass = t0_inside ^ t0_outside;

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid_q <= 1'b0;
            res_data_q <= '0;
        end else begin
            res_valid_q <= check_valid_q;
            if (check_valid_q) begin
                res_data_q[31] <= check_accept_q & t0_pass;
                res_data_q[30] <= check_fitted_q;
                res_data_q[29:26] <= check_tag_q;
                res_data_q[25:20] <= check_road_q;
                res_data_q[19:10] <= check_fitted_q ? check_slope_q : 10'd0;
                res_data_q[9:0] <= check_fitted_q ? t0_limited : 10'd0;
            end
        end
    end

    // Check that the lanes finish a candidate together
    assert property (@(posedge clk) disable iff (!rst_n) keep_done == {NUM_LANES{keep_done[0]}});
    assert property (@(posedge clk) disable iff (!rst_n) !keep_done[0] || keep_bank == {NUM_LANES{keep_bank[0]}});

    assign res_valid = res_valid_q;
    assign res_data = res_data_q;

endmodule
