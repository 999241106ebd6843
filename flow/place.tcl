# Placement

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

set place_step $::env(PLACE_STEP)
if {$place_step eq "global"} {
    read_db $build_dir/6_bitslice.odb
} else {
    read_db $build_dir/8_scan_stitch.odb
}
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

if {$place_step eq "global"} {

    # Place globally, timing-driven, around the fixed macros and lane registers
    global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

    # Buffer the ports
    estimate_parasitics -placement
    buffer_ports

    write_db $build_dir/7_global.odb
    write_def $build_dir/7_global.def

} else {

    # Repair slew, capacitance and fanout, then legalize
    estimate_parasitics -placement
    repair_design
    set_placement_padding -global -left $place_pad -right $place_pad
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    # Report slow-corner timing with ideal clocks
    estimate_parasitics -placement
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 3

    write_db $build_dir/9_detail.odb
    write_def $build_dir/9_detail.def
}
