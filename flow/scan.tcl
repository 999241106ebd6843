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

# Return the scan flops of the block
proc scan_flops {} {
    set twins [dict values $::scan_twins]
    set flops {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $twins} {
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


# Buffer the scan enable as a tree of clusters by location
proc buffer_level {net level} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $::scan_fanout} {
        return 0
    }
    set keyed {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list [expr {$y / $::strip_height}] [expr {($y / $::strip_height) % 2 ? -$x : $x}] $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set buffers 0
    for {set i 0} {$i < [llength $keyed]} {incr i $::scan_fanout} {
        set group [lrange $keyed $i [expr {$i + $::scan_fanout - 1}]]
        set name "scan_en_buffer_${level}_$buffers"
        set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_buffer] $name]
        set branch [odb::dbNet_create $::block "${name}_out"]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            set iterm [lindex $item 2]
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm X] connect $branch
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr buffers
    }
    return [expr {$buffers + [buffer_level $net [expr {$level + 1}]]}]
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

    # Stitch balanced chains
    set strip_height [expr {round(10 * $row_height * $dbu)}]
    set lockup_count 0
    set removed_ties 0
    set removed_buffers 0
    set core_lengths [build_chains [dict get $domains clk_core] 0 $core_chain_count]
    set pclk_lengths [build_chains [dict get $domains pclk] $pclk_chain 1]
    puts "scan: clk_core chains $core_lengths, pclk chain $pclk_lengths, $lockup_count lockup latches"
    puts "scan: removed $removed_buffers buffers and $removed_ties tie cells from the scan outputs"

    # Buffer the scan enable
    puts "scan: [buffer_level [port_net scan_en] 0] scan enable buffers"

    write_db $build_dir/8_scan_stitch.odb
    write_def $build_dir/8_scan_stitch.def
    write_verilog $build_dir/8_scan_stitch.v
}
