# Pin placement

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build_dir/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Find the pin channels between the station macros, north to south
set stations {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -- [[$inst getMaster] getName] \
        $station_master {lappend stations [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]} \
        $road_master {set road_east [expr {double([$box xMax]) / $dbu + $macro_halo}]}
}
set stations [lsort -real -decreasing -index 0 $stations]
set channel_a [list [lindex $stations 1 1] [lindex $stations 0 0]]
set channel_b [list [lindex $stations 3 1] [lindex $stations 2 0]]
puts [format "pins: channel A %.1f to %.1f, channel B %.1f to %.1f" {*}$channel_a {*}$channel_b]

# Hit links on the west edge, two links a channel
proc span {edge range inset} {
    return [format "%s:%.2f-%.2f" $edge [expr {[lindex $range 0] + $inset}] [expr {[lindex $range 1] - $inset}]]
}
set_io_pin_constraint -pin_names [get_ports {hit0_* hit1_*}] -region [span left $channel_a 10]
set_io_pin_constraint -pin_names [get_ports {hit2_* hit3_*}] -region [span left $channel_b 10]

# Candidates and results on the east edge, beside the east strip
set east_middle [list [expr {0.25 * $die_height}] [expr {0.75 * $die_height}]]
set_io_pin_constraint -pin_names [get_ports {cand_* res_*}] -region [span right $east_middle 0]

# Station BIST in the corridor between the station column and the road table
set corridor [list [expr {$core_x + [lindex $bist_corridor 0]}] [expr {$core_x + [lindex $bist_corridor 1]}]]
set_io_pin_constraint -pin_names [get_ports {bist_en bist_st_*}] -region [span top $corridor 0]

# Clocks, resets, scan, road-table BIST and APB east of the road table
set north_east [list $road_east [expr {$die_width - 10.0}]]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n scan_* test_mode bist_rt_* apb_* pclk presetn}] \
    -region [span top $north_east 0]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 1 -min_distance_in_tracks -corner_avoidance 20

write_db $build_dir/3_pins.odb
write_def $build_dir/3_pins.def
