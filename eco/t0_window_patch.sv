// t0 window patch on release 1.1

module t0_window_patch (
    input  logic       clk,
    input  logic       rst_n,

    // register unit state
    input  logic [2:0] state_q,
    input  logic       cmd_write_q,
    input  logic [11:0] cmd_addr_q,
    input  logic [9:0] cmd_wdata_q,

    // register unit next states
    input  logic [9:0] rdata_d,
    input  logic       err_d,
    output logic [9:0] rdata_d_new,
    output logic       err_d_new,

    // decision unit: t0 bits and range of release 1.1's subtraction
    input  logic [8:0] t0_low,
    input  logic       t0_sign,
    input  logic       t0_upper_zero,
    input  logic       t0_upper_not_ones,
    input  logic       check_valid_q,

    // decision unit next state of result bit 31
    input  logic       accept_d,
    output logic       accept_d_new
);

    localparam logic [2:0] EXECUTE = 3'd1;

    logic       execute;
    logic       t0_address;
    logic       select_min;
    logic       select_max;
    logic [9:0] t0_min_q;
    logic [9:0] t0_max_q;
    logic       inside_positive;
    logic       inside_negative;
    logic       inside_top;
    logic       inside_bottom;
    logic       t0_inside;

    // Decode the two new addresses
    // Both lie below the road table, so the road decode never claims them.
    assign execute    = state_q == EXECUTE;
    assign t0_address = cmd_addr_q[11:3] == 9'h003 && cmd_addr_q[1:0] == 2'b00;
    assign select_min = t0_address && !cmd_addr_q[2];
    assign select_max = t0_address && cmd_addr_q[2];

    // Window registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t0_min_q <= 10'h200;
            t0_max_q <= 10'h1FF;
        end else if (execute && cmd_write_q) begin
            if (select_min) begin
                t0_min_q <= cmd_wdata_q;
            end
            if (select_max) begin
                t0_max_q <= cmd_wdata_q;
            end
        end
    end

    // Read back and clear the error
    // Release 1.1 reads 0 with an error at both addresses, so its next read
    // data is 0 there and an OR adds the register.
    assign rdata_d_new = rdata_d
                       | ({10{execute && !cmd_write_q && select_min}} & t0_min_q)
                       | ({10{execute && !cmd_write_q && select_max}} & t0_max_q);
    assign err_d_new = err_d && !(execute && t0_address);

    // Compare the window for either sign of t0
    // The sign and range bits of release 1.1's subtraction arrive last, so
    // they only pick among compares made on the low bits beforehand. In
    // range, bits 18 to 9 of the difference are equal, so bit 18 is also bit
    // 9 of the limited t0.
    assign inside_positive = ($signed({1'b0, t0_low}) >= $signed(t0_min_q)) && ($signed({1'b0, t0_low}) <= $signed(t0_max_q));
    assign inside_negative = ($signed({1'b1, t0_low}) >= $signed(t0_min_q)) && ($signed({1'b1, t0_low}) <= $signed(t0_max_q));
    assign inside_top      = t0_max_q == 10'h1FF;
    assign inside_bottom   = t0_min_q == 10'h200;
    assign t0_inside = t0_sign ? (t0_upper_not_ones ? inside_bottom : inside_negative)
                               : (t0_upper_zero ? inside_positive : inside_top);

    // Accept only inside the window
    assign accept_d_new = accept_d && !(check_valid_q && !t0_inside);

endmodule
