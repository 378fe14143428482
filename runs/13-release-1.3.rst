Release 1.3: the 6.5 ns grade
=============================

The grade is the block with ``clk_core`` at 6.5 ns, built from the revision-2 RTL as ``port_pair_6p5`` and
``kuskokwim_xbar_6p5`` in the base's outline (specification, The 6.5 ns grade). This record gives the trial, the one
fix that the layout needed, the checks and sign-off of the working build, and the release run.

Trial
-----

We synthesized and placed ``port_pair_6p5`` with the grade's constraints, scan flops, clock gates, OCV and
uncertainty in, at a spare reach of 180 um, and then the top. Synthesis gave 15,280 cells in the partition (14,232
without buffers, 3,532 flops) against the base's 15,303, and 9,517 in the top against 9,589, so the period cost no
cells. Placement with ideal clocks ended at -0.182 ns in the partition, on a ``u_cab_tx_port`` write pointer, where
the base's placement had ended at -0.298 ns, and the tree and repair closed it.

The first placement stopped in legalization. At 180 um two spare clusters of the partition were planned on one site
(``spare_25`` over ``spare_23``), and in the top one cluster straddled the edge of a slice region. The spare
placement's free-place test misses both cases, which the base's 200 um grid never met. The derivation's own figure
is 181 um (specification, The 6.5 ns grade), and at 181 um both levels placed. The weakness of the spare placement
stays in the flow; a reach that lands a cluster on another would stop the run the same way.

Both levels then met timing in the layout tool's own extraction at the first full run:

.. list-table::
   :header-rows: 1

   * - Level and run
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Utilization
   * - ``port_pair_6p5``
     - +0.130
     - +0.100
     - 53.3%
   * - ``kuskokwim_xbar_6p5``, first run
     - +0.162
     - +0.098
     - 
   * - ``kuskokwim_xbar_6p5``, pins from the base's layout
     - +0.336
     - +0.094
     - 

The one fix: the top's pins
---------------------------

The comparison of the two tops' LEF abstracts (``scripts/dropin_check.py``) failed on the first grade top. Outline,
pin set, directions and uses matched, but 472 of the 698 signal pins had moved, by up to 216 um on the south edge,
and the order along the south and north edges differed::

    FAIL shapes: 472 difference(s)
      bp0_rx_data[0]: moved -30.72 um in x ...
    FAIL pin order: 2 difference(s)
      south: 410 of 568 positions differ, the first is position 1, bp0_tx_data[11] in the base and bp0_tx_data[2] ...

The pin placer picks each pin's place within its group from the netlist and the partitions' pins, which moved with
the new netlists. The grade's top now places every pin where the base's routed layout has it, and the comparison
passes (700 pins, 1,036 port shapes to the database unit, 568 south and 130 north in the same order). The top's setup
slack in the layout tool rose from +0.162 to +0.336 ns. The partition's pins still move within their groups (314
shapes), since only the top is a drop-in.

Flat timing of the first top had missed by 0.011 ns on the snapshot path from ``pclk`` to ``clk_core``
(``u_apb_regs.snapshot_select[4]`` to ``u_counter_bank.snapshot_value[15]``, 6.121 ns of arrival and 0.391 ns of
setup against its 6.5 ns bound). On the top with the base's pins it passes at +0.189 ns, the grade's worst setup slack
in flat timing and in the top's sign-off.

Paths by class
--------------

``scripts/path_classes.tcl`` split the worst path of each class into its clock arrivals and its segments, on the
layout tool's extraction at each corner's scaling (``make check-path-classes``): (a) the base layouts with the base's
constraints, (b) the same layouts with the grade's, (c) the grade's layouts. Setup at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - (a) base at 7.0
     - (b) base at 6.5
     - (c) grade
     - What limits it in the grade
   * - SRAM read
     - +0.231
     - -0.269
     - +0.350
     - access 5.581 with derate, flop at the pin (the base had a 0.51 ns buffer in front of one bit)
   * - crossbar
     - +0.658
     - +0.158
     - +0.274
     - top 3.860 (two ``buf_1`` repeaters take 2.64), skew 0.252
   * - ``ready``
     - +0.771
     - +0.271
     - +0.613
     - from a request (``req_dest``) through the allocator back into the same partition
   * - request to grant
     - +0.478
     - -0.022
     - +0.531
     - top 4.418 to the allocator
   * - configuration
     - +4.049
     - +3.549
     - +3.394
     - 
   * - link to core
     - +0.615
     - +0.115
     - +0.401
     - write pointer to read pointer, 5.198 inside the partition
   * - core to link
     - +1.313
     - +0.813
     - +0.772
     - 
   * - backplane PHY in, out
     - +3.154, +3.201
     - +2.154, +2.201
     - +2.422, +1.815
     - the 9.1 ns kept in ns
   * - APB in
     - +0.539
     - +0.539
     - +0.781
     - hold buffers for the 0.0 ns minimum input delay

Hold at the fast corner is at least +0.079 ns in every class of (c) (backplane PHY inputs). No class failed, so no
class needed the three attempts that the plan allowed; the time came from synthesis and repair at the new period and
from the top's pins. Two figures of (b) show what the same layouts would have given: the SRAM read and the request
path miss at 6.5 ns, and the crossbar path keeps +0.158 ns.

Against the base
----------------

Figures of the working build's sign-off and checks, the base's from runs/10:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 6.5 ns grade
   * - Sign-off setup, hold: partition
     - +0.124, +0.064 ns
     - +0.130, +0.052 ns
   * - Sign-off setup, hold: top
     - +0.539, +0.092 ns
     - +0.189, +0.064 ns
   * - Flat timing setup, hold (functional mode)
     - +0.231, +0.069 ns
     - +0.189, +0.064 ns
   * - Insertion at the slow corner with derate: ``clk_core``, ``clk_bp``, ``clk_cab``
     - 3.15, 3.20, 3.07 ns
     - 2.98, 3.03, 2.97 ns
   * - Skew within each domain
     - 0.43, 0.21, 0.12 ns
     - 0.40, 0.18, 0.13 ns
   * - Skew at core to link register pairs
     - 0.475 to 0.541 ns
     - 0.410 to 0.456 ns
   * - Cells at synthesis: partition, top
     - 15,303, 9,589
     - 15,280, 9,517
   * - Placed cells: partition, top
     - 19,999, 14,790
     - 19,893, 14,717
   * - Standard-cell area: partition, top
     - 379,937, 255,143 um2
     - 378,206, 254,444 um2
   * - Partition utilization
     - 53.5%
     - 53.3%
   * - Spares: partition, top
     - 392 cells in 28 clusters, 360 in 36
     - 378 in 27, 450 in 45
   * - Spare reach, farthest register
     - 200 um, 174 um
     - 181 um, 157.3 um (partition) and 152.2 um (top)
   * - Power at the workload: partition, whole block
     - 17.39, 76.14 mW
     - 18.58, 81.58 mW
   * - Static drop: partition, top
     - 0.099%, 0.251%
     - 0.103%, 0.270%

The area left with the outline fixed is 0.7 points of utilization below the project's 54% bound, and the grade uses
none of it: its cell area is 0.5% below the base's. The top gains nine spare clusters for the shorter reach.

Checks and sign-off of the working build
----------------------------------------

``signoff run --record`` passed on both levels of the working build at 30bdae0's layouts, which wrote their rows
into runs/signoff.csv::

    SIGNOFF PASS port_pair_6p5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kuskokwim_xbar_6p5: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks ran group by group on the working build. Flat timing passed in both modes at both corners, the
clock check and the crossing report passed (25,712 register pairs, none with an exception), and utilization,
channels (20 um), scan shift, the four-state reset check, the counter wrap test, spares, the partition's density and
the generated reports passed. Fill timing, the top's density and the stricter antenna check on the final top ran in
the release run only (below).

The first release run
---------------------

``make release THREADS=8 SIGNOFF_JOBS=14`` started at 21:06 in a fresh clone of 30bdae0 with an empty build folder.
It built every level from the committed files in 7 minutes and signed off the base's partition and top under the
release bars::

    SIGNOFF PASS port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kuskokwim_xbar: 31 passed; not applicable: frozen, rebuilt, faults

The base's checks then reached the stricter antenna check of the top, which alone takes over half an hour, and the
run as a whole would have ended after the session, since its sequence signs off revision 2 and checks it before the
grade. We stopped it there at 22:39 and ran the grade's steps in the same clone one by one:

::

    SIGNOFF PASS port_pair_6p5: 30 passed; not applicable: frozen, rebuilt, levels, faults         (741 s)
    SIGNOFF PASS kuskokwim_xbar_6p5: 31 passed; not applicable: frozen, rebuilt, faults            (1,799 s)

Both ran with ``--release`` and compared their figures with runs/signoff.csv (``record``). The grade top's sign-off
gives +0.189 ns setup and +0.064 ns hold over both modes and every corner, 81.58 mW at the workload, an output rate of
1000 per 1000 and a cut-through latency of 9 backplane cycles, and ``levels`` read the grade partition's PASS.

The routed DEFs of the clone, with revision 2's made by ``make rev2-gds`` in the same clone:

.. list-table::
   :header-rows: 1

   * - Layout
     - md5
     - Against
   * - ``port_pair``
     - e0b485f6...
     - release 1.2.1, equal
   * - ``kuskokwim_xbar``
     - c534ce27...
     - release 1.2.1, equal
   * - revision 2
     - 54e43c28...
     - release 1.2.1, equal
   * - ``port_pair_6p5``
     - 32026442...
     - the working build, equal
   * - ``kuskokwim_xbar_6p5``
     - 5f696114...
     - the working build, equal

The kit's extra DRC rules and the density deck on the grade's top (``make drc-extra-rules-6p5``, working build,
2,407 s) passed with TM2.c left to the chip. The partition's sign-off runs the extra rules itself.

CI at 30bdae0 from a fresh clone with an empty HOME passed 15 of 15 steps in 1,065 s at four threads, the grade's
sources, bench, partition placement, floorplan check and early sign-off among them.

In the same clone, ``make handoff-check-6p5`` passed in 1,160 s. The grade's hand-off constraints read alone in both
modes, their 48 slacks equal flat timing with the committed constraints within 5 ps (+0.0 ps on every one), and the
hand-off LEF of the grade's top equals the base's::

    PASS handoff check kuskokwim_xbar_6p5 func
    PASS handoff check kuskokwim_xbar_6p5 shift
    PASS handoff timing: 48 slacks within 5 ps of flat timing with the committed constraints
    PASS drop-in: build/handoff/kuskokwim_xbar_6p5/kuskokwim_xbar_6p5.lef has the outline, pins, pin shapes and pin
         order of build/handoff/kuskokwim_xbar/kuskokwim_xbar.lef

The grade's 35 hand-off files were built there too (GDS check passed at both levels). The whole ``make handoff``, with
the base's files and the manifest, was not run, since the base's checks, whose crossing report it carries, did not
finish in the clone. Git status stayed clean.

``make checks-6p5`` in the clone passed flat timing (+0.189 ns setup, +0.064 ns hold), the clock check and crossing
report, utilization, channels, scan shift, the four-state reset check, the stricter antenna check (no marker over
220 at either level), the counter wrap test, spares (27 and 45 clusters, 157.3 and 152.2 um against 181 um) and
density (TM2.c left to the chip). Timing with the fill's parasitics failed:

::

    FAIL flat timing func slow: setup WNS -0.090 TNS -0.090, hold WNS 0.288 TNS 0.000 ns (parasitics top nominal,
         slow corner with capacitance x1.12 ...)

The path is the one closest in sign-off, the snapshot value from ``pclk`` to ``clk_core``
(``u_apb_regs.snapshot_select[2]`` to ``u_counter_bank.snapshot_value[1]``), 6.221 ns of arrival against its 6.5 ns
bound less 0.370 ns of setup. The same extraction without the fill gives +0.155 ns, so the fill's coupling costs 0.245 ns on a chain
of ``buf_1`` rebuffers and small gates (``nor2_1`` at 1.517 ns), which the sign-off's extraction, without the fill,
does not see. The data is held
from the request toggle until its acknowledge, so it has at least one more core cycle than its bound, but the bound
is what the constraints promise and the check holds the layout to it. The fix is to size that chain up in the top,
by an ECO on the routed database or in the repair at the period, and it is not made in this release. The base has
+0.187 ns on the same check (runs/09). The check's other three runs passed, and the groups after it (the generated
reports and the drop-in comparison) had not finished when this record was written.

Fill timing closed
------------------

The grade top's ECO report (``eco_timing_before.rpt`` of the top's ECO stage) read the failing snapshot path at
+0.577 ns, where the sign-off reads +0.189 ns and the layout tool's extraction at the checks' slow-corner scaling
+0.155 ns. The stages extract the routed wires at the extraction rules' nominal values and give them to both corners;
the sign-off and the project's checks scale capacitance by 1.12 at the slow corner. On this path a ``nor2_1`` drives
a long select net (1.517 ns in one stage), so the difference is 0.40 ns, and the ECO, repairing to +0.02 ns, never
saw the path as near. Timing the routed top of 30bdae0 in the layout tool with the scaled extraction for the slow
corner gave +0.176 ns, within 13 ps of the sign-off.

The fix is in the grade top's ECO stage alone (``flow/kuskokwim_xbar_6p5/eco.tcl``): it runs the base top's ECO with
the slow corner timed on the extraction scaled as the sign-off scales it, and repairs setup to a margin of 0.3 ns,
the fill's 0.245 ns on this path with a little to spare. The fast corner keeps the nominal extraction, as the base's
flow does: a trial with the fast corner scaled too (x0.88) put 219 hold buffers into the ECO where the nominal one
puts 16, on endpoints that the sign-off passes. The base's and revision 2's stages are unchanged (``make -n -B``
equal for their stages), and the base top passes the fill check at +0.187 ns (runs/09).

The ECO now finds one endpoint under the margin and resizes one cell; the routed DEF of the working build (227d525)
is ``de2b6115...``, the same from a second run. ``make check-fill-timing`` on the grade then passed::

    with the fill:    setup +0.017 ns (crossbar, u_pair3/u_cab_rx_read.src_data[15] to u_pair0/u_bp_tx_port),
                      snapshot paths +0.071 ns and more; hold +0.100 ns
    without the fill: setup +0.305 ns (snapshot_select[1] to snapshot_value[3]), hold +0.091 ns

Flat timing of the grade on the checks' own extraction gives +0.274 ns setup and +0.064 ns hold.

The SRAMs' clock pins (G5)
--------------------------

The clock check now pairs the two clock pins of every SRAM (``macro clock skew``), since no data path joins
``A_CLK`` and ``B_CLK`` and the write-then-read separation is the core period less their skew. On the grade's
working build it reads 0.372 ns over the 8 SRAMs at the slow corner (``u_pair1`` backplane buffer) and 0.263 ns at
the fast, against 0.6 ns, so a word is read at least 6.13 ns after its write. With 2 pF more on the partition's
``clk_bp`` net the item fails at 1.422 ns, one of the expected failures of ``make check-negatives`` now.

The fourth mutant survivor
--------------------------

The sign-off of the fresh clone's grade top had run the survivor ``u_apb_regs.u_snapshot_ack_sync.q inverted``
(mutant 7 of its draw) against the test ``errors`` alone. Its mutant build, run again with ``+signoff_mutant=7``
against each of the twelve tests of the locked bench (``apb``, ``contention``, ``errors``, ``latency``, ``random``
with seeds 1 and 2, ``reset_apb``, ``reset_core``, ``short`` with seed 3, ``stopgo``, ``timeout``, ``workload``),
passed all twelve; mutant 0 of the same build failed ``timeout`` as the sign-off recorded, so the selection works.
doc/verification.rst gives the reasoning, a check that would catch it, and why it is not added in this release.

The release run
---------------

``make release THREADS=8`` started at 02:21 in a fresh clone of f6d39a2 with an empty build folder. It built every
level from the committed files in its first minutes; the routed DEFs:

.. list-table::
   :header-rows: 1

   * - Layout
     - md5
     - Against
   * - ``port_pair``
     - e0b485f6...
     - release 1.2.1, equal
   * - ``kuskokwim_xbar``
     - c534ce27...
     - release 1.2.1, equal
   * - revision 2
     - 54e43c28...
     - release 1.2.1, equal
   * - ``port_pair_6p5``
     - 32026442...
     - the first release run, equal
   * - ``kuskokwim_xbar_6p5``
     - de2b6115...
     - the working build after the fill-timing fix, equal

The five sign-off runs, one at a time, each with ``--release`` and its figures compared with runs/signoff.csv
(``record``, 17 of 17 items at each level)::

    SIGNOFF PASS port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kuskokwim_xbar: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS kuskokwim_xbar_rev2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS port_pair_6p5: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kuskokwim_xbar_6p5: 31 passed; not applicable: frozen, rebuilt, faults

The grade top's sign-off gives +0.312 ns setup and +0.064 ns hold over both modes and every corner, and 81.58 mW at
the workload. Beside them the project's checks ran in their own lane::

    PASS checks: 10 of 10 groups
    PASS checks of revision 2: 8 of 8 groups

The new skew item of the SRAMs' clock pins reads 0.398 ns at the slow corner and 0.249 ns at the fast on the base's
top, and the same on revision 2, whose clock trees are the base's.

The grade's checks ended with 11 of 12 groups passed. Flat timing (+0.274 ns setup, +0.064 ns hold), the clock
check (macro clock skew 0.372 ns slow, 0.263 ns fast) and crossing report, utilization and channels, scan shift, the
four-state reset check, the stricter antenna check, the counter wrap test, spares (157.3 and 152.2 um against 181
um), density, timing with the fill's parasitics (+0.017 ns setup with the fill, +0.305 ns without) and the drop-in
comparison passed. ``check-generated`` failed::

    FAIL generated: build/checks_6p5/crossing/crossing_report.rst differs from doc/generated/crossing_report_6p5.rst
         in 18 lines; make doc-generated writes the committed copy again

The committed copy had been written from the first grade top, before the fill-timing fix, and f6d39a2 did not write
it again. 816f40b does (``make doc-generated-6p5`` on the working build, whose layouts equal the clone's), and
changes no other file. In the same clone, brought to d7a75da, ``check-generated`` of the grade then passed::

    PASS generated: doc/generated/crossing_report_6p5.rst holds the rows of the built report (493 lines equal, ...)
    PASS generated: doc/generated/pin_order_6p5.rst holds the rows of the built report (9199 lines equal, ...)

The hand-off followed: 69 files of the four levels and 14 of revision 2, each manifest naming ``commit f6d39a2``,
and the three hand-off checks side by side::

    PASS handoff check func
    PASS handoff check shift
    PASS handoff timing: 48 slacks within 5 ps of flat timing with the committed constraints
    PASS revision 2 LEF: the abstract written from the revision equals the base's, byte for byte
    PASS revision 2 pin order: build/reports/pin_order.rst holds the rows of the built report (...)
    PASS handoff check kuskokwim_xbar_6p5 func
    PASS handoff check kuskokwim_xbar_6p5 shift
    PASS handoff timing: 48 slacks within 5 ps of flat timing with the committed constraints
    PASS drop-in: build/handoff/kuskokwim_xbar_6p5/kuskokwim_xbar_6p5.lef has the outline, pins, pin shapes and pin
         order of build/handoff/kuskokwim_xbar/kuskokwim_xbar.lef

``make release`` took 282 minutes and exited 2, on that one group alone. Git status of the clone stayed clean. The
lane of the project's checks, not the sign-off runs, set the length: the stricter antenna check and the fill-timing
check of each top run on one or four cores for most of an hour each. The grade's fill extractions were also made
once by their own make targets beside the run (20 s); the run's check reused them through their content stamps.

