# Timing of the ECO's changed paths

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

# Read the routed ECO with sign-off's libraries
source [file dirname [info script]]/read_signoff_corners.tcl
read_db $build_dir/14_eco.odb
set block [ord::get_db_block]
source [file dirname [info script]]/extract.tcl

# Extract the routed wires and give each corner its own capacitance
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set spef_pattern $build_dir/15_eco_timing_CORNER.spef
read_corner_spefs $spef_pattern
report_corner_slacks eco-timing "routed ECO"

# Read the cells and pins that the ECO added or moved
set changed [dict create]
set input [open $build_dir/14_eco_changes.tsv r]
while {[gets $input line] >= 0} {
    lassign [split $line \t] kind name
    set name [string map {\\ {}} $name]
    if {$kind eq "cell"} {
        dict set changed $name 1
    } elseif {$kind eq "pin"} {
        dict set changed [string range $name 0 [expr {[string last / $name] - 1}]] 1
    } else {
        error "eco-timing: unparsed change: $line"
    }
}
close $input

# Sort the failing paths into changed and untouched ones
proc failing_paths {delay corner margin} {
    set changed_ends [dict create]
    set other_ends [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $path_end endpoint]
        set touches 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
                continue
            }
            if {[dict exists $::changed [string map {\\ {}} $cell]]} {
                set touches 1
                break
            }
        }
        set entry [list [get_full_name $endpoint] [get_property $path_end slack]]
        if {$touches} {
            dict set changed_ends [get_full_name $endpoint] $entry
        } else {
            dict set other_ends [get_full_name $endpoint] $entry
        }
    }
    return [list $changed_ends $other_ends]
}

# Report the changed paths that miss the setup margin
lassign [failing_paths max slow $eco_setup_margin] setup_changed setup_other
dict for {pin entry} $setup_changed {
    puts "eco-timing: setup of changed path to [lindex $entry 0] is [lindex $entry 1] ns"
}
puts "eco-timing: [dict size $setup_other] untouched endpoints under the setup margin"
if {[dict size $setup_other] > 0} {
    error "eco-timing: untouched paths under the setup margin, which this stage may not repair"
}

# Delay the changed paths that miss hold, a cell before each endpoint
set cells_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Repair setup on the changed paths with every release 1.1 cell kept
# Only the new cells may be sized, and buffers go only on changed paths,
# because no other path is under the margin.
if {[dict size $setup_changed] > 0} {
    set kept 0
    foreach inst [$block getInsts] {
        if {![dict exists $changed [string map {\\ {}} [$inst getName]]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    foreach inst [$block getInsts] {
        if {![dict exists $changed [string map {\\ {}} [$inst getName]]] && [dict exists $cells_before [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            dict set changed [string map {\\ {}} [$inst getName]] 1
        }
    }
    puts [format "eco-timing: setup repaired with %d release 1.1 cells kept, now %.3f ns" $kept [worst_slack -max -corner slow]]
}
set delayed 0
foreach corner {fast slow} {
    lassign [failing_paths min $corner $eco_hold_margin] hold_changed hold_other
    dict for {pin entry} $hold_changed {
        set inst [insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
            -buffer_name eco_hold -net_name eco_hold]
        dict set changed [string map {\\ {}} [get_full_name $inst]] 1
        incr delayed
        puts "eco-timing: hold of [lindex $entry 0] was [lindex $entry 1] ns at the $corner corner, delay cell added"
    }
    puts "eco-timing: [dict size $hold_other] untouched endpoints under the hold margin at the $corner corner"
}

# Legalise the new cells with every release 1.1 cell locked
foreach inst [$block getInsts] {
    if {[dict exists $status_before [$inst getName]] && ![dict exists $changed [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status_before [$inst getName]]} {
        $inst setPlacementStatus [dict get $status_before [$inst getName]]
    }
}
check_placement -verbose

# Route the nets of the new, resized and moved cells again
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict get $cells_before [$inst getName]] eq $now} {
            continue
        }
        if {![dict exists $changed [string map {\\ {}} [$inst getName]]]} {
            error "eco-timing: release 1.1 cell [$inst getName] changed"
        }
    }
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
puts "eco-timing: $delayed delay cells, [dict size $touched] nets to route"
global_route -end_incremental
if {[dict size $touched] > 0} {
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $build_dir/15_eco_timing_drc.rpt -verbose 1
    if {[file size $build_dir/15_eco_timing_drc.rpt] > 0} {
        error "eco-timing: the router left violations, see $build_dir/15_eco_timing_drc.rpt"
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/15_eco_timing.odb
write_def $build_dir/15_eco_timing.def

# Report both corners on the wires as routed now
read_corner_spefs $spef_pattern
report_corner_slacks eco-timing "repaired"
report_design_area
report_checks -path_delay max -through [get_cells eco_t0_*] -format end -group_path_count 5
report_checks -path_delay min -through [get_cells eco_t0_*] -format end -group_path_count 5
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
