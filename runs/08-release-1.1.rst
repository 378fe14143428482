Release 1.1: spare cells, metal fill and density
================================================

Release 1.1 adds spare cells and metal fill to both levels, turns the kit's density rules on in both sign-off
configurations, moves the partition's two SRAMs one row apart, and makes the project's own timing checks read each
corner's parasitics. The RTL and the constraints are those of release 1.0.

The layouts were built in the working build at THREADS=8 (the same count as ``make release``), and the sign-off steps
of ``make signoff`` ran on them with ``--record`` at 3dc4fe5. That record, with the item 8 report, the pin order and the
pictures generated from the same layouts, was committed as 602cb80. A first ``make release`` from a fresh clone of
602cb80 stopped after the partition. The release run is at 21f2d67 (*Release run* below), which differs from 602cb80
only in the Makefile's sign-off recipe and the hand-off check, so its layouts are the same.

What failed on the way
----------------------

The top's DRC with density on read the partitions' layouts whole and reported 4,136 markers of M2.b and 16 of NW.b,
all at y 606.79 um, the line where the two SRAMs of each partition abut. The same markers were in the density run of
release 1.0. The kit's SRAM has Metal2 and NWell shapes close to that edge, and two abutted SRAMs bring them within
0.21 and 0.62 um of each other. A space check of Metal2 and NWell on the merged partition GDS found 1,034 and 4 such
places in a band of 6 um around the abutment line of the 1.0-style layout, and none on the layout with the SRAMs one
row (3.78 um) apart. The partition's own DRC takes each SRAM as a black box, and the top's, without density, takes
each partition as one, so neither had seen it.

The first layout with the SRAM gap missed flat hold in the shift mode at the fast corner by 8 ps, from
``u_pair0/u_cab_rx_link.link_error_toggle`` (``clk_cab`` tree) to ``u_pair0/cab_link_error_seen`` (``clk_core``
tree)::

    1.160 ^ u_pair0/u_cab_rx_link.link_error_toggle$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    1.354   data arrival time
    1.439 ^ u_pair0/cab_link_error_seen$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   -0.008   slack (VIOLATED)

In scan shift the clock muxes bypass the dividers, so the link clocks reach the partition pins about 0.2 ns before
``clk_core``, while the partition's repair had extra hold uncertainty only on core to link paths. It now also takes
0.25 ns on link to core paths, and the flat shift hold at the fast corner became +0.064 ns.

The next layout missed flat setup at the slow corner by 0.098 ns on an APB input, ``paddr[8]`` to
``u_apb_regs.prdata[1]``, with 14 ns of hold buffers on the path. The partition's timing views had been written from
the layout tool's extraction with the metal fill, so the top was built to partition latencies about 0.15 ns longer
than the sign-off sees, padded its trees and ``pclk`` further, and then needed more hold delay on the APB inputs,
whose minimum input delay is 0. The views are now written without the fill, as the sign-off extracts the layout, and
flat setup became +0.128 ns.

The record run's top ended ``SIGNOFF FAIL``: its ``lvs`` refused the partition (``nothing shows that this macro is
clean``) and its ``levels`` check failed, both because the partition's run was OPEN on TM2.c, the TopMetal2 density
minimum, which the specification leaves to the chip. Both stand in signoff/pending as ``tool:`` rows beside TM2.c, and
an ``--only lvs,levels`` run of the top then gave OPEN on both.

Earlier, a spare cluster placed at the mouth of an SRAM side channel overflowed global routing there, and the
clusters now keep 30 um from the SRAM row. A hand-off SDC with one reference register for all corners was off from
flat timing by up to 57 ps at the fast corner, and one with the register that a session of all three corners picks by
up to 16.6 ps, so the hand-off has one SDC a level, mode and corner.

Record run
----------

At 3dc4fe5, ``signoff run --record`` on both levels::

    SIGNOFF OPEN port_pair (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL kuskokwim_xbar (not signed off): 27 passed; failed: lvs; open: drc, levels; not applicable: frozen, rebuilt, faults, record

The partition's drc took 938 s with the main, extra and density rules, and the top's 2,073 s with the main and
density rules. In both the only marker is TM2.c::

    rule/TM2.c fail 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1640.00, 820.00) in kuskokwim_xbar

Release run
-----------

A first ``make release`` from a fresh clone of 602cb80 stopped after the partition, in 718 s. Under the release bars
no item may be open, so the TM2.c row failed the partition's run, and the recipe stopped there before the top and the
checks. The record check held all 17 figures. ``make handoff-check`` in the working build also failed on the same
layouts, on 394 unclocked register pins, the clock pins of the spare flops, which are tied low by design. Commit
21f2d67 makes ``make signoff`` run both levels and the checks whatever each step gives and fail at the end, and makes
the hand-off check list a spare flop's clock pin apart where a tie-low cell drives it.

``make release`` then ran from a fresh clone of 21f2d67 with an empty build folder, in 3,144 s, and exited 2 on the two sign-off verdicts::

    SIGNOFF FAIL port_pair (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL kuskokwim_xbar (not signed off): 28 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults
    PASS checks: 8 of 8 groups

Every failed item is a ``tool:`` row of signoff/pending::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (400.00, 587.79) in port_pair [open: tool: ...]
    error inside/port_pair: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first [open: tool: ...]
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1640.00, 820.00) in kuskokwim_xbar [open: tool: ...]
    fail port_pair: build/signoff/port_pair/report.json says FAIL [open: tool: ...]

The record check held 17 figures of each level within 2% of the record run's. The release bars leave the kit's extra
rules out at both levels, so the partition's drc took 449 s and the top's 1,251 s, against 938 s and 2,073 s in the
record run. A fresh clone of 21f2d67 also passed ``make ci`` with an empty HOME: 9 passed, 0 failed, in 465 s.

Before and after
----------------

Release 1.0 from runs/07. Where 1.0's own checks read nominal capacitance at both corners, the figure with each
corner's capacitance on the 1.0 layouts is given in brackets. The 1.1 figures are from the record run's sign-off and
from ``make checks`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Partition setup, hold (sign-off)
     - +0.107, +0.106 ns
     - +0.101, +0.091 ns
   * - Top setup, hold (sign-off)
     - +0.346, +0.107 ns
     - +0.297, +0.094 ns
   * - Flat setup, hold (``make check-flat-timing``)
     - +0.322, +0.078 ns (+0.208, +0.080 ns)
     - +0.128, +0.064 ns
   * - Insertion ``clk_core``, ``clk_bp``, ``clk_cab``, slow
     - 3.50, 3.54, 3.47 ns (3.62, 3.63, 3.55 ns)
     - 3.83, 3.81, 3.76 ns
   * - Skew within ``clk_core``, ``clk_bp``, ``clk_cab``, slow
     - 0.39, 0.12, 0.12 ns (0.40, 0.13, 0.11 ns)
     - 0.56, 0.15, 0.12 ns
   * - Skew at core to link register pairs, slow
     - 0.47 to 0.52 ns (0.49 to 0.56 ns)
     - 0.53 to 0.58 ns, and 0.60 to 0.66 ns with the fill's parasitics
   * - Least hold slack of an item 8 row, fast
     - not given
     - +0.146 ns (``u_pair3``)
   * - Static drop, worst rail, partition and top
     - 0.10%, 0.25%
     - 0.097%, 0.252%
   * - Power on the workload, block and each partition
     - 75.4, 17.2 mW
     - 77.3, 17.6 mW
   * - Partition utilization
     - 52.1%
     - 53.7%
   * - Logic cells at synthesis, partition and top
     - 14,244 and 8,969
     - 14,244 and 8,853
   * - Placed cells, fill and decap excluded, partition and top (sign-off's count)
     - 19,797 and 13,823
     - 20,168 and 15,021
   * - Spare cells, partition and top
     - none
     - 378 and 350
   * - Whole-block density, Activ, Metal1 to Metal5, TopMetal1
     - 32.7%, 24.8%, 12.2%, 14.7%, 11.6%, 5.8%, 5.9%
     - 37.1%, 40.9%, 41.8%, 41.5%, 46.1%, 42.1%, 49.0%
   * - Partition density, Activ, Metal1 to Metal5, TopMetal1
     - 34.7%, 29.0%, 16.1%, 17.0%, 14.7%, 4.0%, 5.6%
     - 37.2%, 39.0%, 35.8%, 39.9%, 44.2%, 46.3%, 50.1%
   * - Nets across the SRAM row, west and east channel
     - 215 to 247 in all (runs/05, counted another way)
     - 112 and 113

The insertion delay rose by about 0.2 ns. The partition's tree came out about 0.1 ns longer at the clock tree stage
(1.52 against 1.40 ns mean ``clk_core`` latency at the slow corner in the flow's report), and the top padded every
branch to it. That takes about 0.02 ns of
the OCV term and the rest of the crossing skew's margin with it.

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
     - port ``cab_dst_abort``
     - ``u_cab_tx_port.packet_start[1]`` D
     - +0.101
     - the 1.7 ns that the core-cycle budget leaves the partition behind a destination port
   * - ``port_pair``
     - setup, func
     - ``u_bp_rx_read.req_valid``
     - port ``bp_req_valid``
     - +0.114
     - the partition's 0.8 ns share of a source port
   * - ``port_pair``
     - setup, func
     - ``u_cab_rx_read.src_data[24]``
     - port ``cab_src_data[24]``
     - +0.115
     - the same
   * - ``port_pair``
     - hold, shift
     - port ``cab_rx_data[2]``
     - ``u_cab_rx_link.input_data[2]`` D
     - +0.091
     - hold repair's margin at a PHY input with a minimum delay of 0
   * - ``port_pair``
     - hold, func
     - port ``cab_rx_data[2]``
     - ``u_cab_rx_link.input_data[2]`` D
     - +0.096
     - the same
   * - ``port_pair``
     - hold, func and shift
     - ``u_bp_rx_link.input_data[22]``
     - the backplane SRAM's ``A_DIN[22]``
     - +0.106
     - the SRAM's hold time, at the repair margin
   * - ``kuskokwim_xbar``
     - setup, func
     - port ``paddr[6]``
     - ``u_apb_regs.prdata[12]`` D
     - +0.297
     - the 9.0 ns APB budget, and the hold delay that the same path needs against ``pclk``'s 3.5 ns latency
   * - ``kuskokwim_xbar``
     - setup, func
     - ``u_pair0``, a ``clk_core`` register
     - ``u_pair3``, a ``clk_core`` register
     - +0.426
     - the crossbar's path from one outer partition to the other
   * - ``kuskokwim_xbar``
     - setup, func
     - port ``scan_en``
     - ``u_pair0/scan_en``
     - +0.513
     - the project's 1.0 ns budget outside the block and the scan-enable tree to the farthest partition
   * - ``kuskokwim_xbar``
     - hold, func and shift
     - ``u_counter_bank.g_port[0].g_counter[1].count[31]``
     - ``u_counter_bank.g_port[1].g_counter[1].count[31]`` SCD
     - +0.094
     - a scan link between neighbouring flops, at hold repair's margin
   * - ``kuskokwim_xbar``
     - hold, func and shift
     - ``u_counter_bank.g_port[0].g_counter[1].count[23]``
     - ``u_counter_bank.g_port[2].g_counter[1].count[21]`` SCD
     - +0.108
     - the same

Own checks
----------

``make checks`` of the release run, the verdict lines, each check reading each corner's parasitics::

    PASS flat timing func slow: setup WNS 0.128 TNS 0.000, hold WNS 0.271 TNS 0.000 ns
    PASS flat timing func fast: setup WNS 3.154 TNS 0.000, hold WNS 0.070 TNS 0.000 ns
    PASS flat timing shift slow: setup WNS 5.770 TNS 0.000, hold WNS 0.271 TNS 0.000 ns
    PASS flat timing shift fast: setup WNS 14.122 TNS 0.000, hold WNS 0.064 TNS 0.000 ns
    PASS clock insertion clk_core: 3.834 ns ... 8365 sinks (limit 4.6 ns, slow corner, 5% late derate)
    PASS clock insertion clk_bp: 3.806 ns ... 3632 sinks
    PASS clock insertion clk_cab: 3.763 ns ... 3632 sinks
    PASS clock skew clk_core: 0.560 ns over 145479 register pairs
    PASS clock skew clk_bp: 0.151 ns over 92264 register pairs
    PASS clock skew clk_cab: 0.120 ns over 92248 register pairs
    PASS crossing skew u_pair0: 0.579 ns over 6428 pairs
    PASS crossing skew u_pair1: 0.574 ns over 6428 pairs
    PASS crossing skew u_pair2: 0.559 ns over 6428 pairs
    PASS crossing skew u_pair3: 0.532 ns over 6428 pairs
    PASS clock insertion clk_core: 1.637 ns ... (fast corner)
    PASS crossing skew u_pair0: 0.251 ns over 6428 pairs (fast corner, the worst of the four)
    PASS crossing report: 25712 pairs in 4 instances and 312 rows, 0 with an exception
    PASS utilization of port_pair: 53.7% ... target 52%, held to 50% to 54%
    PASS channels of kuskokwim_xbar: widest 20.0 um (south edge to u_pair0) of 9 channels, limit 30.0 um
    PASS scan shift port_pair: pattern out of every one of 4 chains after exactly its length
    PASS scan shift kuskokwim_xbar: pattern out of every one of 18 chains after exactly its length
    PASS reset X check: no unknown control output in 1212 samples over 600 core cycles after reset
    PASS strict antenna port_pair: no marker over the ratio of 220
    PASS strict antenna kuskokwim_xbar: no marker over the ratio of 220
    PASS counter wrap: 336 reads of 48 counters
    PASS reach: 3532 registers, the farthest 176.2 um from the nearest spare of a kind, limit 200 um, 0 beyond it
    PASS reach: 1784 registers, the farthest 175.6 um from the nearest spare of a kind, limit 200 um, 0 beyond it
    PASS spares: both levels
    PASS checks: 8 of 8 groups

The worst crossing pair of ``u_pair0`` is inside the partition, ``u_cab_tx_port.abort_start[1]`` to ``drop_start[3]``,
and those of the other three are the top's ``u_counter_bank`` configuration registers to the partitions' link marks.
The spare check held every kind's count in each of the 27 partition clusters and 35 top clusters, every input on a
tie cell's net, every output open, no spare flop in a chain or on a clock net, no spare net through the SRAM side
channels, and every register within 176 um of a spare of each kind. ``make check-negatives`` ran in the working
build on the same layouts, not in the release clone, and saw every check fail on its broken input, the new ones
included: a missing corner SPEF, a SPEF without its units, a fast clock run short of a pair, a partition without its
first spare cluster, a spare whose output drives a buffer, the density verdict on an unfilled layout's report and the
fill extraction on a placed layout.

The fill's effect
-----------------

The sign-off's extraction leaves the DEF's fill shapes out, so ``make check-fill-timing`` runs flat timing and the
clock checks on the layout tool's extraction of each level, with the fill and with the fill taken out. The fill adds
10.3% to the partition's net capacitance and 7.9% to the top's, and about 15% to the clock nets. At the slow corner, in
the clone of the release run, where the target exited 2 on the four failures::

    without fill  PASS crossing skew u_pair0: 0.573 ns ... u_pair1: 0.539 ns ... u_pair2: 0.525 ns ... u_pair3: 0.508 ns
    with fill     FAIL crossing skew u_pair0: 0.655 ns ... u_pair1: 0.629 ns ... u_pair2: 0.607 ns ... u_pair3: 0.604 ns

Insertion goes from 3.78, 3.75 and 3.71 ns to 3.94, 3.93 and 3.83 ns, skew within ``clk_core`` from 0.52 to 0.60 ns,
and flat setup from +0.065 to +0.005 ns. Flat hold and every fast-corner figure pass with the fill. The crossing skew
with the fill stands open (``fill_crossing_skew`` in signoff/pending).

One fix was tried and is not in this release. Keeping fill off the clock nets, 0.5 um beside a clock wire on Metal3
to TopMetal1 and directly above and below it on the neighbouring layers, with Metal2 fill spaced at the kit's 0.42 um,
cut the fill's added clock capacitance in the partition from 15% to 3.3% and brought the crossing skew with the fill
to 0.521 to 0.591 ns, with ``make density`` still passing (partition Metal3 then lowest at 36.9%). On that layout flat
setup with the fill failed at -0.026 ns on a crossbar path from ``u_pair0`` to ``u_pair3``, whose cause was not found,
and it would leave 0.009 ns of crossing-skew margin. Without the fill the crossing skew is already 0.57 ns, so the
margin must come from a lower insertion delay, which is the next work.

Hand-off
--------

In the clone of the release run, ``make handoff``, ``make handoff-check`` and ``make handoff-check-negative`` passed,
and so did ``make density``, which found no marker but TM2.c at either level. ``make check-fill-timing`` ran there
too and gave the figures of *The fill's effect* with the fill.
The manifest names commit 21f2d67 and both sign-off runs (verdict FAIL, on the ``tool:`` rows above) and lists 34
files: for each level the GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, the SDC of both
modes at each of the three corners and the spare cell list (513 rows in the partition's, spares and their tie cells,
and 490 in the top's), and for the top the item 8 CSV and the pin order. The GDS check found ``port_pair`` four times
and the SRAM eight times in the top. ``make handoff-check`` read each level's hand-off SDC in a session that could not
see the sign-off's helper nor the committed constraints::

    PASS handoff check func
    PASS handoff check shift
    PASS handoff timing: 48 slacks within 5 ps of flat timing with the committed constraints

Every one of the 48 worst setup and hold slacks, of each level and mode at the slow and fast corners and of its
input and output paths, agreed with flat timing to 0.0 ps. The check lists apart the eight forwarded clock outputs
and the 394 spare flop clock pins, each driven by a tie-low cell. The negative run saw the check fail on constraints
without ``clk_core``, on a thinned SPEF and on a hand-off SDC that still sources the helper::

    FAIL handoff timing kuskokwim_xbar func slow handoff: the constraints stop at: Error: sources_helper.sdc, 2 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

Not run
-------

``make drc-extra-rules`` (the top with the kit's extra rules) and ``make ir-sparse-feed`` were not run on the 1.1
layouts. The partition's extra rules ran in the record run. No flat LVS of the whole block was run.
