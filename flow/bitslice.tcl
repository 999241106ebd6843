# Bit-slice placement of the fit lanes

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build_dir/5_scan_swap.odb

foreach lib $slow_libs {
    read_liberty $lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round($x_pitch * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# Give each base name its column
set column_of [dict create]
set order_of [dict create]
set column 0
foreach names $lane_columns {
    foreach base $names {
        dict set column_of $base $column
        dict set order_of $base [dict size $order_of]
    }
    incr column
}
set column_count $column

# Collect lane registers with their lane, column, element and bit
set registers {}
set lanes {}
set widest 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $lane_pattern $name prefix lane]} {
        continue
    }
    set rest [string range $name [string length $prefix] end]
    if {![regexp {^([A-Za-z0-9_]+)((?:\[[0-9]+\])*)} $rest -> base indices]} {
        continue
    }
    if {![dict exists $column_of $base]} {
        continue
    }
    set index_list [regexp -all -inline {[0-9]+} $indices]
    set bit [expr {[llength $index_list] ? [lindex $index_list end] : 0}]
    set element [join [lrange $index_list 0 end-1] _]
    if {[dict exists $lane_element_width $base]} {
        set width [dict get $lane_element_width $base]
        set element [expr {$bit / $width}]
        set bit [expr {$bit % $width}]
    }
    lappend registers [list $inst $lane [dict get $column_of $base] [dict get $order_of $base] $element $bit]
    if {$lane ni $lanes} {
        lappend lanes $lane
    }
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
}
set lanes [lsort -integer $lanes]
if {[llength $registers] == 0} {
    error "bitslice: no lane register matches the map"
}
puts "bitslice: [llength $registers] registers in lanes $lanes"

# Count every register of the lanes, and name those left to the placer
set mapped [dict create]
foreach item $registers {
    dict set mapped [[lindex $item 0] getName] 1
}
set lane_registers {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp $lane_pattern [string map {\\ {}} [$inst getName]] -> lane]} {
        lappend lane_registers [list $inst $lane]
    }
}
set left_groups [dict create]
set placed_count 0
set register_table [open $build_dir/bitslice_registers.tsv w]
puts $register_table "instance\tlane\tgroup\tplaced_by"
foreach item [lsort -index 1 $lane_registers] {
    lassign $item inst lane
    set name [$inst getName]
    regexp {u_fit_lane\.([A-Za-z0-9_]+)} [string map {\\ {}} $name] -> group
    if {[dict exists $mapped $name]} {
        set placed_by script
        incr placed_count
    } else {
        set placed_by placer
        dict incr left_groups "lane $lane $group"
    }
    puts $register_table "$name\t$lane\t$group\t$placed_by"
}
close $register_table
puts "bitslice: $placed_count of [llength $lane_registers] lane registers placed by this script"
dict for {group count} $left_groups {
    puts "bitslice: left to the placer: $group ($count)"
}
if {$placed_count != [llength $registers]} {
    error "bitslice: the map holds [expr {[llength $registers] - $placed_count}] cells that are not registers"
}

# Number the slots of every bit in every column, the same in each lane
set slot_of [dict create]
set slot_count [dict create]
set bit_count 0
foreach item [lsort -index 4 [lsort -integer -index 3 $registers]] {
    lassign $item inst lane column order element bit
    set key "$column/$order/$element/$bit"
    if {![dict exists $slot_of $key]} {
        dict set slot_of $key [expr {[dict exists $slot_count $column/$bit] ? [dict get $slot_count $column/$bit] : 0}]
        dict incr slot_count $column/$bit
    }
    set bit_count [expr {max($bit_count, $bit + 1)}]
}

# Size each column for its fullest bit at rows_per_bit rows a bit
if {$rows_per_bit < 4} {
    error "bitslice: $rows_per_bit rows a bit, a band keeps at least 4"
}
set slot_pitch [expr {$widest + $slot_spacing * $site_width}]
set needed 0
for {set column 0} {$column < $column_count} {incr column} {
    set most 0
    dict for {key count} $slot_count {
        if {[lindex [split $key /] 0] == $column} {
            set most [expr {max($most, $count)}]
        }
    }
    set per_row($column) [expr {max(1, ($most + $rows_per_bit - 1) / $rows_per_bit)}]
    incr needed [expr {$per_row($column) * $slot_pitch}]
}

# Put the lanes west of the east strip, each column lane_column_gap apart
set gap [expr {round($lane_column_gap / $x_pitch) * $site_width}]
set lane_right [expr {[$core xMax] - round($east_strip / $x_pitch) * $site_width}]
set lane_left [expr {$lane_right - $needed - $column_count * $gap}]
set lane_left [expr {[$core xMin] + (($lane_left - [$core xMin]) / $site_width) * $site_width}]
set column_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_east [expr {max($column_east, [[$inst getBBox] xMax] + round($macro_halo * $dbu))}]
    }
}
if {$lane_left < $column_east} {
    error [format "bitslice: lanes from x %.2f um reach into the macro column, which ends at %.2f um" \
        [expr {double($lane_left) / $dbu}] [expr {double($column_east) / $dbu}]]
}
set x $lane_left
for {set column 0} {$column < $column_count} {incr column} {
    set column_x($column) [expr {$x + $gap / 2}]
    set x [expr {$x + $per_row($column) * $slot_pitch + $gap}]
}

# Stack one band a lane in the middle of the core, a whole number of row pairs a band
set band_rows [expr {($rows_per_bit * $bit_count + 1) / 2 * 2}]
set core_row_count [expr {([$core yMax] - [$core yMin]) / $row_step}]
set free_rows [expr {$core_row_count - [llength $lanes] * $band_rows}]
if {$free_rows < 0} {
    error "bitslice: [llength $lanes] bands of $band_rows rows do not fit in $core_row_count rows"
}
set band_top [expr {[$core yMax] - ($free_rows / 2) * $row_step}]
puts [format "bitslice: lanes x %.2f to %.2f um, %d columns, %.2f um of slots and %.2f um between columns" \
    [expr {double($lane_left - [$core xMin]) / $dbu}] [expr {double($lane_right - [$core xMin]) / $dbu}] \
    $column_count [expr {double($needed) / $dbu}] [expr {double($gap) / $dbu}]]
puts [format "bitslice: bands of %d rows, %d bits of %d rows, top at %.2f um, %d rows left north and south" \
    $band_rows $bit_count $rows_per_bit [expr {double($band_top - [$core yMin]) / $dbu}] $free_rows]

# Place and fix every lane register on its site, and write the site table
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set table [open $build_dir/bitslice_sites.tsv w]
puts $table "instance\tlane\tx_um\ty_um"
foreach item $registers {
    lassign $item inst lane column order element bit
    set slot [dict get $slot_of "$column/$order/$element/$bit"]
    set band [lsearch $lanes $lane]
    set row [expr {$bit * $rows_per_bit + $slot / $per_row($column)}]
    set y [expr {$band_top - ($band * $band_rows + $row + 1) * $row_step}]
    set x [expr {$column_x($column) + ($slot % $per_row($column)) * $slot_pitch}]
    set x [expr {($x / $site_width) * $site_width}]
    if {![dict exists $rows $y]} {
        error "bitslice: no row at y [expr {double($y) / $dbu}] for [$inst getName]"
    }
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $table [format "%s\t%d\t%.3f\t%.3f" [$inst getName] $lane [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $table
puts "bitslice: fixed [llength $registers] registers"

# Fix the SRAM capture flops, then reserve the spare islands before global placement
source [file dirname [info script]]/sram_pins.tcl
place_sram_captures
source [file dirname [info script]]/spares.tcl

write_db $build_dir/6_bitslice.odb
write_def $build_dir/6_bitslice.def
