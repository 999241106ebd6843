# Clock tree and timing repair

source [file dirname [info script]]/settings.tcl

source [file dirname [info script]]/read_corners.tcl
read_db $build_dir/9_detail.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Buffer every input at its pin and keep its buffer
# Scan inputs get their loads only at stitching, after the ports were
# buffered, and timing repair removes a port buffer that placement repair
# added, so each input buffer is kept from later repairs. A single buffer
# that repair put far from the pin leaves a long wire on the port, so the
# port then gets a buffer of its own.
set bare_inputs 0
set kept_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $unbuffered_inputs} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set first [[lindex $loads 0] getInst]
    lassign [$first getLocation] first_x first_y
    set distance [expr {abs($first_x - [$pin_box xMin]) + abs($first_y - [$pin_box yMin])}]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[$first getMaster] getName]]
            && $distance <= $port_buffer_reach * $dbu} {
        set_dont_touch [get_cells [$first getName]]
        incr kept_buffers
        continue
    }
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$bterm getName] \
        -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer

    # Put the buffer at the pin, so that the port drives no long wire
    set inst [$block findInst [get_full_name $buffer]]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$pin_box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr bare_inputs
}
puts "cts: buffered $bare_inputs bare inputs, kept $kept_buffers input buffers"

# Take the SRAM clock pins off clk_core
# The tree builder would put the macros on a tree of their own, about 1.3 ns
# ahead of the registers, which breaks hold into every SRAM input and the port
# skew window. They are hung back onto the register tree below.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $station_master $road_master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set clock_net [$iterm getNet]
            dict lappend sram_clock_pins [$inst getName] $iterm
            $iterm disconnect
        }
    }
}
puts "cts: took [llength [concat {*}[dict values $sram_clock_pins]]] SRAM clock pins off [$clock_net getName]"

# Build the trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the mean clock arrival of the clk_core registers
set arrival_sum 0.0
set register_count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        set arrival_sum [expr {$arrival_sum + $arrival}]
        incr register_count
    }
}
set register_mean [expr {$arrival_sum / $register_count}]
set sram_target [expr {$register_mean - $sram_clock_early}]
puts [format "cts: %d clk_core registers at %.3f ns on average, SRAM clock aimed at %.3f ns" \
    $register_count $register_mean $sram_target]

# Find the free-running part of the clk_core tree
# Follow buffers from the port and stop at every other cell, so that no SRAM
# is hung behind a clock gate or on the pclk tree.
set free_nets [dict create]
set frontier [list [[$block findBTerm clk_core] getNet]]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $free_nets [$net getName]]} {
        continue
    }
    dict set free_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend frontier $output
            }
        }
    }
}
puts "cts: [dict size $free_nets] free-running clk_core nets"

# Collect the buffers of the free-running clk_core tree with their output arrival and load
set taps {}
set tap_loads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_buffers} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    if {![dict exists $free_nets [$net getName]]} {
        continue
    }
    set arrival [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
    if {$arrival eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net $arrival $x $y]
    dict set tap_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
}

# Hang each SRAM on the tap that leads it by the planned margin
# A buffer of its own drives the macro's clock pins, so the tap's other loads
# see one input in place of four pins. A full tap would break the fanout limit.
set buffer_master [$db findMaster $sram_clock_buffer]
set reach [expr {round($sram_tap_distance * $dbu)}]
set buffer_delay 0.12
set index 0
dict for {name iterms} $sram_clock_pins {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net arrival x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach || [dict get $tap_loads [$net getName]] >= $cts_cluster_size} {
            continue
        }
        set error [expr {abs($arrival + $buffer_delay - $sram_target)}]
        if {$error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "cts: no clk_core tap within $sram_tap_distance um of $name"
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set leaf [odb::dbNet_create $block "sram_clock_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    dict incr tap_loads [[lindex $best 0] getName]
    [$buffer findITerm X] connect $leaf
    foreach iterm $iterms {
        $iterm connect $leaf
    }
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    set clearance [expr {round(($macro_halo + $row_height) * $dbu)}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set buffer_y [expr {[$macro_box yMin] - $clearance}]
    } else {
        set buffer_y [expr {[$macro_box yMax] + $clearance}]
    }
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
estimate_parasitics -placement

# Report the SRAM clock pins against the register mean
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "cts: %s at %.3f ns, %.3f ns ahead of the registers" \
        [get_full_name $pin] $arrival [expr {$register_mean - $arrival}]]
}
report_clock_skew
write_db $build_dir/10_1_tree.odb

# Order the chains by leaf clock net
source [file dirname [info script]]/scan_order.tcl

# Time the ports against the built tree
# The constraints count port budgets from the mean register arrival once the
# tree exists, so they are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_margin $tree_hold_margin
set sram_hold_margin $tree_sram_hold_margin
source [file dirname [info script]]/hold_margins.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at the slow corner
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
detailed_placement
estimate_parasitics -placement
write_db $build_dir/10_2_setup.odb

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement -verbose

# Report both corners
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

write_db $build_dir/10_cts.odb
write_def $build_dir/10_cts.def
