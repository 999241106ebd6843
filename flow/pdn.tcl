# Power grid

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build_dir/3_pins.odb

# Join cell and SRAM supply pins to the block's nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the rails and the TopMetal1 straps, which carry the block's supply pins
define_pdn_grid -name core_grid -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal_width -pitch $topmetal_pitch \
    -spacing [expr {$topmetal_pitch / 2 - $topmetal_width}] -offset [expr {$topmetal_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins on Metal4 with Metal5 straps
define_pdn_grid -name sram_grid -macro -cells [list $station_master $road_master] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
    -spacing [expr {$macro_metal5_pitch / 2 - $macro_metal5_width}] -offset [expr {$macro_metal5_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/4_pdn.odb
write_def $build_dir/4_pdn.def
