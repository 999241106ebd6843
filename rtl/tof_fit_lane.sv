// Fit lane

module tof_fit_lane (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // combination from the hit-select muxes
    input  logic             in_valid,
    input  logic             in_first,
    input  logic             in_last,
    input  logic             in_bank,
    input  logic [6:0]       in_index,
    input  logic [3:0][24:0] in_slope_prod,
    input  logic [3:0][24:0] in_icpt_prod,
    input  logic [3:0][12:0] in_time,

    // constants of one operand bank
    input  logic             const_load,
    input  logic             const_bank,
    input  logic [3:0][9:0]  const_abscissa,
    input  logic [3:0][2:0]  const_weight,

    // best combination of the candidate
    output logic             keep_done,
    output logic             keep_bank,
    output logic             keep_valid,
    output logic [15:0]      keep_chi2,
    output logic [6:0]       keep_index,
    output logic [11:0]      keep_slope,
    output logic [11:0]      keep_icpt
);

    logic lane_clk;
    logic lane_busy;

    logic [1:0][3:0][9:0] const_abscissa_q;
    logic [1:0][3:0][2:0] const_weight_q;

    logic             op_valid_q;
    logic             op_first_q;
    logic             op_last_q;
    logic             op_bank_q;
    logic [6:0]       op_index_q;
    logic [3:0][24:0] op_slope_prod_q;
    logic [3:0][24:0] op_icpt_prod_q;
    logic [3:0][12:0] op_time_q;

    logic             sum_valid_q;
    logic             sum_first_q;
    logic             sum_last_q;
    logic             sum_bank_q;
    logic [6:0]       sum_index_q;
    logic [26:0]      sum_slope_q;
    logic [26:0]      sum_icpt_q;
    logic [3:0][12:0] sum_time_q;

    logic             round_valid_q;
    logic             round_first_q;
    logic             round_last_q;
    logic             round_bank_q;
    logic [6:0]       round_index_q;
    logic [11:0]      round_slope_q;
    logic [11:0]      round_icpt_q;
    logic [3:0][12:0] round_time_q;

    logic             mult_valid_q;
    logic             mult_first_q;
    logic             mult_last_q;
    logic             mult_bank_q;
    logic [6:0]       mult_index_q;
    logic [11:0]      mult_slope_q;
    logic [11:0]      mult_icpt_q;
    logic [3:0][15:0] mult_offset_q;
    logic [3:0][13:0] mult_diff_q;

    logic             resid_valid_q;
    logic             resid_first_q;
    logic             resid_last_q;
    logic             resid_bank_q;
    logic [6:0]       resid_index_q;
    logic [11:0]      resid_slope_q;
    logic [11:0]      resid_icpt_q;
    logic [3:0][11:0] resid_magnitude_q;

    logic             square_valid_q;
    logic             square_first_q;
    logic             square_last_q;
    logic             square_bank_q;
    logic [6:0]       square_index_q;
    logic [11:0]      square_slope_q;
    logic [11:0]      square_icpt_q;
    logic [3:0][23:0] square_value_q;

    logic             chi2_valid_q;
    logic             chi2_first_q;
    logic             chi2_last_q;
    logic             chi2_bank_q;
    logic [6:0]       chi2_index_q;
    logic [11:0]      chi2_slope_q;
    logic [11:0]      chi2_icpt_q;
    logic [15:0]      chi2_value_q;

    logic             keep_done_q;
    logic             keep_bank_q;
    logic             keep_valid_q;
    logic [15:0]      keep_chi2_q;
    logic [6:0]       keep_index_q;
    logic [11:0]      keep_slope_q;
    logic [11:0]      keep_icpt_q;

    // Gate the lane clock
    assign lane_busy = in_valid | in_first | in_last | const_load
                     | op_valid_q | op_first_q | op_last_q
                     | sum_valid_q | sum_first_q | sum_last_q
                     | round_valid_q | round_first_q | round_last_q
                     | mult_valid_q | mult_first_q | mult_last_q
                     | resid_valid_q | resid_first_q | resid_last_q
                     | square_valid_q | square_first_q | square_last_q
                     | chi2_valid_q | chi2_first_q | chi2_last_q
                     | keep_done_q;

    tof_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Load bank constants
    always_ff @(posedge lane_clk) begin
        if (const_load) begin
            const_abscissa_q[const_bank] <= const_abscissa;
            const_weight_q[const_bank] <= const_weight;
        end
    end

    // Register the operands at the west end
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid_q <= 1'b0;
            op_first_q <= 1'b0;
            op_last_q <= 1'b0;
            op_bank_q <= 1'b0;
        end else begin
            op_valid_q <= in_valid;
            op_first_q <= in_first;
            op_last_q <= in_last;
            op_bank_q <= in_bank;
        end
    end

    always_ff @(posedge lane_clk) begin
        op_index_q <= in_index;
        op_slope_prod_q <= in_slope_prod;
        op_icpt_prod_q <= in_icpt_prod;
        op_time_q <= in_time;
    end

    // Sum the products
    logic [26:0] slope_total;
    logic [26:0] icpt_total;

    always_comb begin
        slope_total = '0;
        icpt_total = '0;
        for (int station = 0; station < 4; station++) begin
            slope_total = slope_total + {{2{op_slope_prod_q[station][24]}}, op_slope_prod_q[station]};
            icpt_total = icpt_total + {{2{op_icpt_prod_q[station][24]}}, op_icpt_prod_q[station]};
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid_q <= 1'b0;
            sum_first_q <= 1'b0;
            sum_last_q <= 1'b0;
            sum_bank_q <= 1'b0;
        end else begin
            sum_valid_q <= op_valid_q;
            sum_first_q <= op_first_q;
            sum_last_q <= op_last_q;
            sum_bank_q <= op_bank_q;
        end
    end

    always_ff @(posedge lane_clk) begin
        sum_index_q <= op_index_q;
        sum_slope_q <= slope_total;
        sum_icpt_q <= icpt_total;
        sum_time_q <= op_time_q;
    end

    // Round slope and intercept
    function automatic logic [11:0] round_sum(input logic [26:0] total);
        logic [27:0] biased;
        logic [16:0] quotient;

        // Round half away from zero by biasing negative sums one less
        biased = {total[26], total} + 28'd1024 - {27'd0, total[26]};
        quotient = biased[27:11];

        // Saturate to 12 bits
        if (!quotient[16] && quotient[15:11] != 5'h00) begin
            return 12'h7FF;
        end
        if (quotient[16] && quotient[15:11] != 5'h1F) begin
            return 12'h800;
        end
        return quotient[11:0];
    endfunction

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid_q <= 1'b0;
            round_first_q <= 1'b0;
            round_last_q <= 1'b0;
            round_bank_q <= 1'b0;
        end else begin
            round_valid_q <= sum_valid_q;
            round_first_q <= sum_first_q;
            round_last_q <= sum_last_q;
            round_bank_q <= sum_bank_q;
        end
    end

    always_ff @(posedge lane_clk) begin
        round_index_q <= sum_index_q;
        round_slope_q <= round_sum(sum_slope_q);
        round_icpt_q <= round_sum(sum_icpt_q);
        round_time_q <= sum_time_q;
    end

    // Multiply the slope by the abscissas
    logic [3:0][15:0] offset_next;
    logic [3:0][13:0] diff_next;

    always_comb begin
        for (int station = 0; station < 4; station++) begin
            logic signed [21:0] offset;

            offset = $signed(round_slope_q) * $signed(const_abscissa_q[round_bank_q][station]);
            offset_next[station] = offset[21:6];
            diff_next[station] = {round_time_q[station][12], round_time_q[station]}
                               - {{2{round_icpt_q[11]}}, round_icpt_q};
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            mult_valid_q <= 1'b0;
            mult_first_q <= 1'b0;
            mult_last_q <= 1'b0;
            mult_bank_q <= 1'b0;
        end else begin
            mult_valid_q <= round_valid_q;
            mult_first_q <= round_first_q;
            mult_last_q <= round_last_q;
            mult_bank_q <= round_bank_q;
        end
    end

    always_ff @(posedge lane_clk) begin
        mult_index_q <= round_index_q;
        mult_slope_q <= round_slope_q;
        mult_icpt_q <= round_icpt_q;
        mult_offset_q <= offset_next;
        mult_diff_q <= diff_next;
    end

    // Form the residual magnitudes
    logic [3:0][11:0] magnitude_next;

    // Limit the magnitude to 4095, because any residual of 4096 or more saturates the chi-square at every weight
    always_comb begin
        for (int station = 0; station < 4; station++) begin
            logic [15:0] error;
            logic [15:0] magnitude;

            error = {{2{mult_diff_q[station][13]}}, mult_diff_q[station]} - mult_offset_q[station];
            magnitude = error[15] ? (~error + 16'd1) : error;
            magnitude_next[station] = (magnitude[15:12] != 4'd0) ? 12'hFFF : magnitude[11:0];
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            resid_valid_q <= 1'b0;
            resid_first_q <= 1'b0;
            resid_last_q <= 1'b0;
            resid_bank_q <= 1'b0;
        end else begin
            resid_valid_q <= mult_valid_q;
            resid_first_q <= mult_first_q;
            resid_last_q <= mult_last_q;
            resid_bank_q <= mult_bank_q;
        end
    end

    always_ff @(posedge lane_clk) begin
        resid_index_q <= mult_index_q;
        resid_slope_q <= mult_slope_q;
        resid_icpt_q <= mult_icpt_q;
        resid_magnitude_q <= magnitude_next;
    end

    // Square the residuals
    logic [3:0][23:0] square_next;

    always_comb begin
        for (int station = 0; station < 4; station++) begin
            square_next[station] = resid_magnitude_q[station] * resid_magnitude_q[station];
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid_q <= 1'b0;
            square_first_q <= 1'b0;
            square_last_q <= 1'b0;
            square_bank_q <= 1'b0;
        end else begin
            square_valid_q <= resid_valid_q;
            square_first_q <= resid_first_q;
            square_last_q <= resid_last_q;
            square_bank_q <= resid_bank_q;
        end
    end

    always_ff @(posedge lane_clk) begin
        square_index_q <= resid_index_q;
        square_slope_q <= resid_slope_q;
        square_icpt_q <= resid_icpt_q;
        square_value_q <= square_next;
    end

    // Sum the weighted squares
    logic [3:0][15:0] term;
    logic [17:0]      term_total;
    logic [15:0]      chi2_next;

    always_comb begin
        term_total = '0;
        for (int station = 0; station < 4; station++) begin
            logic [23:0] shifted;

            // Shift by the weight and saturate each term
            shifted = square_value_q[station] >> const_weight_q[square_bank_q][station];
            term[station] = (shifted[23:16] != 8'd0) ? 16'hFFFF : shifted[15:0];
            term_total = term_total + {2'b00, term[station]};
        end
        chi2_next = (term_total[17:16] != 2'b00) ? 16'hFFFF : term_total[15:0];
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            chi2_valid_q <= 1'b0;
            chi2_first_q <= 1'b0;
            chi2_last_q <= 1'b0;
            chi2_bank_q <= 1'b0;
        end else begin
            chi2_valid_q <= square_valid_q;
            chi2_first_q <= square_first_q;
            chi2_last_q <= square_last_q;
            chi2_bank_q <= square_bank_q;
        end
    end

    always_ff @(posedge lane_clk) begin
        chi2_index_q <= square_index_q;
        chi2_slope_q <= square_slope_q;
        chi2_icpt_q <= square_icpt_q;
        chi2_value_q <= chi2_next;
    end

    // Keep the best combination
    logic keep_take;

    // Take a strictly lower chi-square only, so the lower index wins a tie inside the lane
    assign keep_take = chi2_valid_q & (chi2_first_q | ~keep_valid_q | (chi2_value_q < keep_chi2_q));

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_done_q <= 1'b0;
            keep_bank_q <= 1'b0;
            keep_valid_q <= 1'b0;
        end else begin
            keep_done_q <= chi2_last_q;
            if (chi2_first_q) begin
                keep_bank_q <= chi2_bank_q;
                keep_valid_q <= chi2_valid_q;
            end else if (chi2_valid_q) begin
                keep_valid_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge lane_clk) begin
        if (keep_take) begin
            keep_chi2_q <= chi2_value_q;
            keep_index_q <= chi2_index_q;
            keep_slope_q <= chi2_slope_q;
            keep_icpt_q <= chi2_icpt_q;
        end
    end

    assign keep_done = keep_done_q;
    assign keep_bank = keep_bank_q;
    assign keep_valid = keep_valid_q;
    assign keep_chi2 = keep_chi2_q;
    assign keep_index = keep_index_q;
    assign keep_slope = keep_slope_q;
    assign keep_icpt = keep_icpt_q;

endmodule
