# The changed top of ECO 1: release 1.2.2's routed top with the skipped-update
# flag made on spare cells in metal and via layers (see the plan, ECO 1).
include = "signoff/bsync_top_eco1.limits.toml"
design = "designs/bsync_top_eco1.json"
patience = 3
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/bsync_top_eco1/synth/bsync_top.v"
def = "build/bsync_top_eco1/final/bsync_top.def"
gds = "build/bsync_top_eco1/final/bsync_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsync_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsync_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bsync_group"
lef = "build/bsync_group/views/bsync_group.lef"
gds = "build/bsync_group/final/bsync_group.gds"
lib = { slow = "build/bsync_group/views/bsync_group_slow.lib", typical = "build/bsync_group/views/bsync_group_typ.lib", fast = "build/bsync_group/views/bsync_group_fast.lib" }
report = "build/signoff/bsync_group/report.json"

# SCAN AND SHIFT BUDGETS
# The tester takes a quarter of the 40 ns shift cycle on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional mode the scan ports are held like the west inputs and east
# outputs, so a tester on a functional board sees ordinary budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow after synthesis"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken by a two-flop synchronizer of its own clock"


[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "registers are 32-bit words: the address's low bits and the write strobes are ignored (see the interface note)"

# METAL-ONLY CHANGE
# Compared with release 1.2.2's routed top. The change takes thirteen spare
# cells of five groups, and its outputs reach the D pins of three read-response
# registers and the scan input of the register after the new one on its chain.
# Every other cell, connection and place stays. The change routes on Metal2 to
# Metal4, and the listed layers, Via4 to TopMetal2, stay as drawn. An
# existing net that only gains a pin keeps its wire and takes a branch from a
# tap on it. The loop-enable register's output climbed to Metal5 in release
# 1.2.2 and keeps those shapes with its new load.
[frozen]
start = "build/bsync_top/final/bsync_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "netlist", "clock_tree", "placement"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_0_xor2_1_0", "spare_0_nand2_1_0", "spare_0_nor2_1_0", "spare_0_mux2_1_0", "spare_1_xor2_1_0",
    "spare_1_nand2_1_0", "spare_1_nor2_1_0", "spare_12_nand2_1_0", "spare_12_nor2_1_0", "spare_12_mux2_1_0",
    "spare_13_sdfrbpq_1_0", "spare_13_xor2_1_0", "spare_15_nand2_1_0", "u_registers.rsp_rdata_q[0]$_DFFE_PP0P_",
    "u_registers.rsp_rdata_q[1]$_DFFE_PP0P_", "u_registers.rsp_rdata_q[5]$_DFFE_PP0P_", "u_slot_timer.enable_q$_DFF_PP0_"]
reason = "the thirteen spare cells that the skipped-update flag and the new identifier take, their inputs moved off the tie cells; the three response registers whose D pins take the changed read data, and the chain register whose scan input now follows the new register"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
