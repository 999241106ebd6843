# Layout settings

# Inputs
set design_name fedaia_tof
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set station_master RM_IHPSG13_2P_512x32_c2_bm_bist
set road_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list \
    $kit_dir/sg13g2_sram/lef/$station_master.lef \
    $kit_dir/sg13g2_sram/lef/$road_master.lef]
set slow_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${station_master}_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${road_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${station_master}_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/${road_master}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set netlist $::env(PNR_NETLIST)
set sdc_file $::env(PNR_SDC)
set build_dir $::env(PNR_DIR)

# Floorplan
set core_utilization 0.56
set aspect_limit 1.6
# Release 3.0 outline in the chip's square slot: 1,569.60 x 1,568.70 um core,
# 1,600.32 x 1,598.94 um die, 55.95% for release 1.3's netlist
set core_sites 3270
set core_rows 415
set core_margin_x 15.36
set core_margin_y 15.12
# Widest die that the slot takes, and the die area limit of the specification
set slot_width 1600.32
set limits_file signoff/fedaia_tof.limits.toml
set site_name CoreSite
set row_height 3.78
set x_pitch 0.48
set y_pitch 0.42
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Macros
# The road table sits in the north-west corner above the station column,
# with channel C between its pins and S0's pinless top. Every road-table
# net leaves channel C at its east end: at 80 um that mouth overflowed by
# about 790 tracks on the global routes, at 120 um by about 100 (runs
# place6a and place6b).
set pin_channel 140.0
set road_channel 120.0
set macro_halo 6.0
set station_column_gap 4.0

# Pins
# Release 3.0's pin plan, written from the placed macros by make pin-table
set pin_table flow/pins_release_3.0.tsv
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
# Pin shape across and along the edge, the size of release 1.3's pins
set pin_width 0.20
set pin_depth 0.72
# Tracks from one pin to the next
set pin_step_north 2
set pin_step_west 3
set pin_step_east 3
# North pins keep this far east of the road table's halo and west of the
# north-east corner, and hit pins this far inside their channel's halos
set pin_macro_clearance 2.0
set pin_corner_clearance 20.0
set pin_channel_inset 5.0
# Gap between the candidate and result pins, which sit at the middle of the east edge
set pin_group_gap 5.0

# Power grid
set rail_width 0.44
set topmetal_width 6.0
set topmetal_pitch 100.0
set macro_metal5_width 4.0
set macro_metal5_pitch 40.0

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set core_chain_count 7
set pclk_chain 7
set lockup_master sg13g2_dllrq_1
set scan_out_buffer sg13g2_buf_2

# Constant ties and scan enable tree
# Both are built at stitching and kept from repair. Every corner's Liberty
# gives a fanout limit of 8 and a max_transition of 2.5074 ns, and the
# buffers' max_capacitance in pF is listed with each. The wire capacitance
# is the platform's signal estimate in pF/um.
set tie_fanout 8
set tie_reach 80.0
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_1 0.3 sg13g2_buf_2 0.6 sg13g2_buf_4 1.2 sg13g2_buf_8 2.4}
set liberty_max_transition 2.5074
set electrical_margin 0.25
set wire_capacitance 0.000173

# Bit slice
# One column a pipeline stage, west to east, each listing the register base names that it holds
set lane_pattern {^gen_lane\[([0-9]+)\]\.u_fit_lane\.}
# The lanes' width follows from the map: each column takes its fullest bit's
# slots spread over rows_per_bit rows. At least 4 rows a bit keep a band
# narrow enough to leave the gather west of it and the east strip east of it.
set rows_per_bit 6
set lane_column_gap 2.0
set east_strip 170.0
set lane_columns {
    {const_abscissa_q const_weight_q}
    {op_valid_q op_first_q op_last_q op_bank_q op_index_q op_slope_prod_q op_icpt_prod_q op_time_q}
    {sum_valid_q sum_first_q sum_last_q sum_bank_q sum_index_q sum_slope_q sum_icpt_q sum_time_q}
    {round_valid_q round_first_q round_last_q round_bank_q round_index_q round_slope_q round_icpt_q round_time_q}
    {mult_valid_q mult_first_q mult_last_q mult_bank_q mult_index_q mult_slope_q mult_icpt_q mult_offset_q mult_diff_q}
    {resid_valid_q resid_first_q resid_last_q resid_bank_q resid_index_q resid_slope_q resid_icpt_q resid_magnitude_q}
    {square_valid_q square_first_q square_last_q square_bank_q square_index_q square_slope_q square_icpt_q square_value_q}
    {chi2_valid_q chi2_first_q chi2_last_q chi2_bank_q chi2_index_q chi2_slope_q chi2_icpt_q chi2_value_q}
    {keep_done_q keep_bank_q keep_valid_q keep_chi2_q keep_index_q keep_slope_q keep_icpt_q}
}

# Word width of each packed register, which synthesis writes as one flat vector
set lane_element_width {
    const_abscissa_q 10 const_weight_q 3
    op_slope_prod_q 25 op_icpt_prod_q 25 op_time_q 13
    sum_time_q 13 round_time_q 13
    mult_offset_q 16 mult_diff_q 14
    resid_magnitude_q 12 square_value_q 24
}
set slot_spacing 2

# SRAM pin neighbours
# Capture flops go on the first sram_pin_row_count rows outside the halo on
# the side of the macro's pins, as far towards the channel's open east end
# as 250 um of wire from the pin allows. A read pin allows 64 fF, about
# 350 um of wire at wire_capacitance. Input delay cells go on any row within
# sram_input_reach of their pin, and one already that close stays.
set sram_pin_row_count 4
set sram_capture_reach 250.0
set sram_input_reach 40.0

# Placement
set place_density 0.62
set channel_open 340.0
set place_pad 1
set signal_layers {Metal2 Metal5}

# Clock tree
set port_buffer sg13g2_buf_2
set port_buffer_reach 40.0
set unbuffered_inputs {clk_core pclk scan_en test_mode}
# Trunk cells, smallest first, and the one leaf kind, also kept as a spare in every island
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_leaf_buffer sg13g2_buf_2
# Register clock slew aimed at the slow corner, about 100 ps at typical
set cts_max_slew 0.16

# SRAM clock branch
# The tree aims each SRAM clock ahead of the register mean by its lead plus
# sram_lead_routing, and routing takes part of that back, so the routed
# leads came out 0.41 to 0.47 ns for 0.45 ns (square6). A lead gives the SRAM's read paths and its input hold what
# it takes from the setup of its BIST and write paths, and a station's lead
# is the routed lead plus its worst BIST or write slack less 0.55 ns (the
# 0.45 ns goal and 0.10 ns to spare), at most the plan's 0.5 ns window less
# 0.05 ns for the spread of routing. On the release 3.0 layout every SRAM
# reaches that cap.
# S0: BIST +0.972 ns at 0.466 ns in square1, reads +0.822 ns
dict set sram_clock_lead {gen_station[0].u_station_mem.u_macro} 0.45
# S1: BIST +0.969 ns at 0.482 ns in square1, reads +0.845 ns
dict set sram_clock_lead {gen_station[1].u_station_mem.u_macro} 0.45
# S2: BIST +0.775 ns at 0.364 ns in square1, reads +0.704 ns. The branch
# alone reaches S2 0.06 ns after the 0.45 ns aim on release 3.1's placement
# (1.343 ns for 1.283 ns in run mend1), so S2 and S3 aim at 0.40 ns, which
# still leaves their reads about 0.6 ns
dict set sram_clock_lead {gen_station[2].u_station_mem.u_macro} 0.40
# S3: BIST +0.773 ns at 0.364 ns in square1, reads +0.643 ns, the layout's
# worst setup path
dict set sram_clock_lead {gen_station[3].u_station_mem.u_macro} 0.40
# Road table: BIST +1.094 ns at 0.478 ns in square1, reads +2.131 ns
dict set sram_clock_lead {u_road_mem.u_macro} 0.45
# Routing took 0.06 to 0.07 ns of the tree's lead in clock3, so the tree aims
# that much further ahead.
set sram_lead_routing 0.07

# Repeaters of the branch, and the reach within which SRAMs share one end
set sram_clock_buffer sg13g2_buf_16
set sram_repeater_pitch 400.0
set sram_group_reach 200.0
# A stage moves the arrival by about 0.1 ns and the sizes trim it by less,
# so an arrival may come up to 0.06 ns after its aim
set sram_max_stages 12
set sram_lead_tolerance 0.06

# Hold margins of the repairs by class
# Each margin is the largest gap between the stage's hold slack and
# sign-off's at the fast corner, rounded to 10 ps, over the endpoints within
# 0.3 ns of a repair, measured on the release 3.0 layout (holdgap3). The
# SRAM margin after the tree is 1 ps under its gap, and the routed hold
# stage repairs what that leaves. Paths into the SRAMs, from ports and from
# flops, get their margin as hold uncertainty on the macro clock pins. The
# register margin serves registers, scan shift and ports into flops.
# After the tree: registers 0.045, scan 0.070, ports into flops 0.063,
# into the SRAMs 0.181 ns
set tree_hold_margin 0.07
set tree_sram_hold_margin 0.18
# On the global routes: registers 0.029, scan 0.035, ports into flops
# 0.026, into the SRAMs 0.156 ns
set global_hold_margin 0.04
set global_sram_hold_margin 0.16
set hold_uncertainty 0.05
# Scan links into a later leaf clock cost this many um of wire a ns
set scan_late_cost 1000
set repair_margin 15

# Routing
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hold repair on the routed layout
set routed_hold_margin 0.02

# Final views
set gds_files [list \
    $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $kit_dir/sg13g2_sram/gds/$station_master.gds \
    $kit_dir/sg13g2_sram/gds/$road_master.gds]
set gds_allow_empty {RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# Spare cells
# Islands are laid out after the bit-slice step on a checkerboard whose pitch
# keeps every row point within spare_grid_reach of each island's farthest
# cell. Each island holds one cell of each spare master and one clock leaf
# buffer (cts_leaf_buffer), with every input tied low.
set spare_grid_reach 110.0
set spare_sample_step 10.0
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_tie_master sg13g2_tielo
# Islands keep this far from a row end, which leaves the pin edges to the port buffers
set spare_row_end 12.0
