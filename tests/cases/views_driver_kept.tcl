# Timing view with the port drivers left in

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set station_master RM_IHPSG13_2P_512x32_c2_bm_bist
set road_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Read the routed block
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$station_master.lef
read_lef $kit_dir/sg13g2_sram/lef/$road_master.lef
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${station_master}_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${road_master}_slow_1p08V_125C.lib
read_def $::env(CASE_DEF)
read_spef $::env(CASE_SPEF)

# Read the constraints with their set_driving_cell line
set ::clock_tree_built 1
read_sdc $::env(CASE_SDC)

# Write the slow model
# Run this in OpenROAD, whose writer counts the sg13g2_buf_4 of each port
# into the arcs. The layout tool's writer leaves the driver out whatever the
# constraints say.
write_timing_model -library_name fedaia_tof_slow $::env(CASE_LIB)
puts "driver case: wrote $::env(CASE_LIB)"
