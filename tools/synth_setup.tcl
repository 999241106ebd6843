# Synthesis settings

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Read the kit's wires and cell sizes
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Bar cells that only layout places
# Scan flops come from the swap after the floorplan and delay cells from hold
# repair. The gate without a test pin would block the clock during shift.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# Read the RTL
set lanes $::env(NUM_LANES)
read_rtl -top fedaia_tof -parameter NUM_LANES=$lanes {*}$::env(SYNTH_SOURCES)

# Keep every register as written
# The sign-off RTL check pairs registers by name and cannot follow merged or
# inverted ones, so none is joined, dropped for being constant, or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units' borders where the caller names them
if {[info exists keep_units]} {
    if {![info exists keep_style]} {
        set keep_style {}
    }
    set_keep_hierarchy {*}$keep_style {*}$keep_units
}

# Gate wide enables, but not behind the instantiated gates
set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates

set_thread_count $::env(THREADS)
read_sdc -read_dir /opt/signoff constraints/fedaia_tof_func.sdc

# Leave room for the scan flops
# Every flop becomes a scan flop after the floorplan, whose input mux costs
# about 0.18 ns at the slow corner, so synthesis aims 0.18 ns under the clock.
set_clock_uncertainty -setup 0.43 [all_clocks]
