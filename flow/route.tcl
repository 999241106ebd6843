# Routing

source [file dirname [info script]]/settings.tcl

source [file dirname [info script]]/read_corners.tcl

set route_step $::env(ROUTE_STEP)
if {$route_step eq "global"} {
    read_db $build_dir/10_cts.odb
} else {
    read_db $build_dir/11_global.odb
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set hold_margin $global_hold_margin
set sram_hold_margin $global_sram_hold_margin
source [file dirname [info script]]/hold_margins.tcl
source [file dirname [info script]]/sram_pins.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Reserve capacity for detailed routing
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$route_step eq "global"} {

    # Route globally and report congestion
    global_route -congestion_report_file $build_dir/congestion.rpt -verbose
    write_db $build_dir/11_1_groute.odb

    # Repair antennas on the global routes
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_route -end_incremental

    # Repair timing on the global routes, diodes included
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    global_route -start_incremental
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    place_sram_input_cells
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
    check_placement -verbose
    check_antennas
    write_db $build_dir/11_2_repaired.odb

    # Report both corners on the global routes
    estimate_parasitics -global_routing
    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 3

    write_db $build_dir/11_global.odb
    write_def $build_dir/11_global.def

} else {

    # Route in detail
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $build_dir/route_drc.rpt -verbose 1
    write_db $build_dir/12_1_droute.odb

    # Repair what antennas are left, then route the changes
    if {[check_antennas -report_file $build_dir/antenna.rpt] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
            -output_drc $build_dir/route_drc.rpt -verbose 1
        check_antennas -report_file $build_dir/antenna.rpt
    }

    # Fill the rows
    # Decap cells are left out, because they break the Metal1 spacing rule
    # next to routed wires.
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    write_db $build_dir/12_route.odb
    write_def $build_dir/12_route.def
}
