# SRAM clock arrivals and path slack

# Return the mean clock arrival of the clk_core registers
# The late arrival is the slow corner's and the early one the fast corner's.
proc register_clock_mean {{property arrival_max_rise}} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
        set arrival [get_property $pin $property]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "sram clocks: no clk_core register has a clock arrival"
    }
    return [expr {$sum / $count}]
}

# Return the worst slack of the paths that match, or "none"
proc worst_path_slack {delay corner args} {
    set path [find_timing_paths {*}$args -path_delay $delay -corner $corner]
    if {[llength $path] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $path 0] slack]]
}

# Print each SRAM's clock lead and the slack of its port, write and read paths
# The lead is given at the slow corner and, early, at the fast one. Setup is
# given at the slow corner, hold at both corners. The BIST ports
# are the bist_* inputs, the writes every register path into the macro, and
# the reads every path out of it.
proc report_sram_clocks {tag} {
    set mean [register_clock_mean]
    set early_mean [register_clock_mean arrival_min_rise]
    puts [format "%s: clk_core registers at %.3f ns on average at the slow corner, %.3f ns early at the fast corner" \
        $tag $mean $early_mean]
    puts [format "%s: %-38s %7s %6s %6s | %-20s | %-20s | %-6s" $tag macro arrival lead "fast" \
        "BIST setup/hold/hold" "write setup/hold/hold" "read"]
    set ports [get_ports -filter "direction == input" bist_*]
    set launches [all_registers -clock_pins]
    set macros [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]
    foreach macro [lsort $macros] {
        set cell [get_cells $macro]
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
        set arrival [get_property $clock_pin arrival_max_rise]
        set early_lead [expr {$early_mean - [get_property $clock_pin arrival_min_rise]}]
        set bist {}
        set write {}
        foreach {delay corner} {max slow min slow min fast} {
            lappend bist [worst_path_slack $delay $corner -from $ports -to $cell]
            lappend write [worst_path_slack $delay $corner -from $launches -to $cell]
        }
        set read [worst_path_slack max slow -from $cell]
        puts [format "%s: %-38s %7.3f %6.3f %6.3f | %-20s | %-20s | %-6s" $tag $macro $arrival \
            [expr {$mean - $arrival}] $early_lead [join $bist /] [join $write /] $read]
    }
}

# Report a routed layout on its extracted wires when run on its own
if {[info exists ::env(SRAM_CLOCKS_DB)]} {
    source [file dirname [info script]]/settings.tcl
    source [file dirname [info script]]/read_corners.tcl
    read_db $::env(SRAM_CLOCKS_DB)
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(SRAM_CLOCKS_SPEF)]
    }
    report_sram_clocks routed
}
