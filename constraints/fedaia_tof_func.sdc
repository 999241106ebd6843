# Fedaia-TOF functional mode

# Define clocks
create_clock -name clk_core -period 8.316 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test inputs low, as in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Set port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# Hit links
set hit_inputs [get_ports {hit*_valid hit*_data[*]}]
set_input_delay {*}$core_edge -max 3.3 $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs

# Candidates
set cand_inputs [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core_edge -max 4.2 $cand_inputs
set_input_delay {*}$core_edge -min 0.0 $cand_inputs
set_output_delay {*}$core_edge -max 4.2 [get_ports cand_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cand_ready]

# Results
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -max 3.7 $res_outputs
set_output_delay {*}$core_edge -min 0.0 $res_outputs

# SRAM BIST
set bist_inputs [get_ports -filter "direction == input" bist_*]
set bist_outputs [get_ports -filter "direction == output" bist_*]
set_input_delay {*}$core_edge -max 4.2 $bist_inputs
set_input_delay {*}$core_edge -min 0.0 $bist_inputs
set_output_delay {*}$core_edge -max 3.7 $bist_outputs
set_output_delay {*}$core_edge -min 0.0 $bist_outputs

# Scan ports
# The chains carry no functional data, so in this mode their ports take the
# BIST budgets of the same edge. Chain 7 belongs to pclk.
set_input_delay {*}$core_edge -max 4.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 3.7 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_edge -max 4.2 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 3.7 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Resets
# Both resets assert asynchronously and reach only their reset synchronizers,
# so they get the crossing bound of 8.0 ns and no hold check.
set reset_inputs [get_ports {rst_core_n presetn}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossing between clk_core and pclk
# The APB handshake passes through two-flop synchronizers and its address and
# data stay still until acknowledged, so the crossing needs a bound on delay
# and no hold check. Bound it to 8.0 ns in both directions.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
