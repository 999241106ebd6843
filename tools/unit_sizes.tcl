# Cell count of each unit

set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# Keep the units' borders, and the rest as in the block's synthesis
set lanes $::env(NUM_LANES)
read_rtl -top fedaia_tof -parameter NUM_LANES=$lanes {*}$::env(SYNTH_SOURCES)
set_keep_hierarchy tof_hit_writer tof_station_mem tof_stamp_counter tof_scrubber tof_cand_queue tof_gather_station tof_road_mem tof_gather tof_fit_lane tof_decision tof_apb_slave tof_regs tof_bist_guard
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates
set_thread_count $::env(THREADS)
read_sdc -read_dir /opt/signoff constraints/fedaia_tof_func.sdc
set_clock_uncertainty -setup 0.43 [all_clocks]

synthesize
report_cell_usage > $out/unit_cells.rpt
puts "unit sizes: [llength [get_cells *]] cells, written to $out/unit_cells.rpt"
