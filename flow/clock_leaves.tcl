# Clock leaf rules

# Tell the cells of a clock network by master
proc clock_cell_kind {master} {
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        return buffer
    }
    if {[regexp {^sg13g2_[ls]*gcp_} $master]} {
        return gate
    }
    if {[string match RM_IHPSG13_* $master]} {
        return sram
    }
    return register
}

# Check every net of the clock trees and return the number of breaches
# A net that reaches a register clock pin must drive no buffer or clock gate,
# and its driver must be the leaf kind. A net that feeds buffers or gates must
# not be driven by a cell outside the trunk list. SRAM clock pins must sit on
# nets that hold SRAM pins alone. Spare cells are left out, because their
# clock pins are tied and their outputs open.
proc check_clock_leaves {ports leaf_master trunk_masters} {
    set block [ord::get_db_block]
    set breaches 0
    set leaf_nets 0
    set trunk_nets 0
    set sram_nets 0
    set register_pins 0
    set sram_pins 0
    set seen [dict create]
    set frontier {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock leaves: no net on clock port $port"
        }
        lappend frontier [$bterm getNet]
    }

    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1

        # Sort the loads of the net
        set counts [dict create buffer 0 gate 0 register 0 sram 0]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]]} {
                continue
            }
            set kind [clock_cell_kind [[$inst getMaster] getName]]
            if {$kind in {buffer gate}} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
            dict incr counts $kind
        }
        set driver [$net getFirstOutput]
        set driver_master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
        set drives_tree [expr {[dict get $counts buffer] + [dict get $counts gate] > 0}]

        # Judge the net by its loads
        if {[dict get $counts register] > 0} {
            incr leaf_nets
            incr register_pins [dict get $counts register]
            if {$drives_tree} {
                puts "clock leaves: FAIL, [$net getName] holds [dict get $counts register] register clock pins and drives clock cells"
                incr breaches
            } elseif {$driver_master ne $leaf_master} {
                puts "clock leaves: FAIL, leaf net [$net getName] is driven by $driver_master, not $leaf_master"
                incr breaches
            }
        } elseif {$drives_tree} {
            incr trunk_nets
            if {$driver_master ni $trunk_masters && [clock_cell_kind $driver_master] ne "gate" && $driver_master ne "port"} {
                puts "clock leaves: FAIL, trunk net [$net getName] is driven by $driver_master"
                incr breaches
            }
        }
        if {[dict get $counts sram] > 0} {
            incr sram_nets
            incr sram_pins [dict get $counts sram]
            if {[dict get $counts register] > 0 || $drives_tree} {
                puts "clock leaves: FAIL, SRAM clock net [$net getName] also holds registers or clock cells"
                incr breaches
            }
        }
    }

    puts "clock leaves: $register_pins register clock pins on $leaf_nets leaf nets of $leaf_master,\
        $trunk_nets trunk nets, $sram_pins SRAM clock pins on $sram_nets nets of their own, $breaches breaches"
    return $breaches
}

# Stop on a breach of the leaf rules, with the kinds of the settings
proc require_clock_leaves {} {
    set ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    if {[check_clock_leaves $ports $::cts_leaf_buffer $::cts_buffers] > 0} {
        error "clock leaves: the clock trees break the leaf rules"
    }
}
