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

    # Keep the placer's logic out of the channels' closed ends
    # Only Metal5 crosses a macro, so a net between two channels, or from
    # the closed end of channel C, routes round the column's west side or
    # through the channel's mouth. A soft blockage over the part of each
    # channel farther than channel_open from its east mouth leaves that
    # part to the fixed capture flops and to the cells that repair and
    # legalization put there.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set channels 0
    foreach upper $macros {
        foreach lower $macros {
            set gap_low [expr {[$lower yMax] + $halo}]
            set gap_high [expr {[$upper yMin] - $halo}]
            set east [expr {min([$upper xMax], [$lower xMax])}]
            set west [expr {max([$upper xMin], [$lower xMin])}]
            if {$gap_high - $gap_low < round($pin_channel / 2 * $dbu) || $gap_high - $gap_low > round(2 * $pin_channel * $dbu)
                    || $east <= $west} {
                continue
            }
            set closed [expr {$east - round($channel_open * $dbu)}]
            if {$closed > $west} {
                set blockage [odb::dbBlockage_create $block $west $gap_low $closed $gap_high]
                $blockage setSoft
                incr channels
            }
        }
    }
    puts "place: soft blockages over the closed ends of $channels channels"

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
