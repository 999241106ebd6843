// Station memory wrapper

module tof_station_mem (
    input  logic        clk,
    input  logic        func_mem_en,
    input  logic        bist_select,
    input  logic        bist_mem_en,

    // port A, hit writes
    input  logic        a_wen,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_din,

    // port B, window and scrub accesses
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_rdata,

    // BIST
    input  logic        bist_men_a,
    input  logic        bist_wen_a,
    input  logic [8:0]  bist_addr_a,
    input  logic        bist_men_b,
    input  logic        bist_ren_b,
    input  logic        bist_wen_b,
    input  logic [8:0]  bist_addr_b,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm
);

    logic [31:0] b_dout;
    logic [31:0] rdata_q;
    logic        a_men;
    logic        b_men_pin;

    assign a_men = a_wen && func_mem_en;
    assign b_men_pin = b_men && func_mem_en;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_men_a && bist_mem_en),
        .A_BIST_WEN  (bist_wen_a),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr_a),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm),
        .B_CLK       (clk),
        .B_MEN       (b_men_pin),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_select),
        .B_BIST_MEN  (bist_men_b && bist_mem_en),
        .B_BIST_WEN  (bist_wen_b),
        .B_BIST_REN  (bist_ren_b),
        .B_BIST_ADDR (bist_addr_b),
        .B_BIST_DIN  (bist_din),
        .B_BIST_BM   (bist_bm)
    );

    // Check that the pins move only at a rising clock edge
    always @(a_men or a_wen or a_addr or b_men_pin or b_wen or b_ren or b_addr) begin
        assert ($time == 0 || (clk && !$sampled(clk))) else $error("station memory pins moved between clock edges");
    end

    // Capture read data at the DOUT pins
    always_ff @(posedge clk) begin
        rdata_q <= b_dout;
    end

    assign b_rdata = rdata_q;

endmodule
