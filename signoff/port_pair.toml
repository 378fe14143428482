# Sign-off of one port-pair partition
include = "signoff/port_pair.limits.toml"
design = "designs/port_pair.json"
patience = 2

[files]
synth = "build/port_pair/synth.v"
def = "build/port_pair/final.def"
gds = "build/port_pair/final.gds"

# The layout is built on the kit's own LEF views, whose TopMetal via rules differ from the flow platform's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/port_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_pair_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Crossbar side: 7.0 ns less 1.1 ns of uncertainty, setup and skew leaves 5.9 ns to share between the levels
[[timing.port]]
name = ["bp_src_*", "bp_req_*", "bp_dst_credit", "bp_event*",
        "cab_src_*", "cab_req_*", "cab_dst_credit", "cab_event*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["bp_dst_valid", "bp_dst_data*", "bp_dst_flag*", "bp_dst_abort",
        "cab_dst_valid", "cab_dst_data*", "cab_dst_flag*", "cab_dst_abort"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["bp_ready", "bp_cfg_*", "cab_ready", "cab_cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

# PHY side: the block's budgets plus 0.4 ns for the top's south strip
[[timing.port]]
name = ["bp_rx_*", "bp_tx_*"]
modes = ["func"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]

[[timing.port]]
name = ["cab_rx_*", "cab_tx_*"]
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

# Scan ports: the top's 1.0 ns plus 1.0 ns of its wiring
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift: the tester's half cycle plus 2.0 ns of the top's wiring
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through one synchronizer in each clock domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL has only the scan ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# Feed points on the partition's TopMetal1 straps under the chip's TopMetal2 straps, taken as every 200 um.
# These are estimates until the grid is built and its strap positions are known.
[power]
sources.VDD = [
    ["TopMetal1", 150.0, 100.0], ["TopMetal1", 350.0, 100.0], ["TopMetal1", 550.0, 100.0],
    ["TopMetal1", 150.0, 300.0], ["TopMetal1", 350.0, 300.0], ["TopMetal1", 550.0, 300.0],
    ["TopMetal1", 150.0, 500.0], ["TopMetal1", 350.0, 500.0], ["TopMetal1", 550.0, 500.0],
    ["TopMetal1", 150.0, 700.0], ["TopMetal1", 350.0, 700.0], ["TopMetal1", 550.0, 700.0],
    ["TopMetal1", 150.0, 900.0], ["TopMetal1", 350.0, 900.0], ["TopMetal1", 550.0, 900.0],
    ["TopMetal1", 150.0, 1100.0], ["TopMetal1", 350.0, 1100.0], ["TopMetal1", 550.0, 1100.0],
]
sources.VSS = [
    ["TopMetal1", 250.0, 100.0], ["TopMetal1", 450.0, 100.0], ["TopMetal1", 650.0, 100.0],
    ["TopMetal1", 250.0, 300.0], ["TopMetal1", 450.0, 300.0], ["TopMetal1", 650.0, 300.0],
    ["TopMetal1", 250.0, 500.0], ["TopMetal1", 450.0, 500.0], ["TopMetal1", 650.0, 500.0],
    ["TopMetal1", 250.0, 700.0], ["TopMetal1", 450.0, 700.0], ["TopMetal1", 650.0, 700.0],
    ["TopMetal1", 250.0, 900.0], ["TopMetal1", 450.0, 900.0], ["TopMetal1", 650.0, 900.0],
    ["TopMetal1", 250.0, 1100.0], ["TopMetal1", 450.0, 1100.0], ["TopMetal1", 650.0, 1100.0],
]
