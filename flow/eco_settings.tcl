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

# Metal-only ECO
# Liberty's fanout limit, which no changed net may pass
set eco_max_fanout 8
# A used spare's output needs this much room round it on Metal1 and Metal2 (um)
set eco_access_margin 0.4
# Rule for the clock nets that the ECO routes again
set eco_clock_rule CTS_NDR_0
