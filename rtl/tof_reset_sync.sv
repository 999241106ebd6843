// Reset synchronizer

module tof_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta_q;
    logic sync_q;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    // Hold the domain out of reset while scan patterns run
    assign rst_n = sync_q | test_mode;

endmodule
