# Timing of the metal-only ECO

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

# Read the routed ECO with sign-off's libraries
source [file dirname [info script]]/read_signoff_corners.tcl
read_def $build_dir/17_route.def
set block [ord::get_db_block]
source [file dirname [info script]]/extract.tcl

# Extract the routed wires and give each corner its own capacitance
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_corner_spefs $build_dir/18_timing_CORNER.spef
report_corner_slacks eco-timing "metal ECO"

# Report the window term's path and the worst paths of each corner
set result_bit [get_pins -hierarchical {u_decision.res_data_q\[31\]*/D}]
report_checks -to $result_bit -corner slow -digits 3 -fields {cap slew} -format full_clock_expanded
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 -format end

# Report the clk_core arrivals at the registers, and the moved ones
set arrivals {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {$arrival eq "" || $clocks ne "clk_core"} {
        continue
    }
    lappend arrivals [list $arrival [$inst getName] [[$clock_pin getNet] getName]]
}
set arrivals [lsort -real -index 0 $arrivals]
puts [format "eco-timing: clk_core at %d registers, slow corner: earliest %.3f ns (%s), latest %.3f ns (%s)" \
    [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals 0 1] [lindex $arrivals end 0] [lindex $arrivals end 1]]
foreach entry $arrivals {
    if {[string match eco_clock_leaf_* [lindex $entry 2]]} {
        puts [format "eco-timing: moved clock pin %s on %s at %.3f ns" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
    }
}

# Check the limits on the changed nets
# No cell can be added, so a miss here is mended with another spare or route.
set changed_nets {}
set input [open $build_dir/16_metal_changed.txt r]
while {[gets $input name] >= 0} {
    lappend changed_nets $name
}
close $input
set changed_pins [dict create]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco-timing: no net $name in the routed ECO"
    }
    foreach iterm [$net getITerms] {
        dict set changed_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name
    }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]
puts $violations
set misses 0
foreach line [split $violations \n] {
    set pin [string map {\\ {}} [lindex $line 0]]
    foreach candidate [list $pin [string map {[ \\[ ] \\]} $pin]] {
        if {[dict exists $changed_pins $candidate]} {
            puts "eco-timing: limit missed at $pin on [dict get $changed_pins $candidate]: $line"
            incr misses
        }
    }
}

# Check the antenna rule on the new wires
# Diodes would be new cells, so a violation stops the ECO.
if {[check_antennas -report_file $build_dir/18_timing_antenna.rpt] > 0} {
    error "eco-timing: antenna violations, see $build_dir/18_timing_antenna.rpt"
}
puts "eco-timing: $misses limit misses on [llength $changed_nets] changed nets"
write_db $build_dir/18_timing.odb
