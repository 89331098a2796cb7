include = "signoff/bsync_group_175.limits.toml"
design = "designs/bsync_group_175.json"

[files]
synth = "build/bsync_group_175/synth/bsync_group.v"
def = "build/bsync_group_175/final/bsync_group.def"
gds = "build/bsync_group_175/final/bsync_group.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsync_group_175.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsync_group_175.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's estimate store and gate schedule, which the bench around the
# partition instantiates.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Every partition port is flop to flop through the top's interface registers,
# so the budget is the top's clock-to-output and strip wire on inputs, and the
# strip wire and the top's setup on outputs (see the plan, Timing plan).
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "smp_data[31]"]
reason = "no group register has bits above 14, and bit 31 of a sample is reserved (see the interface note)"
