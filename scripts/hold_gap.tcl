# Hold slack of every endpoint

set source $::env(GAP_SOURCE)
set database $::env(GAP_DB)
set sdc_file $::env(GAP_SDC)
set out_file $::env(GAP_OUT)

proc fail {message} {
    puts "hold_gap: FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing file $path"
    }
    return $path
}

need_file $database
need_file $sdc_file
set ::env(PNR_NETLIST) ""
set ::env(PNR_SDC) $sdc_file
set ::env(PNR_DIR) [file dirname $database]
source [file dirname [info script]]/../flow/settings.tcl

# Read the layout
# A sign-off session has one corner and the libraries that sign-off reads.
# A flow session loads both corners as the layout stages do.
if {$source eq "spef"} {
    set spef_file [need_file $::env(GAP_SPEF)]
    set header [open $spef_file]
    set spef_design ""
    while {[gets $header line] >= 0 && $spef_design eq ""} {
        regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> spef_design
    }
    close $header
    if {$spef_design ne $design_name} {
        fail "$spef_file is of design '$spef_design', not $design_name"
    }
    foreach lib $::env(GAP_LIBS) {
        read_liberty [need_file $lib]
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    source [file dirname [info script]]/../flow/read_corners.tcl
    read_db $database
}

# Scenes are objects in some timers and names in others
set scenes [lmap scene [sta::scenes] { expr {[catch {$scene name} name] ? $scene : $name} }]
puts "hold_gap: read [llength [[ord::get_db_block] getInsts]] instances from $database"

# Constrain as the session being compared does
switch $source {
    spef {
        read_spef $spef_file
        set ::clock_tree_built 1
        read_sdc $sdc_file
        set reference [lindex [at_mean_arrival clk_core] end]
        set_propagated_clock [all_clocks]
        set_operating_conditions -analysis_type on_chip_variation
        set ::sta_recovery_removal_checks_enabled 1
        set ::sta_gated_clock_checks_enabled 1

        # Read the parasitics again, because the budgets asked for arrivals
        # before the port loads reached the reduced nets.
        read_spef $spef_file
    }
    placement {

        # Read the constraints before and after the tree, as the tree stage does
        read_sdc $sdc_file
        source $rc_script
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_sdc $sdc_file
        set reference [lindex [at_mean_arrival clk_core] end]
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    global_routing {

        # Read the constraints before any estimate, as the routing stage does
        set ::clock_tree_built 1
        read_sdc $sdc_file
        set reference [lindex [at_mean_arrival clk_core] end]
        set_propagated_clock [all_clocks]
        source $rc_script
        estimate_parasitics -global_routing
    }
    default {
        fail "unknown parasitics source $source"
    }
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
    set command [list report_arrival -digits 6 $pin]
    if {[llength $::scenes] > 1} {
        set command [linsert $command 1 -scene $scene]
    }
    with_output_to_variable text $command
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no clk_core arrival at [get_full_name $pin]"
    }
    return [format %.4f [expr {($early + $late) / 2}]]
}

# Note the port budget reference against the register mean
# The reference is the register that the constraints chose when they were
# read, before the global-route estimate in a routing session.
foreach scene $scenes {
    puts [format "hold_gap: %s reference %s at %s ns, register mean %.4f ns" \
        $scene [get_full_name $reference] [clock_arrival $reference $scene] [mean_clock_arrival clk_core $scene]]
}

# Note the SRAM clock arrivals
foreach scene $scenes {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
        puts "hold_gap: $scene SRAM clock [get_full_name $pin] at [clock_arrival $pin $scene] ns"
    }
}

# Classify a pin by what it sits on
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in [list $::station_master $::road_master]} {
        return macro
    }
    return cell
}

# List the worst hold path of every endpoint
set out [open $out_file w]
puts $out [join {scene slack_ns role endpoint end_kind end_pin startpoint start_kind} \t]
foreach scene $scenes {
    set count 0
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        set startpoint [get_property $end startpoint]
        set end_kind [pin_kind $endpoint]
        set end_pin [expr {$end_kind eq "port" ? "" : [get_property $endpoint lib_pin_name]}]
        puts $out [join [list $scene [format %.6f [get_property $end slack]] [$end check_role] \
            [get_full_name $endpoint] $end_kind $end_pin [get_full_name $startpoint] [pin_kind $startpoint]] \t]
        incr count
    }
    if {$count == 0} {
        fail "no hold path at $scene"
    }
    puts "hold_gap: $scene $count endpoints"
}
close $out

# Report the paths to a few named endpoints in full
if {[info exists ::env(GAP_PATHS)] && $::env(GAP_PATHS) ne ""} {
    set report [file rootname $out_file].paths.rpt
    foreach scene $scenes {
        report_checks -path_delay min -scenes $scene -to [get_pins $::env(GAP_PATHS)] \
            -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 3 >> $report
    }
    puts "hold_gap: wrote $report"
}
puts "hold_gap: wrote $out_file"
