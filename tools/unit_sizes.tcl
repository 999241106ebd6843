# Cell count of each unit

set out $::env(SYNTH_OUT)
file mkdir $out

# Synthesize as the block does, with the units' borders kept
set keep_units {tof_hit_writer tof_station_mem tof_stamp_counter tof_scrubber tof_cand_queue tof_gather_station tof_road_mem tof_gather tof_fit_lane tof_decision tof_apb_slave tof_regs tof_bist_guard}
source [file dirname [info script]]/synth_setup.tcl
synthesize
report_cell_usage > $out/unit_cells.rpt
puts "unit sizes: [llength [get_cells *]] cells, written to $out/unit_cells.rpt"
