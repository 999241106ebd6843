# Fedaia-TOF synthesis

set out $::env(SYNTH_OUT)
file mkdir $out

source [file dirname [info script]]/synth_setup.tcl

# Synthesize with the stages and hints for the equivalence check
puts "synth: NUM_LANES=$lanes"
synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/fedaia_tof.v

# Report area and the longest estimated paths
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt

# Count cells with and without buffers
set all [get_cells *]
set buffers [get_cells -filter "ref_name =~ sg13g2_buf_*" *]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set registers [get_cells -filter "ref_name =~ sg13g2_*df*" *]
set counts [open $out/cell_counts.rpt w]
puts $counts "NUM_LANES $lanes"
puts $counts "cells [llength $all]"
puts $counts "cells_without_buffers [expr {[llength $all] - [llength $buffers]}]"
puts $counts "buffers [llength $buffers]"
puts $counts "registers [llength $registers]"
puts $counts "macros [llength $macros]"
close $counts
puts "synth: [llength $all] cells, [expr {[llength $all] - [llength $buffers]}] without buffers"
