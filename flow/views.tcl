# Hand-off views

set design_name fedaia_tof
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set station_master RM_IHPSG13_2P_512x32_c2_bm_bist
set road_master RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $view_dir $work_dir

# Pick the corner's libraries
# The SRAM views of the fast corner are characterized at -55 C, the cells at -40 C.
switch $corner {
    slow {
        set cell_lib sg13g2_stdcell_slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    typ {
        set cell_lib sg13g2_stdcell_typ_1p20V_25C
        set sram_corner typ_1p20V_25C
    }
    fast {
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        error "views: unknown corner $corner"
    }
}

# Read the routed block
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$station_master.lef
read_lef $kit_dir/sg13g2_sram/lef/$road_master.lef
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit_dir/sg13g2_sram/lib/${station_master}_$sram_corner.lib
read_liberty $kit_dir/sg13g2_sram/lib/${road_master}_$sram_corner.lib
read_def $::env(VIEW_DEF)

# Read the constraints without the port drivers
# Some model writers count a set_driving_cell into every arc, which the chip's
# own drivers would then count twice. This one leaves it out, and the views are
# written without it all the same, so that a change of writer keeps them right.
set ::clock_tree_built 1
set sdc_lines {}
set sdc_in [open $::env(VIEW_SDC) r]
foreach line [split [read $sdc_in] "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
        lappend sdc_lines $line
    }
}
close $sdc_in
set sdc_copy $work_dir/${design_name}_$corner.nodriver.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $sdc_lines "\n"]
close $sdc_out
read_sdc $sdc_copy

# Extract parasitics with the corner's capacitance
source [file dirname [info script]]/extract.tcl
define_process_corner -ext_model_index 0 X
write_corner_spefs [list $corner] $view_dir/${design_name}_CORNER.spef
read_spef $view_dir/${design_name}_$corner.spef

# Write the timing view of the corner
write_timing_model -library_name ${design_name}_$corner $view_dir/${design_name}_$corner.lib
puts "views: wrote ${design_name}_$corner.lib and .spef"

# Write the abstract once, with the slow corner
# Its antenna figures are checked and completed from the DEF afterwards.
if {$corner == "slow"} {
    write_abstract_lef -bloat_occupied_layers $work_dir/$design_name.abstract.lef
    puts "views: wrote $design_name.abstract.lef"
}
