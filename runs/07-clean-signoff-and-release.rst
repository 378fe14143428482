Clean-checkout sign-off and release 1.0
=======================================

From a fresh clone of commit 2042e45 with an empty build folder, one ``make signoff SIGNOFF_FLAGS=--record`` built
both levels to GDS (three minutes of layout for both levels), ran the sign-off on the partition and then the top, and
ran ``make checks``, in 48 minutes. Its record of figures and its item 8 report were committed as a5d3e5c, the
release commit. ``make release`` in the same clone had stopped at once, since the release bars compare the figures
with the committed record and refuse to write it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make release`` then ran from a fresh clone of a5d3e5c with an empty build folder, in 36 minutes. The layouts of
both commits are the same as those of runs/06. The final DEFs of both levels have equal md5 sums in all three, and
the GDS files of the two clean runs compare equal in KLayout's layout comparison, though their bytes differ. Every
figure of the flow, the clock trees and the timing came out equal. What changed since runs/06 is the sign-off's outline
goals, the partition's feed points (moved 20 um to the top's TopMetal2 rows), one constraint line, and the project's
own checks.

Two earlier clean runs failed in ``make checks`` and led to the fixes in this commit. At 33d4839 the clock check
failed with ``FAIL disabled arcs``, because the functional constraints now cut the clock muxes' scan inputs beside the
``scan_mode`` case analysis (so that ``check_setup`` finds no second clock on the APB registers); the check now accepts
an arc that the case analysis already disables. At 601de92 the stricter antenna check stopped with ``no report``,
because KLayout took its relative report path from the layout's folder::

    ERROR: RuntimeError: Unable to open file: .../clean2-build/port_pair//build/checks/antenna/port_pair/antenna.lyrdb

Both levels passed the sign-off in those runs too.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS port_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kuskokwim_xbar: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS checks: 7 of 7 groups

``make release``::

    SIGNOFF PASS port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kuskokwim_xbar: 31 passed; not applicable: frozen, rebuilt, faults
    PASS checks: 7 of 7 groups

The ``goals`` check passed at both levels, the outline among them (940,464 um2 against 940,500, and 5,379,200 um2
against 5,380,000). In the release run the ``record`` check held 17 figures of each level within 2% of the record
that the ``make signoff`` run wrote. Under the release bars the partition's DRC leaves out the kit's extra rules,
as for any block of over 10,000 cells, so the partition's extra rules ran in the ``make signoff`` run only.

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, worst of both modes, from the sign-off's timing reports.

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
     - port ``cab_dst_abort``
     - ``u_cab_tx_port.packet_start[4]`` D
     - +0.107
     - the 1.7 ns that the core-cycle budget leaves the partition behind a destination port
   * - ``port_pair``
     - setup, func
     - port ``cab_dst_abort``
     - ``u_cab_tx_port.packet_start[3]`` D
     - +0.143
     - the same
   * - ``port_pair``
     - setup, func
     - ``u_bp_rx_read.src_data[13]``
     - port ``bp_src_data[13]``
     - +0.147
     - the partition's 0.8 ns share of a source port
   * - ``port_pair``
     - hold, shift
     - ``u_cab_rx_read.src_data[7]``
     - port ``cab_src_data[7]``
     - +0.106
     - hold repair's margin of 0.1 ns at a registered output with no external hold requirement
   * - ``port_pair``
     - hold, shift
     - ``u_cab_rx_read.src_data[8]``
     - port ``cab_src_data[8]``
     - +0.107
     - the same
   * - ``port_pair``
     - hold, shift
     - ``u_cab_rx_read.src_data[28]``
     - port ``cab_src_data[28]``
     - +0.107
     - the same
   * - ``kuskokwim_xbar``
     - setup, func
     - port ``scan_en``
     - ``u_pair3/scan_en``
     - +0.346
     - the project's 1.0 ns budget outside the block, 1.13 ns of scan-enable tree in the top to the farthest
       partition and 2.69 ns that the partition's view needs behind its pin
   * - ``kuskokwim_xbar``
     - setup, func
     - port ``scan_en``
     - ``u_pair1/scan_en``
     - +0.441
     - the same
   * - ``kuskokwim_xbar``
     - setup, func
     - port ``scan_en``
     - ``u_pair0/scan_en``
     - +0.480
     - the same
   * - ``kuskokwim_xbar``
     - hold, func and shift
     - ``u_counter_bank.cfg_timeout[68]``
     - ``g_output[4].u_allocator.draining`` SCD
     - +0.107
     - a scan link between neighbouring flops, at hold repair's margin
   * - ``kuskokwim_xbar``
     - hold, func
     - ``u_pair3``, a ``clk_bp`` register
     - port ``bp3_tx_data[6]``
     - +0.107
     - the forwarded clock's own latency at the PHY port, at hold repair's margin
   * - ``kuskokwim_xbar``
     - hold, func
     - ``u_pair3``, a ``clk_bp`` register
     - port ``bp3_tx_data[7]``
     - +0.108
     - the same

The top's setup paths are all on ``scan_en`` in the functional mode, whose budget is the project's own. The next
path of another kind, from ``u_pair3`` to ``u_pair0``'s ``bp_dst_data[31]``, has +0.535 ns. Hold sits at the repair
margin on every level, so it is what the flow aimed for, not what the design allows.

Own checks
----------

``make checks`` of the ``make signoff`` run, the verdict lines::

    PASS flat timing: 4 of 4 mode and corner runs pass
    PASS clock insertion clk_core: 3.501 ns ... 8365 sinks (limit 4.6 ns, slow corner, 5% late derate)
    PASS clock insertion clk_bp: 3.538 ns ... 3632 sinks
    PASS clock insertion clk_cab: 3.474 ns ... 3632 sinks
    PASS clock skew clk_core: 0.391 ns over 145464 register pairs
    PASS clock skew clk_bp: 0.116 ns over 92288 register pairs
    PASS clock skew clk_cab: 0.115 ns over 92260 register pairs
    PASS crossing skew u_pair0: 0.517 ns over 6428 pairs
    PASS crossing skew u_pair1: 0.494 ns over 6428 pairs
    PASS crossing skew u_pair2: 0.482 ns over 6428 pairs
    PASS crossing skew u_pair3: 0.471 ns over 6428 pairs
    PASS crossing exceptions: 0 of 25712 pairs untimed, bounded or multicycle without a constraint and its written reason
    PASS clock tree: 0 of 11 items failed
    PASS crossing report: 25712 pairs in 4 instances and 312 rows, 0 with an exception
    PASS utilization of port_pair: 52.1% ... target 52%, held to 50% to 54%
    PASS channels of kuskokwim_xbar: widest 20.0 um (south edge to u_pair0) of 9 channels, limit 30.0 um
    PASS scan shift port_pair: pattern out of every one of 4 chains after exactly its length
    PASS scan shift kuskokwim_xbar: pattern out of every one of 18 chains after exactly its length
    PASS reset X check: no unknown control output in 1212 samples over 600 core cycles after reset
    PASS strict antenna port_pair: no marker over the ratio of 220
    PASS strict antenna kuskokwim_xbar: no marker over the ratio of 220
    PASS counter wrap: 336 reads of 48 counters
    PASS checks: 7 of 7 groups

Flat timing gave +0.322 ns setup and +0.078 ns hold, worst of both modes at the slow and fast corners. ``make
check-negatives`` in the same clone saw every check fail on its broken input, the three new ones included (a 1 mm
antenna on an inverter, a marker without its ratio, a missing GDS; a saturating and a wrapping counter bank copy; a
partition DEF with an unplaced, a cut and a stray pin).

The item 8 report (doc/generated/crossing_report.rst) now lists every one of the 25,712 register pairs among the
related clocks in 312 rows of register bus pairs, with the least setup and hold slack of each row. The stricter
antenna check is the kit's antenna deck, copied at run time with each metal and via step protected only by the diodes
that the layers up to that step join. The counter wrap test forces each counter near its top and shows every 32-bit
counter wrapping and every 16-bit counter saturating.

The top's DRC with the kit's extra rules
----------------------------------------

``make drc-extra-rules`` ran the top's ``drc`` check alone, from a copy of its configuration with the extra rules on,
in the clone of 2042e45 beside the release run. It took 1,476 s on four cores::

    PASS  drc          3 of 3 items passed, 1476 s
            note: black boxes, not checked inside: port_pair (passed in build/signoff/port_pair/report.json)
            note: density was not checked

The deck's own report of rule M3.d (Metal3 area of at least 0.144 um2) holds three markers, all inside partitions,
which the check does not count since it takes each partition on its own pass. They are parts of partition polygons
cut at the lines of the tiles in which the top's deck runs: at (1427.46, 1194.64) um a 0.29 x 0.21 um piece of a
polygon of 0.157 um2, at (845.70, 1194.64) um a piece of one of 2.077 um2, and at (2603.01, 20.74) um a piece of one of
0.145 um2, each area measured on the merged polygon in the partition's GDS. The partition's own run of the extra
rules, which is not tiled, has no marker. The same run on the layouts of runs/06 gave the same result in 1,908 s.

Congestion
----------

The committed picture doc/pictures/kuskokwim_xbar_congestion.png is OpenROAD's global route of the top's placement
with the flow's layers and adjustments. The partitions block every layer they route, so they show as full. In the
north region 321 of 27,300 tiles of 7.2 um reach 90% or more, 7 of them 100%, and the mean is 59%. The hot spots lie
in two bands. The first runs through the middle of the crossbar slices, at y 1,315 to 1,365 um from x 560 to 2,600 um
(192 tiles), where the eight 35-bit input buses cross every slice. The second lies along the lower edge of the APB
region, at y 1,495 to 1,550 um from x 1,200 to 1,940 um (85 tiles), where the configuration and counter buses leave
it. Detailed routing closed both with no violation.

Hand-off
--------

In the clone of a5d3e5c after the release run, ``make pin-order``, ``make handoff`` and ``make handoff-check``
passed. The manifest names commit a5d3e5c and both sign-off runs (verdict PASS, with 5 and 10 layout, view and
constraint files that the hand-off check found unchanged) and lists 24 files: for each level the GDS, LEF, netlist,
Liberty and SPEF at the slow, typical and fast corners and the SDC of both modes, and for the top the item 8 CSV and
the pin order. The GDS check found ``port_pair`` four times and the SRAM eight times in the top, each equal to its
own layout. The top's timing views were written a corner a session, and their clock-to-output at ``bp0_tx_data[0]``
is 4.31 ns slow, 2.74 ns typical and 1.85 ns fast.

``make handoff-check`` read the top's netlist with the partition's, the kit's slow Liberty, the sign-off SPEF of both
levels and each mode's committed SDC in a fresh timing session::

    Forwarded clock outputs without output delay, as they must be: bp0_clk bp1_clk bp2_clk bp3_clk cab0_clk cab1_clk cab2_clk cab3_clk
    handoff check func done: 4 instances of port_pair, 0 loaded drivers without parasitics
    PASS handoff check func
    PASS handoff check shift

``check_setup`` found no unclocked register, no register with several clocks, no loop, no generated clock fault and
no unconstrained endpoint other than the eight forwarded clock outputs, which are the sources of their generated
clocks and carry no data. Before the functional constraints cut the clock muxes' scan inputs (1c2e298), it reported
309 registers with both ``pclk`` and ``clk_core``, because its clock search passes the ``scan_mode`` constant.
``make handoff-check-negative`` saw it fail on a stale sign-off report, a top GDS with an empty partition cell, the
functional constraints without ``clk_core`` and a top SPEF without every tenth net.

Static drop with half the feed points
-------------------------------------

``make ir-sparse-feed`` ran the power and IR checks alone on copies of both configurations that keep every second
TopMetal2 row of each net (30 of 60 VDD and 30 of 50 VSS points in the partition, 52 of 104 of each in the top). A
power check run alone counts a partition only by its Liberty view, so the copy of the top's configuration gives each
partition the 17.171 mW of its own run. The same copy with all rows gave the whole run's figures again (0.1585% and
0.25083%), so the two are comparable::

    port_pair        drop/VDD 0.15208 % (at most 2), 1.82 mV at hold6642 (6.21, 1164.41)
    port_pair        drop/VSS 0.097833 % (at most 2), 1.17 mV at clkbuf_leaf_134_clk_core (66.896, 1160.15)
    kuskokwim_xbar   drop/VDD 0.1585 % (at most 1), 1.9 mV at clk_bp_forward_bottom_04224 (9.84, 7.052)
    kuskokwim_xbar   drop/VSS 0.25175 % (at most 1), 3.02 mV at clk_bp_forward_bottom_04224 (9.84, 4.169)

The partition's VDD drop doubled from 0.073%, and the others barely moved, since the top's worst point is fed through
the channel straps, whose rows near it stay.

Density
-------

``make density`` ran each level's ``drc`` check alone with the kit's density rules on, the partition in 471 s and
the top in 1,196 s. The flow inserts no metal fill, so both fail, as expected, on the density rules::

    FAIL  drc          3 of 15 items passed, 471 s      (port_pair: 12 density rules)
    FAIL  drc          3 of 18 items passed, 1196 s     (kuskokwim_xbar: 13 density rules, M2.b, NW.b)

The deck's global densities:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``port_pair``
     - ``kuskokwim_xbar`` with its partitions
     - Kit's range
   * - Activ
     - 34.68%
     - 32.70%
     - 35% to 55%
   * - GatPoly
     - 21.77%
     - 24.01%
     - 15% at least
   * - Metal1
     - 28.97%
     - 24.82%
     - 35% to 60%
   * - Metal2
     - 16.10%
     - 12.20%
     - 35% to 60%
   * - Metal3
     - 16.99%
     - 14.73%
     - 35% to 60%
   * - Metal4
     - 14.65%
     - 11.57%
     - 35% to 60%
   * - Metal5
     - 4.04%
     - 5.84%
     - 35% to 60%
   * - TopMetal1
     - 5.64%
     - 5.90%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25% to 70%

The partition's other rules, main and extra, passed. In the top's run the partitions were not taken as black boxes
(its notes name none), and markers inside the SRAMs appear: 4,136 of M2.b, four times the 1,034 that the partition's
raw report holds inside its two SRAMs, which every partition run leaves out as the kit's black box, and 16 of NW.b,
all at the same height, y 606.79 um, in the SRAM rows. Fill is left to the chip, and the integration notes list these
figures.

After the release
-----------------

4cd0c50 moved the search for loaded nets without parasitics, which flat timing, the clock run and the hand-off check
each carried, into one procedure. On the release layouts flat timing gave the same four results and the hand-off
check the same pass in both modes, and the broken SPEF cases the same 8283 and 1791 findings.

Table row
---------

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 2042e45, a5d3e5c
     - ``port_pair``
     - routed, ``make signoff`` and ``make release`` PASS
     - +0.107
     - 0.000
     - +0.106
     - 0
     - 0
     - 371,609
   * - 2042e45, a5d3e5c
     - ``kuskokwim_xbar``
     - routed, ``make signoff`` and ``make release`` PASS
     - +0.346
     - 0.000
     - +0.107
     - 0
     - 0
     - 242,478
