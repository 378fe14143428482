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

# The dividers and their re-phase pulse are clocked at the root of clk_core, ahead of every tree, so that the
# divided trees start level with the clk_core tree one flop later. Their outputs are the clocks that the forwarded
# clock ports carry, not port data.
[[timing.offset]]
name = ["u_clock_gen.bp_divider*", "u_clock_gen.cab_divider*", "u_clock_gen.released*"]
reason = "clock generator flops at the clk_core root; the divided trees are built one flop later to the common insertion target"

# The kit's extra DRC rules are left out at this level, as at a release of a block over 10,000 cells: they run on
# one core each and took over half an hour on the whole die; make drc-extra-rules runs them. The kit's density deck
# is left off: its rules are chip-wide, and TopMetal2, whose minimum it holds every layout to, belongs to the chip
# (specification, Floorplan). make density runs the same deck on the block's own layers, partitions merged in.
[decks]
extra_rules = false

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
scheme = "synchroniser"
from = ["u_apb_reset.sync"]
to = ["u_counter_bank.u_apb_running_sync.meta"]
reason = "the APB reset into a two-flop synchronizer on the core clock, whose output drops a configuration capture that presetn's clear may have disturbed"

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

# Feed points: the chip's TopMetal2 straps, taken as alternating VDD and VSS every 100 um from y 100 um, each
# joined by vias to every TopMetal1 strap of its net that it crosses: the north region's straps (VDD from x 61.5 um,
# VSS from 20.5 um, 82 um pitch, above the partitions) and the straps in the three channels between partitions.
[power]
sources.VDD = [
    ["TopMetal1", 61.5, 1300.0], ["TopMetal1", 143.5, 1300.0], ["TopMetal1", 225.5, 1300.0], ["TopMetal1", 307.5, 1300.0], ["TopMetal1", 389.5, 1300.0],
    ["TopMetal1", 471.5, 1300.0], ["TopMetal1", 553.5, 1300.0], ["TopMetal1", 635.5, 1300.0], ["TopMetal1", 717.5, 1300.0], ["TopMetal1", 799.5, 1300.0],
    ["TopMetal1", 881.5, 1300.0], ["TopMetal1", 963.5, 1300.0], ["TopMetal1", 1045.5, 1300.0], ["TopMetal1", 1127.5, 1300.0], ["TopMetal1", 1209.5, 1300.0],
    ["TopMetal1", 1291.5, 1300.0], ["TopMetal1", 1373.5, 1300.0], ["TopMetal1", 1455.5, 1300.0], ["TopMetal1", 1537.5, 1300.0], ["TopMetal1", 1619.5, 1300.0],
    ["TopMetal1", 1701.5, 1300.0], ["TopMetal1", 1783.5, 1300.0], ["TopMetal1", 1865.5, 1300.0], ["TopMetal1", 1947.5, 1300.0], ["TopMetal1", 2029.5, 1300.0],
    ["TopMetal1", 2111.5, 1300.0], ["TopMetal1", 2193.5, 1300.0], ["TopMetal1", 2275.5, 1300.0], ["TopMetal1", 2357.5, 1300.0], ["TopMetal1", 2439.5, 1300.0],
    ["TopMetal1", 2521.5, 1300.0], ["TopMetal1", 2603.5, 1300.0], ["TopMetal1", 2685.5, 1300.0], ["TopMetal1", 2767.5, 1300.0], ["TopMetal1", 2849.5, 1300.0],
    ["TopMetal1", 2931.5, 1300.0], ["TopMetal1", 3013.5, 1300.0], ["TopMetal1", 3095.5, 1300.0], ["TopMetal1", 3177.5, 1300.0], ["TopMetal1", 3259.5, 1300.0],
    ["TopMetal1", 61.5, 1500.0], ["TopMetal1", 143.5, 1500.0], ["TopMetal1", 225.5, 1500.0], ["TopMetal1", 307.5, 1500.0], ["TopMetal1", 389.5, 1500.0],
    ["TopMetal1", 471.5, 1500.0], ["TopMetal1", 553.5, 1500.0], ["TopMetal1", 635.5, 1500.0], ["TopMetal1", 717.5, 1500.0], ["TopMetal1", 799.5, 1500.0],
    ["TopMetal1", 881.5, 1500.0], ["TopMetal1", 963.5, 1500.0], ["TopMetal1", 1045.5, 1500.0], ["TopMetal1", 1127.5, 1500.0], ["TopMetal1", 1209.5, 1500.0],
    ["TopMetal1", 1291.5, 1500.0], ["TopMetal1", 1373.5, 1500.0], ["TopMetal1", 1455.5, 1500.0], ["TopMetal1", 1537.5, 1500.0], ["TopMetal1", 1619.5, 1500.0],
    ["TopMetal1", 1701.5, 1500.0], ["TopMetal1", 1783.5, 1500.0], ["TopMetal1", 1865.5, 1500.0], ["TopMetal1", 1947.5, 1500.0], ["TopMetal1", 2029.5, 1500.0],
    ["TopMetal1", 2111.5, 1500.0], ["TopMetal1", 2193.5, 1500.0], ["TopMetal1", 2275.5, 1500.0], ["TopMetal1", 2357.5, 1500.0], ["TopMetal1", 2439.5, 1500.0],
    ["TopMetal1", 2521.5, 1500.0], ["TopMetal1", 2603.5, 1500.0], ["TopMetal1", 2685.5, 1500.0], ["TopMetal1", 2767.5, 1500.0], ["TopMetal1", 2849.5, 1500.0],
    ["TopMetal1", 2931.5, 1500.0], ["TopMetal1", 3013.5, 1500.0], ["TopMetal1", 3095.5, 1500.0], ["TopMetal1", 3177.5, 1500.0], ["TopMetal1", 3259.5, 1500.0],
    ["TopMetal1", 825.5, 100.0], ["TopMetal1", 825.5, 300.0], ["TopMetal1", 825.5, 500.0], ["TopMetal1", 825.5, 700.0], ["TopMetal1", 825.5, 900.0],
    ["TopMetal1", 825.5, 1100.0], ["TopMetal1", 825.5, 1300.0], ["TopMetal1", 825.5, 1500.0], ["TopMetal1", 1645.5, 100.0], ["TopMetal1", 1645.5, 300.0],
    ["TopMetal1", 1645.5, 500.0], ["TopMetal1", 1645.5, 700.0], ["TopMetal1", 1645.5, 900.0], ["TopMetal1", 1645.5, 1100.0], ["TopMetal1", 1645.5, 1300.0],
    ["TopMetal1", 1645.5, 1500.0], ["TopMetal1", 2465.5, 100.0], ["TopMetal1", 2465.5, 300.0], ["TopMetal1", 2465.5, 500.0], ["TopMetal1", 2465.5, 700.0],
    ["TopMetal1", 2465.5, 900.0], ["TopMetal1", 2465.5, 1100.0], ["TopMetal1", 2465.5, 1300.0], ["TopMetal1", 2465.5, 1500.0],
]
sources.VSS = [
    ["TopMetal1", 20.5, 1400.0], ["TopMetal1", 102.5, 1400.0], ["TopMetal1", 184.5, 1400.0], ["TopMetal1", 266.5, 1400.0], ["TopMetal1", 348.5, 1400.0],
    ["TopMetal1", 430.5, 1400.0], ["TopMetal1", 512.5, 1400.0], ["TopMetal1", 594.5, 1400.0], ["TopMetal1", 676.5, 1400.0], ["TopMetal1", 758.5, 1400.0],
    ["TopMetal1", 840.5, 1400.0], ["TopMetal1", 922.5, 1400.0], ["TopMetal1", 1004.5, 1400.0], ["TopMetal1", 1086.5, 1400.0], ["TopMetal1", 1168.5, 1400.0],
    ["TopMetal1", 1250.5, 1400.0], ["TopMetal1", 1332.5, 1400.0], ["TopMetal1", 1414.5, 1400.0], ["TopMetal1", 1496.5, 1400.0], ["TopMetal1", 1578.5, 1400.0],
    ["TopMetal1", 1660.5, 1400.0], ["TopMetal1", 1742.5, 1400.0], ["TopMetal1", 1824.5, 1400.0], ["TopMetal1", 1906.5, 1400.0], ["TopMetal1", 1988.5, 1400.0],
    ["TopMetal1", 2070.5, 1400.0], ["TopMetal1", 2152.5, 1400.0], ["TopMetal1", 2234.5, 1400.0], ["TopMetal1", 2316.5, 1400.0], ["TopMetal1", 2398.5, 1400.0],
    ["TopMetal1", 2480.5, 1400.0], ["TopMetal1", 2562.5, 1400.0], ["TopMetal1", 2644.5, 1400.0], ["TopMetal1", 2726.5, 1400.0], ["TopMetal1", 2808.5, 1400.0],
    ["TopMetal1", 2890.5, 1400.0], ["TopMetal1", 2972.5, 1400.0], ["TopMetal1", 3054.5, 1400.0], ["TopMetal1", 3136.5, 1400.0], ["TopMetal1", 3218.5, 1400.0],
    ["TopMetal1", 20.5, 1600.0], ["TopMetal1", 102.5, 1600.0], ["TopMetal1", 184.5, 1600.0], ["TopMetal1", 266.5, 1600.0], ["TopMetal1", 348.5, 1600.0],
    ["TopMetal1", 430.5, 1600.0], ["TopMetal1", 512.5, 1600.0], ["TopMetal1", 594.5, 1600.0], ["TopMetal1", 676.5, 1600.0], ["TopMetal1", 758.5, 1600.0],
    ["TopMetal1", 840.5, 1600.0], ["TopMetal1", 922.5, 1600.0], ["TopMetal1", 1004.5, 1600.0], ["TopMetal1", 1086.5, 1600.0], ["TopMetal1", 1168.5, 1600.0],
    ["TopMetal1", 1250.5, 1600.0], ["TopMetal1", 1332.5, 1600.0], ["TopMetal1", 1414.5, 1600.0], ["TopMetal1", 1496.5, 1600.0], ["TopMetal1", 1578.5, 1600.0],
    ["TopMetal1", 1660.5, 1600.0], ["TopMetal1", 1742.5, 1600.0], ["TopMetal1", 1824.5, 1600.0], ["TopMetal1", 1906.5, 1600.0], ["TopMetal1", 1988.5, 1600.0],
    ["TopMetal1", 2070.5, 1600.0], ["TopMetal1", 2152.5, 1600.0], ["TopMetal1", 2234.5, 1600.0], ["TopMetal1", 2316.5, 1600.0], ["TopMetal1", 2398.5, 1600.0],
    ["TopMetal1", 2480.5, 1600.0], ["TopMetal1", 2562.5, 1600.0], ["TopMetal1", 2644.5, 1600.0], ["TopMetal1", 2726.5, 1600.0], ["TopMetal1", 2808.5, 1600.0],
    ["TopMetal1", 2890.5, 1600.0], ["TopMetal1", 2972.5, 1600.0], ["TopMetal1", 3054.5, 1600.0], ["TopMetal1", 3136.5, 1600.0], ["TopMetal1", 3218.5, 1600.0],
    ["TopMetal1", 814.5, 200.0], ["TopMetal1", 814.5, 400.0], ["TopMetal1", 814.5, 600.0], ["TopMetal1", 814.5, 800.0], ["TopMetal1", 814.5, 1000.0],
    ["TopMetal1", 814.5, 1200.0], ["TopMetal1", 814.5, 1400.0], ["TopMetal1", 814.5, 1600.0], ["TopMetal1", 1634.5, 200.0], ["TopMetal1", 1634.5, 400.0],
    ["TopMetal1", 1634.5, 600.0], ["TopMetal1", 1634.5, 800.0], ["TopMetal1", 1634.5, 1000.0], ["TopMetal1", 1634.5, 1200.0], ["TopMetal1", 1634.5, 1400.0],
    ["TopMetal1", 1634.5, 1600.0], ["TopMetal1", 2454.5, 200.0], ["TopMetal1", 2454.5, 400.0], ["TopMetal1", 2454.5, 600.0], ["TopMetal1", 2454.5, 800.0],
    ["TopMetal1", 2454.5, 1000.0], ["TopMetal1", 2454.5, 1200.0], ["TopMetal1", 2454.5, 1400.0], ["TopMetal1", 2454.5, 1600.0],
]
