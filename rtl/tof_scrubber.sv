// Station memory scrubber

module tof_scrubber (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        clear_start,
    input  logic [5:0]  age_limit,
    input  logic [13:0] cycle_count,

    // port A writes of this cycle and of the next
    input  logic        hit_wr_en,
    input  logic [8:0]  hit_wr_addr,
    input  logic        hit_next_en,
    input  logic [8:0]  hit_next_addr,

    // window read of the gather, for the next cycle
    input  logic        read_en,
    input  logic [8:0]  read_addr,

    // visit schedule
    input  logic        scrub_grant,
    output logic        scrub_due,
    output logic        clearing,

    // port B
    input  logic [31:0] st_rdata,
    output logic        st_b_men,
    output logic        st_b_wen,
    output logic        st_b_ren,
    output logic [8:0]  st_b_addr,
    output logic [31:0] st_b_din
);

    localparam logic [3:0] VISIT_PERIOD = 4'd15;

    logic        clearing_q;
    logic [8:0]  clear_addr_q;
    logic [3:0]  pace_q;
    logic [1:0]  due_q;
    logic [8:0]  visit_addr_q;
    logic [8:0]  check_addr_q;
    logic [2:0]  visit_q;
    logic        cancel_q;

    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_q;

    // Clear all words after reset and BIST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing_q <= 1'b0;
            clear_addr_q <= '0;
        end else if (clear_start) begin
            clearing_q <= 1'b1;
            clear_addr_q <= '0;
        end else if (clearing_q) begin
            clear_addr_q <= clear_addr_q + 9'd1;
            if (clear_addr_q == 9'd511) begin
                clearing_q <= 1'b0;
            end
        end
    end

    // Pace one visit every 15 cycles
    logic pace_tick;

    assign pace_tick = (pace_q == VISIT_PERIOD - 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pace_q <= '0;
            due_q <= '0;
        end else if (clear_start || clearing_q) begin
            pace_q <= '0;
            due_q <= '0;
        end else begin
            pace_q <= pace_tick ? 4'd0 : pace_q + 4'd1;
            if (pace_tick && !scrub_grant && due_q != 2'd3) begin
                due_q <= due_q + 2'd1;
            end else if (!pace_tick && scrub_grant && due_q != 2'd0) begin
                due_q <= due_q - 2'd1;
            end
        end
    end

    assign scrub_due = (due_q != 2'd0);

    // Track the visit from its read to its rewrite
    logic wr_match;
    logic next_match;
    logic aged;
    logic rewrite;
    logic [13:0] age;

    assign wr_match = hit_wr_en && (hit_wr_addr == check_addr_q);
    assign next_match = hit_next_en && (hit_next_addr == check_addr_q);
    assign age = cycle_count - 14'd2 - st_rdata[30:17];
    assign aged = st_rdata[31] && (age > {8'd0, age_limit});

    // Cancel the rewrite on any port A write to the word from the read up to the rewrite cycle
    assign rewrite = visit_q[2] && aged && !cancel_q && !wr_match && !next_match;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visit_q <= '0;
            cancel_q <= 1'b0;
            visit_addr_q <= '0;
            check_addr_q <= '0;
        end else if (clear_start || clearing_q) begin
            visit_q <= '0;
            cancel_q <= 1'b0;
            visit_addr_q <= '0;
        end else begin
            visit_q <= {visit_q[1:0], scrub_grant};
            if (scrub_grant) begin
                check_addr_q <= visit_addr_q;
                visit_addr_q <= visit_addr_q + 9'd1;
                cancel_q <= 1'b0;
            end else if ((visit_q[0] || visit_q[1]) && wr_match) begin
                cancel_q <= 1'b1;
            end
        end
    end

    // Drive port B from flops that the reset clears at a clock edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
            addr_q <= '0;
        end else if (clearing_q) begin
            men_q <= 1'b1;
            wen_q <= 1'b1;
            ren_q <= 1'b0;
            addr_q <= clear_addr_q;
        end else if (rewrite) begin
            men_q <= 1'b1;
            wen_q <= 1'b1;
            ren_q <= 1'b0;
            addr_q <= check_addr_q;
        end else if (scrub_grant && !clear_start) begin
            men_q <= 1'b1;
            wen_q <= 1'b0;
            ren_q <= 1'b1;
            addr_q <= visit_addr_q;
        end else if (read_en) begin
            men_q <= 1'b1;
            wen_q <= 1'b0;
            ren_q <= 1'b1;
            addr_q <= read_addr;
        end else begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end
    end

    assign clearing = clearing_q;
    assign st_b_men = men_q;
    assign st_b_wen = wen_q;
    assign st_b_ren = ren_q;
    assign st_b_addr = addr_q;
    assign st_b_din = '0;

    // Check that port B gets one request a cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(rewrite && (scrub_grant || read_en)));
    assert property (@(posedge clk) disable iff (!rst_n) !(scrub_grant && read_en));

endmodule
