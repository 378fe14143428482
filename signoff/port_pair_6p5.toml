# Sign-off of the port-pair partition of the 6.5 ns grade: the base partition's configuration with clk_core at
# 6.5 ns and the crossbar budgets of the grade (specification, The 6.5 ns grade)
include = "signoff/port_pair_6p5.limits.toml"
design = "designs/port_pair_6p5.json"
patience = 2

[files]
synth = "build/port_pair_6p5/synth.v"
def = "build/port_pair_6p5/final.def"
gds = "build/port_pair_6p5/final.gds"

# The layout is built on the kit's own LEF views, whose TopMetal via rules differ from the flow platform's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Corners: the kit's standard-cell Liberty files at its three corners, the revision that the flow builds with and
# that the hand-off carries, in place of the flow platform's older copies
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/port_pair_6p5_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_pair_6p5_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Crossbar side: the partition's shares of the 6.5 ns cycle after 0.2 ns of uncertainty, as in the grade's
# constraints: 0.8 ns out of a boundary register, 1.8 ns into the destination stream and 2.5 ns from ready or
# configuration, each with the capture flop's setup
[[timing.port]]
name = ["bp_src_*", "bp_req_*", "bp_dst_credit", "bp_event*",
        "cab_src_*", "cab_req_*", "cab_dst_credit", "cab_event*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["bp_dst_valid", "bp_dst_data*", "bp_dst_flag*", "bp_dst_abort",
        "cab_dst_valid", "cab_dst_data*", "cab_dst_flag*", "cab_dst_abort"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["bp_ready", "bp_cfg_*", "cab_ready", "cab_cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

# PHY side: the block's budgets, which the grade keeps in ns, plus 0.4 ns for the top's south strip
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

# Scan ports: the top's 1.0 ns plus 2.0 ns of its scan-enable tree, or 1.0 ns of its wiring to the chain ends
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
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

# The kit's density deck is left off: its rules are chip-wide, and TopMetal2, whose minimum it holds every layout to,
# belongs to the chip (specification, Floorplan). make density runs the same deck on the block's own layers.

# Feed points: the chip's TopMetal2 straps as the top's sign-off takes them, alternating VDD and VSS every 100 um from
# y 100 um of the top, which is y 80 um here because the partition sits 20 um above the top's south edge. Each is
# joined by vias to every TopMetal1 strap of its net that it crosses (VDD straps from x 51.5 um, VSS from 10.5 um, both
# at an 82 um pitch).
[power]
sources.VDD = [
    ["TopMetal1", 51.5, 80.0], ["TopMetal1", 133.5, 80.0], ["TopMetal1", 215.5, 80.0], ["TopMetal1", 297.5, 80.0], ["TopMetal1", 379.5, 80.0],
    ["TopMetal1", 461.5, 80.0], ["TopMetal1", 543.5, 80.0], ["TopMetal1", 625.5, 80.0], ["TopMetal1", 707.5, 80.0], ["TopMetal1", 789.5, 80.0],
    ["TopMetal1", 51.5, 280.0], ["TopMetal1", 133.5, 280.0], ["TopMetal1", 215.5, 280.0], ["TopMetal1", 297.5, 280.0], ["TopMetal1", 379.5, 280.0],
    ["TopMetal1", 461.5, 280.0], ["TopMetal1", 543.5, 280.0], ["TopMetal1", 625.5, 280.0], ["TopMetal1", 707.5, 280.0], ["TopMetal1", 789.5, 280.0],
    ["TopMetal1", 51.5, 480.0], ["TopMetal1", 133.5, 480.0], ["TopMetal1", 215.5, 480.0], ["TopMetal1", 297.5, 480.0], ["TopMetal1", 379.5, 480.0],
    ["TopMetal1", 461.5, 480.0], ["TopMetal1", 543.5, 480.0], ["TopMetal1", 625.5, 480.0], ["TopMetal1", 707.5, 480.0], ["TopMetal1", 789.5, 480.0],
    ["TopMetal1", 51.5, 680.0], ["TopMetal1", 133.5, 680.0], ["TopMetal1", 215.5, 680.0], ["TopMetal1", 297.5, 680.0], ["TopMetal1", 379.5, 680.0],
    ["TopMetal1", 461.5, 680.0], ["TopMetal1", 543.5, 680.0], ["TopMetal1", 625.5, 680.0], ["TopMetal1", 707.5, 680.0], ["TopMetal1", 789.5, 680.0],
    ["TopMetal1", 51.5, 880.0], ["TopMetal1", 133.5, 880.0], ["TopMetal1", 215.5, 880.0], ["TopMetal1", 297.5, 880.0], ["TopMetal1", 379.5, 880.0],
    ["TopMetal1", 461.5, 880.0], ["TopMetal1", 543.5, 880.0], ["TopMetal1", 625.5, 880.0], ["TopMetal1", 707.5, 880.0], ["TopMetal1", 789.5, 880.0],
    ["TopMetal1", 51.5, 1080.0], ["TopMetal1", 133.5, 1080.0], ["TopMetal1", 215.5, 1080.0], ["TopMetal1", 297.5, 1080.0], ["TopMetal1", 379.5, 1080.0],
    ["TopMetal1", 461.5, 1080.0], ["TopMetal1", 543.5, 1080.0], ["TopMetal1", 625.5, 1080.0], ["TopMetal1", 707.5, 1080.0], ["TopMetal1", 789.5, 1080.0],
]
sources.VSS = [
    ["TopMetal1", 10.5, 180.0], ["TopMetal1", 92.5, 180.0], ["TopMetal1", 174.5, 180.0], ["TopMetal1", 256.5, 180.0], ["TopMetal1", 338.5, 180.0],
    ["TopMetal1", 420.5, 180.0], ["TopMetal1", 502.5, 180.0], ["TopMetal1", 584.5, 180.0], ["TopMetal1", 666.5, 180.0], ["TopMetal1", 748.5, 180.0],
    ["TopMetal1", 10.5, 380.0], ["TopMetal1", 92.5, 380.0], ["TopMetal1", 174.5, 380.0], ["TopMetal1", 256.5, 380.0], ["TopMetal1", 338.5, 380.0],
    ["TopMetal1", 420.5, 380.0], ["TopMetal1", 502.5, 380.0], ["TopMetal1", 584.5, 380.0], ["TopMetal1", 666.5, 380.0], ["TopMetal1", 748.5, 380.0],
    ["TopMetal1", 10.5, 580.0], ["TopMetal1", 92.5, 580.0], ["TopMetal1", 174.5, 580.0], ["TopMetal1", 256.5, 580.0], ["TopMetal1", 338.5, 580.0],
    ["TopMetal1", 420.5, 580.0], ["TopMetal1", 502.5, 580.0], ["TopMetal1", 584.5, 580.0], ["TopMetal1", 666.5, 580.0], ["TopMetal1", 748.5, 580.0],
    ["TopMetal1", 10.5, 780.0], ["TopMetal1", 92.5, 780.0], ["TopMetal1", 174.5, 780.0], ["TopMetal1", 256.5, 780.0], ["TopMetal1", 338.5, 780.0],
    ["TopMetal1", 420.5, 780.0], ["TopMetal1", 502.5, 780.0], ["TopMetal1", 584.5, 780.0], ["TopMetal1", 666.5, 780.0], ["TopMetal1", 748.5, 780.0],
    ["TopMetal1", 10.5, 980.0], ["TopMetal1", 92.5, 980.0], ["TopMetal1", 174.5, 980.0], ["TopMetal1", 256.5, 980.0], ["TopMetal1", 338.5, 980.0],
    ["TopMetal1", 420.5, 980.0], ["TopMetal1", 502.5, 980.0], ["TopMetal1", 584.5, 980.0], ["TopMetal1", 666.5, 980.0], ["TopMetal1", 748.5, 980.0],
]
