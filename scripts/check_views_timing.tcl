# Hand-off timing view check

set design_name fedaia_tof
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set view_dir $::env(VIEWS_DIR)
set out_dir $::env(CHECK_DIR)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
file mkdir $out_dir

# Allow this much between the model's worst slack and the flat one
# The model's port capacitance lumps the port wire, which the driver sees in
# full, and its tables are read between their points.
set tolerance 0.030

# Name the port groups, each judged at its worst port
set port_groups {
    hit        input  {hit*_valid hit*_data[*]}
    cand_in    input  {cand_valid cand_data[*]}
    cand_ready output {cand_ready}
    res        output {res_valid res_data[*]}
    apb_in     input  {apb_*}
    apb_out    output {apb_*}
    bist_in    input  {bist_*}
    bist_out   output {bist_*}
    scan_in    input  {scan_in[*]}
    scan_out   output {scan_out[*]}
}

switch $corner {
    slow {
        set cell_lib sg13g2_stdcell_slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        error "timing views: unknown corner $corner"
    }
}

proc fail {message} {
    puts "timing views: FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

# Worst slack of the paths from or to some ports
proc worst_slack {direction ports delay} {
    set option [expr {$direction == "input" ? "-from" : "-to"}]
    set worst ""
    foreach path_end [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst == "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Measure every group, and refuse one that has no timed path
proc measure_groups {groups} {
    set results {}
    foreach {group direction patterns} $groups {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {[llength $ports] == 0} {
            fail "group $group matches no port"
        }
        set setup [worst_slack $direction $ports max]
        set hold [worst_slack $direction $ports min]
        if {$setup == "" || $hold == ""} {
            fail "group $group has no timed path"
        }
        dict set results $group [list [llength $ports] $setup $hold]
    }
    return $results
}

# Late and early arrival of a clock's rising edge at a pin
proc clock_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        fail "no arrival of $clock at [get_full_name $pin]"
    }
    list $late $early
}

set flat_table $out_dir/flat_$corner.tsv

if {$side == "flat"} {

    # Read the routed block
    set station_master RM_IHPSG13_2P_512x32_c2_bm_bist
    set road_master RM_IHPSG13_1P_256x64_c2_bm_bist
    read_lef $tech_lef
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit_dir/sg13g2_sram/lef/$station_master.lef
    read_lef $kit_dir/sg13g2_sram/lef/$road_master.lef
    read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_lib.lib
    read_liberty $kit_dir/sg13g2_sram/lib/${station_master}_$sram_corner.lib
    read_liberty $kit_dir/sg13g2_sram/lib/${road_master}_$sram_corner.lib
    read_def [need_file $::env(FLAT_DEF)]
    read_spef [need_file $view_dir/${design_name}_$corner.spef]

    # Read the project constraints behind the tree
    set ::clock_tree_built 1
    read_sdc [need_file $::env(FLAT_SDC)]

    # Record the register that each clock's budgets count from
    set table [open $flat_table w]
    foreach clock {clk_core pclk} {
        set reference [lindex [at_mean_arrival $clock] 3]
        if {$reference == ""} {
            fail "$clock has no reference register, so its tree is not propagated"
        }
        lassign [clock_arrival $clock $reference] late early
        puts [format "timing views: %s counts from %s, late %.3f, early %.3f" \
            $clock [get_full_name $reference] $late $early]
        puts $table "reference\t$clock\t$late\t$early"
    }

    # Time the ports as the sign-off does
    set signoff [measure_groups $port_groups]

    # Time them again without the credit for a shared clock path
    # The reference register shares part of the tree with the launching
    # registers. A register outside the block shares none of it, and the model
    # cannot hold that credit, so the comparison is made without it.
    set sta_crpr_enabled 0
    dict for {group values} [measure_groups $port_groups] {
        lassign $values count setup hold
        lassign [dict get $signoff $group] - signoff_setup signoff_hold
        puts [format "timing views: %-10s %3d ports, setup %7.3f, hold %7.3f (with the credit %7.3f, %7.3f)" \
            $group $count $setup $hold $signoff_setup $signoff_hold]
        puts $table "group\t$group\t[join $values \t]"
    }
    close $table
    puts "timing views: wrote $flat_table"
    exit 0
}

if {$side != "view"} {
    error "timing views: CHECK_SIDE is flat or view, not $side"
}

# Read the flat block's figures
set flat_in [open [need_file $flat_table] r]
set flat {}
set reference_arrival {}
foreach line [split [read $flat_in] "\n"] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        reference { dict set reference_arrival [lindex $fields 1] [lrange $fields 2 3] }
        group { dict set flat [lindex $fields 1] [lrange $fields 2 4] }
        "" {}
        default { fail "unread line in $flat_table: $line" }
    }
}
close $flat_in
foreach clock {clk_core pclk} {
    if {![dict exists $reference_arrival $clock]} {
        fail "$flat_table has no reference for $clock"
    }
}

# Read the views as the chip does
read_lef $tech_lef
read_lef [need_file $view_dir/$design_name.lef]
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty [need_file $view_dir/${design_name}_$corner.lib]
set block_cell [get_lib_cells -quiet ${design_name}_$corner/$design_name]
if {[llength $block_cell] != 1} {
    fail "${design_name}_$corner.lib holds no cell $design_name"
}

# Collect the block's pins into buses
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $block_cell] {
    set name [get_full_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
            dict set widths $base [expr {$bit + 1}]
        }
    } else {
        set base $name
        dict set widths $base 0
    }
    dict set directions $base [get_property $pin direction]
}

# Write a wrapper that takes every pin of the block to a port
set names [lsort [dict keys $widths]]
set wrapper $out_dir/wrapper_$corner.v
set verilog [open $wrapper w]
puts $verilog "module ${design_name}_wrapper ([join $names {, }]);"
foreach name $names {
    set width [dict get $widths $name]
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $verilog "  [dict get $directions $name] $range$name;"
}
puts $verilog "  $design_name u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $wrapper
link_design ${design_name}_wrapper

# Define clocks
create_clock -name clk_core -period 8.316 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test inputs low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Set port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derate for on-chip variation
# The model's setup and hold arcs already hold the derates, and are not
# derated again. Its clock-to-output arcs are written underated, so the
# derates apply to them here as at the chip.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Count budgets from the flat block's reference register
# The model has no registers, so the late and early arrival of the register
# nearest the mean is added to each budget as a fixed offset.
proc set_budget {direction clock max_delay ports} {
    lassign [dict get $::reference_arrival $clock] late early
    if {$direction == "input"} {
        set_input_delay -clock $clock -max [expr {$max_delay + $late}] $ports
        set_input_delay -clock $clock -min $early $ports
    } else {
        set_output_delay -clock $clock -max [expr {$max_delay - $early}] $ports
        set_output_delay -clock $clock -min [expr {-$late}] $ports
    }
}

# Hit links
set_budget input clk_core 3.3 [get_ports {hit*_valid hit*_data[*]}]

# Candidates
set_budget input clk_core 4.2 [get_ports {cand_valid cand_data[*]}]
set_budget output clk_core 4.2 [get_ports cand_ready]

# Results
set_budget output clk_core 3.7 [get_ports {res_valid res_data[*]}]

# SRAM BIST
set_budget input clk_core 4.2 [get_ports -filter "direction == input" bist_*]
set_budget output clk_core 3.7 [get_ports -filter "direction == output" bist_*]

# Scan ports
set_budget input clk_core 4.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_budget output clk_core 3.7 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_budget input pclk 4.2 [get_ports {scan_in[7]}]
set_budget output pclk 3.7 [get_ports {scan_out[7]}]

# APB
set_budget input pclk 10.0 [get_ports -filter "direction == input" apb_*]
set_budget output pclk 10.0 [get_ports -filter "direction == output" apb_*]

# Resets
set reset_inputs [get_ports {rst_core_n presetn}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossing between clk_core and pclk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Compare each group with the flat block
set failures 0
puts [format "timing views: %-10s %8s %8s %7s %8s %8s %7s" $corner setup flat diff hold flat diff]
dict for {group values} [measure_groups $port_groups] {
    if {![dict exists $flat $group]} {
        fail "$flat_table has no group $group"
    }
    lassign $values count setup hold
    lassign [dict get $flat $group] flat_count flat_setup flat_hold
    set setup_diff [expr {$setup - $flat_setup}]
    set hold_diff [expr {$hold - $flat_hold}]
    set verdict ok
    if {$count != $flat_count} {
        set verdict "FAIL, $count ports against $flat_count"
    } elseif {abs($setup_diff) > $tolerance || abs($hold_diff) > $tolerance} {
        set verdict FAIL
    }
    if {$verdict != "ok"} {
        incr failures
    }
    puts [format "timing views: %-10s %8.3f %8.3f %+7.3f %8.3f %8.3f %+7.3f %s" \
        $group $setup $flat_setup $setup_diff $hold $flat_hold $hold_diff $verdict]
}

if {$failures} {
    fail "$corner, $failures groups differ from the flat block by more than $tolerance ns"
}
puts "timing views: PASS $corner, every group within $tolerance ns of the flat block"
