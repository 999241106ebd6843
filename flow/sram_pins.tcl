# SRAM pin neighbours

# An SRAM's read data pin drives one capture flop and its inputs are driven
# by hold delay cells, both of which the placer would pull towards the
# logic. Across a channel that wire alone breaks the read pin's 64 fF limit
# (road table A_DOUT[40] reached 66.34 fF), and a delay cell's weak output
# on a long wire breaks the input's slew limit. Both cells are therefore
# put on the rows just outside the macro's halo, in front of their pin.

# Return the rows that face a macro pin, nearest first, with the side that the pin faces
proc sram_pin_rows {iterm count} {
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set halo [expr {round($::macro_halo * $::dbu)}]
    set rows {}
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        foreach y [lsort -integer -decreasing [dict keys $::sram_row_orient]] {
            if {$y + $::row_step <= [$macro_box yMin] - $halo} {
                lappend rows $y
            }
        }
    } else {
        foreach y [lsort -integer -increasing [dict keys $::sram_row_orient]] {
            if {$y >= [$macro_box yMax] + $halo} {
                lappend rows $y
            }
        }
    }
    return [lrange $rows 0 [expr {$count - 1}]]
}

# Mark the spans taken on each row by cells that are already fixed, padding included
proc sram_pin_spans {} {
    set block [ord::get_db_block]
    set ::sram_row_orient [dict create]
    foreach row [$block getRows] {
        dict set ::sram_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set ::sram_taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {$::place_pad * $::site_width}]
        dict lappend ::sram_taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
}

# Put one cell on the free place of the facing rows nearest to target_x
# The place must keep the cell within reach um of wire from the pin.
proc place_at_sram_pin {inst iterm status target_x reach rows} {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set pad [expr {$::place_pad * $::site_width}]
    set slot [expr {$width + 2 * $pad}]
    set core [[ord::get_db_block] getCoreArea]
    set reach [expr {round($reach * $::dbu)}]
    set best {}
    set rank 0
    foreach y [sram_pin_rows $iterm $rows] {
        set dy [expr {abs($y + $::row_step / 2 - $pin_y)}]
        for {set step [expr {-$reach / $slot - 1}]} {$step <= $reach / $slot + 1} {incr step} {
            set x [expr {$target_x - $width / 2 + $step * $slot}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $::site_width) * $::site_width}]
            if {$x - $pad < [$core xMin] || $x + $width + $pad > [$core xMax]
                    || abs($x + $width / 2 - $pin_x) + $dy > $reach} {
                continue
            }
            set free 1
            if {[dict exists $::sram_taken $y]} {
                foreach span [dict get $::sram_taken $y] {
                    if {[lindex $span 0] < $x + $width + $pad && [lindex $span 1] > $x - $pad} {
                        set free 0
                        break
                    }
                }
            }
            if {!$free} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + $rank * $::row_step}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $y [expr {abs($x + $width / 2 - $pin_x) + $dy}]]
            }
        }
        incr rank
    }
    if {$best eq {}} {
        error "sram pins: no free place for [$inst getName] within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best cost x y wire
    $inst setOrient [dict get $::sram_row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    dict lappend ::sram_taken $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
    return [expr {double($wire) / $::dbu}]
}

# Fix the capture flop of every SRAM read data pin in front of the macro
# Each flop goes as far towards the channel's open east end as its pin's
# load allows, which keeps the logic that it feeds out of the channel.
proc place_sram_captures {} {
    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    set ::row_step [expr {round($::row_height * $::dbu)}]
    set ::site_width [expr {round($::x_pitch * $::dbu)}]
    sram_pin_spans
    set pins {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set sinks {}
            foreach sink [[$iterm getNet] getITerms] {
                if {$sink ne $iterm} {
                    lappend sinks $sink
                }
            }
            if {[llength $sinks] == 0} {
                continue
            }
            if {[llength $sinks] != 1 || [[lindex $sinks 0] getMTerm] eq "NULL"
                    || [[[lindex $sinks 0] getMTerm] getName] ne "D"} {
                error "sram pins: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $sinks] pins, not one capture flop"
            }
            lappend pins [list [[$iterm getBBox] xMax] $iterm [[lindex $sinks 0] getInst]]
        }
    }
    set farthest 0.0
    set reach [expr {round($::sram_capture_reach * $::dbu)}]
    foreach item [lsort -integer -decreasing -index 0 $pins] {
        lassign $item pin_x iterm flop
        set east [expr {[[[$iterm getInst] getBBox] xMax] - [[$flop getMaster] getWidth]}]
        set target [expr {min($pin_x + $reach, $east)}]
        set wire [place_at_sram_pin $flop $iterm FIRM $target $::sram_capture_reach $::sram_pin_row_count]
        set farthest [expr {max($farthest, $wire)}]
    }
    puts [format "sram pins: fixed %d capture flops towards the channel ends, at most %.1f um of wire from their pins" \
        [llength $pins] $farthest]
}

# Return the delay cell or buffer that alone drives an SRAM input, if any
# Port buffers stay at their ports.
proc sram_input_driver {iterm} {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
            || [[$iterm getMTerm] getSigType] eq "CLOCK" || [llength [$net getITerms]] != 2} {
        return {}
    }
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            set driver [$other getInst]
        }
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        return {}
    }
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
            return {}
        }
    }
    return $driver
}

# Return how far a cell lies from a pin, in um
proc sram_pin_distance {inst iterm} {
    set box [$iterm getBBox]
    lassign [$inst getLocation] x y
    return [expr {double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Move the delay cell or buffer that alone drives each SRAM input in front of the pin
# The stage's detailed_placement legalizes them afterwards.
proc place_sram_input_cells {} {
    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    set ::row_step [expr {round($::row_height * $::dbu)}]
    set ::site_width [expr {round($::x_pitch * $::dbu)}]
    sram_pin_spans
    set moved 0
    set kept 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set driver [sram_input_driver $iterm]
            if {$driver eq {} || [$driver getPlacementStatus] in {FIRM LOCKED FIXED}} {
                continue
            }
            if {[sram_pin_distance $driver $iterm] <= $::sram_input_reach} {
                incr kept
                continue
            }
            set box [$iterm getBBox]
            place_at_sram_pin $driver $iterm PLACED [expr {([$box xMin] + [$box xMax]) / 2}] $::sram_input_reach \
                [expr {int($::sram_input_reach / $::row_height)}]
            incr moved
        }
    }
    puts "sram pins: moved $moved cells in front of the SRAM inputs that they drive, $kept already within $::sram_input_reach um"
}

# Count the cells that alone drive an SRAM input from beyond the reach
proc report_sram_input_cells {} {
    set block [ord::get_db_block]
    set far 0
    set farthest 0.0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set driver [sram_input_driver $iterm]
            if {$driver eq {}} {
                continue
            }
            set distance [sram_pin_distance $driver $iterm]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $::sram_input_reach} {
                incr far
            }
        }
    }
    puts [format "sram pins: %d cells drive an SRAM input alone from beyond %.0f um, farthest %.1f um" \
        $far $::sram_input_reach $farthest]
}
