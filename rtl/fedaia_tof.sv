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

    logic              rst_n;
    logic              prst_n;
    logic              link_rst_n;
    logic [13:0]       cycle_count;

    logic              bist_select;
    logic              func_mem_en;
    logic              bist_mem_en;
    logic              bist_active;
    logic              hold_candidates;
    logic              hit_drop;
    logic              clear_start;

    logic [3:0]        hit_valid;
    logic [3:0][23:0]  hit_word;
    logic [3:0]        hit_wr_en;
    logic [3:0][8:0]   hit_wr_addr;
    logic [3:0][31:0]  hit_wr_data;
    logic [3:0]        hit_dropped;
    logic [3:0]        hit_next_en;
    logic [3:0][8:0]   hit_next_addr;

    logic [3:0]        st_b_men;
    logic [3:0]        st_b_wen;
    logic [3:0]        st_b_ren;
    logic [3:0][8:0]   st_b_addr;
    logic [3:0][31:0]  st_b_din;
    logic [3:0][31:0]  st_rdata;

    logic              rt_req;
    logic [7:0]        rt_addr;
    logic [63:0]       rt_rdata;

    logic [3:0]        scrub_clearing;
    logic [3:0]        scrub_due;
    logic              scrub_grant;
    logic              read_en;
    logic [8:0]        read_addr;
    logic              clearing;
    logic              cand_accept;
    logic [2:0]        queue_count;

    logic [5:0]        age_limit;
    logic [15:0]       chi2_max;
    logic [11:0]       slope_min;
    logic [11:0]       slope_max;
    logic [9:0]        t0_min;
    logic [9:0]        t0_max;
    logic              t0_outside;

    logic              apb_req;
    logic              apb_link;
    logic              apb_write;
    logic [11:0]       apb_addr;
    logic [31:0]       apb_wdata;
    logic              apb_ack;
    logic [31:0]       apb_rdata;
    logic              apb_err;
    logic              core_ready;

    logic              road_req;
    logic              road_write;
    logic [7:0]        road_addr;
    logic              road_upper;
    logic [31:0]       road_wdata;
    logic              road_grant;

    // Resets
    tof_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (rst_n)
    );

    tof_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_n     (prst_n)
    );

    // The APB slave also takes the core reset, to withdraw its request
    tof_reset_sync u_link_reset_sync (
        .clk       (pclk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (link_rst_n)
    );

    // Write stamp and BIST guard
    tof_stamp_counter u_stamp_counter (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .cycle_count (cycle_count)
    );

    tof_bist_guard u_bist_guard (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .bist_en         (bist_en),
        .clearing        (clearing),
        .bist_select     (bist_select),
        .func_mem_en     (func_mem_en),
        .bist_mem_en     (bist_mem_en),
        .bist_active     (bist_active),
        .hold_candidates (hold_candidates),
        .hit_drop        (hit_drop),
        .clear_start     (clear_start)
    );

    // Hit writers and station memories
    assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
    assign hit_word  = {hit3_data[23:0], hit2_data[23:0], hit1_data[23:0], hit0_data[23:0]};

    for (genvar s = 0; s < 4; s++) begin : gen_station
        tof_hit_writer u_hit_writer (
            .clk         (clk_core),
            .rst_n       (rst_n),
            .hit_valid   (hit_valid[s]),
            .hit_data    (hit_word[s]),
            .hit_drop    (hit_drop),
            .cycle_count (cycle_count),
            .wr_en       (hit_wr_en[s]),
            .wr_addr     (hit_wr_addr[s]),
            .wr_data     (hit_wr_data[s]),
            .dropped     (hit_dropped[s]),
            .next_en     (hit_next_en[s]),
            .next_addr   (hit_next_addr[s])
        );

        tof_station_mem u_station_mem (
            .clk         (clk_core),
            .func_mem_en (func_mem_en),
            .bist_select (bist_select),
            .bist_mem_en (bist_mem_en),
            .a_wen       (hit_wr_en[s]),
            .a_addr      (hit_wr_addr[s]),
            .a_din       (hit_wr_data[s]),
            .b_men       (st_b_men[s]),
            .b_wen       (st_b_wen[s]),
            .b_ren       (st_b_ren[s]),
            .b_addr      (st_b_addr[s]),
            .b_din       (st_b_din[s]),
            .b_rdata     (st_rdata[s]),
            .bist_men_a  (bist_st_men_a),
            .bist_wen_a  (bist_st_wen),
            .bist_addr_a (bist_st_addr_a),
            .bist_men_b  (bist_st_men_b),
            .bist_ren_b  (bist_st_ren),
            .bist_wen_b  (bist_st_wen_b),
            .bist_addr_b (bist_st_addr_b),
            .bist_din    (bist_st_din),
            .bist_bm     (bist_st_bm)
        );

        tof_scrubber u_scrubber (
            .clk           (clk_core),
            .rst_n         (rst_n),
            .clear_start   (clear_start),
            .age_limit     (age_limit),
            .cycle_count   (cycle_count),
            .hit_wr_en     (hit_wr_en[s]),
            .hit_wr_addr   (hit_wr_addr[s]),
            .hit_next_en   (hit_next_en[s]),
            .hit_next_addr (hit_next_addr[s]),
            .read_en       (read_en),
            .read_addr     (read_addr),
            .scrub_grant   (scrub_grant),
            .scrub_due     (scrub_due[s]),
            .clearing      (scrub_clearing[s]),
            .st_rdata      (st_rdata[s]),
            .st_b_men      (st_b_men[s]),
            .st_b_wen      (st_b_wen[s]),
            .st_b_ren      (st_b_ren[s]),
            .st_b_addr     (st_b_addr[s]),
            .st_b_din      (st_b_din[s])
        );

        assign bist_st_dout[32*s +: 32] = st_rdata[s];
    end

    assign clearing = |scrub_clearing;

    // Road table
    tof_road_mem u_road_mem (
        .clk         (clk_core),
        .func_mem_en (func_mem_en),
        .bist_select (bist_select),
        .bist_mem_en (bist_mem_en),
        .rt_req      (rt_req),
        .rt_addr     (rt_addr),
        .rt_rdata    (rt_rdata),
        .apb_req     (road_req),
        .apb_write   (road_write),
        .apb_addr    (road_addr),
        .apb_upper   (road_upper),
        .apb_wdata   (road_wdata),
        .apb_grant   (road_grant),
        .bist_men    (bist_rt_men),
        .bist_wen    (bist_rt_wen),
        .bist_ren    (bist_rt_ren),
        .bist_addr   (bist_rt_addr),
        .bist_din    (bist_rt_din),
        .bist_bm     (bist_rt_bm)
    );

    assign bist_rt_dout = rt_rdata;

    // APB slave and registers
    // The slave takes a transfer on apb_psel and answers with a registered
    // apb_pready, so apb_penable is not used.
    tof_apb_slave u_apb_slave (
        .pclk       (pclk),
        .prst_n     (prst_n),
        .core_rst_n (link_rst_n),
        .psel       (apb_psel),
        .pwrite     (apb_pwrite),
        .paddr      (apb_paddr),
        .pwdata     (apb_pwdata),
        .prdata     (apb_prdata),
        .pready     (apb_pready),
        .pslverr    (apb_pslverr),
        .core_req   (apb_req),
        .core_link  (apb_link),
        .core_write (apb_write),
        .core_addr  (apb_addr),
        .core_wdata (apb_wdata),
        .core_ack   (apb_ack),
        .core_rdata (apb_rdata),
        .core_err   (apb_err),
        .core_ready (core_ready)
    );

    tof_regs u_regs (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .apb_rst_n    (prst_n),
        .apb_link     (apb_link),
        .apb_req      (apb_req),
        .apb_write    (apb_write),
        .apb_addr     (apb_addr),
        .apb_wdata    (apb_wdata),
        .apb_ack      (apb_ack),
        .apb_rdata    (apb_rdata),
        .apb_err      (apb_err),
        .core_ready   (core_ready),
        .clearing     (clearing),
        .bist_active  (bist_active),
        .queue_count  (queue_count),
        .hit_dropped  (hit_dropped),
        .cand_accept  (cand_accept),
        .res_valid    (res_valid),
        .res_accepted (res_data[31]),
        .chi2_max     (chi2_max),
        .slope_min    (slope_min),
        .slope_max    (slope_max),
        .age_limit    (age_limit),
        .t0_min       (t0_min),
        .t0_max       (t0_max),
        .t0_outside   (t0_outside),
        .road_req     (road_req),
        .road_write   (road_write),
        .road_addr    (road_addr),
        .road_upper   (road_upper),
        .road_wdata   (road_wdata),
        .road_grant   (road_grant),
        .road_rdata   (rt_rdata)
    );

    // Gather, fit lanes and decision
    logic [NUM_LANES-1:0]            lane_valid;
    logic                            lane_first;
    logic                            lane_last;
    logic                            lane_bank;
    logic [NUM_LANES-1:0][6:0]       lane_index;
    logic [NUM_LANES-1:0][3:0][24:0] lane_slope_prod;
    logic [NUM_LANES-1:0][3:0][24:0] lane_icpt_prod;
    logic [NUM_LANES-1:0][3:0][12:0] lane_time;
    logic                            const_load;
    logic                            const_bank;
    logic [3:0][9:0]                 const_abscissa;
    logic [3:0][2:0]                 const_weight;
    logic                            info_load;
    logic                            info_bank;
    logic [3:0]                      info_tag;
    logic [5:0]                      info_road;
    logic [11:0]                     info_ref;
    logic                            info_fitted;
    logic [NUM_LANES-1:0]            keep_done;
    logic [NUM_LANES-1:0]            keep_bank;
    logic [NUM_LANES-1:0]            keep_valid;
    logic [NUM_LANES-1:0][15:0]      keep_chi2;
    logic [NUM_LANES-1:0][6:0]       keep_index;
    logic [NUM_LANES-1:0][11:0]      keep_slope;
    logic [NUM_LANES-1:0][11:0]      keep_icpt;

    tof_gather #(
        .NUM_LANES (NUM_LANES)
    ) u_gather (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cand_valid      (cand_valid),
        .cand_data       (cand_data),
        .cand_ready      (cand_ready),
        .cand_accept     (cand_accept),
        .queue_count     (queue_count),
        .hold_candidates (hold_candidates),
        .clear_start     (clear_start),
        .clearing        (clearing),
        .cycle_count     (cycle_count),
        .age_limit       (age_limit),
        .hit_wr_en       (hit_wr_en),
        .hit_wr_addr     (hit_wr_addr),
        .hit_wr_data     (hit_wr_data),
        .st_rdata        (st_rdata),
        .read_en         (read_en),
        .read_addr       (read_addr),
        .scrub_due       (scrub_due),
        .scrub_grant     (scrub_grant),
        .rt_req          (rt_req),
        .rt_addr         (rt_addr),
        .rt_rdata        (rt_rdata),
        .lane_valid      (lane_valid),
        .lane_first      (lane_first),
        .lane_last       (lane_last),
        .lane_bank       (lane_bank),
        .lane_index      (lane_index),
        .lane_slope_prod (lane_slope_prod),
        .lane_icpt_prod  (lane_icpt_prod),
        .lane_time       (lane_time),
        .const_load      (const_load),
        .const_bank      (const_bank),
        .const_abscissa  (const_abscissa),
        .const_weight    (const_weight),
        .info_load       (info_load),
        .info_bank       (info_bank),
        .info_tag        (info_tag),
        .info_road       (info_road),
        .info_ref        (info_ref),
        .info_fitted     (info_fitted)
    );

    for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
        tof_fit_lane u_fit_lane (
            .clk            (clk_core),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .in_valid       (lane_valid[l]),
            .in_first       (lane_first),
            .in_last        (lane_last),
            .in_bank        (lane_bank),
            .in_index       (lane_index[l]),
            .in_slope_prod  (lane_slope_prod[l]),
            .in_icpt_prod   (lane_icpt_prod[l]),
            .in_time        (lane_time[l]),
            .const_load     (const_load),
            .const_bank     (const_bank),
            .const_abscissa (const_abscissa),
            .const_weight   (const_weight),
            .keep_done      (keep_done[l]),
            .keep_bank      (keep_bank[l]),
            .keep_valid     (keep_valid[l]),
            .keep_chi2      (keep_chi2[l]),
            .keep_index     (keep_index[l]),
            .keep_slope     (keep_slope[l]),
            .keep_icpt      (keep_icpt[l])
        );
    end

    tof_decision #(
        .NUM_LANES (NUM_LANES)
    ) u_decision (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .chi2_max    (chi2_max),
        .slope_min   (slope_min),
        .slope_max   (slope_max),
        .t0_min      (t0_min),
        .t0_max      (t0_max),
        .t0_outside  (t0_outside),
        .info_load   (info_load),
        .info_bank   (info_bank),
        .info_tag    (info_tag),
        .info_road   (info_road),
        .info_ref    (info_ref),
        .info_fitted (info_fitted),
        .keep_done   (keep_done),
        .keep_bank   (keep_bank),
        .keep_valid  (keep_valid),
        .keep_chi2   (keep_chi2),
        .keep_index  (keep_index),
        .keep_slope  (keep_slope),
        .keep_icpt   (keep_icpt),
        .res_valid   (res_valid),
        .res_data    (res_data)
    );

    // Tie the scan outputs low until the chains are stitched after placement
    assign scan_out = '0;

endmodule
