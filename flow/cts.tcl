# Clock tree and timing repair

source [file dirname [info script]]/settings.tcl

source [file dirname [info script]]/read_corners.tcl
read_db $build_dir/9_detail.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Buffer every input at its pin and keep its buffer
# Scan inputs get their loads only at stitching, after the ports were
# buffered, and timing repair removes a port buffer that placement repair
# added, so each input buffer is kept from later repairs. A single buffer
# that repair put far from the pin leaves a long wire on the port, so the
# port then gets a buffer of its own.
set bare_inputs 0
set kept_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $unbuffered_inputs} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set first [[lindex $loads 0] getInst]
    lassign [$first getLocation] first_x first_y
    set distance [expr {abs($first_x - [$pin_box xMin]) + abs($first_y - [$pin_box yMin])}]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[$first getMaster] getName]]
            && $distance <= $port_buffer_reach * $dbu} {
        set_dont_touch [get_cells [$first getName]]
        incr kept_buffers
        continue
    }
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$bterm getName] \
        -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer

    # Put the buffer at the pin, so that the port drives no long wire
    set inst [$block findInst [get_full_name $buffer]]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$pin_box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr bare_inputs
}
puts "cts: buffered $bare_inputs bare inputs, kept $kept_buffers input buffers"

# Take the SRAM clock pins off clk_core
# The tree builder would put the macros on a tree of their own, about 1.3 ns
# ahead of the registers, which breaks hold into every SRAM input and the port
# skew window. They get a branch of their own below.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $station_master $road_master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set clock_net [$iterm getNet]
            dict lappend sram_clock_pins [string map {\\ ""} [$inst getName]] $iterm
            $iterm disconnect
        }
    }
}
puts "cts: took [llength [concat {*}[dict values $sram_clock_pins]]] SRAM clock pins off [$clock_net getName]"

# Build the register trees
# Leaves take the leaf kind alone and the trunk the larger buffers, because
# an sg13g2_buf_2 on a trunk net set the late end of release 1.1's tree.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the mean clock arrival of the clk_core registers
source [file dirname [info script]]/sram_clocks.tcl
source [file dirname [info script]]/sram_pins.tcl
set register_mean [register_clock_mean]
puts [format "cts: clk_core registers at %.3f ns on average" $register_mean]

# Find the root net of the clk_core tree, where the SRAM branch starts
# A branch from the clk_core pin instead loaded the port, which made every
# register 0.036 ns later, and routing then took twice as much of its lead.
set root_buffer ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $cts_root_buffer} {
        set root_buffer [$iterm getInst]
    }
}
if {$root_buffer eq ""} {
    error "cts: no $cts_root_buffer on the clk_core port net"
}
set root_net [[$root_buffer findITerm X] getNet]
lassign [$root_buffer getLocation] root_x root_y

# Add one branch buffer, placed at x y, from a net to a new net
proc add_branch_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Return the number of points on a route that fall on a macro or its halo
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc blocked_points {points} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    set count 0
    foreach point $points {
        lassign $point x y
        foreach box $::macro_boxes {
            lassign $box x_min y_min x_max y_max
            if {$x > $x_min - $halo && $x < $x_max + $halo && $y > $y_min - $halo && $y < $y_max + $halo} {
                incr count
            }
        }
    }
    return $count
}

# Return repeater points every pitch or less along a Manhattan route
# The route turns once, and takes the corner that puts fewer points on macros.
proc route_points {from_x from_y to_x to_y pitch} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil($length / $pitch)))}]
    set best {}
    foreach corner [list [list $to_x $from_y] [list $from_x $to_y]] {
        lassign $corner corner_x corner_y
        set first [expr {abs($corner_x - $from_x) + abs($corner_y - $from_y)}]
        set points {}
        for {set index 1} {$index <= $count} {incr index} {
            set distance [expr {double($length) * $index / $count}]
            if {$distance <= $first} {
                set share [expr {$first > 0 ? $distance / $first : 0.0}]
                lappend points [list [expr {$from_x + ($corner_x - $from_x) * $share}] \
                    [expr {$from_y + ($corner_y - $from_y) * $share}]]
            } else {
                set rest [expr {$length - $first}]
                set share [expr {($distance - $first) / $rest}]
                lappend points [list [expr {$corner_x + ($to_x - $corner_x) * $share}] \
                    [expr {$corner_y + ($to_y - $corner_y) * $share}]]
            }
        }
        if {$best eq "" || [blocked_points $points] < [blocked_points $best]} {
            set best $points
        }
    }
    return $best
}

# Place each SRAM's own buffer at its clock pins, outside the halo
set clearance [expr {round(($macro_halo + $row_height) * $dbu)}]
set sram_points [dict create]
dict for {name iterms} $sram_clock_pins {
    if {![dict exists $sram_clock_lead $name]} {
        error "cts: no clock lead set for $name"
    }
    set box [[lindex $iterms 0] getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set direction -1
        set buffer_y [expr {[$macro_box yMin] - $clearance}]
    } else {
        set direction 1
        set buffer_y [expr {[$macro_box yMax] + $clearance}]
    }
    dict set sram_points $name [list $pin_x $buffer_y $direction]
}

# Group the SRAMs whose buffers lie close, such as the two of a channel
set groups {}
dict for {name point} $sram_points {
    lassign $point x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] members group_x group_y
        if {abs($x - $group_x) + abs($y - $group_y) <= $sram_group_reach * $dbu} {
            lappend members $name
            set count [llength $members]
            set group_x [expr {($group_x * ($count - 1) + $x) / $count}]
            set group_y [expr {($group_y * ($count - 1) + $y) / $count}]
            lset groups $index [list $members $group_x $group_y]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list [list $name] $x $y]
    }
}

# Run the branch from the tree root to each group, nearest first
# Each group hangs from the nearest point that the branch already reaches,
# the root or any repeater, by a route whose repeaters stay off the macros,
# with a repeater every sram_repeater_pitch or less. Routes to the three
# channels share their way down the block this way, which saves repeaters
# and clock power.
set branch_points [list [list $root_net $root_x $root_y]]
set group_nets [dict create]
set pitch [expr {$sram_repeater_pitch * $dbu}]
set repeaters 0
while {[llength $groups] > 0} {
    set best ""
    foreach group $groups {
        lassign $group members x y
        foreach point $branch_points {
            lassign $point net from_x from_y
            set route [route_points $from_x $from_y $x $y $pitch]
            set cost [list [blocked_points $route] [expr {abs($x - $from_x) + abs($y - $from_y)}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
                    || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                set best [list $cost $group $point $route]
            }
        }
    }
    lassign $best cost group point route
    if {[lindex $cost 0] > 0} {
        error "cts: every route to [lindex $group 0] crosses a macro"
    }
    set groups [lsearch -all -inline -not -exact $groups $group]
    lassign $group members x y
    lassign $point net from_x from_y
    foreach repeater $route {
        lassign $repeater repeater_x repeater_y
        set inst [add_branch_buffer sram_clock_buffer_r$repeaters $sram_clock_buffer $repeater_x $repeater_y $net]
        set net [[$inst findITerm X] getNet]
        lappend branch_points [list $net $repeater_x $repeater_y]
        incr repeaters
    }
    foreach name $members {
        dict set group_nets $name $net
    }
}
puts "cts: SRAM branch from [$root_net getName] with $repeaters repeaters"

# Measure the register mean again under the branch's load on the root
estimate_parasitics -placement
set register_mean [register_clock_mean]
puts [format "cts: clk_core registers at %.3f ns on average with the branch" $register_mean]

# Tune each SRAM's delay to its lead
# Stages of the smallest trunk buffer go in ahead of the SRAM's own buffer,
# and the sizes of the first stage and of that buffer trim the arrival. The
# lead is a bound, so the earliest arrival at or after the aim is kept.
set stage_master [lindex $cts_buffers 0]
set stage_pitch [expr {round($row_height * $dbu)}]
dict for {name point} $sram_points {
    lassign $point x y direction
    set lead [dict get $sram_clock_lead $name]
    set aim [expr {$register_mean - $lead - $sram_lead_routing}]
    regsub {\.u_macro$} $name "" tag
    set tag [string map {[ _ ] "" . _} $tag]
    set final [add_branch_buffer sram_clock_buffer_$tag $sram_clock_buffer $x $y [dict get $group_nets $name]]
    foreach iterm [dict get $sram_clock_pins $name] {
        $iterm connect [[$final findITerm X] getNet]
    }
    set first_pin [lindex [dict get $sram_clock_pins $name] 0]
    set clock_pin [get_pins [string map {[ \\[ ] \\]} "$name/[[$first_pin getMTerm] getName]"]]
    set stages {}
    set best ""
    while {[llength $stages] <= $sram_max_stages} {
        set earliest ""
        set head_masters [expr {[llength $stages] ? $cts_buffers : [list none]}]
        foreach head_master $head_masters {
            if {$head_master ne "none"} {
                [lindex $stages 0] swapMaster [[ord::get_db] findMaster $head_master]
            }
            foreach master $cts_buffers {
                $final swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set arrival [get_property $clock_pin arrival_max_rise]
                set error [expr {$arrival - $aim}]
                if {$error >= 0 && ($best eq "" || $error < [lindex $best 0])} {
                    set best [list $error [llength $stages] $head_master $master $arrival]
                }
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
            }
        }
        if {$earliest > $aim} {
            break
        }

        # Put one more stage ahead of the others
        set head [expr {[llength $stages] ? [lindex $stages 0] : $final}]
        if {[llength $stages]} {
            $head swapMaster [[ord::get_db] findMaster $stage_master]
        }
        set source [[$head findITerm A] getNet]
        set stage_y [expr {$y + $direction * $stage_pitch * ([llength $stages] + 1)}]
        set stage [add_branch_buffer sram_clock_buffer_${tag}_[llength $stages] $stage_master $x $stage_y $source]
        [$head findITerm A] disconnect
        [$head findITerm A] connect [[$stage findITerm X] getNet]
        set stages [linsert $stages 0 $stage]
    }

    # Take back the stages beyond the best count and size the rest
    if {$best eq ""} {
        error [format "cts: %s cannot reach its aim of %.3f ns" $name $aim]
    }
    lassign $best error count head_master master arrival
    while {[llength $stages] > $count} {
        set head [lindex $stages 0]
        set source [[$head findITerm A] getNet]
        set output [[$head findITerm X] getNet]
        set next [expr {[llength $stages] > 1 ? [lindex $stages 1] : $final}]
        [$next findITerm A] disconnect
        [$next findITerm A] connect $source
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        set stages [lrange $stages 1 end]
    }
    if {$count > 0} {
        [lindex $stages 0] swapMaster [[ord::get_db] findMaster $head_master]
    }
    $final swapMaster [[ord::get_db] findMaster $master]

    # Trim further with the sizes of the other stages, one at a time
    if {$error > $sram_lead_tolerance} {
        foreach stage [lrange $stages 1 end] {
            set kept [[$stage getMaster] getName]
            foreach trial $cts_buffers {
                $stage swapMaster [[ord::get_db] findMaster $trial]
                estimate_parasitics -placement
                set trial_arrival [get_property $clock_pin arrival_max_rise]
                if {$trial_arrival >= $aim && $trial_arrival - $aim < $error} {
                    set error [expr {$trial_arrival - $aim}]
                    set arrival $trial_arrival
                    set kept $trial
                }
            }
            $stage swapMaster [[ord::get_db] findMaster $kept]
        }
    }
    if {$error > $sram_lead_tolerance} {
        error [format "cts: %s reaches %.3f ns against its aim of %.3f ns" $name $arrival $aim]
    }
    puts [format "cts: %s aimed at %.3f ns (lead %.2f ns routed), %d stages, the first %s, and %s give %.3f ns" \
        $name $aim $lead $count $head_master $master $arrival]
}

# Keep the branch from repair, which would undo the tuned delays
foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
}
detailed_placement
estimate_parasitics -placement

report_clock_skew
write_db $build_dir/10_1_tree.odb

# Order the chains by leaf clock net
source [file dirname [info script]]/scan_order.tcl

# Time the ports against the built tree
# The constraints count port budgets from the mean register arrival once the
# tree exists, so they are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_margin $tree_hold_margin
set sram_hold_margin $tree_sram_hold_margin
source [file dirname [info script]]/hold_margins.tcl
report_sram_clocks "cts: tree"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at the slow corner
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
detailed_placement
estimate_parasitics -placement
write_db $build_dir/10_2_setup.odb

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin
place_sram_input_cells
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement -verbose

# Report both corners
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_sram_clocks "cts: repaired"

# Stop unless every register hangs on a leaf of the leaf kind
source [file dirname [info script]]/clock_leaves.tcl
require_clock_leaves

write_db $build_dir/10_cts.odb
write_def $build_dir/10_cts.def
