# Floorplan

source [file dirname [info script]]/settings.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name
read_sdc $sdc_file

# Sum cell and macro area, every flop at its scan twin's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Take the core of the slot
# The outline was sized for 56% from release 1.3's netlist and never grows,
# so a later netlist that no longer fits is refused rather than given more room.
set core_width [expr {$core_sites * $x_pitch}]
set row_count $core_rows
set core_height [expr {$row_count * $row_height}]
set aspect [expr {$core_width / $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, %d rows, aspect %.3f, utilization %.2f%%" \
    $core_width $core_height $row_count $aspect [expr {100.0 * $utilization}]]
if {$utilization > $core_utilization + 0.005} {
    error [format "floorplan: utilization %.2f%% over the outline's %.0f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization}]]
}

# Refuse a die wider than the slot or larger than the specification's die area
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits -> die_area_limit]} {
    error "floorplan: no die_area_um2 limit in $limits_file"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_area [expr {$die_width * $die_height}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2, slot %.2f um wide, limit %.0f um2" \
    $die_width $die_height $die_area $slot_width $die_area_limit]
if {$die_width > $slot_width + 0.001} {
    error [format "floorplan: die %.2f um wide, the slot takes %.2f um" $die_width $slot_width]
}
if {$die_area > $die_area_limit} {
    error [format "floorplan: die area %.0f um2 over the limit of %.0f um2" $die_area $die_area_limit]
}

# Refuse an outline that breaks the aspect limit or cannot hold the macro column
if {$aspect > $aspect_limit || 1.0 / $aspect > $aspect_limit} {
    error "floorplan: aspect $aspect beyond $aspect_limit"
}
set station [$db findMaster $station_master]
set road [$db findMaster $road_master]
set station_height [expr {double([$station getHeight]) / $dbu}]
set road_height [expr {double([$road getHeight]) / $dbu}]
set road_width [expr {double([$road getWidth]) / $dbu}]
set column_height [expr {$road_height + $road_channel + 4 * $station_height + 2 * $pin_channel \
    + $station_column_gap + $macro_halo}]
puts [format "floorplan: macro column %.1f um of %.1f um" $column_height $core_height]
if {$column_height > $core_height} {
    error [format "floorplan: macro column needs %.1f um, core is %.1f um high" $column_height $core_height]
}
if {$road_width + $macro_halo > $core_width} {
    error "floorplan: road table does not fit in the core width"
}

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# Save
set_dont_use $dont_use
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
