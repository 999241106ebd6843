# Fedaia-TOF sign-off configuration

include = "signoff/fedaia_tof.limits.toml"
design = "design.json"

# Routed layout, replaced with -D routed_def=... to check another DEF
[vars]
routed_def = "build/pnr/final.def"

[files]
synth = "build/syn/fedaia_tof.v"
def = "$routed_def"
gds = "build/pnr/final.gds"

# Release 3.1 goals: release 3.0's, with cell area and power raised by the
# mends' growth. Synthesis grew by 5,294 um2 of cells, and release 3.0's
# layout had 1.288 times its synthesized cell area, so the area goal rises by
# 6,818 um2 and the power goal by the same 0.89%. They were set after the
# first measured release 3.1 layout (run mend3), from synthesis alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.45

[[goal]]
figure = "power_mw"
max = 41.37

[[goal]]
figure = "cell_area_um2"
max = 772420

# Ports of release 2.0
[frozen]
start = "build/release-2.0/final.def"
keep = ["ports"]
reason = "the chip gives the block a new slot, so only the ports (names and directions) stay, while the outline, pins, macros and placement are laid out afresh"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fedaia_tof_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fedaia_tof_shift.sdc"]

# SRAM macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan ports in functional mode
# The specification budgets them for shift only. In functional mode they take
# the budgets of the BIST ports on the same edge, as the SDC sets them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.7]

# Scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement, and the RTL ties scan_out low until then"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "the core reset asserts at once and is released through the two-flop reset synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta_q", "u_apb_reset_sync.sync_q"]
modes = ["func"]
reason = "the APB reset asserts at once and is released through the two-flop reset synchronizer of pclk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_link_reset_sync.meta_q", "u_link_reset_sync.sync_q"]
modes = ["func"]
reason = "the core reset also asserts at once in the APB slave, to withdraw its request, and is released there through the two-flop reset synchronizer of pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_q", "u_apb_slave.link_q", "u_apb_reset_sync.sync_q"]
modes = ["func"]
reason = "the APB request level, the slave's link flag and the pclk reset state enter clk_core through the two-flop synchronizers u_regs.u_req_sync, u_regs.u_link_sync and u_regs.u_preset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q", "u_regs.ready_q"]
modes = ["func"]
reason = "the core acknowledge and ready status enter pclk through the two-flop synchronizers u_apb_slave.u_ack_sync and u_apb_slave.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.write_hold_q", "u_apb_slave.addr_hold_q", "u_apb_slave.wdata_hold_q"]
modes = ["func"]
reason = "the command stays still from the request until the acknowledge, and the core loads it only when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_regs.err_q"]
modes = ["func"]
reason = "read data and error stay still from the acknowledge until the next request, and the slave loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both domains out of reset during shift, so the reset inputs only clear the reset synchronizers, through which the chains run"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan step puts a lockup latch where a chain passes from one clock branch to another, so that shift holds across the skew between them"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["hit0_data[24]", "hit0_data[25]", "hit0_data[26]", "hit0_data[27]", "hit0_data[28]", "hit0_data[29]", "hit0_data[30]", "hit0_data[31]", "hit1_data[24]", "hit1_data[25]", "hit1_data[26]", "hit1_data[27]", "hit1_data[28]", "hit1_data[29]", "hit1_data[30]", "hit1_data[31]", "hit2_data[24]", "hit2_data[25]", "hit2_data[26]", "hit2_data[27]", "hit2_data[28]", "hit2_data[29]", "hit2_data[30]", "hit2_data[31]", "hit3_data[24]", "hit3_data[25]", "hit3_data[26]", "hit3_data[27]", "hit3_data[28]", "hit3_data[29]", "hit3_data[30]", "hit3_data[31]"]
reason = "hit word bits 31 to 24 are ignored"

[[allow]]
what = "unread_input"
names = ["cand_data[10]", "cand_data[11]", "cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]"]
reason = "candidate bits 15 to 10 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes a transfer on apb_psel in its setup or access phase, and its wait states cover the access phase"
