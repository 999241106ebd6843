# Macro placement

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros by master
set stations {}
set roads {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] \
        $station_master {lappend stations [$inst getName]} \
        $road_master {lappend roads [$inst getName]}
}
set stations [lsort -dictionary $stations]
if {[llength $stations] != 4 || [llength $roads] != 1} {
    error "macros: found [llength $stations] station and [llength $roads] road table instances"
}
puts "macros: stations $stations, road table $roads"

# Snap a core-relative position down onto the row and track grid
proc grid_x {x} {
    return [expr {$::core_x + floor($x / $::x_pitch) * $::x_pitch}]
}
proc grid_y {y} {
    return [expr {$::core_y + floor($y / $::row_height) * $::row_height}]
}

# Stack the road table and the station column from the north-west corner
set db [ord::get_db]
set station_height [expr {double([[$db findMaster $station_master] getHeight]) / $dbu}]
set road_height [expr {double([[$db findMaster $road_master] getHeight]) / $dbu}]
set top [expr {$core_top - $core_y}]
set road_y [grid_y [expr {$top - $road_height}]]
set s0_y [grid_y [expr {$road_y - $core_y - $road_channel - $station_height}]]
set s1_y [grid_y [expr {$s0_y - $core_y - $pin_channel - $station_height}]]
set s2_y [grid_y [expr {$s1_y - $core_y - $station_column_gap - $station_height}]]
set s3_y [grid_y [expr {$s2_y - $core_y - $pin_channel - $station_height}]]

# Face the road table's pins south into channel C, above S0's pinless top
set column_x [grid_x 0]
place_macro -macro_name [lindex $roads 0] -location [list $column_x $road_y] -orientation R0 -exact

# Place S0 and S2 with pins facing south, S1 and S3 mirrored with pins facing north
place_macro -macro_name [lindex $stations 0] -location [list $column_x $s0_y] -orientation R0 -exact
place_macro -macro_name [lindex $stations 1] -location [list $column_x $s1_y] -orientation MX -exact
place_macro -macro_name [lindex $stations 2] -location [list $column_x $s2_y] -orientation R0 -exact
place_macro -macro_name [lindex $stations 3] -location [list $column_x $s3_y] -orientation MX -exact

# Fix the macros and keep cells off a halo around each
foreach name [concat $stations $roads] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    puts [format "macros: %s %s at (%.2f, %.2f)" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu - $core_x}] [expr {double([$box yMin]) / $dbu - $core_y}]]
}

# Remove the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_macros.odb
write_def $build_dir/2_macros.def
