# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set row_step [expr {round($row_height * $dbu)}]
set site_width [expr {round($x_pitch * $dbu)}]
set row_end [expr {round($spare_row_end * $dbu)}]

# List the island's cells, the widest first, then its ties
# Every input is tied low, at most tie_fanout to a tie cell.
set island_masters {}
set input_count 0
foreach name [concat $spare_masters [list $cts_leaf_buffer]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend island_masters $master
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr input_count
        }
    }
}
set island_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $island_masters]
set tie_master [$db findMaster $spare_tie_master]
set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
set island_cells [concat $island_masters [lrepeat $tie_count $tie_master]]

# Pack the cells into two rows, each cell into the shorter row
# Every cell keeps the placement padding free on both sides, as the
# legalizer asks of the cells placed round the islands.
set pad [expr {$place_pad * $site_width}]
set row_widths {0 0}
set template {}
foreach master $island_cells {
    set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
    lappend template [list $master $row [expr {[lindex $row_widths $row] + $pad}]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth] + 2 * $pad}]
}
set island_width [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]

# Centre each row in the island and find the cell farthest from the centre
# The island's centre lies on the boundary between its two rows.
set cells {}
set cell_offset 0
foreach entry $template {
    lassign $entry master row x
    set x [expr {$x + (($island_width - [lindex $row_widths $row]) / 2 / $site_width) * $site_width}]
    lappend cells [list $master $row $x]
    if {$master ne $tie_master} {
        set dx [expr {abs($x + [$master getWidth] / 2 - $island_width / 2)}]
        set cell_offset [expr {max($cell_offset, $dx + $row_step / 2)}]
    }
}
set reach [expr {round($spare_grid_reach * $dbu) - $cell_offset}]
puts [format "spares: islands of %d cells, %.2f x %.2f um, cells at most %.2f um from the centre, centres within %.2f um" \
    [llength $cells] [expr {double($island_width) / $dbu}] [expr {2.0 * $row_height}] \
    [expr {double($cell_offset) / $dbu}] [expr {double($reach) / $dbu}]]

# Read the row segments left between the macros and their halos
set segments [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]

# Block the macros with their halos and the bit-slice register sites with their padding
set blocked [dict create]
proc block_span {x0 y0 x1 y1} {
    foreach y $::row_ys {
        if {$y < $y1 && $y + $::row_step > $y0} {
            dict lappend ::blocked $y [list $x0 $x1]
        }
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        block_span [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
set site_table [open $build_dir/bitslice_sites.tsv]
gets $site_table
set register_count 0
set register_spans [dict create]
while {[gets $site_table line] >= 0} {
    lassign [split $line \t] name lane x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: $name of the bit-slice map is not in the design"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set x1 [expr {$x + [[$inst getMaster] getWidth]}]
    block_span [expr {$x - $pad}] $y [expr {$x1 + $pad}] [expr {$y + $row_step}]
    dict lappend register_spans $y [list $x $x1]
    incr register_count
}
close $site_table
set fixed_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        set box [$inst getBBox]
        block_span [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
        incr fixed_count
    }
}
puts "spares: $register_count bit-slice register sites and [expr {$fixed_count - $register_count}] other fixed cells kept clear"

# Return the free stretches of a row pair, after the row ends are trimmed
proc free_stretches {y} {
    set spans {}
    foreach row_y [list $y [expr {$y + $::row_step}]] {
        if {![dict exists $::segments $row_y]} {
            return {}
        }
        if {[dict exists $::blocked $row_y]} {
            lappend spans {*}[dict get $::blocked $row_y]
        }
    }
    set stretches {}
    foreach lower [dict get $::segments $y] {
        foreach upper [dict get $::segments [expr {$y + $::row_step}]] {
            set start [expr {max([lindex $lower 0], [lindex $upper 0]) + $::row_end}]
            set end [expr {min([lindex $lower 1], [lindex $upper 1]) - $::row_end}]
            foreach span [concat [lsort -integer -index 0 $spans] [list [list $end $end]]] {
                lassign $span span_x0 span_x1
                if {$span_x1 <= $start} {
                    continue
                }
                if {min($span_x0, $end) > $start} {
                    lappend stretches [list $start [expr {min($span_x0, $end)}]]
                }
                set start [expr {max($start, $span_x1)}]
                if {$start >= $end} {
                    break
                }
            }
        }
    }
    return $stretches
}

# Find the free island site nearest a point
# Returns the distance, the island's lower left corner and its centre.
proc nearest_site {x y} {
    set best {}
    set sorted {}
    foreach row_y $::row_ys {
        lappend sorted [list [expr {abs($row_y + $::row_step - $y)}] $row_y]
    }
    foreach pair [lsort -integer -index 0 $sorted] {
        lassign $pair dy row_y
        if {$best ne {} && $dy >= [lindex $best 0]} {
            break
        }
        foreach stretch [free_stretches $row_y] {
            lassign $stretch start end
            if {$end - $start < $::island_width} {
                continue
            }
            set left [expr {min(max($x - $::island_width / 2, $start), $end - $::island_width)}]
            set left [expr {$::core_x0 + int(ceil(double($left - $::core_x0) / $::site_width)) * $::site_width}]
            if {$left + $::island_width > $end} {
                continue
            }
            set centre_x [expr {$left + $::island_width / 2}]
            set distance [expr {abs($centre_x - $x) + $dy}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $left $row_y $centre_x [expr {$row_y + $::row_step}]]
            }
        }
    }
    return $best
}

# Tell whether an island on the row pair nearest a point would cover a register site
proc covers_register {x y} {
    set lower [expr {$::core_y0 + round(double($y - $::core_y0) / $::row_step - 1) * $::row_step}]
    set left [expr {$x - $::island_width / 2}]
    foreach row_y [list $lower [expr {$lower + $::row_step}]] {
        if {![dict exists $::register_spans $row_y]} {
            continue
        }
        foreach span [dict get $::register_spans $row_y] {
            if {[lindex $span 0] < $left + $::island_width && [lindex $span 1] > $left} {
                return 1
            }
        }
    }
    return 0
}

# Sample every row on a fine grid, at the middle of the row
set step [expr {round($spare_sample_step * $dbu)}]
set sample_rows {}
set sample_count 0
foreach y $row_ys {
    foreach segment [dict get $segments $y] {
        lassign $segment x0 x1
        set first [expr {$core_x0 + $step / 2 + int(ceil(double($x0 - $core_x0 - $step / 2) / $step)) * $step}]
        set count [expr {$first > $x1 ? 0 : ($x1 - $first) / $step + 1}]
        lappend sample_rows [list [expr {$y + $row_step / 2}] $first $count $sample_count]
        incr sample_count $count
    }
}
set cover_count [lrepeat $sample_count 0]

# List the samples within reach of an island centre
proc covered_samples {x y} {
    set found {}
    foreach sample_row $::sample_rows {
        lassign $sample_row row_y first count base
        set slack [expr {$::reach - abs($row_y - $y)}]
        if {$slack < 0 || $count == 0} {
            continue
        }
        set low [expr {max(0, int(ceil(double($x - $slack - $first) / $::step)))}]
        set high [expr {min($count - 1, int(floor(double($x + $slack - $first) / $::step)))}]
        for {set k $low} {$k <= $high} {incr k} {
            lappend found [expr {$base + $k}]
        }
    }
    return $found
}

# Add an island, block its site and count the samples that it covers
set islands [dict create]
proc add_island {key site displacement} {
    lassign $site distance left row_y centre_x centre_y
    set covered [covered_samples $centre_x $centre_y]
    foreach index $covered {
        lset ::cover_count $index [expr {[lindex $::cover_count $index] + 1}]
    }
    foreach y [list $row_y [expr {$row_y + $::row_step}]] {
        dict lappend ::blocked $y [list $left [expr {$left + $::island_width}]]
    }
    dict set ::islands $key [list $left $row_y $centre_x $centre_y $displacement $covered]
}

# Lay a checkerboard over the core, fitted to its edges
# Pitches px and py reach every point within (px + py) / 2, so pitches of at
# most the centres' reach leave room for the points moved off macros and
# register sites.
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set columns [expr {int(ceil(double($core_x1 - $core_x0) / $reach))}]
set grid_rows [expr {int(ceil(double($core_y1 - $core_y0) / $reach))}]
set pitch_x [expr {double($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {double($core_y1 - $core_y0) / $grid_rows}]
set lane_bottom [expr {$band_top - [llength $lanes] * $band_rows * $row_step}]
set lane_points 0
set lane_moved 0
for {set j 0} {$j <= $grid_rows} {incr j} {
    for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
        set x [expr {round($core_x0 + $i * $pitch_x)}]
        set y [expr {round($core_y0 + $j * $pitch_y)}]
        set site [nearest_site $x $y]
        if {$site eq {}} {
            error "spares: no free island site near grid point ${j}_$i"
        }
        if {$x > $lane_left && $x < $lane_right && $y > $lane_bottom && $y < $band_top} {
            incr lane_points
            if {[covers_register $x $y]} {
                incr lane_moved
            }
        }
        add_island "${j}_$i" $site [lindex $site 0]
    }
}
set lattice_count [dict size $islands]
puts [format "spares: checkerboard of %d x %d steps, pitch %.1f x %.1f um, %d points" \
    $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $lattice_count]
puts "spares: $lane_points points in the lane bands, $lane_moved of them moved off a register site"

# Fill the holes that moved islands leave
# An added island takes the name of the free grid position nearest to it.
set added_count 0
foreach sample_row $sample_rows {
    lassign $sample_row row_y first count base
    for {set k 0} {$k < $count} {incr k} {
        if {[lindex $cover_count [expr {$base + $k}]] > 0} {
            continue
        }
        set site [nearest_site [expr {$first + $k * $step}] $row_y]
        if {$site eq {}} {
            error "spares: no free island site near ([expr {($first + $k * $step) / $dbu}], [expr {$row_y / $dbu}])"
        }
        set i [expr {round(([lindex $site 3] - $core_x0) / $pitch_x)}]
        set j [expr {round(([lindex $site 4] - $core_y0) / $pitch_y)}]
        while {[dict exists $islands "${j}_$i"]} {
            incr i
        }
        add_island "${j}_$i" $site 0
        incr added_count
    }
}

# Drop islands whose samples all have another island in reach, the most moved first
set order [lsort -integer -decreasing -index 1 [lmap {key value} $islands {list $key [lindex $value 4]}]]
set dropped_count 0
foreach entry $order {
    set key [lindex $entry 0]
    set covered [lindex [dict get $islands $key] 5]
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

# Refuse a row point that no island reaches
set uncovered [llength [lsearch -all -exact $cover_count 0]]
if {$uncovered > 0} {
    error "spares: $uncovered row points beyond [expr {double($reach) / $dbu}] um of every island centre"
}

# Create the cells on their sites, fixed, and tie their inputs low
set kind_count [dict create]
dict for {key island} $islands {
    lassign $island left row_y
    set inputs {}
    set ties {}
    foreach cell $cells {
        lassign $cell master row x
        set y [expr {$row_y + $row * $row_step}]
        if {$master eq $tie_master} {
            set inst [odb::dbInst_create $block $master "spare_${key}_tie[llength $ties]"]
            lappend ties $inst
        } else {
            regsub {^sg13g2_(.*)_[0-9]+$} [$master getName] {\1} kind
            set inst [odb::dbInst_create $block $master "spare_${key}_$kind"]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    lappend inputs $iterm
                }
            }
        }
        dict incr kind_count [$master getName]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [expr {$left + $x}] $y
        $inst setPlacementStatus FIRM
    }
    foreach tie $ties {
        set net [odb::dbNet_create $block "spare_${key}_low[lsearch -exact $ties $tie]"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs 0 [expr {$tie_fanout - 1}]] {
            $iterm connect $net
        }
        set inputs [lrange $inputs $tie_fanout end]
    }
}

# Join the supply pins
global_connect

# Keep every later step off the spares and their tie nets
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

# Report the islands
puts [format "spares: %d islands (%d on the grid, %d added in holes, %d dropped)" \
    [dict size $islands] $lattice_count $added_count $dropped_count]
set total_area 0.0
foreach master $island_cells {
    set name [$master getName]
    if {[dict exists $kind_count $name]} {
        set count [dict get $kind_count $name]
        set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts [format "spares: %-18s %4d cells %9.1f um2" $name $count $area]
        set total_area [expr {$total_area + $area}]
        dict unset kind_count $name
    }
}
puts [format "spares: %.1f um2 in all" $total_area]
set worst 0
dict for {key island} $islands {
    set worst [expr {max($worst, [lindex $island 4])}]
}
puts [format "spares: island centres at most %.1f um from their grid points" [expr {double($worst) / $dbu}]]
