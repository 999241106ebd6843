# Hold margins by class

# Raise the hold requirement at the SRAM clock pins
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins
puts [format "hold margins: %.3f ns at %d SRAM clock pins, %.3f ns elsewhere" \
    $sram_hold_margin [llength $sram_clock_pins] $hold_margin]

# Report one path of each class
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SCD"]
set data_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
puts "hold margins: register to register"
report_checks -path_delay min -from [all_registers -clock_pins] -to $data_inputs -format full -digits 3
puts "hold margins: scan shift"
report_checks -path_delay min -to $scan_inputs -format full -digits 3
puts "hold margins: ports into SRAMs"
report_checks -path_delay min -from [all_inputs] -to $sram_cells -format full -digits 3
puts "hold margins: SRAM outputs"
report_checks -path_delay min -from $sram_cells -format full -digits 3
