// Road table wrapper

module tof_road_mem (
    input  logic        clk,
    input  logic        func_mem_en,
    input  logic        bist_select,
    input  logic        bist_mem_en,

    // gather reads
    input  logic        rt_req,
    input  logic [7:0]  rt_addr,
    output logic [63:0] rt_rdata,

    // register access, one 32-bit half at a time
    input  logic        apb_req,
    input  logic        apb_write,
    input  logic [7:0]  apb_addr,
    input  logic        apb_upper,
    input  logic [31:0] apb_wdata,
    output logic        apb_grant,

    // BIST
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [63:0] bist_din,
    input  logic [63:0] bist_bm
);

    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] bit_mask;
    logic [63:0] dout;
    logic [63:0] rdata_q;

    // Give the port to the gather first
    assign apb_grant = apb_req && !rt_req && func_mem_en;

    assign men      = func_mem_en && (rt_req || apb_req);
    // Write only for a pending APB write, so that a gather read can never
    // turn into a write, even where the reset meets a clock edge
    assign wen      = apb_req && !rt_req && apb_write;
    assign ren      = rt_req || !apb_write;
    assign addr     = rt_req ? rt_addr : apb_addr;
    assign bit_mask = apb_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       ({apb_wdata, apb_wdata}),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_men && bist_mem_en),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // Check that the pins move only at a rising clock edge
    always @(men or wen or ren or addr) begin
        assert ($time == 0 || (clk && !$sampled(clk))) else $error("road table pins moved between clock edges");
    end

    // Capture read data at the DOUT pins
    always_ff @(posedge clk) begin
        rdata_q <= dout;
    end

    assign rt_rdata = rdata_q;

endmodule
