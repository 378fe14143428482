# Sign-off of the top level with its four port-pair partitions
include = "signoff/kuskokwim_xbar.limits.toml"
design = "designs/kuskokwim_xbar.json"
patience = 4

[files]
synth = "build/kuskokwim_xbar/synth.v"
def = "build/kuskokwim_xbar/final.def"
gds = "build/kuskokwim_xbar/final.gds"

# The layout is built on the kit's own LEF views, whose TopMetal via rules differ from the flow platform's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/kuskokwim_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kuskokwim_xbar_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "port_pair"
lef = "build/port_pair/abstract/port_pair.lef"
gds = "build/port_pair/final.gds"

[macro.lib]
slow = "build/port_pair/abstract/port_pair_slow.lib"
typical = "build/port_pair/abstract/port_pair_typ.lib"
fast = "build/port_pair/abstract/port_pair_fast.lib"

# Scan ports in the functional mode: 1.0 ns outside, the rest of the cycle for the scan-enable tree
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Shift: the tester's half cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_pair*.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a synchronizer in every clock domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_toggle", "u_apb_regs.snapshot_toggle"]
reason = "request toggles of the configuration push and the counter snapshot, into synchronizers on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_counter_bank.config_ack", "u_counter_bank.snapshot_ack"]
reason = "acknowledge toggles back into two-flop synchronizers on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.stop_mark", "u_apb_regs.go_mark", "u_apb_regs.timeout", "u_apb_regs.snapshot_select"]
reason = "held from the request toggle until its acknowledge, and taken into the core under the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_counter_bank.snapshot_value"]
reason = "held still from the snapshot until the next request, and read on pclk under the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL has only the scan ports"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "registers are addressed by whole words, and the protection type is ignored"

[[allow]]
what = "unread_input"
names = ["pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[2*]", "pwdata[3*]"]
reason = "no writable register has bits above 15"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "each transfer is decoded in its setup phase, so that pready, pslverr and prdata come from flops with no wait state; the access phase needs no decode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# Feed points on the top's TopMetal1 straps under the chip's TopMetal2 straps, taken as every 200 um, in the
# north region and the channels between partitions. These are estimates until the grid is built
# and its strap positions are known.
[power]
sources.VDD = [
    ["TopMetal1", 200.0, 1300.0], ["TopMetal1", 600.0, 1300.0], ["TopMetal1", 1000.0, 1300.0],
    ["TopMetal1", 1400.0, 1300.0], ["TopMetal1", 1800.0, 1300.0], ["TopMetal1", 2200.0, 1300.0],
    ["TopMetal1", 2600.0, 1300.0], ["TopMetal1", 3000.0, 1300.0], ["TopMetal1", 200.0, 1500.0],
    ["TopMetal1", 600.0, 1500.0], ["TopMetal1", 1000.0, 1500.0], ["TopMetal1", 1400.0, 1500.0],
    ["TopMetal1", 1800.0, 1500.0], ["TopMetal1", 2200.0, 1500.0], ["TopMetal1", 2600.0, 1500.0],
    ["TopMetal1", 3000.0, 1500.0], ["TopMetal1", 815.0, 300.0], ["TopMetal1", 815.0, 700.0],
    ["TopMetal1", 815.0, 1100.0], ["TopMetal1", 1635.0, 300.0], ["TopMetal1", 1635.0, 700.0],
    ["TopMetal1", 1635.0, 1100.0], ["TopMetal1", 2455.0, 300.0], ["TopMetal1", 2455.0, 700.0],
    ["TopMetal1", 2455.0, 1100.0],
]
sources.VSS = [
    ["TopMetal1", 400.0, 1300.0], ["TopMetal1", 800.0, 1300.0], ["TopMetal1", 1200.0, 1300.0],
    ["TopMetal1", 1600.0, 1300.0], ["TopMetal1", 2000.0, 1300.0], ["TopMetal1", 2400.0, 1300.0],
    ["TopMetal1", 2800.0, 1300.0], ["TopMetal1", 3200.0, 1300.0], ["TopMetal1", 400.0, 1500.0],
    ["TopMetal1", 800.0, 1500.0], ["TopMetal1", 1200.0, 1500.0], ["TopMetal1", 1600.0, 1500.0],
    ["TopMetal1", 2000.0, 1500.0], ["TopMetal1", 2400.0, 1500.0], ["TopMetal1", 2800.0, 1500.0],
    ["TopMetal1", 3200.0, 1500.0], ["TopMetal1", 825.0, 300.0], ["TopMetal1", 825.0, 700.0],
    ["TopMetal1", 825.0, 1100.0], ["TopMetal1", 1645.0, 300.0], ["TopMetal1", 1645.0, 700.0],
    ["TopMetal1", 1645.0, 1100.0], ["TopMetal1", 2465.0, 300.0], ["TopMetal1", 2465.0, 700.0],
    ["TopMetal1", 2465.0, 1100.0],
]
