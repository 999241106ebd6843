// Gather

module tof_gather #(
    parameter int NUM_LANES = 2
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,

    // candidates
    input  logic                            cand_valid,
    input  logic [15:0]                     cand_data,
    output logic                            cand_ready,
    output logic                            cand_accept,
    output logic [2:0]                      queue_count,

    // control
    input  logic                            hold_candidates,
    input  logic                            clear_start,
    input  logic                            clearing,
    input  logic [13:0]                     cycle_count,
    input  logic [5:0]                      age_limit,

    // station memories
    input  logic [3:0]                      hit_wr_en,
    input  logic [3:0][8:0]                 hit_wr_addr,
    input  logic [3:0][31:0]                hit_wr_data,
    input  logic [3:0][31:0]                st_rdata,
    output logic                            read_en,
    output logic [8:0]                      read_addr,
    input  logic [3:0]                      scrub_due,
    output logic                            scrub_grant,

    // road table
    output logic                            rt_req,
    output logic [7:0]                      rt_addr,
    input  logic [63:0]                     rt_rdata,

    // combinations to the lanes
    output logic [NUM_LANES-1:0]            lane_valid,
    output logic                            lane_first,
    output logic                            lane_last,
    output logic                            lane_bank,
    output logic [NUM_LANES-1:0][6:0]       lane_index,
    output logic [NUM_LANES-1:0][3:0][24:0] lane_slope_prod,
    output logic [NUM_LANES-1:0][3:0][24:0] lane_icpt_prod,
    output logic [NUM_LANES-1:0][3:0][12:0] lane_time,

    // lane constants of one bank
    output logic                            const_load,
    output logic                            const_bank,
    output logic [3:0][9:0]                 const_abscissa,
    output logic [3:0][2:0]                 const_weight,

    // candidate of one bank, to the decision
    output logic                            info_load,
    output logic                            info_bank,
    output logic [3:0]                      info_tag,
    output logic [5:0]                      info_road,
    output logic [11:0]                     info_ref,
    output logic                            info_fitted
);

    // Hold a bank for six cycles after its last issue before it is filled again. The lanes
    // read its constants up to the weighted sum and the decision reads its candidate at the
    // merge, and a new fill reaches both two cycles after it starts.
    localparam logic [2:0] DRAIN_CYCLES = 3'd6;

    logic gather_clk;
    logic gather_busy;

    // Acceptance and window reads on the free-running clock

    logic       cand_ready_q;
    logic       accept_q;
    logic       read_active_q;
    logic [1:0] read_offset_q;
    logic [1:0] read_group_q;
    logic [3:0] read_tag_q;
    logic [5:0] read_road_q;
    logic [6:0] read_wait_q;
    logic [6:0] offer_wait_q;
    logic [2:0] visit_q;

    logic       accept;
    logic       read_first;
    logic       read_last;
    logic       reads_ending;
    logic [3:0] slot_tag;
    logic [6:0] slot_group;
    logic       slot_exists;
    logic       ready_next;
    logic [7:0] read_need;
    logic [7:0] read_min_age;

    logic [2:0] count;

    assign accept = cand_valid & cand_ready_q;

    // Step through offsets 0 to 2 and groups 2r-1 to 2r+1
    assign read_first = read_active_q && (read_offset_q == 2'd0) && (read_group_q == 2'd0);
    assign read_last = read_active_q && (read_offset_q == 2'd2) && (read_group_q == 2'd2);
    assign reads_ending = !read_active_q || ((read_offset_q == 2'd2) && (read_group_q != 2'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active_q <= 1'b0;
            read_offset_q <= '0;
            read_group_q <= '0;
        end else if (accept) begin
            read_active_q <= 1'b1;
            read_offset_q <= '0;
            read_group_q <= '0;
        end else if (read_active_q) begin
            if (read_last) begin
                read_active_q <= 1'b0;
            end
            if (read_group_q == 2'd2) begin
                read_group_q <= '0;
                read_offset_q <= read_offset_q + 2'd1;
            end else begin
                read_group_q <= read_group_q + 2'd1;
            end
        end
    end

    // Count the cycles since the candidate at the port was first offered
    // The count leaves reset full, so a candidate held across a core reset
    // gets no hit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_wait_q <= 7'd127;
        end else if (!cand_valid || accept) begin
            offer_wait_q <= '0;
        end else if (offer_wait_q != 7'd127) begin
            offer_wait_q <= offer_wait_q + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            read_tag_q <= cand_data[3:0];
            read_road_q <= cand_data[9:4];
            read_wait_q <= offer_wait_q;
        end
    end

    // Address the window word
    assign slot_tag = read_tag_q + {2'd0, read_offset_q};
    assign slot_group = {read_road_q, 1'b0} + {5'd0, read_group_q} - 7'd1;
    assign slot_exists = (read_road_q != 6'd0) || (read_group_q != 2'd0);
    assign read_en = read_active_q && slot_exists;
    assign read_addr = {slot_tag[1:0], slot_group};

    // Take only words written up to nine cycles after the first offer
    // Read j is at a + 2 + j, so such a word is at least wait + j - 7 old.
    assign read_need = {1'b0, read_wait_q} + 8'(read_offset_q) * 8'd3 + 8'(read_group_q);
    assign read_min_age = (read_need > 8'd7) ? read_need - 8'd7 : 8'd0;

    // Grant a scrub visit when port B is free for its read and its rewrite three cycles later
    assign scrub_grant = (|scrub_due) && !read_active_q && !cand_ready_q && (visit_q == 3'd0) && !clearing;

    // Offer cand_ready only when the reads of an accepted candidate cannot meet a visit or a clear
    assign ready_next = !accept && reads_ending && (count != 3'd4)
                      && !hold_candidates && !clear_start && !clearing
                      && !(|scrub_due) && !scrub_grant && !visit_q[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_ready_q <= 1'b0;
            accept_q <= 1'b0;
            visit_q <= '0;
        end else begin
            cand_ready_q <= ready_next;
            accept_q <= accept;
            visit_q <= {visit_q[1:0], scrub_grant};
        end
    end

    assign cand_ready = cand_ready_q;
    assign cand_accept = accept_q;
    assign queue_count = count;

    // Read pipeline, hit check and selection

    logic       pin_active_q;
    logic       pin_read_q;
    logic       pin_first_q;
    logic       pin_last_q;
    logic [8:0] pin_addr_q;
    logic [3:0] pin_tag_q;
    logic [1:0] pin_offset_q;
    logic [7:0] pin_min_age_q;

    logic       out_active_q;
    logic       out_read_q;
    logic       out_first_q;
    logic       out_last_q;
    logic [3:0] out_tag_q;
    logic [1:0] out_offset_q;
    logic [7:0] out_min_age_q;

    logic       data_active_q;
    logic       data_read_q;
    logic       data_first_q;
    logic       data_last_q;
    logic [3:0] data_tag_q;
    logic [1:0] data_offset_q;
    logic [7:0] data_min_age_q;

    logic       check_active_q;
    logic       check_first_q;
    logic       check_last_q;

    always_ff @(posedge gather_clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_active_q <= 1'b0;
            pin_read_q <= 1'b0;
            pin_first_q <= 1'b0;
            pin_last_q <= 1'b0;
            out_active_q <= 1'b0;
            out_read_q <= 1'b0;
            out_first_q <= 1'b0;
            out_last_q <= 1'b0;
            data_active_q <= 1'b0;
            data_read_q <= 1'b0;
            data_first_q <= 1'b0;
            data_last_q <= 1'b0;
            check_active_q <= 1'b0;
            check_first_q <= 1'b0;
            check_last_q <= 1'b0;
        end else begin
            pin_active_q <= read_active_q;
            pin_read_q <= read_en;
            pin_first_q <= read_first;
            pin_last_q <= read_last;
            out_active_q <= pin_active_q;
            out_read_q <= pin_read_q;
            out_first_q <= pin_first_q;
            out_last_q <= pin_last_q;
            data_active_q <= out_active_q;
            data_read_q <= out_read_q;
            data_first_q <= out_first_q;
            data_last_q <= out_last_q;
            check_active_q <= data_active_q;
            check_first_q <= data_first_q;
            check_last_q <= data_last_q;
        end
    end

    always_ff @(posedge gather_clk) begin
        pin_addr_q <= read_addr;
        pin_tag_q <= slot_tag;
        pin_offset_q <= read_offset_q;
        pin_min_age_q <= read_min_age;
        out_tag_q <= pin_tag_q;
        out_offset_q <= pin_offset_q;
        out_min_age_q <= pin_min_age_q;
        data_tag_q <= out_tag_q;
        data_offset_q <= out_offset_q;
        data_min_age_q <= out_min_age_q;
    end

    logic [3:0][1:0]       list_count;
    logic [3:0][2:0][10:0] list_time;

    for (genvar station = 0; station < 4; station++) begin : g_station
        tof_gather_station u_station (
            .clk          (gather_clk),
            .rst_n        (rst_n),
            .cycle_count  (cycle_count),
            .age_limit    (age_limit),
            .hit_wr_en    (hit_wr_en[station]),
            .hit_wr_addr  (hit_wr_addr[station]),
            .hit_wr_data  (hit_wr_data[station]),
            .pin_read     (pin_read_q),
            .pin_addr     (pin_addr_q),
            .st_rdata     (st_rdata[station]),
            .data_read    (data_read_q),
            .data_tag     (data_tag_q),
            .data_offset  (data_offset_q),
            .data_min_age (data_min_age_q),
            .check_active (check_active_q),
            .check_first  (check_first_q),
            .list_count   (list_count[station]),
            .list_time    (list_time[station])
        );
    end

    // Candidate queue

    logic                  queue_pop;
    logic                  head_valid;
    logic                  head_ready;
    logic [3:0]            head_tag;
    logic [5:0]            head_road;
    logic [3:0][1:0]       head_count;
    logic [3:0][2:0][10:0] head_time;
    logic                  next_valid;
    logic [5:0]            next_road;

    tof_cand_queue u_queue (
        .clk        (gather_clk),
        .rst_n      (rst_n),
        .alloc      (read_first),
        .alloc_tag  (read_tag_q),
        .alloc_road (read_road_q),
        .push       (check_active_q && check_last_q),
        .push_count (list_count),
        .push_time  (list_time),
        .pop        (queue_pop),
        .head_valid (head_valid),
        .head_ready (head_ready),
        .head_tag   (head_tag),
        .head_road  (head_road),
        .head_count (head_count),
        .head_time  (head_time),
        .next_valid (next_valid),
        .next_road  (next_road),
        .count      (count)
    );

    // Road words of the next candidate to fill

    logic             road_valid_q;
    logic             road_next_q;
    logic             rt_req_q;
    logic [7:0]       rt_addr_q;
    logic             return1_valid_q;
    logic [1:0]       return1_station_q;
    logic             return2_valid_q;
    logic [1:0]       return2_station_q;

    logic [3:0][11:0] road_delay_q;
    logic [3:0][11:0] road_slope_q;
    logic [3:0][11:0] road_icpt_q;
    logic [3:0][9:0]  road_abscissa_q;
    logic [3:0][2:0]  road_weight_q;
    logic [11:0]      road_ref_q;

    logic             fill_start;
    logic             target_valid;
    logic [5:0]       target_road;
    logic             fetch_start;

    // Fetch for the entry after the head while the head is being filled
    assign target_valid = road_next_q ? next_valid : head_valid;
    assign target_road = road_next_q ? next_road : head_road;
    assign fetch_start = target_valid && !road_valid_q && !rt_req_q && !return1_valid_q && !return2_valid_q;

    // Drive the road table pins from flops that the reset clears at a clock edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rt_req_q <= 1'b0;
            rt_addr_q <= '0;
        end else if (fetch_start) begin
            rt_req_q <= 1'b1;
            rt_addr_q <= {target_road, 2'd0};
        end else if (rt_req_q && rt_addr_q[1:0] != 2'd3) begin
            rt_addr_q <= rt_addr_q + 8'd1;
        end else begin
            rt_req_q <= 1'b0;
        end
    end

    always_ff @(posedge gather_clk or negedge rst_n) begin
        if (!rst_n) begin
            return1_valid_q <= 1'b0;
            return1_station_q <= '0;
            return2_valid_q <= 1'b0;
            return2_station_q <= '0;
            road_valid_q <= 1'b0;
            road_next_q <= 1'b0;
        end else begin
            return1_valid_q <= rt_req_q;
            return1_station_q <= rt_addr_q[1:0];
            return2_valid_q <= return1_valid_q;
            return2_station_q <= return1_station_q;

            if (fill_start) begin
                road_valid_q <= 1'b0;
            end else if (return2_valid_q && return2_station_q == 2'd3) begin
                road_valid_q <= 1'b1;
            end

            if (fill_start) begin
                road_next_q <= 1'b1;
            end else if (queue_pop) begin
                road_next_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge gather_clk) begin
        if (return2_valid_q) begin
            road_delay_q[return2_station_q] <= rt_rdata[11:0];
            road_slope_q[return2_station_q] <= rt_rdata[23:12];
            road_icpt_q[return2_station_q] <= rt_rdata[35:24];
            road_abscissa_q[return2_station_q] <= rt_rdata[45:36];
            road_weight_q[return2_station_q] <= rt_rdata[48:46];
            if (return2_station_q == 2'd0) begin
                road_ref_q <= rt_rdata[60:49];
            end
        end
    end

    assign rt_req = rt_req_q;
    assign rt_addr = rt_addr_q;

    // Alignment, coefficient multiplies and operand banks

    logic                        fill_busy_q;
    logic [1:0]                  fill_step_q;
    logic                        fill_bank_q;
    logic                        fill_ptr_q;
    logic [3:0][12:0]            align_time_q;

    logic [1:0][3:0][2:0][24:0]  bank_slope_q;
    logic [1:0][3:0][2:0][24:0]  bank_icpt_q;
    logic [1:0][3:0][2:0][12:0]  bank_time_q;
    logic [1:0][3:0][1:0]        bank_count_q;
    logic [1:0][6:0]             bank_total_q;
    logic [1:0]                  bank_full_q;
    logic [1:0][2:0]             bank_drain_q;

    logic                        const_load_q;
    logic                        const_bank_q;
    logic [3:0][9:0]             const_abscissa_q;
    logic [3:0][2:0]             const_weight_q;
    logic                        info_load_q;
    logic                        info_bank_q;
    logic [3:0]                  info_tag_q;
    logic [5:0]                  info_road_q;
    logic [11:0]                 info_ref_q;
    logic                        info_fitted_q;

    logic [1:0]                  bank_free;
    logic                        fill_done;
    logic [1:0]                  align_hit;
    logic [1:0]                  mult_hit;
    logic [3:0][12:0]            align_next;
    logic [6:0]                  total_next;
    logic                        fitted_next;

    assign fill_start = !fill_busy_q && head_ready && road_valid_q && bank_free[fill_ptr_q];
    assign fill_done = fill_busy_q && (fill_step_q == 2'd3);
    assign queue_pop = fill_busy_q && (fill_step_q == 2'd2);

    always_ff @(posedge gather_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_busy_q <= 1'b0;
            fill_step_q <= '0;
            fill_bank_q <= 1'b0;
            fill_ptr_q <= 1'b0;
        end else if (fill_start) begin
            fill_busy_q <= 1'b1;
            fill_step_q <= 2'd1;
            fill_bank_q <= fill_ptr_q;
        end else if (fill_busy_q) begin
            fill_step_q <= fill_step_q + 2'd1;
            if (fill_done) begin
                fill_busy_q <= 1'b0;
                fill_ptr_q <= ~fill_ptr_q;
            end
        end
    end

    // Align one hit a station a cycle, hit 0 in the start cycle
    assign align_hit = fill_busy_q ? fill_step_q : 2'd0;

    always_comb begin
        for (int station = 0; station < 4; station++) begin
            logic [10:0] time_hit;

            case (align_hit)
                2'd0: time_hit = head_time[station][0];
                2'd1: time_hit = head_time[station][1];
                default: time_hit = head_time[station][2];
            endcase
            align_next[station] = {2'b00, time_hit} - {1'b0, road_delay_q[station]};
        end
    end

    always_ff @(posedge gather_clk) begin
        if (fill_start || (fill_busy_q && !fill_done)) begin
            align_time_q <= align_next;
        end
    end

    // Multiply the aligned hit by both coefficients
    assign mult_hit = fill_step_q - 2'd1;

    always_ff @(posedge gather_clk) begin
        if (fill_busy_q) begin
            for (int station = 0; station < 4; station++) begin
                logic signed [24:0] slope_prod;
                logic signed [24:0] icpt_prod;

                slope_prod = $signed(road_slope_q[station]) * $signed(align_time_q[station]);
                icpt_prod = $signed(road_icpt_q[station]) * $signed(align_time_q[station]);
                bank_slope_q[fill_bank_q][station][mult_hit] <= slope_prod;
                bank_icpt_q[fill_bank_q][station][mult_hit] <= icpt_prod;
                bank_time_q[fill_bank_q][station][mult_hit] <= align_time_q[station];
            end
        end
    end

    // Count the combinations of the new candidate
    logic [3:0] pair_low;
    logic [3:0] pair_high;

    assign pair_low = {2'b00, head_count[0]} * {2'b00, head_count[1]};
    assign pair_high = {2'b00, head_count[2]} * {2'b00, head_count[3]};
    assign total_next = {3'b000, pair_low} * {3'b000, pair_high};
    assign fitted_next = (head_count[0] != 2'd0) && (head_count[1] != 2'd0)
                      && (head_count[2] != 2'd0) && (head_count[3] != 2'd0);

    always_ff @(posedge gather_clk) begin
        if (fill_start) begin
            bank_count_q[fill_ptr_q] <= head_count;
            bank_total_q[fill_ptr_q] <= total_next;
        end
    end

    // Send the bank constants and the candidate along with the fill
    always_ff @(posedge gather_clk or negedge rst_n) begin
        if (!rst_n) begin
            const_load_q <= 1'b0;
            info_load_q <= 1'b0;
        end else begin
            const_load_q <= fill_start;
            info_load_q <= fill_start;
        end
    end

    always_ff @(posedge gather_clk) begin
        if (fill_start) begin
            const_bank_q <= fill_ptr_q;
            const_abscissa_q <= road_abscissa_q;
            const_weight_q <= road_weight_q;
            info_bank_q <= fill_ptr_q;
            info_tag_q <= head_tag;
            info_road_q <= head_road;
            info_ref_q <= road_ref_q;
            info_fitted_q <= fitted_next;
        end
    end

    assign const_load = const_load_q;
    assign const_bank = const_bank_q;
    assign const_abscissa = const_abscissa_q;
    assign const_weight = const_weight_q;
    assign info_load = info_load_q;
    assign info_bank = info_bank_q;
    assign info_tag = info_tag_q;
    assign info_road = info_road_q;
    assign info_ref = info_ref_q;
    assign info_fitted = info_fitted_q;

    // Combination issue

    logic                            issue_active_q;
    logic                            issue_bank_q;
    logic                            issue_first_q;
    logic                            issue_last_q;
    logic [NUM_LANES-1:0]            issue_valid_q;
    logic [NUM_LANES-1:0][6:0]       issue_index_q;
    logic [NUM_LANES-1:0][3:0][1:0]  issue_digit_q;
    logic [NUM_LANES-1:0][3:0][5:0]  issue_select_q;

    logic                            next_bank;
    logic                            next_ready;
    logic                            issue_start;
    logic                            issue_step;
    logic                            step_bank;
    logic [6:0]                      step_base;
    logic [6:0]                      step_total;
    logic [NUM_LANES-1:0][3:0][1:0]  step_digit;
    logic [NUM_LANES-1:0][3:0][1:0]  digit_start;
    logic [NUM_LANES-1:0][3:0][1:0]  digit_step;

    // Advance a combination by one, station 0 fastest
    function automatic logic [3:0][1:0] next_combination(input logic [3:0][1:0] digits, input logic [3:0][1:0] counts);
        logic carry;

        carry = 1'b1;
        for (int station = 0; station < 4; station++) begin
            next_combination[station] = digits[station];
            if (carry) begin
                if ({1'b0, digits[station]} + 3'd1 >= {1'b0, counts[station]}) begin
                    next_combination[station] = 2'd0;
                end else begin
                    next_combination[station] = digits[station] + 2'd1;
                    carry = 1'b0;
                end
            end
        end
    endfunction

    // Start the other bank without a gap when it is full
    assign next_bank = issue_active_q ? ~issue_bank_q : issue_bank_q;
    assign next_ready = bank_full_q[next_bank] || (fill_done && fill_bank_q == next_bank);
    assign issue_start = (!issue_active_q || issue_last_q) && next_ready;
    assign issue_step = issue_active_q && !issue_last_q;

    // Give lane l combination l of the new bank, then step every lane by NUM_LANES
    always_comb begin
        logic [3:0][1:0] start;
        logic [3:0][1:0] step;

        start = '0;
        step = issue_digit_q[NUM_LANES - 1];
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            digit_start[lane] = start;
            start = next_combination(start, bank_count_q[next_bank]);
            step = next_combination(step, bank_count_q[issue_bank_q]);
            digit_step[lane] = step;
        end
    end

    assign step_bank = issue_start ? next_bank : issue_bank_q;
    assign step_base = issue_start ? 7'd0 : issue_index_q[0] + 7'(NUM_LANES);
    assign step_total = bank_total_q[step_bank];
    assign step_digit = issue_start ? digit_start : digit_step;

    always_ff @(posedge gather_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active_q <= 1'b0;
            issue_bank_q <= 1'b0;
            issue_first_q <= 1'b0;
            issue_last_q <= 1'b0;
            issue_valid_q <= '0;
            issue_index_q <= '0;
            issue_digit_q <= '0;
            issue_select_q <= '0;
        end else begin
            issue_active_q <= issue_start || issue_step;
            issue_bank_q <= (issue_start || issue_step) ? step_bank : next_bank;
            issue_first_q <= issue_start;
            issue_last_q <= (issue_start || issue_step) && ({1'b0, step_base} + 8'(NUM_LANES) >= {1'b0, step_total});
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                issue_valid_q[lane] <= (issue_start || issue_step) && ({1'b0, step_base} + 8'(lane) < {1'b0, step_total});
                issue_index_q[lane] <= step_base + 7'(lane);
                issue_digit_q[lane] <= step_digit[lane];

                // Decode one select a station over both banks and three hits
                for (int station = 0; station < 4; station++) begin
                    issue_select_q[lane][station] <= '0;
                    if (issue_start || issue_step) begin
                        issue_select_q[lane][station][{2'd0, step_bank} * 3'd3 + {1'b0, step_digit[lane][station]}] <= 1'b1;
                    end
                end
            end
        end
    end

    // Track each bank from fill to drain
    always_ff @(posedge gather_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_full_q <= '0;
            bank_drain_q <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (fill_done && fill_bank_q == 1'(bank)) begin
                    bank_full_q[bank] <= 1'b1;
                end else if (issue_active_q && issue_last_q && issue_bank_q == 1'(bank)) begin
                    bank_full_q[bank] <= 1'b0;
                end

                if (issue_active_q && issue_last_q && issue_bank_q == 1'(bank)) begin
                    bank_drain_q[bank] <= DRAIN_CYCLES;
                end else if (bank_drain_q[bank] != 3'd0) begin
                    bank_drain_q[bank] <= bank_drain_q[bank] - 3'd1;
                end
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_free[bank] = !bank_full_q[bank] && (bank_drain_q[bank] == 3'd0);
        end
    end

    // Select each lane's hits with the registered selects, zero while idle
    always_comb begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            for (int station = 0; station < 4; station++) begin
                lane_slope_prod[lane][station] = '0;
                lane_icpt_prod[lane][station] = '0;
                lane_time[lane][station] = '0;
                for (int entry = 0; entry < 6; entry++) begin
                    lane_slope_prod[lane][station] |= {25{issue_select_q[lane][station][entry]}} & bank_slope_q[entry / 3][station][entry % 3];
                    lane_icpt_prod[lane][station] |= {25{issue_select_q[lane][station][entry]}} & bank_icpt_q[entry / 3][station][entry % 3];
                    lane_time[lane][station] |= {13{issue_select_q[lane][station][entry]}} & bank_time_q[entry / 3][station][entry % 3];
                end
            end
        end
    end

    assign lane_valid = issue_valid_q;
    assign lane_index = issue_index_q;
    assign lane_first = issue_first_q;
    assign lane_last = issue_last_q;
    assign lane_bank = issue_bank_q;

    // Gate the gather clock

    assign gather_busy = read_active_q
                       | pin_active_q | out_active_q | data_active_q | check_active_q
                       | (count != 3'd0)
                       | rt_req_q | return1_valid_q | return2_valid_q
                       | fill_busy_q | issue_active_q | (|bank_full_q)
                       | (|bank_drain_q)
                       | const_load_q | info_load_q;

    tof_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gather_busy),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

endmodule
