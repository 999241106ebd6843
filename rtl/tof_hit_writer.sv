// Station hit writer

module tof_hit_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hit_valid,
    input  logic [23:0] hit_data,
    input  logic        hit_drop,
    input  logic [13:0] cycle_count,
    output logic        wr_en,
    output logic [8:0]  wr_addr,
    output logic [31:0] wr_data,
    output logic        dropped,
    output logic        next_en,
    output logic [8:0]  next_addr
);

    logic        valid_q;
    logic        dropped_q;
    logic [23:0] word_q;

    // Register the link word
    // valid_q drives the write enable, so the reset clears it at a clock edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= hit_valid && !hit_drop;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_q <= 1'b0;
        end else begin
            dropped_q <= hit_valid && hit_drop;
        end
    end

    always_ff @(posedge clk) begin
        word_q <= hit_data;
    end

    // Form the stored word: valid, stamp, tag, strip, fine
    assign wr_en   = valid_q;
    assign wr_addr = {word_q[21:20], word_q[19:13]};
    assign wr_data = {1'b1, cycle_count, word_q[23:20], word_q[12:10], word_q[9:0]};
    assign dropped = dropped_q;

    // Announce the write of the next cycle
    assign next_en   = hit_valid && !hit_drop;
    assign next_addr = {hit_data[21:20], hit_data[19:13]};

endmodule
