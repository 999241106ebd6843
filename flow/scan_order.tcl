# Scan chain order by clock branch

set scan_masters [dict values $scan_twins]

# Tell buffers, delay cells and lockup latches
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
    return [expr {[[$inst getMaster] getName] eq $::lockup_master}]
}

# Return the cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Walk back from a scan input through buffers and lockup latches
# Returns the launching flop (or "" at a port) and the lockup latch passed, if any.
proc scan_source {net} {
    set lockup ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list "" $lockup]
        }
        if {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[is_lockup $driver]} {
            set lockup $driver
            set net [[$driver findITerm D] getNet]
        } else {
            return [list $driver $lockup]
        }
    }
    error "scan order: no source found behind [$net getName]"
}

# Walk back from a clock pin through the tree buffers to the branch net
proc clock_branch {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    error "scan order: clock tree deeper than 32 levels at [$net getName]"
}

# Follow a branch net through clock gates to its clock port
proc branch_domain {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [clock_branch [$input getNet]]
    }
    return ""
}

# Find synchronizer first stages: D tied, or launched from the other domain
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        if {![is_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set name [$driver getName]
    return [expr {[dict exists $::flop_leaf $name]
        && [dict get $::flop_domain $name] ne [dict get $::flop_domain [$inst getName]]}]
}

# Measure between cell centers
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Count the links of every chain by leaf, and the scan wire length
# Wire length is the Manhattan distance between the cells of each link,
# from the scan input buffer to the scan output buffer.
proc link_report {label chains} {
    set same 0
    set across 0
    set lockups 0
    set late 0
    set worst_late 0.0
    set length 0
    foreach index [dict keys $chains] {
        set chain [dict get $chains $index]
        set previous [dict get $chain head]
        foreach flop [dict get $chain flops] {
            set lockup [dict get $chain lockup [$flop getName]]
            if {$lockup ne ""} {
                set length [expr {$length + [distance [center $previous] [center $lockup]]}]
                set previous $lockup
            }
            set length [expr {$length + [distance [center $previous] [center $flop]]}]
            if {$lockup ne ""} {
                incr lockups
            } elseif {![dict exists $::flop_leaf [$previous getName]]} {
                set previous $flop
                continue
            } elseif {[dict get $::flop_leaf [$previous getName]] eq [dict get $::flop_leaf [$flop getName]]} {
                incr same
            } else {
                incr across
                set skew [expr {[dict get $::flop_arrival [$flop getName]] - [dict get $::flop_arrival [$previous getName]]}]
                if {$skew > 0.0} {
                    incr late
                    set worst_late [expr {max($worst_late, $skew)}]
                }
            }
            set previous $flop
        }
        set length [expr {$length + [distance [center $previous] [center [dict get $chain tail]]]}]
    }
    puts [format "scan order: %s: %d links on one leaf, %d between leaves (%d capture later, worst %.3f ns), %d across lockups, %.0f um of scan wire" \
        $label $same $across $late $worst_late $lockups [expr {double($length) / $::dbu}]]
}

# Map every scan flop to its leaf net, branch, domain and clock arrival
# Spare flops, whose clock pin is on their island's tie net, are left out.
set flop_leaf [dict create]
set flop_branch [dict create]
set flop_domain [dict create]
set flop_arrival [dict create]
set leaf_arrival [dict create]
set branch_domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {[string match spare_*_low* $leaf_name]} {
        continue
    }
    if {![dict exists $leaf_arrival $leaf_name]} {
        set pin ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            }
        }
        set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
        dict set leaf_arrival $leaf_name [expr {$arrival eq "" ? 0.0 : $arrival}]
    }
    set branch [[clock_branch $leaf] getName]
    if {![dict exists $branch_domains $branch]} {
        dict set branch_domains $branch [branch_domain [clock_branch $leaf]]
    }
    set name [$inst getName]
    dict set flop_leaf $name $leaf_name
    dict set flop_branch $name $branch
    dict set flop_domain $name [dict get $branch_domains $branch]
    dict set flop_arrival $name [dict get $leaf_arrival $leaf_name]
}
puts "scan order: [dict size $flop_leaf] scan flops on [dict size $leaf_arrival] leaf nets of [dict size $branch_domains] clock branches"

# Trace each chain back from its scan output
set chains [dict create]
for {set index 0} {$index <= $pclk_chain} {incr index} {
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tail [net_driver $out_net]
    if {$tail eq "" || ![is_buffer $tail]} {
        error "scan order: scan_out\[$index\] is not driven by its buffer"
    }
    set flops {}
    set lockups [dict create]
    lassign [scan_source [[$tail findITerm A] getNet]] flop lockup
    if {$lockup ne ""} {
        error "scan order: chain $index ends on a lockup latch"
    }
    set head ""
    while {$flop ne ""} {
        if {[llength $flops] > 10000} {
            error "scan order: chain $index does not reach its scan input"
        }
        set flops [linsert $flops 0 $flop]
        set scan_net [[$flop findITerm SCD] getNet]
        lassign [scan_source $scan_net] source lockup
        dict set lockups [$flop getName] $lockup
        if {$source eq ""} {
            set head $scan_net
        }
        set flop $source
    }
    set head_driver [net_driver $head]
    if {$head_driver eq "" || [llength [$head getBTerms]] > 0} {
        error "scan order: chain $index starts at [$head getName], which no scan input buffer drives"
    }
    dict set chains $index [dict create flops $flops lockup $lockups head $head_driver head_net $head tail $tail]
}
link_report before $chains

# Order one branch of a chain, each leaf's flops together
# From where the last leaf ended, the next leaf is the one whose nearest flop
# costs least: its distance plus scan_late_cost um a ns by which its clock
# arrives after the last flop's. Within a leaf the nearest flop comes next.
proc order_branch {flops start} {
    set late_cost [expr {$::scan_late_cost * $::dbu}]
    set members [dict create]
    foreach flop $flops {
        dict lappend members [dict get $::flop_leaf [$flop getName]] [list $flop [center $flop]]
    }
    set ordered {}
    set here $start
    set arrival ""
    while {[dict size $members] > 0} {
        set best_leaf ""
        set best_cost inf
        dict for {leaf items} $members {
            set late 0.0
            if {$arrival ne ""} {
                set late [expr {$late_cost * max(0.0, [dict get $::leaf_arrival $leaf] - $arrival)}]
            }
            foreach item $items {
                set cost [expr {[distance $here [lindex $item 1]] + $late}]
                if {$cost < $best_cost} {
                    set best_leaf $leaf
                    set best_cost $cost
                }
            }
        }
        set left [dict get $members $best_leaf]
        dict unset members $best_leaf
        while {[llength $left] > 0} {
            set best 0
            set best_distance inf
            for {set k 0} {$k < [llength $left]} {incr k} {
                set gap [distance $here [lindex $left $k 1]]
                if {$gap < $best_distance} {
                    set best $k
                    set best_distance $gap
                }
            }
            lappend ordered [lindex $left $best 0]
            set here [lindex $left $best 1]
            set left [lreplace $left $best $best]
        }
        set arrival [dict get $::leaf_arrival $best_leaf]
    }
    return $ordered
}

# Remove buffers that drove only scan inputs, walking up from each freed net
proc remove_idle_buffers {names} {
    set removed 0
    set names [lsort -unique $names]
    while {[llength $names] > 0} {
        set net [$::block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver] || [$driver isDoNotTouch]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend names [$input getName]
        }
    }
    return $removed
}

# Re-stitch every chain
set new_chains [dict create]
set freed_nets {}
foreach index [dict keys $chains] {
    set chain [dict get $chains $index]
    set flops [dict get $chain flops]

    # Keep the branches in their old order, each behind the lockup that led into it
    set branches {}
    set branch_lockup [dict create]
    set branch_flops [dict create]
    foreach flop $flops {
        set branch [dict get $flop_branch [$flop getName]]
        if {$branch ni $branches} {
            lappend branches $branch
            dict set branch_lockup $branch [dict get $chain lockup [$flop getName]]
        } elseif {[dict get $chain lockup [$flop getName]] ne ""} {
            error "scan order: chain $index returns to branch $branch"
        }
        dict lappend branch_flops $branch $flop
    }

    # Order each branch from where the last one ended
    set ordered {}
    set here [center [dict get $chain head]]
    foreach branch $branches {
        set lockup [dict get $branch_lockup $branch]
        if {$lockup ne ""} {
            set here [center $lockup]
        }
        set part [order_branch [dict get $branch_flops $branch] $here]
        set ordered [concat $ordered $part]
        set here [center [lindex $part end]]
    }

    # Keep synchronizer first stages off both chain ends
    for {set first 0} {$first < [llength $ordered] - 1 && [first_stage [lindex $ordered $first]]} {incr first} {}
    if {$first != 0} {
        set moved [lindex $ordered $first]
        set ordered [concat [list $moved] [lreplace $ordered $first $first]]
    }
    for {set last [expr {[llength $ordered] - 1}]} {$last > 0 && [first_stage [lindex $ordered $last]]} {incr last -1} {}
    if {[first_stage [lindex $ordered $last]]} {
        error "scan order: chain $index can only end on a synchronizer first stage"
    }
    if {$last != [llength $ordered] - 1} {
        set moved [lindex $ordered $last]
        set ordered [concat [lreplace $ordered $last $last] [list $moved]]
    }

    # Connect each scan input to the output of the flop or lockup before it
    set lockups [dict create]
    set previous_net [dict get $chain head_net]
    set previous_branch [lindex $branches 0]
    foreach flop $ordered {
        set branch [dict get $flop_branch [$flop getName]]
        set lockup ""
        if {$branch ne $previous_branch} {
            set lockup [dict get $branch_lockup $branch]
            lappend freed_nets [[[$lockup findITerm D] getNet] getName]
            [$lockup findITerm D] disconnect
            [$lockup findITerm D] connect $previous_net
            set previous_net [[$lockup findITerm Q] getNet]
            set previous_branch $branch
        }
        dict set lockups [$flop getName] $lockup
        lappend freed_nets [[[$flop findITerm SCD] getNet] getName]
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $previous_net
        set previous_net [[$flop findITerm Q] getNet]
    }
    set tail [dict get $chain tail]
    lappend freed_nets [[[$tail findITerm A] getNet] getName]
    [$tail findITerm A] disconnect
    [$tail findITerm A] connect $previous_net
    dict set new_chains $index [dict merge $chain [dict create flops $ordered lockup $lockups]]
}
puts "scan order: removed [remove_idle_buffers $freed_nets] buffers that only carried scan data"
link_report after $new_chains
