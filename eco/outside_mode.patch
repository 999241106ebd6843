# Netlist patch of the OUTSIDE mode on release 1.2
# Derived by hand on release 1.2's signals (plan, section Release 1.3 ECO).
# use CELL: a spare cell of release 1.2 taken into use
# pin CELL PIN NET: the pin leaves its release 1.2 net for NET, a new net
# where release 1.2 has none of that name. A used spare's inputs that are
# not named stay on their tie nets.

# Mode register on chain 6, between t0_max_q[9] and t0_min_q[5]
use spare_11_17_sdfrbpq
pin spare_11_17_sdfrbpq CLK eco_clock_leaf_0
pin spare_11_17_sdfrbpq RESET_B net3568
pin spare_11_17_sdfrbpq D eco_outside_next
pin spare_11_17_sdfrbpq Q eco_outside_q
pin spare_11_17_sdfrbpq SCE eco_scan_enable_2_out
pin spare_11_17_sdfrbpq SCD eco_t0_nt0_max_q[9]
pin u_regs.t0_min_q[5]$_DFFE_PP0P_ SCD eco_outside_q

# Load the mode with T0_MAX: eco_t0_n097 is the T0_MAX write strobe
use spare_12_16_mux2
pin spare_12_16_mux2 S eco_t0_n097
pin spare_12_16_mux2 A0 eco_outside_q
pin spare_12_16_mux2 A1 u_regs.cmd_wdata_q[16]
pin spare_12_16_mux2 X eco_outside_next

# Read it back as bit 16: eco_t0_n019 is high on a read of T0_MAX
use spare_12_18_mux2
pin spare_12_18_mux2 S eco_t0_n019
pin spare_12_18_mux2 A0 _00817_
pin spare_12_18_mux2 A1 eco_outside_q
pin spare_12_18_mux2 X eco_outside_rdata
pin u_regs.rdata_q[16]$_DFFE_PP_ D eco_outside_rdata

# Invert the window term of a valid check
# eco_t0_n095 rejects a valid check outside the window, and net1291 is a
# buffered check_valid_q. A0 stays tied low, so the mux gives their AND.
use spare_8_18_mux2
pin spare_8_18_mux2 S net1291
pin spare_8_18_mux2 A1 eco_outside_q
pin spare_8_18_mux2 X eco_outside_valid
use spare_8_18_xor2
pin spare_8_18_xor2 A eco_outside_valid
pin spare_8_18_xor2 B eco_t0_n095
pin spare_8_18_xor2 X eco_outside_reject
pin eco_t0_g222 A eco_outside_reject

# Buffer the window compare's long wire, to pay for the XOR
# S and A1 stay tied low.
use spare_10_16_mux2
pin spare_10_16_mux2 A0 eco_t0_n078
pin spare_10_16_mux2 X eco_window_buffer
pin eco_t0_g199 A2 eco_window_buffer

# Clock leaves of the window registers
# Every clk_core leaf near the register unit drives eight sinks, the
# fanout limit, so spare muxes with S and A1 tied low take the leaf
# buffers' place on the sinks that the window registers free on the nets
# above. A mux drives at most three registers, to keep the clock slew.
# No mux takes clknet_3_3_0_clk_core or clknet_4_16__f_clk_core, so that
# they keep their wires. t0_min_q[2] to [4] stay on the latter: the one mux
# near them buffers the window term above.
use spare_11_17_mux2
pin spare_11_17_mux2 A0 clknet_4_12__f_clk_core
pin spare_11_17_mux2 X eco_clock_leaf_0
pin u_regs.t0_max_q[9]$_DFFE_PP0P_ CLK eco_clock_leaf_0
use spare_10_18_mux2
pin spare_10_18_mux2 A0 clknet_4_11__f_clk_core
pin spare_10_18_mux2 X eco_clock_leaf_1
pin u_regs.t0_max_q[5]$_DFFE_PP1P_ CLK eco_clock_leaf_1
pin u_regs.t0_max_q[8]$_DFFE_PP1P_ CLK eco_clock_leaf_1
use spare_9_17_mux2
pin spare_9_17_mux2 A0 clknet_4_14__f_clk_core
pin spare_9_17_mux2 X eco_clock_leaf_2
pin u_regs.t0_max_q[4]$_DFFE_PP1P_ CLK eco_clock_leaf_2
pin u_regs.t0_max_q[6]$_DFFE_PP1P_ CLK eco_clock_leaf_2
pin u_regs.t0_max_q[7]$_DFFE_PP1P_ CLK eco_clock_leaf_2
use spare_11_16_mux2
pin spare_11_16_mux2 A0 clknet_4_15__f_clk_core
pin spare_11_16_mux2 X eco_clock_leaf_3
pin u_regs.t0_min_q[5]$_DFFE_PP0P_ CLK eco_clock_leaf_3
pin u_regs.t0_min_q[6]$_DFFE_PP0P_ CLK eco_clock_leaf_3
pin u_regs.t0_min_q[7]$_DFFE_PP0P_ CLK eco_clock_leaf_3
use spare_11_15_mux2
pin spare_11_15_mux2 A0 clknet_4_15__f_clk_core
pin spare_11_15_mux2 X eco_clock_leaf_4
pin u_regs.t0_min_q[8]$_DFFE_PP0P_ CLK eco_clock_leaf_4
pin u_regs.t0_min_q[0]$_DFFE_PP0P_ CLK eco_clock_leaf_4
pin u_regs.t0_min_q[1]$_DFFE_PP0P_ CLK eco_clock_leaf_4
