# Hold repair on the routed layout

source [file dirname [info script]]/settings.tcl

source [file dirname [info script]]/read_corners.tcl
read_db $build_dir/12_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/sram_pins.tcl

# Extract the routed wires and give each corner its own capacitance
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set spef_pattern $build_dir/13_hold_CORNER.spef
read_corner_spefs $spef_pattern
report_corner_slacks hold "routed"
report_checks -path_delay min -group_path_count 10 -format end

# Remember every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair hold
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Give back the setup slack beyond a margin as smaller cells
# On extracted wires a resized cell keeps its wires, so the slack that is
# given back is the slack that is lost. Recovery on the global routes' wire
# estimate lost 0.32 ns more than it gave (square4). The flow's extraction
# read 0.21 ns under sign-off on square3's worst path (+0.514 against
# +0.722 ns), so a margin of 0.55 ns was expected to keep the 0.45 ns goal
# with about 0.3 ns to spare. square6 kept it with 0.19 ns.
set recover_setup_margin 0.55
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
place_sram_input_cells
detailed_placement

# Top up the paths whose delay cells were moved
# A moved cell's wire now hangs on the cell before it, which changes the
# path's delay by up to about 0.05 ns, more than the routed margin.
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
report_sram_input_cells
check_placement -verbose

# Free the wires of every net on a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changes
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $build_dir/hold_drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/hold_antenna.rpt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $build_dir/hold_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/hold_antenna.rpt
}
if {[file size $build_dir/hold_drc.rpt] > 0} {
    error "hold: the router left violations, see $build_dir/hold_drc.rpt"
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/13_hold.odb
write_def $build_dir/13_hold.def

# Report both corners on the wires as routed now
read_corner_spefs $spef_pattern
report_corner_slacks hold "repaired"
report_design_area
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 3
