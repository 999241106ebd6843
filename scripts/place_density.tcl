# Placement density of a layout database

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set database $::env(DENSITY_DB)
if {![file exists $database]} {
    error "place_density: no database $database"
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]
set pad_width [expr {2 * $place_pad * $x_pitch}]
set bin_size 100.0

# Sum the rows, with the cells kept off them by blockages
set row_area 0.0
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $area_unit}]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$row_area == 0.0} {
    error "place_density: $database has no rows"
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    foreach row $row_boxes {
        lassign $row x0 y0 x1 y1
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set blocked_area [expr {$blocked_area + double($dx) * $dy / $area_unit}]
        }
    }
}

# Find the bin of a point, counted in bins from the core origin
set core [$block getCoreArea]
set step [expr {round($bin_size * $dbu)}]
proc bin_of {x y} {
    return "[expr {($x - [$::core xMin]) / $::step}],[expr {($y - [$::core yMin]) / $::step}]"
}

# Count the row area of every bin
set bin_rows {}
set bin_fixed {}
set bin_cells {}
foreach row $row_boxes {
    lassign $row x0 y0 x1 y1
    set first [expr {($x0 - [$core xMin]) / $step}]
    set last [expr {($x1 - 1 - [$core xMin]) / $step}]
    for {set column $first} {$column <= $last} {incr column} {
        set left [expr {max($x0, [$core xMin] + $column * $step)}]
        set right [expr {min($x1, [$core xMin] + ($column + 1) * $step)}]
        dict incr bin_rows [bin_of $left $y0] [expr {($right - $left) * ($y1 - $y0)}]
    }
}

# Sum the cells by kind, leaving out fill and the macros
set fixed_area 0.0
set movable_area 0.0
set padded_area 0.0
set movable_count 0
set placed_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set area [expr {$width * $height}]
    set box [$inst getBBox]
    set bin [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$inst isFixed]} {
        set fixed_area [expr {$fixed_area + $area}]
        dict incr bin_fixed $bin [expr {round($area * $area_unit)}]
        continue
    }
    set movable_area [expr {$movable_area + $area}]
    set padded_area [expr {$padded_area + ($width + $pad_width) * $height}]
    incr movable_count
    if {[$inst isPlaced]} {
        incr placed_count
        dict incr bin_cells $bin [expr {round($area * $area_unit)}]
    }
}
if {$movable_count == 0} {
    error "place_density: $database has no movable cells"
}

# Report the even spread over the free rows
set free_area [expr {$row_area - $blocked_area - $fixed_area}]
puts [format "place_density: %s" $database]
puts [format "place_density: rows %.0f um2, blocked %.0f um2, fixed cells %.0f um2, free %.0f um2" \
    $row_area $blocked_area $fixed_area $free_area]
puts [format "place_density: %d movable cells, %.0f um2, %.0f um2 with %d site of padding a side" \
    $movable_count $movable_area $padded_area $place_pad]
puts [format "place_density: even spread %.3f, %.3f padded, against place_density %.2f" \
    [expr {$movable_area / $free_area}] [expr {$padded_area / $free_area}] $place_density]

# Report how the placed cells fill the bins
if {$placed_count < $movable_count} {
    puts "place_density: [expr {$movable_count - $placed_count}] cells not placed, no bin figures"
    exit
}
set sparse_limit 0.2
set sparse_area 0.0
set densities {}
dict for {bin rows} $bin_rows {
    set fixed [expr {[dict exists $bin_fixed $bin] ? [dict get $bin_fixed $bin] : 0}]
    set free [expr {double($rows - $fixed) / $area_unit}]
    if {$free < 0.25 * $bin_size * $bin_size} {
        continue
    }
    set cells [expr {[dict exists $bin_cells $bin] ? double([dict get $bin_cells $bin]) / $area_unit : 0.0}]
    set density [expr {$cells / $free}]
    lappend densities $density
    if {$density < $sparse_limit} {
        set sparse_area [expr {$sparse_area + $free}]
    }
}
set densities [lsort -real $densities]
set count [llength $densities]
puts [format "place_density: %d bins of %.0f um, cell density median %.3f, 90th percentile %.3f, highest %.3f" \
    $count $bin_size [lindex $densities [expr {$count / 2}]] [lindex $densities [expr {int(0.9 * $count)}]] \
    [lindex $densities end]]
puts [format "place_density: %.1f%% of the free rows in bins under %.2f" \
    [expr {100.0 * $sparse_area / $free_area}] $sparse_limit]
