# ECO on the routed release 1.1 layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

# Read release 1.1 with sign-off's libraries
source [file dirname [info script]]/read_signoff_corners.tcl
read_db $release_db
set db [ord::get_db]
set block [ord::get_db_block]

# Time the released wires at the slow corner
source [file dirname [info script]]/extract.tcl
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_corner_spefs {slow} $build_dir/14_eco_start_CORNER.spef
read_spef -corner slow $build_dir/14_eco_start_slow.spef

# Remember every cell's master, place and status
set cells_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}

# Find registers by the name that synthesis gave them
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
    }
}
# The database escapes the brackets of bit indexes in cell names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in release 1.1"
    }
    return [dict get $::registers $name]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc sinks {net} {
    return [expr {[llength [$net getITerms]] - ([driver $net] ne "NULL")}]
}
proc distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

# Move each cell to the mean of the pins it joins, a few rounds over
# A pin of a cell without a place yet counts for nothing, and the cells in
# $fixed keep theirs.
proc average_positions {cells fixed} {
    for {set round 0} {$round < $::eco_place_rounds} {incr round} {
        foreach inst $cells {
            if {[lsearch -exact $fixed $inst] >= 0} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $::position [$neighbour getName]]} {
                        set place [dict get $::position [$neighbour getName]]
                        if {$place eq {}} {
                            continue
                        }
                    } else {
                        set place [center $neighbour]
                    }
                    incr sum_x [lindex $place 0]
                    incr sum_y [lindex $place 1]
                    incr count
                }
            }
            if {$count > 0} {
                dict set ::position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
}

# Prepare the incremental routing
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Read the patch
set patch [open $patch_file r]
set patch_lines [list]
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend patch_lines $line
}
close $patch

# Resolve the nets of the patch before any pin moves
set nets [dict create]
set tapped [dict create]
set new_flops [list]
proc patch_net {reference} {
    if {[dict exists $::nets $reference]} {
        return [dict get $::nets $reference]
    }
    switch -glob -- $reference {
        q:* {
            set inst [register [string range $reference 2 end]]
            dict set ::tapped [$inst getName] $inst
            set net [pin_net $inst Q]
        }
        d:* {
            set inst [register [string range $reference 2 end]]
            dict set ::tapped [$inst getName] $inst
            set net [pin_net $inst D]
        }
        net:* {
            set net [$::block findNet [string range $reference 4 end]]
            if {$net eq "NULL"} {
                error "eco: no net [string range $reference 4 end] in release 1.1"
            }
        }
        clock - reset {
            return $reference
        }
        default {
            if {[$::block findNet $reference] ne "NULL"} {
                error "eco: new net $reference exists in release 1.1"
            }
            set net [odb::dbNet_create $::block $reference]
        }
    }
    dict set ::nets $reference $net
    return $net
}
foreach line $patch_lines {
    lassign $line kind instance pin reference
    if {$kind eq "pin" || $kind eq "rewire"} {
        patch_net $reference
    }
}

# Take a tap from a buffered copy where the net itself has no free sink
# A buffer that the net drives carries the same value one stage later.
proc tap_with_room {net} {
    if {[sinks $net] < $::tie_fanout} {
        return $net
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
            continue
        }
        set copy [[$load findITerm X] getNet]
        if {$copy ne "NULL" && [sinks $copy] < $::tie_fanout} {
            puts "eco: tap of [$net getName] taken from its buffered copy [$copy getName]"
            return $copy
        }
    }

    # Otherwise a new buffer takes over the farthest load and the patch's
    set source [driver $net]
    set place [center [$source getInst]]
    set farthest NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$farthest eq "NULL" || [distance [center [$iterm getInst]] $place] > [distance [center [$farthest getInst]] $place]} {
            set farthest $iterm
        }
    }
    set index [llength $::tap_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::eco_tap_buffer] eco_tap_$index]
    set copy [odb::dbNet_create $::block eco_tap_${index}_out]
    dict set ::rewired [[$farthest getInst] getName]/[[$farthest getMTerm] getName] [$net getName]
    $farthest disconnect
    $farthest connect $copy
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $copy
    lappend ::tap_buffers $buffer
    puts "eco: tap of [$net getName] taken from new buffer [$buffer getName], which also drives [[$farthest getInst] getName]"
    return $copy
}
set tap_buffers [list]

# Add the new cells, each flop as its scan twin
set new_cells [list]
set masters [dict create {*}$scan_twins]
set rewired [dict create]
foreach line $patch_lines {
    lassign $line kind instance pin reference
    switch -- $kind {
        cell {
            set master_name $pin
            if {[dict exists $masters $master_name]} {
                set master_name [dict get $masters $master_name]
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [db_name $instance]]
            if {$inst eq "NULL"} {
                error "eco: cell $instance exists in release 1.1"
            }
            lappend new_cells $inst
            if {[$master isSequential]} {
                lappend new_flops $inst
            }
        }
        pin {
            if {$reference eq "clock" || $reference eq "reset"} {
                continue
            }
            set net [dict get $nets $reference]
            if {![string match eco_* $reference]} {
                set net [tap_with_room $net]
            }
            set inst [$block findInst [db_name $instance]]
            [$inst findITerm $pin] connect $net
        }
        rewire {
            set inst [register $instance]
            set iterm [$inst findITerm $pin]
            dict set rewired [$inst getName]/$pin [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [dict get $nets $reference]
        }
        default {
            error "eco: unparsed patch line: $line"
        }
    }
}
puts "eco: [llength $new_cells] cells added from the patch, [llength $new_flops] of them flops"
lappend new_cells {*}$tap_buffers

# Start each new cell at the mean of the pins it joins
foreach inst $new_cells {
    dict set position [$inst getName] {}
}
average_positions $new_cells {}
foreach inst $new_cells {
    set place [dict get $position [$inst getName]]
    if {$place eq {}} {
        error "eco: [$inst getName] joins no placed pin"
    }
    $inst setLocation {*}$place
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Clock each new flop from a free sink of an ungated clk_core net
# The target is the mean arrival of the registers that the patch taps, so a
# new flop sits between the flops that launch into it and capture from it.
set arrivals [list]
dict for {name inst} $tapped {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set clock_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: clock target %.3f ns, the mean of %d tapped registers at the slow corner" $clock_target [llength $arrivals]]
set free_sinks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
        continue
    }
    if {![string match "*$eco_clock_suffix" [$net getName]]} {
        continue
    }
    set source [driver $net]
    if {$source eq "NULL" || [sinks $net] >= $tie_fanout} {
        continue
    }
    set arrival [get_property [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]] arrival_max_rise]
    dict set free_sinks [$net getName] [list $net [expr {$tie_fanout - [sinks $net]}] [center [$source getInst]] $arrival]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set best {}
    set best_cost 1e9
    dict for {name entry} $free_sinks {
        lassign $entry net free place arrival
        if {$free == 0} {
            continue
        }
        set reach [distance $place [center $inst]]
        if {$reach > $eco_clock_reach} {
            continue
        }
        if {abs($arrival - $clock_target) > $eco_clock_window} {
            continue
        }
        set cost [expr {abs($arrival - $clock_target) + $eco_clock_distance_cost * $reach}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $name
        }
    }
    if {$best eq {}} {
        error "eco: no free clock sink within $eco_clock_reach um of [$inst getName]"
    }
    lassign [dict get $free_sinks $best] net free place arrival
    [$inst findITerm CLK] connect $net
    dict set free_sinks $best [list $net [expr {$free - 1}] $place $arrival]
    puts [format "eco: clock %s from %s, %.3f ns at its driver, %.0f um from the flop's logic" [$inst getName] $best $arrival [distance $place [center $inst]]]
}

# Move each new flop next to its clock driver and the gates after it
# Short clock wires keep the release 1.1 leaves on those nets where they
# were, and the flops hold settings that change between runs only.
foreach inst $new_flops {
    set source [driver [[$inst findITerm CLK] getNet]]
    dict set position [$inst getName] [center [$source getInst]]
}
average_positions $new_cells $new_flops
foreach inst $new_cells {
    $inst setLocation {*}[dict get $position [$inst getName]]
}

# Reset each new flop from a reset net of its unit's registers
proc free_nets {pin pattern reach inst} {
    set best NULL
    set best_reach 1e9
    dict for {name register} $::registers {
        if {![string match $pattern $name]} {
            continue
        }
        set iterm [$register findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set source [driver $net]
        if {$source eq "NULL" || [sinks $net] >= $::tie_fanout} {
            continue
        }
        if {[[[$source getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        set reach_now [distance [center [$source getInst]] [center $inst]]
        if {$reach_now < $best_reach && $reach_now <= $reach} {
            set best $net
            set best_reach $reach_now
        }
    }
    return $best
}
foreach inst $new_flops {
    set unit [lindex [split [$inst getName] .] 0]
    set net [free_nets RESET_B "$unit.*" $eco_reset_reach $inst]
    if {$net eq "NULL"} {
        error "eco: no reset net of $unit with a free sink within $eco_reset_reach um of [$inst getName]"
    }
    [$inst findITerm RESET_B] connect $net
    puts "eco: reset [$inst getName] from [$net getName]"
}

# Enable the scan mux of each new flop from a scan_en leaf with room
# The tree's leaves near the new flops are full, so groups of new flops get a
# leaf buffer of their own from the nearest tree net with a free sink.
set waiting [list]
foreach inst $new_flops {
    set net [free_nets SCE * $eco_scan_enable_reach $inst]
    if {$net eq "NULL"} {
        lappend waiting $inst
        continue
    }
    [$inst findITerm SCE] connect $net
}
set waiting [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $waiting]
set enable_buffers 0
while {[llength $waiting] > 0} {
    set group [lrange $waiting 0 [expr {$scan_enable_fanout - 1}]]
    set waiting [lrange $waiting $scan_enable_fanout end]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set best NULL
    set best_reach 1e9
    foreach net [$block getNets] {
        if {![string match scan_en_buffer_*_out [$net getName]] || [sinks $net] >= $scan_enable_fanout} {
            continue
        }
        set reach [distance [center [[driver $net] getInst]] $place]
        if {$reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq "NULL"} {
        error "eco: no scan_en tree net with a free sink"
    }
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $scan_enable_buffers 0]] eco_scan_enable_$enable_buffers]
    set leaf [odb::dbNet_create $block eco_scan_enable_${enable_buffers}_out]
    set kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    [$buffer findITerm A] connect $best
    $best setDoNotTouch $kept
    [$buffer findITerm X] connect $leaf
    foreach inst $group {
        [$inst findITerm SCE] connect $leaf
    }
    $leaf setDoNotTouch $kept
    $buffer setLocation {*}$place
    $buffer setOrient R0
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    incr enable_buffers
    puts [format "eco: scan enable buffer %s from %s, %.0f um away, for %d flops" [$buffer getName] [$best getName] $best_reach [llength $group]]
}

# Stitch the new flops into the nearest chain link between two ungated flops
set flop_sum_x 0
set flop_sum_y 0
foreach inst $new_flops {
    lassign [center $inst] x y
    incr flop_sum_x $x
    incr flop_sum_y $y
}
set flop_center [list [expr {$flop_sum_x / [llength $new_flops]}] [expr {$flop_sum_y / [llength $new_flops]}]]
set best_link {}
set best_reach 1e9
dict for {name inst} $registers {
    if {[lsearch -exact $new_flops $inst] >= 0} {
        continue
    }
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    set source [driver [$scan_in getNet]]
    if {$source eq "NULL" || ![[[$source getInst] getMaster] isSequential]} {
        continue
    }
    set previous [$source getInst]
    if {[string match sg13g2_dl* [[$previous getMaster] getName]]} {
        continue
    }
    set clocks_ok 1
    foreach end [list $previous $inst] {
        set clock [[$end findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match "*$eco_clock_suffix" [$clock getName]]} {
            set clocks_ok 0
        }
    }
    if {!$clocks_ok} {
        continue
    }
    set reach [expr {[distance [center $previous] $flop_center] + [distance [center $inst] $flop_center]}]
    if {$reach < $best_reach} {
        set best_reach $reach
        set best_link [list $previous $inst]
    }
}
if {$best_link eq {}} {
    error "eco: no chain link between two ungated flops"
}
lassign $best_link previous next
set order [list]
set left $new_flops
set here [center $previous]
while {[llength $left] > 0} {
    set nearest [lindex $left 0]
    foreach inst $left {
        if {[distance [center $inst] $here] < [distance [center $nearest] $here]} {
            set nearest $inst
        }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set here [center $nearest]
}
set link_net [pin_net $previous Q]
set chain_scan_in [$next findITerm SCD]
dict set rewired [$next getName]/SCD [[$chain_scan_in getNet] getName]
foreach inst $order {
    [$inst findITerm SCD] connect $link_net
    set link_net [pin_net $inst Q]
}
$chain_scan_in disconnect
$chain_scan_in connect $link_net
puts "eco: [llength $order] flops stitched between [$previous getName] and [$next getName]"

# Legalise the new cells with every release 1.1 cell locked
foreach inst [$block getInsts] {
    if {[dict exists $status_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status_before [$inst getName]]} {
        $inst setPlacementStatus [dict get $status_before [$inst getName]]
    }
}

# Add the spare cells on the sites left free
source [file dirname [info script]]/spares.tcl
check_placement -verbose

# Fail if a release 1.1 cell moved or changed
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells_before $name] ne $now} {
        error "eco: release 1.1 cell $name changed from [dict get $cells_before $name] to $now"
    }
}
puts "eco: $added cells added, no release 1.1 cell moved"
write_db $build_dir/14_eco_placed.odb

# List the changes for the timing stage
set changes [open $build_dir/14_eco_changes.tsv w]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        puts $changes "cell\t[$inst getName]\t[[$inst getMaster] getName]"
    }
}
dict for {pin name} $rewired {
    puts $changes "pin\t$pin\t$name"
}
close $changes

# Free the wires of every net with a new or moved pin
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {pin name} $rewired {
    set net [$block findNet $name]
    dict set touched $name $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental

# Route the changes
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $build_dir/14_eco_drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/14_eco_antenna.rpt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $build_dir/14_eco_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/14_eco_antenna.rpt
}
if {[file size $build_dir/14_eco_drc.rpt] > 0} {
    error "eco: the router left violations, see $build_dir/14_eco_drc.rpt"
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/14_eco.odb
write_def $build_dir/14_eco.def
