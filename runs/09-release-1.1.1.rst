Release 1.1.1: lower clock insertion
====================================

Release 1.1 (runs/08) left one design item open: with the metal fill's parasitics the skew at core to link register
pairs was 0.60 to 0.66 ns against the specification's 0.6 ns. Release 1.1.1 fixes it at its cause, the insertion
delay that the 5% derates scale, and at the weak clock cells that the fill slowed most. The RTL is that of release
1.0 (cd6e610). The partition's scan-enable budget and the clock tree settings and padding of both levels change.

The layouts were built in the working build at THREADS=8. The partition's sign-off with ``--record`` ran at 8fe1182
and the top's at fa74b91, whose partition layout is the same (the routed DEFs have the same md5). That record, with
the item 8 report, the pin order and the pictures generated from the same layouts, was committed as 2c64dea, and the
release run is a fresh clone of 2c64dea (*Release run* below).

What the insertion delay was made of
------------------------------------

In the flat path reports of the 1.1 layouts, a register of an outer partition got its ``clk_core`` edge 3.3 to 3.4 ns
after the block pin (nominal, slow corner): 0.73 ns in the input buffer, the delay cell and the clock mux of
``clock_gen``, 0.8 ns along seven ``sg13g2_buf_16`` stages of trunk on Metal5, 0.25 to 0.75 ns of padding, and 1.5
to 1.65 ns inside the partition. The partition's ``clk_core`` tree had ten buffer levels. Its first four were a
chain of ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_inv_8`` and ``sg13g2_inv_16`` on the long wires from the pin
on the north edge round the SRAM row, with 0.8 ns between them. The partition's other two trees were shorter, and
the partition padded them at their pins with chains of ``sg13g2_buf_2`` on short wires.

With the fill in the layout tool's extraction, the launch clock of the worst pair, ``u_pair0/u_cab_tx_port.abort_start[1]``
(``clk_core``), arrived 0.173 ns later and the capture clock, ``u_pair0/u_cab_tx_port.drop_start[4]`` (``clk_cab``),
0.102 ns later. The partition's part of the ``clk_core`` path slowed by 0.093 ns, 0.068 ns of it in its first
three cells, which drive 43 to 204 fF each, while the padding chain of ``clk_cab`` drives a few femtofarads and
hardly slowed. So the
fill raised the nominal skew of that pair from 0.147 to 0.217 ns, on top of about 0.015 ns more OCV term.

What changed, and what failed on the way
----------------------------------------

**Partition tree.** Trials of the clock tree stage from the 1.1 placement, with the tree builder's settings alone
changed, gave this mean ``clk_core`` latency at the slow corner after padding (flow estimate):

.. list-table::
   :header-rows: 1

   * - Settings
     - ``clk_core`` latency
   * - 1.1: cells at most 400 um apart
     - 1.515 ns
   * - 400 um, buffers alone, ``sg13g2_buf_16`` at the root
     - 1.387 ns
   * - 600 um, the same cells
     - 1.201 ns
   * - 800 um, the same cells
     - 1.117 ns
   * - no limit, the same cells
     - 1.070 ns
   * - no limit, the builder's own cells
     - 1.085 ns

The distance limit made most of the depth. With no limit and buffers alone the tree has six levels and the worst
setup slack at that stage rose from +0.003 to +0.140 ns, since the output budgets follow the tree. That setting went
in. The routed partition's mean ``clk_core`` latency fell from 1.653 to 1.165 ns.

**Top trunks.** The trunk repeaters stood at most 400 um apart, about 260 um in fact, and a stage cost about 0.12 ns
of buffer delay for little wire delay on Metal5. With the new partition, the latest branch before padding was at
3.100 ns with a repeater every 400 um and at 2.837 ns with one every 1,000 um. The second went in.

**Scan enable.** That layout passed every check of ``make check-fill-timing`` but flat setup with the fill's
parasitics: -0.049 ns from port ``scan_en`` to the ``SCE`` pin of ``u_pair2/u_cab_tx_port.abort_start[4]``, against
+0.152 ns without the fill. The top's scan-enable tree to ``u_pair2`` took 1.08 ns, over the 1.0 ns that the
partition's budget allowed it, and from the partition's pin the path took 3.96 ns through ``sg13g2_buf_1`` and
``sg13g2_inv_1`` cells driving up to 168 fF, 0.16 ns of it added by the fill. The partition's ``scan_en`` input
delay went from 2.0 to 3.0 ns (doc/timing.rst, section Port budgets of a partition). On that layout (8fe1182) flat
setup with the fill was +0.139 ns.

**Top padding.** On the layout of 8fe1182 the worst crossing skew with the fill, 0.553 ns in ``u_pair0`` and
``u_pair3``, came from ``clk_bp``, which reached the outer partitions' registers 0.11 ns before their ``clk_core``
(flat means), and the top's own final report put those pins 0.08 ns early. The top pads a branch only while a
padding buffer brings it nearer its target, so a branch early by less than about half a pad's delay stays early, and
it counted the partition's registers at the middle of the view's shortest and longest clock tree paths, which lies up
to 0.031 ns from their mean. At fa74b91 the partition's slow-view session writes each clock pin's difference beside
the view, the top adds it, and a branch early by less than one pad gets one pad of the size that brings it nearest.
The spread of the partition pins' latencies fell from 0.152 to 0.093 ns in the top's final report, and the partition's
layout did not change.

Record run
----------

``signoff run --record`` on the partition at 8fe1182 and on the top at fa74b91::

    SIGNOFF OPEN port_pair (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN kuskokwim_xbar (not signed off): 27 passed; open: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Every open item is a ``tool:`` row of signoff/pending: TM2.c at both levels, and at the top ``lvs`` and ``levels``,
which accept the partition only on a PASS of its own run. The signoff command (version 1.6d) judged all three again
and gave the same. The partition's run, whose drc has the main, extra and density rules, took 763 s, and the top's
1,311 s.

Release run
-----------

``make release`` ran from a fresh clone of 2c64dea with an empty build folder, in 3,618 s, and exited 2 on the two
sign-off verdicts::

    SIGNOFF FAIL port_pair (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL kuskokwim_xbar (not signed off): 28 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults
    PASS checks: 8 of 8 groups

Every failed item is a ``tool:`` row of signoff/pending, as in release 1.1::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (400.00, 587.79) in port_pair [open: tool: ...]
    error inside/port_pair: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first [open: tool: ...]
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1640.00, 820.00) in kuskokwim_xbar [open: tool: ...]
    fail port_pair: build/signoff/port_pair/report.json says FAIL [open: tool: ...]

The record check held 17 of 17 figures at each level. The routed DEFs of the clone are byte for byte those of the
working build on which the record ran. The release bars leave the kit's extra rules out at both levels; the top's
drc took 1,669 s, with ``make drc-extra-rules`` running beside it in the working build. ``make checks`` in the clone
gave the figures of *Own checks* below to the last digit. A fresh clone of 07f4d3f, which carries this record, passed ``make ci`` with an
empty HOME: 9 passed, 0 failed, in 312 s.

Before and after
----------------

Release 1.1 from runs/08. The 1.1.1 figures are from the record run's sign-off and from ``make checks`` on the same
layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.1.1
   * - Partition setup, hold (sign-off)
     - +0.101, +0.091 ns
     - +0.184, +0.081 ns
   * - Top setup, hold (sign-off)
     - +0.297, +0.094 ns
     - +0.599, +0.113 ns
   * - Flat setup, hold (``make check-flat-timing``)
     - +0.128, +0.064 ns
     - +0.231, +0.069 ns
   * - Flat setup with the fill's parasitics (``make check-fill-timing``)
     - +0.005 ns
     - +0.187 ns
   * - Insertion ``clk_core``, ``clk_bp``, ``clk_cab``, slow
     - 3.83, 3.81, 3.76 ns
     - 3.15, 3.20, 3.07 ns
   * - Insertion, fast
     - 1.64, 1.62, 1.63 ns
     - 1.38, 1.44, 1.30 ns
   * - Partition ``clk_core`` tree, levels and mean latency (slow, flow report)
     - 10, 1.653 ns
     - 6, 1.165 ns
   * - Skew within ``clk_core``, ``clk_bp``, ``clk_cab``, slow
     - 0.56, 0.15, 0.12 ns
     - 0.43, 0.21, 0.12 ns
   * - Skew at core to link register pairs, slow, sign-off's extraction
     - 0.53 to 0.58 ns
     - 0.475 to 0.541 ns
   * - The same in the layout tool's extraction, without and with the fill
     - 0.51 to 0.57 ns and 0.60 to 0.66 ns
     - 0.445 to 0.472 ns and 0.482 to 0.514 ns
   * - Static drop, worst rail, partition and top
     - 0.097%, 0.252%
     - 0.098%, 0.249%
   * - Power on the workload, block and each partition
     - 77.3, 17.6 mW
     - 75.5, 17.2 mW
   * - Partition utilization
     - 53.7%
     - 53.5%
   * - Logic cells at synthesis, partition and top
     - 14,244 and 8,853
     - 14,244 and 8,868
   * - Placed cells, fill and decap excluded, partition and top (sign-off's count)
     - 20,168 and 15,021
     - 19,999 and 14,790
   * - Spare cells, partition and top
     - 378 and 350
     - 392 and 360
   * - Partition density, Activ to TopMetal1, lowest layer
     - Metal2 35.8%
     - Metal2 36.2%
   * - Nets across the SRAM row, west and east channel
     - 112 and 113
     - 115 and 111

Skew within ``clk_bp`` rose by 0.06 ns, since the top now pads the outer partitions' ``clk_bp`` branches later. The
partition's synthesis ran again, because its constraints changed, and gave the same logic cell count; the top's ran
again on the new partition views. The spare clusters follow the grid and the registers' places, and the partition
and the top each got one more.

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, worst of both modes, from the record run's timing reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Start point
     - End point
     - Slack (ns)
     - What limits it
   * - ``port_pair``
     - setup, func
     - port ``bp_dst_flag[2]``
     - ``u_bp_tx_port.packet_start[1]`` D
     - +0.184
     - the 1.7 ns that the core-cycle budget leaves the partition behind a destination port
   * - ``port_pair``
     - setup, func
     - ``u_cab_rx_read.src_data[0]``
     - port ``cab_src_data[0]``
     - +0.192
     - the partition's 0.8 ns share of a source port
   * - ``port_pair``
     - setup, func
     - ``u_cab_rx_read.src_data[16]``
     - port ``cab_src_data[16]``
     - +0.202
     - the same
   * - ``port_pair``
     - hold, func and shift
     - ``u_bp_rx_link.input_data[10]``
     - the backplane SRAM
     - +0.081
     - the SRAM's hold time, at the repair margin
   * - ``port_pair``
     - hold, func and shift
     - ``u_bp_rx_link.input_data[23]``
     - the backplane SRAM
     - +0.085
     - the same
   * - ``port_pair``
     - hold, func and shift
     - ``u_bp_rx_link.input_data[9]``
     - the backplane SRAM
     - +0.088
     - the same
   * - ``kuskokwim_xbar``
     - setup, func
     - port ``pwdata[3]``
     - ``u_apb_regs.timeout[99]`` D
     - +0.599
     - the 9.0 ns APB budget and the hold delay that the same path needs against ``pclk``'s latency
   * - ``kuskokwim_xbar``
     - setup, func
     - ``u_pair1``, a ``clk_core`` register
     - ``u_pair2``, a ``clk_core`` register
     - +0.625
     - the crossbar's path between partitions
   * - ``kuskokwim_xbar``
     - setup, func
     - port ``pwdata[3]``
     - ``u_apb_regs.stop_mark[59]`` D
     - +0.636
     - as the first
   * - ``kuskokwim_xbar``
     - hold, func and shift
     - ``g_output[5].u_allocator.credits[0]``
     - ``u_counter_bank.cfg_timeout[84]``
     - +0.113
     - a scan link between neighbouring flops, at hold repair's margin
   * - ``kuskokwim_xbar``
     - hold, func and shift
     - ``u_counter_bank.g_port[3].g_counter[1].count[29]``
     - ``u_counter_bank.cfg_timeout[86]``
     - +0.117
     - the same
   * - ``kuskokwim_xbar``
     - hold, func and shift
     - ``u_counter_bank.cfg_stop_mark[55]``
     - ``g_output[6].u_allocator.moved``
     - +0.121
     - the same

Own checks
----------

``make checks`` on the layouts of the record run, the verdict lines, each check reading each corner's parasitics::

    PASS flat timing func slow: setup WNS 0.231 TNS 0.000, hold WNS 0.184 TNS 0.000 ns
    PASS flat timing func fast: setup WNS 3.112 TNS 0.000, hold WNS 0.069 TNS 0.000 ns
    PASS flat timing shift slow: setup WNS 7.002 TNS 0.000, hold WNS 0.185 TNS 0.000 ns
    PASS flat timing shift fast: setup WNS 14.612 TNS 0.000, hold WNS 0.069 TNS 0.000 ns
    PASS clock insertion clk_core: 3.145 ns ... 8365 sinks (limit 4.6 ns, slow corner, 5% late derate)
    PASS clock insertion clk_bp: 3.203 ns ... 3632 sinks
    PASS clock insertion clk_cab: 3.066 ns ... 3632 sinks
    PASS clock skew clk_core: 0.433 ns over 145523 register pairs
    PASS clock skew clk_bp: 0.212 ns over 92288 register pairs
    PASS clock skew clk_cab: 0.124 ns over 92244 register pairs
    PASS crossing skew u_pair0: 0.541 ns over 6428 pairs
    PASS crossing skew u_pair1: 0.475 ns over 6428 pairs
    PASS crossing skew u_pair2: 0.495 ns over 6428 pairs
    PASS crossing skew u_pair3: 0.532 ns over 6428 pairs
    PASS clock insertion clk_core: 1.379 ns ... (fast corner)
    PASS crossing skew u_pair0: 0.326 ns over 6428 pairs (fast corner, the worst of the four)
    PASS crossing report: 25712 pairs in 4 instances and 312 rows, 0 with an exception
    PASS utilization of port_pair: 53.5% ... target 52%, held to 50% to 54%
    PASS channels of kuskokwim_xbar: widest 20.0 um (south edge to u_pair0) of 9 channels, limit 30.0 um
    PASS scan shift port_pair: pattern out of every one of 4 chains after exactly its length
    PASS scan shift kuskokwim_xbar: pattern out of every one of 18 chains after exactly its length
    PASS reset X check: no unknown control output in 1212 samples over 600 core cycles after reset
    PASS strict antenna port_pair: no marker over the ratio of 220
    PASS strict antenna kuskokwim_xbar: no marker over the ratio of 220
    PASS counter wrap: 336 reads of 48 counters
    PASS reach: 3532 registers, the farthest 170.0 um from the nearest spare of a kind, limit 200 um, 0 beyond it
    PASS reach: 1784 registers, the farthest 173.6 um from the nearest spare of a kind, limit 200 um, 0 beyond it
    PASS spares: both levels
    PASS checks: 8 of 8 groups

The worst crossing pairs of ``u_pair0``, ``u_pair2`` and ``u_pair3`` are the top's ``u_counter_bank`` configuration
registers (``clk_core``) to the partitions' backplane link marks (``clk_bp``), and that of ``u_pair1`` is inside the
partition, ``u_bp_rx_read.read_pointer[5]`` to ``u_bp_rx_link.read_pointer_link[5]``.

The fill's effect
-----------------

``make check-fill-timing`` on the layouts of the record run, at the slow corner, in the layout tool's extraction::

    without fill  PASS crossing skew u_pair0: 0.472 ns ... u_pair1: 0.445 ns ... u_pair2: 0.463 ns ... u_pair3: 0.470 ns
    with fill     PASS crossing skew u_pair0: 0.508 ns ... u_pair1: 0.482 ns ... u_pair2: 0.496 ns ... u_pair3: 0.514 ns

The fill now adds 0.03 to 0.04 ns to the crossing skew, where it added 0.08 ns in release 1.1. Insertion of
``clk_core`` goes from 3.05 to 3.20 ns, and flat setup from +0.244 to +0.187 ns. Flat hold and every fast-corner
figure pass with the fill. ``make check-fill-timing`` exits 0.

Hand-off
--------

In the clone of the release run, ``make check-fill-timing`` (763 s), ``make handoff``, ``make handoff-check`` and
``make handoff-check-negative`` passed, and ``make density`` ran there too (*Density* below). The manifest names the
commit as ``v1.1-6-g2c64dea-dirty``: ``make checks`` had written the item 8 report again in the clone, and its header
differs from the committed copy in the revision and in the md5 sums of the checks' SPEF files; its rows are the same.
The manifest lists 34 files: for each level the GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast
corners, the SDC of both modes at each of the three corners and the spare cell list (532 rows in the partition's,
spares and their tie cells, and 504 in the top's), and for the top the item 8 CSV and the pin order. The GDS check
found ``port_pair`` four times and the SRAM eight times in the top. ``make handoff-check`` read each level's hand-off
SDC in a session that could not see the sign-off's helper nor the committed constraints::

    PASS handoff check func
    PASS handoff check shift
    PASS handoff timing: 48 slacks within 5 ps of flat timing with the committed constraints

All 48 slacks agreed to 0.0 ps. With the kit's Liberty files, which these sessions read, the partition's functional
setup at the slow corner is +0.124 ns, where the sign-off, with the flow platform's copies, gives +0.184 ns. The
negative run saw the check fail on a stale sign-off report, on a top GDS with an empty partition cell, on constraints
without ``clk_core``, on a SPEF without every tenth net and on constraints that still source the helper.

Density
-------

``make density`` in the clone of the release run ran the kit's density deck on each level's GDS, the top's with its
partitions merged, in 482 s, and found no marker but TM2.c at either level::

    port_pair       Activ 37.19%  GatPoly 20.69%  Metal1 39.02%  Metal2 36.15%  Metal3 40.10%  Metal4 44.15%  Metal5 46.81%  TopMetal1 50.07%
    kuskokwim_xbar  Activ 37.13%  GatPoly 23.08%  Metal1 40.95%  Metal2 41.94%  Metal3 41.72%  Metal4 45.91%  Metal5 42.45%  TopMetal1 49.00%

Extra DRC rules and sparse feed points
--------------------------------------

Both ran in the working build on the layouts of the record run, which are those of the release run.
``make drc-extra-rules`` ran the top's drc check alone with the kit's main, extra and density rules, in 4,755 s, beside
the release run's drc. Its only item is TM2.c, open as a ``tool:`` row::

    OPEN  drc          3 of 4 items passed, 4755 s

``make ir-sparse-feed`` ran the power and IR checks on copies of both configurations that keep every second TopMetal2
row of each net, with each partition at the 17.234 mW of its own run::

    port_pair        drop/VDD 0.16592 % (at most 2), 1.99 mV at input4525 (15.797, 1164.69)
    port_pair        drop/VSS 0.097667 % (at most 2), 1.17 mV at _18893_ (445.92, 1122.37)
    kuskokwim_xbar   drop/VDD 0.14633 % (at most 1), 1.76 mV at clk_bp_forward_bottom_04115 (9.84, 7.052)
    kuskokwim_xbar   drop/VSS 0.25033 % (at most 1), 3 mV at clk_cab_forward_bottom_34141 (3270, 4.169)

With all rows the record run gave 0.0899% and 0.0977% in the partition and 0.1463% and 0.249% in the top. The
partition's VDD drop nearly doubles, as on the layouts of release 1.0 (runs/07), and the others barely move.
``make check-negatives`` ran in the working build on the same layouts and saw every check fail on its broken input.

Not run
-------

- No run checked the whole block flat in LVS; the top's LVS takes each partition as a black box.
- ``make check-negatives``, ``make drc-extra-rules`` and ``make ir-sparse-feed`` ran in the working build, not in the
  clone of the release run, on the same layouts.
- The insertion delay at the typical corner was not measured; the own checks run the slow and fast corners.
