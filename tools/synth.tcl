# Fedaia-TOF synthesis

set out $::env(SYNTH_OUT)
file mkdir $out

# Keep the fit lanes' borders through mapping where asked
set lane_synthesis $::env(LANE_SYNTHESIS)
switch -- $lane_synthesis {
    flat {}
    kept {
        set keep_units {tof_fit_lane}
        set keep_style {-ports}
    }
    default {
        error "synth: LANE_SYNTHESIS is $lane_synthesis, not flat or kept"
    }
}

source [file dirname [info script]]/synth_setup.tcl

# Synthesize with the stages and hints for the equivalence check
puts "synth: NUM_LANES=$lanes, lanes $lane_synthesis"
synthesize -stages $out/hints
write_hints $out/hints

# Write one flat module either way
# The layout finds the lane registers by their hierarchical names, and the
# gates of a kept lane then carry its path as well.
if {$lane_synthesis eq "kept"} {
    write_netlist -flat -paths $out/fedaia_tof.v
    report_borders > $out/borders.rpt
} else {
    write_netlist $out/fedaia_tof.v
}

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
