include = "signoff/bsync_top_175.limits.toml"
design = "designs/bsync_top_175.json"
patience = 3
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/bsync_top_175/synth/bsync_top.v"
def = "build/bsync_top_175/final/bsync_top.def"
gds = "build/bsync_top_175/final/bsync_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsync_top_175.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsync_top_175.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bsync_group"
lef = "build/bsync_group_175/views/bsync_group.lef"
gds = "build/bsync_group_175/final/bsync_group.gds"
lib = { slow = "build/bsync_group_175/views/bsync_group_slow.lib", typical = "build/bsync_group_175/views/bsync_group_typ.lib", fast = "build/bsync_group_175/views/bsync_group_fast.lib" }
report = "build/signoff/bsync_group_175/report.json"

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
