// Fedaia-TOF top level

module fedaia_tof #(
    parameter int NUM_LANES = 2
) (
    // clocks and resets
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         pclk,
    input  logic         presetn,

    // hit links
    input  logic         hit0_valid,
    input  logic [31:0]  hit0_data,
    input  logic         hit1_valid,
    input  logic [31:0]  hit1_data,
    input  logic         hit2_valid,
    input  logic [31:0]  hit2_data,
    input  logic         hit3_valid,
    input  logic [31:0]  hit3_data,

    // candidates
    input  logic         cand_valid,
    input  logic [15:0]  cand_data,
    output logic         cand_ready,

    // results
    output logic         res_valid,
    output logic [31:0]  res_data,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // SRAM BIST
    input  logic         bist_en,
    input  logic         bist_st_men_a,
    input  logic         bist_st_wen,
    input  logic [8:0]   bist_st_addr_a,
    input  logic [31:0]  bist_st_din,
    input  logic [31:0]  bist_st_bm,
    input  logic         bist_st_men_b,
    input  logic         bist_st_ren,
    input  logic         bist_st_wen_b,
    input  logic [8:0]   bist_st_addr_b,
    output logic [127:0] bist_st_dout,
    input  logic         bist_rt_men,
    input  logic         bist_rt_wen,
    input  logic         bist_rt_ren,
    input  logic [7:0]   bist_rt_addr,
    input  logic [63:0]  bist_rt_din,
    input  logic [63:0]  bist_rt_bm,
    output logic [63:0]  bist_rt_dout,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

endmodule
