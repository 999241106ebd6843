# t0 window patch budgets

# Release 1.1's arrivals at the slow corner, counted from the launching clock
# pin (1.73 ns of insertion). Bits 0 to 8 of the difference arrive 0.9 to
# 2.6 ns after it and the sign and range bits 5.1 to 5.4 ns after it.
create_clock -name clk_core -period 8.316 [get_ports clk]
set_input_delay 0.6 -clock clk_core [all_inputs]
set_input_delay 2.6 -clock clk_core [get_ports t0_low*]
set_input_delay 5.4 -clock clk_core [get_ports {t0_sign t0_upper_zero t0_upper_not_ones}]

# Result bit 31 keeps the setup goal of 0.45 ns
# Its flop needs 0.39 ns of setup and 0.25 ns of uncertainty, and 0.4 ns is
# left for the patch's own wires.
set_output_delay 1.5 -clock clk_core [get_ports {accept_d_new rdata_d_new* err_d_new}]
