# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Read the rows left after cutting around the macros
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Move a point to the nearest row, keeping the island clear of the row ends
proc nearest_row_point {x y} {
    set best {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        set margin [expr {min($::spare_row_end, ($x1 - $x0) / 2)}]
        set row_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
        set row_y [expr {($y0 + $y1) / 2}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $row_y]
        }
    }
    return $best
}

# Sample the rows on a fine grid
set samples {}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set j [expr {int(ceil(($y0 - $core_y0 - $spare_sample_step / 2) / $spare_sample_step))}]
    set y [expr {$core_y0 + $spare_sample_step / 2 + $j * $spare_sample_step}]
    if {$y < $y0 || $y >= $y1} {
        continue
    }
    set i [expr {int(ceil(($x0 - $core_x0 - $spare_sample_step / 2) / $spare_sample_step))}]
    for {set x [expr {$core_x0 + $spare_sample_step / 2 + $i * $spare_sample_step}]} {$x <= $x1} \
        {set x [expr {$x + $spare_sample_step}]} {
        lappend samples $x $y
    }
}
set sample_count [expr {[llength $samples] / 2}]
set cover_count [lrepeat $sample_count 0]

# List the samples within reach of a point
proc covered_samples {x y} {
    set found {}
    set index 0
    foreach {sx sy} $::samples {
        if {abs($sx - $x) + abs($sy - $y) <= $::spare_grid_reach} {
            lappend found $index
        }
        incr index
    }
    return $found
}

# Add an island and count the samples that it covers
proc add_island {name_row name_column x y displacement} {
    set covered [covered_samples $x $y]
    foreach index $covered {
        lset ::cover_count $index [expr {[lindex $::cover_count $index] + 1}]
    }
    dict set ::islands "${name_row}_$name_column" [list $x $y $displacement $covered]
}

# Lay a checkerboard over the core, fitted to its edges
# A checkerboard of pitches px and py reaches every point within (px + py) / 2,
# so pitches of at most the reach leave room for the islands moved off macros.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_grid_reach))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_grid_reach))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set islands [dict create]
for {set j 0} {$j <= $grid_rows} {incr j} {
    for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
        lassign [nearest_row_point [expr {$core_x0 + $i * $pitch_x}] [expr {$core_y0 + $j * $pitch_y}]] \
            displacement x y
        add_island $j $i $x $y $displacement
    }
}
set lattice_count [dict size $islands]

# Fill the holes that moved islands leave next to the macros
# An added island takes the name of the free grid position nearest to it.
set added_count 0
for {set index 0} {$index < $sample_count} {incr index} {
    if {[lindex $cover_count $index] > 0} {
        continue
    }
    lassign [nearest_row_point [lindex $samples [expr {2 * $index}]] [lindex $samples [expr {2 * $index + 1}]]] \
        displacement x y
    set i [expr {round(($x - $core_x0) / $pitch_x)}]
    set j [expr {round(($y - $core_y0) / $pitch_y)}]
    while {[dict exists $islands "${j}_$i"]} {
        incr i
    }
    add_island $j $i $x $y 0.0
    incr added_count
}

# Drop islands whose samples all have another island in reach, the most moved first
set order [lsort -real -decreasing -index 1 [lmap {key value} $islands {list $key [lindex $value 2]}]]
set dropped_count 0
foreach entry $order {
    set key [lindex $entry 0]
    set covered [lindex [dict get $islands $key] 3]
    set needed 0
    foreach index $covered {
        if {[lindex $cover_count $index] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        continue
    }
    foreach index $covered {
        lset cover_count $index [expr {[lindex $cover_count $index] - 1}]
    }
    dict unset islands $key
    incr dropped_count
}

# Index the placed cells by row, fill cells apart
# Fill counts as free: the islands take its sites, and the holes that it
# leaves are filled again at the end.
set fill_masters {}
foreach name $fill_cells {
    lappend fill_masters [$db findMaster $name]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getHeight] != $row_height} {
        continue
    }
    set box [$inst getBBox]
    if {[lsearch -exact $fill_masters [$inst getMaster]] >= 0} {
        dict lappend fill_by_row [$box yMin] $inst
    } else {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

# Find the free stretches of the rows near a point
proc free_stretches {x y reach_x reach_rows} {
    set stretches {}
    set left [expr {$x - $reach_x}]
    set right [expr {$x + $reach_x}]
    foreach row $::row_list {
        lassign $row row_y row_x0 row_x1 site orient
        if {abs($row_y + $::row_height / 2 - $y) > $reach_rows * $::row_height || $row_x1 < $left || $row_x0 > $right} {
            continue
        }
        set cells {}
        if {[dict exists $::occupied $row_y]} {
            foreach span [dict get $::occupied $row_y] {
                if {[lindex $span 1] > $row_x0 && [lindex $span 0] < $row_x1} {
                    lappend cells $span
                }
            }
        }
        set start $row_x0
        foreach span [concat [lsort -integer -index 0 $cells] [list [list $row_x1 $row_x1]]] {
            lassign $span cell_x0 cell_x1
            if {$cell_x0 > $start} {
                lappend stretches [list $row_y $start $cell_x0 $row_x0 $site $orient]
            }
            set start [expr {max($start, $cell_x1)}]
        }
    }
    return $stretches
}

# Find the free sites nearest to a point for a cell and mark them taken
proc claim_sites {width x y} {
    set reach_x [expr {round($::spare_search_x * $::dbu)}]
    set reach_rows $::spare_search_rows
    while {$reach_rows <= 8 * $::spare_search_rows} {
        set best {}
        foreach stretch [free_stretches $x $y $reach_x $reach_rows] {
            lassign $stretch row_y start end row_x0 site orient
            set cell_x [expr {min(max($x - $width / 2, $start), $end - $width)}]
            set cell_x [expr {$row_x0 + int(ceil(double($cell_x - $row_x0) / $site)) * $site}]
            if {$cell_x < $start || $cell_x + $width > $end} {
                continue
            }
            set cost [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $cell_x $row_y $orient]
            }
        }
        if {$best ne {}} {
            lassign $best cost cell_x row_y
            dict lappend ::occupied $row_y [list $cell_x [expr {$cell_x + $width}]]
            return $best
        }
        set reach_x [expr {2 * $reach_x}]
        set reach_rows [expr {2 * $reach_rows}]
    }
    return {}
}

# Claim sites for a whole island and give the farthest cell's distance
proc claim_island {x y} {
    set spots {}
    set farthest 0
    foreach master $::island_masters {
        set spot [claim_sites [$master getWidth] $x $y]
        if {$spot eq {}} {
            return [list 1e12 {}]
        }
        lappend spots $spot
        set farthest [expr {max($farthest, [lindex $spot 0])}]
    }
    return [list $farthest $spots]
}

# List the island's cells, the widest first, then its ties
# The flop goes first, so that it finds a stretch near the centre.
set tie_master [$db findMaster $spare_tie_master]
set island_masters {}
set input_count 0
foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    lappend island_masters $master
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr input_count
        }
    }
}
set island_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $island_masters]
set ties_per_island [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
lappend island_masters {*}[lrepeat $ties_per_island $tie_master]

# Place each island where its cells stay close together
# Where the rows at the grid point are full, the centre may shift by up to
# spare_shift um, whichever spot keeps the centre shift plus the farthest
# cell least.
set shift [expr {round($spare_shift * $dbu)}]
set shifts {}
foreach dx [list 0 [expr {-$shift}] $shift] {
    foreach dy [list 0 [expr {-$shift}] $shift] {
        lappend shifts [list $dx $dy]
    }
}
set taken [dict create]
set kind_count [dict create]
set tie_count 0
set worst_offset 0
set worst_shift 0
dict for {key island} $islands {
    lassign $island x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set occupied_before $occupied
    set best {}
    foreach offset $shifts {
        lassign $offset dx dy
        set occupied $occupied_before
        lassign [claim_island [expr {$x + $dx}] [expr {$y + $dy}]] farthest spots
        set score [expr {$farthest + abs($dx) + abs($dy)}]
        if {$best eq {} || $score < [lindex $best 0]} {
            set best [list $score $farthest [expr {abs($dx) + abs($dy)}] $spots $occupied]
        }
        if {$farthest <= $spare_spread * $dbu} {
            break
        }
    }
    lassign $best score farthest moved spots occupied
    if {$spots eq {}} {
        error "spares: no free sites for island $key"
    }
    set worst_offset [expr {max($worst_offset, $farthest)}]
    set worst_shift [expr {max($worst_shift, $moved)}]

    # Create the cells on their sites
    set inputs {}
    set ties {}
    foreach master $island_masters spot $spots {
        lassign $spot cost cell_x row_y orient
        if {$master eq $tie_master} {
            set inst [odb::dbInst_create $block $master "spare_${key}_tie[llength $ties]"]
            lappend ties $inst
        } else {
            regsub {^sg13g2_(.*)_[0-9]+$} [$master getName] {\1} kind
            set inst [odb::dbInst_create $block $master "spare_${key}_$kind"]
            dict incr kind_count [$master getName]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    lappend inputs $iterm
                }
            }
        }
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        dict lappend taken $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
    }

    # Tie the inputs low, at most tie_fanout to a tie cell
    foreach tie $ties {
        set net [odb::dbNet_create $block "spare_${key}_low[lsearch -exact $ties $tie]"]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs 0 [expr {$tie_fanout - 1}]] {
            $iterm connect $net
        }
        set inputs [lrange $inputs $tie_fanout end]
        incr tie_count
    }
}

# Remove the fill under the islands
set removed_fill 0
dict for {row_y spans} $taken {
    if {![dict exists $fill_by_row $row_y]} {
        continue
    }
    foreach inst [dict get $fill_by_row $row_y] {
        set box [$inst getBBox]
        foreach span $spans {
            if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                odb::dbInst_destroy $inst
                incr removed_fill
                break
            }
        }
    }
}

# Join the supply pins
if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_connect

# Keep repair off the spares and their tie nets
# The spare flop is kept too: its clock pin is on a tie net, so no tree sees it.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Fill the sites left over next to the islands
if {$removed_fill > 0} {
    filler_placement -prefix SPAREFILL_ $fill_cells
    global_connect
}

# Report the islands
puts [format "spares: %d islands (%d on the grid, %d added in holes, %d dropped), %d cells, %d ties" \
    [dict size $islands] $lattice_count $added_count $dropped_count \
    [expr {[dict size $islands] * [llength $spare_masters]}] $tie_count]
dict for {master_name count} $kind_count {
    puts [format "spares: %-18s %d" $master_name $count]
}
puts [format "spares: centres shifted by up to %.1f um, cells at most %.1f um from their centre" \
    [expr {double($worst_shift) / $dbu}] [expr {double($worst_offset) / $dbu}]]
puts [format "spares: %d fill cells replaced" $removed_fill]
