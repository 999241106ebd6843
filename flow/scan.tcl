# Scan insertion

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

set scan_step $::env(SCAN_STEP)
if {$scan_step eq "swap"} {
    read_db $build_dir/4_pdn.odb
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $build_dir/7_global.odb
}
set block [ord::get_db_block]
set db [ord::get_db]

# Return the net of a port, made if the port has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Tell a spare flop, whose clock pin is still on its island's tie net
proc is_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    set clock [$inst findITerm CLK]
    return [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match spare_*_low* [[$clock getNet] getName]]}]
}

# Return the scan flops of the block, spare flops apart
proc scan_flops {} {
    set twins [dict values $::scan_twins]
    set flops {}
    set ::spare_flops 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $twins} {
            continue
        }
        if {[is_spare $inst]} {
            incr ::spare_flops
        } else {
            lappend flops $inst
        }
    }
    return $flops
}

if {$scan_step eq "swap"} {

    # Swap every flop for its scan twin and give it the scan enable
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $name]} {
            continue
        }
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] "[$inst getName]_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$twin findITerm SCE] connect $scan_enable
        set flop_name [$inst getName]
        odb::dbInst_destroy $inst
        $twin rename $flop_name
        incr count
    }
    puts "scan: swapped $count flops"
    foreach inst [$block getInsts] {
        if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] has no scan twin after the swap"
        }
    }

    # Keep the constants and the scan enable whole until stitching
    # Global placement would otherwise build buffer trees on them, which the
    # stitch step replaces.
    $scan_enable setDoNotTouch 1
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }

    write_db $build_dir/5_scan_swap.odb
    write_def $build_dir/5_scan_swap.def
}

# Trace a clock net back through buffers and clock gates to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}


# Find first stages of synchronizers: D from a flop of the other domain, or tied
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[dict exists $::flop_domain [$driver getName]]
                && [dict get $::flop_domain [$driver getName]] ne [dict get $::flop_domain [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Order flops in serpentine strips within each clock net
proc chain_order {flops} {
    set keyed {}
    foreach inst $flops {
        set clock [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        set strip [expr {$y / $::strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $clock $strip $along $inst]
    }
    set ordered {}
    foreach item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Hang a lockup latch, transparent on the low phase of the launching clock, between two flops
proc add_lockup {from_inst} {
    set name "scan_lockup_$::lockup_count"
    incr ::lockup_count
    set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_master] $name]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] "${name}_tie"]
    set high [odb::dbNet_create $::block "${name}_high"]
    set out [odb::dbNet_create $::block "${name}_q"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
    [$latch findITerm D] connect [[$from_inst findITerm Q] getNet]
    [$latch findITerm Q] connect $out
    lassign [$from_inst getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $out
}

# Remove a net's driver if it is a tie cell with nothing else to drive
proc remove_tie {net} {
    set tie ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        } else {
            incr loads
        }
    }
    if {$tie ne "" && $loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr ::removed_ties
    }
}

# Free a scan output from the tie cell and the port buffers that hold it low
proc free_port {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::removed_buffers
        set net $input
    }
    if {$net ne "NULL"} {
        remove_tie $net
    }
}

# Drive a scan output from the chain end through a buffer beside the port
proc buffer_port {name net} {
    set bterm [$::block findBTerm $name]
    # Keep brackets out of the instance name, which the parasitics reader takes for a bus
    set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_out_buffer] \
        "[string map {[ _ ] {}} $name]_buffer"]
    set out [odb::dbNet_create $::block $name]
    if {$out eq "NULL"} {
        error "scan: $name still drives other loads"
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $bterm connect $out
    set core [$::block getCoreArea]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Stitch one chain from its scan input to its scan output
proc stitch {index flops} {
    set previous_net [port_net "scan_in\[$index\]"]
    set previous ""
    foreach inst $flops {
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            set previous_net [add_lockup $previous]
        }
        [$inst findITerm SCD] connect $previous_net
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL"} {
            set q [odb::dbNet_create $::block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $q
        }
        set previous_net $q
        set previous $inst
    }
    set port "scan_out\[$index\]"
    free_port $port
    buffer_port $port $previous_net
}

# Cut a domain into balanced chains and keep synchronizer first stages off the chain ends
proc build_chains {flops first count} {
    set ordered [chain_order $flops]
    set total [llength $ordered]
    set start 0
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        set start [expr {$start + $length}]
        for {set last [expr {$length - 1}]} {$last > 0 && [first_stage [lindex $members $last]]} {incr last -1} {}
        if {$last != $length - 1} {
            set moved [lindex $members $last]
            set members [concat [lreplace $members $last $last] [list $moved]]
        }
        if {[first_stage [lindex $members end]]} {
            error "scan: chain [expr {$first + $chain}] can only end on a synchronizer first stage"
        }
        stitch [expr {$first + $chain}] $members
        lappend lengths $length
    }
    return $lengths
}


# Return the position of a point along a Hilbert curve over the die
# Consecutive points on the curve lie close together at every scale, so
# runs of it make compact groups for the leaves and for every level above.
proc hilbert_index {x y} {
    set side [expr {1 << $::hilbert_order}]
    set cx [expr {$x / $::hilbert_cell}]
    set cy [expr {$y / $::hilbert_cell}]
    set index 0
    for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
        set rx [expr {($cx & $half) > 0}]
        set ry [expr {($cy & $half) > 0}]
        incr index [expr {$half * $half * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set cx [expr {$side - 1 - $cx}]
                set cy [expr {$side - 1 - $cy}]
            }
            lassign [list $cy $cx] cx cy
        }
    }
    return $index
}

# Split items {x y ...} along the curve into groups of at most size items
# A reach above 0 also starts a new group at an item that far from the first.
proc group_by_location {items size reach} {
    set keyed {}
    foreach item $items {
        lappend keyed [list [hilbert_index [lindex $item 0] [lindex $item 1]] $item]
    }
    set groups {}
    set group {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lassign [lindex $pair 1] x y
        if {[llength $group] == $size
                || ([llength $group] > 0 && $reach > 0 && abs($x - $first_x) + abs($y - $first_y) > $reach)} {
            lappend groups $group
            set group {}
        }
        if {[llength $group] == 0} {
            set first_x $x
            set first_y $y
        }
        lappend group [lindex $pair 1]
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    return $groups
}

# Return the centroid of a group
proc centroid {group} {
    set sum_x 0
    set sum_y 0
    foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Place a new cell at a point, moved out of any macro and its halo to the nearest side
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top} {
            continue
        }
        set moves [list \
            [list [expr {$x - ($left - $width)}] [expr {$left - $width}] $y] \
            [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - ($bottom - $height)}] $x [expr {$bottom - $height}]] \
            [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    }
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Return the pins under a net through buffers and inverters, and the cells passed
# Each pin comes with 1 where an odd number of inverters lies before it.
proc fanout_leaves {net inverted} {
    set leaves {}
    set passed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] - kind]} {
            lappend passed $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [fanout_leaves [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]] more more_passed
                    lappend leaves {*}$more
                    lappend passed {*}$more_passed
                }
            }
        } else {
            lappend leaves [list $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            error "scan: [$net getName] drives the port [$bterm getName]"
        }
    }
    return [list $leaves $passed]
}

# Remove buffers and inverters with their output nets
proc remove_passed {cells} {
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}

# Return the location of a pin
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Return the input capacitance of a cell pin in pF
proc pin_capacitance {master pin} {
    return [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
}

# Choose the smallest buffer that drives a group within the limits less the margin
# The wire is taken as a star from the buffer to each load, which is longer
# than any route that the router will build.
proc size_buffer {x y loads} {
    set wire 0
    set pins 0.0
    foreach load $loads {
        lassign $load load_x load_y capacitance
        set wire [expr {$wire + abs($load_x - $x) + abs($load_y - $y)}]
        set pins [expr {$pins + $capacitance}]
    }
    set dbu [$::block getDbUnitsPerMicron]
    set total [expr {$pins + $wire * $::wire_capacitance / $dbu}]
    set keep [expr {1.0 - $::electrical_margin}]
    foreach {master max_capacitance} $::scan_enable_buffers {
        set resistance [get_property [lindex [get_lib_pins */$master/X] 0] drive_resistance]
        if {$total <= $keep * $max_capacitance && $resistance * $total <= $keep * $::liberty_max_transition} {
            return [list $master $total]
        }
    }
    error "scan: no scan enable buffer drives [format %.3f $total] pF"
}

# Build one buffer that drives a group of loads {x y capacitance iterm}
# The buffer is sized from where it ends up, since a centroid on a macro
# moves it to the macro's side and lengthens every wire.
proc drive_group {name group x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster [lindex $::scan_enable_buffers 0]] $name]
    set net [odb::dbNet_create $::block "${name}_out"]
    [$buffer findITerm X] connect $net
    foreach item $group {
        [lindex $item 3] connect $net
    }
    place_near $buffer $x $y
    lassign [$buffer getLocation] x y
    lassign [size_buffer $x $y $group] master load
    $buffer swapMaster [$::db findMaster $master]
    dict incr ::buffer_sizes $master
    set ::largest_load [expr {max($::largest_load, $load)}]
    return $buffer
}

if {$scan_step eq "stitch"} {
    # Sort flops by clock domain
    set dbu [$block getDbUnitsPerMicron]
    set domains [dict create clk_core {} pclk {}]
    set flop_domain [dict create]
    foreach inst [scan_flops] {
        set clock_net [[$inst findITerm CLK] getNet]
        set root [clock_root $clock_net]
        if {![dict exists $domains $root]} {
            error "scan: [$inst getName] is clocked from '$root', not from clk_core or pclk"
        }
        dict lappend domains $root $inst
        dict set flop_domain [$inst getName] $root
    }
    puts "scan: $spare_flops spare flops left off the chains"

    # Release the nets kept whole since the swap
    # The spare islands' ties stay as they are, kept from every later step.
    set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $tie_outputs $master] && ![string match spare_* [$inst getName]]} {
            set net [[$inst findITerm [dict get $tie_outputs $master]] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
    }
    [port_net scan_en] setDoNotTouch 0

    # Move the cells that global placement left on a macro to its nearest side
    # The chains, ties and scan enable tree are built by location, and a
    # cell on a macro would give them wires that cannot be routed so.
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [expr {round($macro_halo * $dbu)}]
            lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set moved_off 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macro_boxes {
            lassign $macro left bottom right top
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                place_near $inst [$box xMin] [$box yMin]
                incr moved_off
                break
            }
        }
    }
    puts "scan: moved $moved_off cells off the macros and their halos"

    # Stitch balanced chains
    set strip_height [expr {round(10 * $row_height * $dbu)}]
    set lockup_count 0
    set removed_ties 0
    set removed_buffers 0
    set core_lengths [build_chains [dict get $domains clk_core] 0 $core_chain_count]
    set pclk_lengths [build_chains [dict get $domains pclk] $pclk_chain 1]
    puts "scan: clk_core chains $core_lengths, pclk chain $pclk_lengths, $lockup_count lockup latches"
    puts "scan: removed $removed_buffers buffers and $removed_ties tie cells from the scan outputs"

    # Set up grouping by location, on a curve of 1 um steps
    set hilbert_cell [expr {$dbu}]
    set die [$block getDieArea]
    set hilbert_order 1
    while {(1 << $hilbert_order) * $hilbert_cell < max([$die xMax], [$die yMax])} {
        incr hilbert_order
    }
    # Find the constants
    # Each tie cell is followed through the buffers and inverters that
    # placement hung on it, to the pins that it holds and their value.
    set constant_pins [dict create 0 {} 1 {}]
    set old_ties {}
    set old_buffers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $tie_outputs $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm [dict get $tie_outputs $master]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [fanout_leaves $net 0] leaves passed
        if {[llength $leaves] <= $tie_fanout && [llength $passed] == 0} {
            continue
        }
        set value [expr {$master eq "sg13g2_tiehi"}]
        foreach leaf $leaves {
            lassign $leaf iterm inverted
            dict lappend constant_pins [expr {$value ^ $inverted}] $iterm
        }
        lappend old_ties $inst
        lappend old_buffers {*}$passed
    }
    puts "scan: [llength $old_ties] tie cells and [llength $old_buffers] buffers and inverters hold\
        [llength [dict get $constant_pins 1]] pins high and [llength [dict get $constant_pins 0]] low"
    remove_passed [concat $old_buffers $old_ties]

    # Tie the constant pins from cells beside them
    # A tie drives at most tie_fanout cell pins within tie_reach of each
    # other, so no constant needs a buffer or a long wire. Every SRAM pin
    # gets a tie of its own, because repair splits shared ties at macro pins.
    set tie_count 0
    set farthest 0
    foreach {value master prefix} {1 sg13g2_tiehi tie_high 0 sg13g2_tielo tie_low} {
        set items {}
        set groups {}
        foreach iterm [dict get $constant_pins $value] {
            set item [concat [pin_location $iterm] [list $iterm]]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend groups [list $item]
            } else {
                lappend items $item
            }
        }
        set macro_pins [llength $groups]
        lappend groups {*}[group_by_location $items $tie_fanout [expr {round($tie_reach * $dbu)}]]
        set index 0
        foreach group $groups {
            set name "${prefix}_$index"
            set tie [odb::dbInst_create $block [$db findMaster $master] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm [dict get $tie_outputs $master]] connect $net
            lassign [centroid $group] x y
            foreach item $group {
                [lindex $item 2] connect $net
                set farthest [expr {max($farthest, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
            }
            place_near $tie $x $y
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr index
        }
        puts "scan: $index $master cells, $macro_pins for SRAM pins and the rest for [llength $items] cell pins"
        incr tie_count $index
    }
    puts [format "scan: %d tie cells, farthest pin %.1f um from its group's centre" $tie_count [expr {double($farthest) / $dbu}]]

    # Take down any scan enable buffers that placement added
    set scan_enable [port_net scan_en]
    lassign [fanout_leaves $scan_enable 0] leaves passed
    remove_passed $passed
    set items {}
    foreach leaf $leaves {
        lassign $leaf iterm inverted
        if {$inverted} {
            error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        }
        if {[is_spare [$iterm getInst]]} {
            error "scan: spare flop [[$iterm getInst] getName] takes scan_en"
        }
        $iterm disconnect
        lappend items [concat [pin_location $iterm] \
            [list [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] $iterm]]
    }
    puts "scan: removed [llength $passed] scan enable buffers, [llength $items] scan enable pins"

    # Build the scan enable tree from the leaves up
    # Each level groups what it drives by location into as few groups of at
    # most scan_enable_fanout as will do, evened out so that no small group
    # is left at the end, and places a buffer at the centroid of each.
    set buffer_sizes [dict create]
    set largest_load 0.0
    set level 0
    while {[llength $items] > $scan_enable_fanout || $level == 0} {
        set count [expr {([llength $items] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
        set size [expr {([llength $items] + $count - 1) / $count}]
        set next {}
        set index 0
        foreach group [group_by_location $items $size 0] {
            lassign [centroid $group] x y
            set buffer [drive_group "scan_en_buffer_${level}_$index" $group $x $y]
            set input [$buffer findITerm A]
            lappend next [concat [$buffer getLocation] \
                [list [pin_capacitance [[$buffer getMaster] getName] A] $input]]
            incr index
        }
        puts "scan: level $level of the scan enable tree has $index buffers"
        set items $next
        incr level
    }

    # Drive the top of the tree from a buffer beside the port
    set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
    set root [drive_group "scan_en_buffer_root" $items [$pin_box xMin] [$pin_box yMin]]
    [$root findITerm A] connect $scan_enable

    # Keep the tree from repair
    foreach inst [$block getInsts] {
        if {[string match scan_en_buffer_* [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }
    }
    $scan_enable setDoNotTouch 1
    set buffer_total 0
    dict for {master count} $buffer_sizes {
        incr buffer_total $count
    }
    puts [format "scan: %d scan enable buffers (%s), largest estimated load %.3f pF" \
        $buffer_total [join [lmap {master count} $buffer_sizes {string cat "$count $master"}] ", "] $largest_load]

    # Check the tree with the timer at the slow corner
    source $rc_script
    estimate_parasitics -placement
    set worst_slew 0.0
    set worst_pin none
    foreach net [get_nets scan_en_buffer_*_out] {
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin slew_max] > $worst_slew} {
                set worst_slew [get_property $pin slew_max]
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set slew_bound [expr {(1.0 - $electrical_margin) * $liberty_max_transition}]
    puts [format "scan: worst slew in the scan enable tree %.3f ns at %s, bound %.3f ns" $worst_slew $worst_pin $slew_bound]
    if {$worst_slew > $slew_bound} {
        error "scan: the scan enable tree exceeds its slew bound"
    }

    write_db $build_dir/8_scan_stitch.odb
    write_def $build_dir/8_scan_stitch.def
    write_verilog $build_dir/8_scan_stitch.v
}
