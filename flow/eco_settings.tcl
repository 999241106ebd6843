# ECO settings

# Start and patch
set release_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)

# Sign-off's libraries
# Sign-off times the cells and the road table with the flow platform's copies
# of the Liberty files and the station SRAMs with the kit's, so the ECO does too.
set signoff_lib_dir $platform_dir/lib
set signoff_slow_libs [list \
    $signoff_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${station_master}_slow_1p08V_125C.lib \
    $signoff_lib_dir/${road_master}_slow_1p08V_125C.lib]
set signoff_fast_libs [list \
    $signoff_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${station_master}_fast_1p32V_m55C.lib \
    $signoff_lib_dir/${road_master}_fast_1p32V_m55C.lib]

# New registers on the tree
# A new flop takes a free sink of an ungated clk_core net within this reach
# and arrival window of the mean of the registers that the patch taps. Each
# um of distance weighs as much as this many ns of arrival.
set eco_clock_reach 700.0
set eco_clock_window 0.45
set eco_clock_distance_cost 0.001
set eco_clock_suffix _clk_core
set eco_reset_reach 600.0
set eco_scan_enable_reach 300.0

# Buffer for a tap net that has no free sink
set eco_tap_buffer sg13g2_buf_2

# Placement of new cells
# Each new cell starts at the mean of the pins it joins, found by a few rounds
# of averaging, and is then legalised with every release 1.1 cell locked.
set eco_place_rounds 20

# Repair of the changed paths after routing
# Setup aims past the release goal of 0.45 ns by the gap between the flow's
# extraction and sign-off's, and hold as the flow's own routed stage does.
set eco_setup_margin 0.55
set eco_hold_margin 0.02
set eco_delay_cell sg13g2_dlygate4sd3_1
