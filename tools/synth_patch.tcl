# ECO patch synthesis

set out $::env(PATCH_OUT)
file mkdir $out

# Read the slow corner and the kit's wires
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar the cells that the block's synthesis bars, and clock gates
# The patch joins existing clock leaves, so no register may get a gate.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_SOURCE)

# Keep every register as written, as the block's synthesis does
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(THREADS)

# Build to the patch's budgets
read_sdc $::env(PATCH_SDC)
synthesize -effort max
write_netlist $out/$::env(PATCH_TOP).v
report_cell_usage > $out/cells.rpt
puts "patch: [llength [get_cells *]] cells"
