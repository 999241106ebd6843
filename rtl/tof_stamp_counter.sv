// Write stamp counter

module tof_stamp_counter (
    input  logic        clk,
    input  logic        rst_n,
    output logic [13:0] cycle_count
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 14'd1;
        end
    end

endmodule
