Integration notes
=================

kuskokwim-xbar reaches the chip as one hard block, ``kuskokwim_xbar``, of 3,280 x 1,640 um in IHP SG13G2. Four
``port_pair`` partitions of 800 x 1,175.58 um sit along its south edge, 20 um above it and 20 um apart, ``u_pair0`` in
the west. Partition N serves backplane port N and cable port N through the link PHYs south of the block. The crossbar,
the allocators, the APB registers and the clock generator fill the north region. The block takes the core clock and
the APB clock, makes the two link clocks itself and drives them out to the PHYs. It routes up to TopMetal1 and leaves
TopMetal2 to the chip.

This document describes release 1.4, whose release run is runs/15, and each figure below names its run. What changed
from earlier releases is in the release notes (*Release notes*). ``make handoff`` builds the views that this document
refers to (*Hand-off views* below).

Outline and pins
----------------

All signal pins are on the north and south edges, as the table shows for the layouts of runs/15. They are Metal4
shapes 0.2 um wide along the edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - What they are
   * - South
     - 568
     - the eight PHY ports, 71 pins each (receive data and flag, transmit data and flag, forwarded clock). Each
       port lies directly below the same port's pins on its partition, the backplane port west of the cable port.
   * - North
     - 130
     - APB with ``pclk`` and ``presetn`` west of the middle, ``clk_core`` near the middle, ``rst_n`` and the scan
       pins east of it
   * - East, west
     - 0
     -

The bits of a bus are not in index order along the edge, because the pin placer orders them for short routes
inside the block. Connect by name and take every position from the pin order document (*Pin order*), which
``make pin-order`` generates from the routed DEFs of both levels. It lists every signal pin with its side, its order
along that side, layer, centre and width, grouped by interface, and the supply pins of both levels. Its header names
the two DEFs by md5. The committed copy was generated from the layouts of the release run.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Clock
     - Period (ns)
     - Defined on
     - Notes
   * - ``clk_core``
     - 7.0
     - input pin ``clk_core``
     - from the PHYs' clock synthesizer
   * - ``clk_bp``
     - 14.0
     - divide-by-2 of ``clk_core``, on ``u_clock_gen.u_bp_mux.u_mux/X``
     - backplane link domains in the partitions
   * - ``clk_cab``
     - 28.0
     - divide-by-4 of ``clk_core``, on ``u_clock_gen.u_cab_mux.u_mux/X``
     - cable link domains in the partitions
   * - ``bp0_clk`` to ``bp3_clk``
     - 14.0
     - generated from ``clk_bp``, divide by 1, on each output port
     - forwarded to backplane PHY N
   * - ``cab0_clk`` to ``cab3_clk``
     - 28.0
     - generated from ``clk_cab``, divide by 1, on each output port
     - forwarded to cable PHY N
   * - ``pclk``
     - 20.0
     - input pin ``pclk``
     - APB, asynchronous to the others

The dividers are flops clocked at the root of ``clk_core``, and each divided clock is defined one gate later, on its
test clock mux, because a clock defined on the divider flop stops the clock tree builder. Both keep running through
``rst_n``, so the PHYs always have a clock. In the first core cycle after ``rst_n`` is released they are re-phased
once. That can lengthen one phase of a forwarded clock, never shorten a phase or a period.

The three related trees and the eight forwarded clock outputs are padded to one latency, that of the latest branch,
about 2.7 ns nominal at the slow corner (*Timing constraints*, section Skew with on-chip variation). Measured from the
block pins on the release layouts (runs/15):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Slow
     - Fast
   * - Insertion to the registers, flat, 5% late derate (limit 4.6 ns), ``clk_core``, ``clk_bp``, ``clk_cab``
     - 3.21, 3.17, 3.06 ns
     - 1.49, 1.44, 1.31 ns

Both come from the two runs of ``make check-clocks``, each with its corner's parasitics as the sign-off has them (the
kit's extraction at nominal values, with 1.12 times the capacitance at slow and 0.88 times at fast), which leave the
metal fill out. What the fill adds is in *Fill and density*. The mean clock arrivals that the port budgets count from,
at all three corners, are in *Hand-off constraints*. The forwarded clock outputs are built to the same latency as the
registers, and their pins carry no data budget of their own.

The chip's constraints take over the block's functional constraints (*Timing constraints*) as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Block constraint
     - In the chip
   * - ``clk_core`` at 7.0 ns and ``pclk`` at 20.0 ns on their pins
     - defined at the chip's own sources, which reach the block pins through the chip's trees
   * - ``clk_bp`` and ``clk_cab`` generated on the two clock mux outputs
     - taken over as they are, under the block's instance name
   * - ``bpN_clk`` and ``cabN_clk`` generated on the block's output ports
     - moved to the point where each clock leaves the chip for its PHY, with the same masters, so that the PHY
       timing keeps counting from the forwarded clock
   * - ``set_max_delay 7.0 -ignore_clock_latency`` with ``set_false_path -hold`` between ``pclk`` and ``clk_core``,
       both ways
     - taken over, limited to the block's registers. The block's file states them from clock to clock, which at the
       chip would also relax the chip's own paths between those clocks.
   * - the same bound from ``rst_n`` and ``presetn``
     - taken over from the chip's reset sources through the block's reset pins
   * - ``set_case_analysis 0`` on ``scan_mode``
     - taken over on the net that drives ``scan_mode``
   * - PHY, APB and scan port delays, input drivers and output loads
     - replaced by the chip's own pads, PHYs and tester. The block was closed against the budgets below.
   * - 0.2 ns setup and 0.05 ns hold uncertainty, 5% early and late derates
     - the chip's own. Larger values come out of the slack that runs/15 left (see Weak points).

The shift mode's file makes the same changes: every clock mux passes ``clk_core`` at 40.0 ns, the forwarded clocks
become generated clocks of ``clk_core``, and ``scan_mode`` and ``scan_en`` are held at 1.

Resets
------

``rst_n`` resets the core and link domains and ``presetn`` the APB domain. Both are asynchronous and active low, and
each domain leaves reset through a two-flop synchronizer on its own clock. ``rst_n`` enters every partition
unsynchronized and is synchronized there. The block bounds the spread of both resets from its pins to the
synchronizers at 7.0 ns. When ``scan_mode`` is 1 the synchronizers are bypassed and both pins reach their flops
directly.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 44

   * - Synchronizer
     - Level
     - Clock
     - Releases
   * - ``u_core_reset``
     - top
     - ``clk_core``
     - the top's core domain and the clock generator's re-phase
   * - ``u_core_reset_pclk``
     - top
     - ``pclk``
     - the toggles towards the core, and through the two flops of ``core_running`` the APB side's view of the core
       reset (STATUS bit 0, errors on counter reads, the handshakes)
   * - ``u_apb_reset``
     - top
     - ``pclk``
     - every register of the APB logic at once, the marks and timeouts to their defaults and both toggles towards the
       core included; through the two flops of ``apb_running`` the wait after the release, and through two flops of
       the counter bank the drop of a configuration capture that its assertion may have disturbed
   * - ``u_reset_core``, ``u_reset_bp``, ``u_reset_cab``
     - each partition
     - ``clk_core``, ``clk_bp``, ``clk_cab``
     - the partition's core, backplane and cable domains

A reset of one domain alone shows at the pins as follows. The full behaviour is in the interface document
(*Interface of kuskokwim-xbar*, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Every receive port drops what arrives and every transmit port sends IDLE with ``data`` 0. The forwarded clocks
       keep running. APB stays served, and a counter read ends at once with ``pslverr``.
     - The forwarded clocks are re-phased once. Each transmit port sends FRES, then GO, and waits for the partner's
       STOP or GO. Each receive port discards words up to the next packet boundary. Counters read 0 and the core
       reloads the programmed marks and timeouts.
   * - ``presetn``
     - The APB registers take their defaults at the fall. ``pready``, ``pslverr`` and ``prdata`` stay low and no APB
       transfer is accepted. Packets keep flowing, and the core keeps the configuration that it runs on.
     - The slave answers from the sixth ``pclk`` edge, and the defaults are pushed to the core, which takes them
       within 16 core cycles of the push.

APB
---

The APB port is an APB4 slave on ``pclk`` with a 12-bit byte address, of which bits [1:0] are ignored, 32-bit data and
byte strobes. ``pprot`` is ignored. ``prdata``, ``pready`` and ``pslverr`` each come from a flop. A transfer is
decoded in its setup phase and answered in the access phase, and ``penable`` is not read, so the master must follow
every setup phase with its access phase. ``pready`` stays low only for a counter read and for a configuration write
that meets an earlier push still on its way. The register map and every ``pslverr`` case are in the interface document
(*Interface of kuskokwim-xbar*, section APB registers).

Scan
----

The block has full scan with 18 chains, four through each partition and two in the top. ``scan_mode`` is held at 1 for
the whole test. It makes every clock mux pass ``clk_core``, so the dividers are bypassed and every flop shifts on the
``clk_core`` pin, at 25 MHz (40.0 ns). The forwarded clock pins then carry ``clk_core`` too. ``scan_en`` selects the
scan inputs and opens every clock gate. ``rst_n`` and ``presetn`` reach the flops directly in scan mode, so the tester
holds them high while shifting.

.. list-table:: Chains of the layouts of runs/15
   :header-rows: 1
   :widths: 28 18 12 12 30

   * - Ports
     - Chain
     - Flops
     - Lockup latches
     - Clock trees, in chain order
   * - ``scan_in[4N]``, ``scan_out[4N]``
     - ``u_pairN`` chain 0
     - 884
     - 0
     - ``clk_bp``
   * - ``scan_in[4N+1]``, ``scan_out[4N+1]``
     - ``u_pairN`` chain 1
     - 884
     - 1
     - ``clk_bp``, ``clk_cab``
   * - ``scan_in[4N+2]``, ``scan_out[4N+2]``
     - ``u_pairN`` chain 2
     - 883
     - 1
     - ``clk_cab``, ``clk_core``
   * - ``scan_in[4N+3]``, ``scan_out[4N+3]``
     - ``u_pairN`` chain 3
     - 883
     - 0
     - ``clk_core``
   * - ``scan_in[16]``, ``scan_out[16]``
     - top chain 0
     - 894
     - 2
     - ``clk_core`` pin (clock generator), ``pclk`` branch, core branch
   * - ``scan_in[17]``, ``scan_out[17]``
     - top chain 1
     - 893
     - 0
     - core branch

The lengths come from the stitcher's chain reports of the layouts of runs/15, and the scan shift check of that run
(``make checks``) saw a pattern leave each of the 18 chains after exactly its length at 40 ns. A load of the longest
chain takes 894 shifts, 35.8 us. The partitions' chains pass through the top without extra flops.

Power
-----

Each level's supply pins are TopMetal1 straps 2.2 um wide, with VDD and VSS each at an 82 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level
     - TopMetal1 straps
   * - Partition
     - VSS from x 10.5 um and VDD from x 51.5 um, ten each, over the full height, and one strap of each net about
       304 um long that the grid generator adds beside the SRAM row (VDD at x 21.32 um, VSS at x 779.0 um)
   * - Top
     - VSS from x 20.5 um and VDD from x 61.5 um, forty each, over the north region and the 20 um south strip, where
       they meet the partitions' straps end to end. A VSS and VDD pair runs the full height of each channel between
       partitions.

The partitions' straps line up with the top's, since 82 um divides the partition pitch of 820 um, so over the
partitions each strap runs from the south edge of the block to the north edge. TopMetal2 is left to the chip, whose
straps must cross these and be joined to them by vias. The exact shapes are in the pin order document (*Pin order*,
supply pins).

The static IR figures assume the chip's TopMetal2 straps alternate VDD and VSS every 100 um, each joined to every
TopMetal1 strap of its net that it crosses. The sign-off configurations give these feed points:

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Level
     - Feed points
     - Where, in the level's own coordinates
     - Static drop, worst rail (runs/15)
   * - Partition
     - 60 VDD, 50 VSS
     - VDD at y 80 to 1,080 um and VSS at y 180 to 980 um, every 200 um, on its ten straps of each net, which are
       the top's rows less the partition's 20 um offset
     - 0.110% (limit 2.0%)
   * - Top
     - 104 VDD, 104 VSS
     - VDD at y 1,300 and 1,500 um and VSS at 1,400 and 1,600 um on the forty straps of each net, and on the channel
       straps VDD at y 100 to 1,500 um and VSS at 200 to 1,600 um, every 200 um
     - 0.249% (limit 1.0%)

The two levels' drops add, against the specification's 3% per rail. The block draws 76.00 mW on the bench's workload,
17.40 mW of it in each partition (runs/15).

With half the feed points, every second TopMetal2 row of each net so that the chip's straps of one net stand 400 um
apart, the worst drop rose as follows. ``make ir-sparse-feed`` measured this on the layouts of release 1.1.1
(runs/09), with each partition at 17.234 mW. It is not part of ``make signoff`` and has not run on the layouts of
release 1.4, which have the same grid and straps but other cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - VDD, all rows
     - VDD, half
     - VSS, all rows
     - VSS, half
   * - Partition
     - 0.090%
     - 0.166%
     - 0.098%
     - 0.098%
   * - Top
     - 0.146%
     - 0.146%
     - 0.249%
     - 0.250%

On those layouts the top's worst points lay in the south strip at its west and east ends, fed through the channel
straps, and the partition's near its north edge, and the sum stayed under 0.4% per rail. A chip grid sparser than
that, or one that misses the channel straps, was not measured, and the chip's own IR analysis must cover it.

Fill and density
----------------

Each level carries its own fill in its database, so the fill is in the DEF and the GDS that the level hands off. After
routing, every gap of four sites or more in a row gets ``sg13g2_decap_4`` cells, and the rest ``sg13g2_fill_2`` and
``sg13g2_fill_1``. The decaps hold about half their area in Activ and more than half in Metal1, which lifts both
layers over the kit's minimum. Although they go in after routing, the router's checker and the kit's rules (the main
and extra rules in the partition, the main rules in the top) find nothing at them. OpenROAD's ``density_fill`` then
adds metal fill on Metal1 to TopMetal1 in the core of the level, from a rules file that the final stage writes from
the kit's filler rules:

.. list-table::
   :header-rows: 1
   :widths: 22 36 21 21

   * - Layer
     - Shapes, um
     - Space to fill
     - Space to other shapes
   * - Metal1
     - squares and bars of 1 to 5 on a side
     - 0.5 um
     - 1.0 um
   * - Metal2, Metal3
     - squares and bars of 1 to 5 on a side
     - 0.5 um
     - 0.5 um
   * - Metal4
     - squares and bars of 1 to 5 on a side
     - 0.6 um
     - 0.6 um
   * - Metal5
     - 5 x 5, 5 x 2, 2 x 2
     - 1.4 um
     - 0.6 um
   * - TopMetal1
     - 10 x 10, 10 x 5, 5 x 5
     - 3.1 um
     - 3.1 um

The kit asks for 1 to 5 um of width and 0.42 um of space on Metal1 to Metal5, and 5 to 10 um of width and 3 um of
space on TopMetal1. Metal1 keeps 1 um from the cells, because their LEF shapes only stand in for their layout, and the
wide spacing on Metal5 keeps that nearly empty layer under its 60% maximum. Fill keeps its distance from wires, pins,
cells and the SRAMs as from any other shape. The top's fill stays out of the partitions, since their abstracts block
Metal1 to TopMetal1 over the whole outline, and the final stage stops if a fill shape of the top comes within 0.42 um
of a partition. The GDS step writes the fill on the kit's filler datatype (22) in each level's own top cell, and the
top's GDS holds each partition's fill inside the partition's cell. TopMetal2 belongs to the chip and carries no fill of
the block's.

The sign-off's drc check leaves the kit's density deck out: its rules are chip-wide and hold every layout to
TopMetal2's minimum, and TopMetal2 is the chip's. ``make density``, a group of ``make checks``, runs the same deck on
each level's GDS, the top's with its partitions merged in. The densities of the release layouts (runs/15):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Partition
     - Whole block
     - Kit's range
   * - Activ
     - 37.1%
     - 37.1%
     - 35% to 55%
   * - GatPoly
     - 20.6%
     - 23.1%
     - 15% at least
   * - Metal1
     - 39.0%
     - 41.0%
     - 35% to 60%
   * - Metal2
     - 36.4%
     - 42.5%
     - 35% to 60%
   * - Metal3
     - 40.4%
     - 42.1%
     - 35% to 60%
   * - Metal4
     - 44.4%
     - 46.5%
     - 35% to 60%
   * - Metal5
     - 46.7%
     - 42.4%
     - 35% to 60%
   * - TopMetal1
     - 50.1%
     - 49.0%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25% to 70%

Every window rule passes too. The only marker is TM2.c, the 25% minimum of TopMetal2, which ``make density`` prints as
left to the chip and does not count as a pass: the chip's TopMetal2 straps and fill over the block must meet it. Any
other marker fails the check. Metal2 in the partition has the least room, 1.39 points over its minimum, and Activ in
the whole block 2.09 points, so a change that thins the partition's Metal2 fill must be checked against it.

With the density deck on, the top's drc check reads the partitions' layouts whole, SRAMs included, where the other
runs take the SRAMs as black boxes. ``make drc-extra-rules`` turns it on in its copy of the top's configuration for
that reason, and it is the run that sees a fault at the shared edge of two SRAMs, which is why they stand one row
apart (specification, section Floorplan). It is part of neither ``make signoff`` nor ``make release`` and last ran on
the layouts of release 1.1.2 (runs/10).

The sign-off's extraction and the project's own timing checks do not see the fill: OpenROAD's extractor leaves the
DEF's fill shapes out. The hand-off SPEF files are the sign-off's, so they leave the fill out as well, and so do the
partition's timing views, which the flow writes without the fill so that the top is built against the loads that the
sign-off times. The layout tool's extraction counts the fill, and ``make check-fill-timing`` runs flat timing and the
clock checks on it, once with each level's fill and once with the fill taken out. ``make signoff`` runs it among the
grade's own checks and not on the base, whose figures with the fill were last measured on the layouts of release 1.1.1
(runs/09). The grade's layouts come from the same flow and carry the same fill. On them (runs/15):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure of the 6.5 ns grade, slow corner unless named
     - Sign-off's extraction, no fill
     - Layout tool's, without fill
     - Layout tool's, with fill
   * - Flat setup slack, functional mode
     - +0.324 ns
     - +0.295 ns
     - +0.127 ns
   * - Flat hold slack, fast corner, worst mode
     - +0.031 ns
     - +0.087 ns
     - +0.083 ns
   * - Insertion delay ``clk_core``, ``clk_bp``, ``clk_cab``
     - 3.21, 3.18, 2.97 ns
     - 3.03, 3.06, 2.93 ns
     - 3.18, 3.17, 3.06 ns
   * - Skew within ``clk_core``
     - 0.526 ns
     - 0.372 ns
     - 0.473 ns
   * - Skew at core to link register pairs, the four partitions
     - 0.533 to 0.567 ns
     - 0.448 to 0.491 ns
     - 0.502 to 0.545 ns

On the grade the fill lengthens the trees by 0.12 to 0.16 ns and adds about 0.055 ns to the crossing skew, which stays
under the specification's 0.6 ns in all four partitions. The sign-off's extraction, without the fill, gives a larger
crossing skew still, up to 0.567 ns, and the two extractors differ by up to 0.095 ns at these pairs. The base's trees
are built by the same flow, and its crossing skew in the sign-off's extraction is 0.480 to 0.512 ns
(*Weak points and open items*), but its figures with the fill have not been measured on the layouts of release 1.4.
The chip's timing with an extraction that sees the fill should still check these pairs.

DRC, LVS and antennas
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Rules
     - Result
   * - Sign-off of the partition (runs/15)
     - the kit's main and extra rules
     - 0 DRC markers, 0 router violations, LVS clean, antenna check passed, SIGNOFF PASS
   * - Sign-off of the top (runs/15)
     - the kit's main rules, each partition a black box accepted on its own run
     - 0 DRC markers, 0 router violations, LVS clean, antenna check passed, SIGNOFF PASS
   * - ``make density``, both levels (runs/15)
     - the kit's density deck on each level's GDS, the top's with its partitions merged in
     - no marker but TM2.c, left to the chip
   * - ``make check-antenna``, both levels (runs/15)
     - the kit's antenna deck with each metal and via step protected only by the diodes that the layers up to that
       step join, a ratio of up to 220 allowed
     - 0 markers at both levels
   * - ``make drc-extra-rules``, both levels (runs/10, layouts of release 1.1.2)
     - the kit's main and extra rules; at the top the density deck too, on the partitions' layouts whole
     - 0 DRC markers at the partition; at the top none but TM2.c, left to the chip

The sign-off's top DRC and LVS take each partition as a black box, accepted on the partition's own run on the same
GDS, and the partition's take the SRAMs as the kit's black boxes. No run has checked the whole block flat in LVS. The stricter antenna check reads each level's
whole GDS, the top's with its partitions merged in.

A level's abstract carries no antenna areas, so a router above it does not see the gates behind its inputs. That is
why each input has its own diode inside the block. The chip's antenna check of the assembled GDS is the one that sees
its nets into the block whole.

Port budgets
------------

The PHY budgets count against the forwarded clock at its own block pin, so the clock's latency to that pin is part of
both the launch and the capture time. The APB budget counts against ``pclk`` at its pin.

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 14 14 14

   * - Ports
     - Mode
     - Against
     - Input (ns)
     - Output (ns)
     - Left inside (ns)
   * - ``bpN_rx_*``, ``bpN_tx_*``
     - func
     - ``bpN_clk`` at its pin
     - valid 9.1 after the edge
     - required 9.1 before the next edge
     - 4.9 each way
   * - ``cabN_rx_*``, ``cabN_tx_*``
     - func
     - ``cabN_clk`` at its pin
     - 12.6
     - 12.6
     - 15.4 each way
   * - APB inputs and outputs
     - func
     - ``pclk`` at its pin
     - 9.0
     - 9.0
     - 11.0 each way
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - mean ``clk_core`` arrival
     - 1.0
     - 1.0
     - the rest of the cycle
   * - every data port
     - shift
     - mean ``clk_core`` arrival
     - 20.0
     - 20.0
     - 20.0 of the 40.0
   * - ``rst_n``, ``presetn``
     - func
     - none
     - spread of 7.0 to the synchronizers
     -
     -

Every minimum input and output delay is 0.0 ns. The block was timed with ``sg13g2_buf_4`` driving every input and
20 fF on every output, and the chip's drivers and loads at the pins must be no worse.

Hand-off views
--------------

``make handoff`` writes, under build/handoff/ for ``kuskokwim_xbar`` and for ``port_pair``, the GDS (the top's with
its partitions and the kit's SRAM cells), the LEF abstract, Liberty timing views at the slow, typical and fast corners
(each written in a session with that corner alone), the final Verilog netlist (the top's with the partition's), the
sign-off's SPEF at each corner, the SDC of both modes for each corner (*Hand-off constraints* below), the item 8
per-bit CSV, the pin order and each level's spare cell list (instance, cell and place in um), with a manifest of md5
sums that names the commit and each level's Liberty libraries and minimum periods. ``make handoff-check`` loads the
top's netlist with the kit's Liberty, both levels' SPEF and each mode's hand-off SDC of the slow corner in a fresh
timing session and runs ``check_setup``. The eight forwarded clock outputs are the sources of their generated clocks,
carry no data and take no output delay, so the check lists them apart, as it does the spare flops' clock pins, each
tied to a tie-low cell. It found nothing else in either mode (runs/15).

Each level's three SPEF files hold one extraction of its routed layout with the kit's rules, written by the sign-off
with each corner's units. The nets and their values are the same in all three, and the capacitance unit sets the
corner: ``*C_UNIT 1.12 PF`` in the slow file (the sign-off's maximum RC), ``1 PF`` in the typical one and ``0.88 PF``
in the fast one (minimum RC). ``*R_UNIT`` is ``1 OHM`` in all three, so resistance is the same at every corner.

Minimum periods
~~~~~~~~~~~~~~~

Each Liberty view of the hand-off is the layout session's view under the level's own name: the library is
``LEVEL_CORNER`` (``port_pair_slow``, ``kuskokwim_xbar_6p5_fast`` and so on), and the cell keeps the module's name.
Every clock input pin carries ``min_period``, the period that its clock has in the level's sign-off, at all three
corners:

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk_core`` (ns)
     - ``clk_bp`` (ns)
     - ``clk_cab`` (ns)
     - ``pclk`` (ns)
   * - ``port_pair``
     - 7.0
     - 14.0
     - 28.0
     -
   * - ``kuskokwim_xbar``
     - 7.0
     -
     -
     - 20.0
   * - ``port_pair_6p5``
     - 6.5
     - 13.0
     - 26.0
     -
   * - ``kuskokwim_xbar_6p5``
     - 6.5
     -
     -
     - 20.0

The partition's ``clk_bp`` and ``clk_cab`` pins take the top's divided clocks, twice and four times the core
period. The top's forwarded clocks are outputs and follow ``clk_core``, so they carry no minimum of their own.
``pclk`` is held to the 20.0 ns at which the APB budgets were signed off, in both grades. Scan shift runs at 40 ns on
``clk_core``, above every minimum. A chip's ``report_check_types -min_period`` then fails a block whose clocks run
faster than its views allow.

The layout session also writes a ``minimum_period`` arc on each clock pin, from the register paths without OCV or
uncertainty (6.41 ns for the base top at the slow corner in runs/15). OpenSTA takes such an arc over the pin's
``min_period``, so the hand-off raises the arc to the same value. The views that the top's layout reads keep the
session's names and arcs.

``make handoff-check`` reads each view of both levels alone, at each corner, in a chip that drives only the block's
clock pins at the level's periods, and fails on any minimum period violation, on a report with no minimum period
check at all, and on a library name that is not the level's. ``make handoff-check-period-negative`` runs the base's
views in a chip at the grade's periods and must see each of the six fail on ``clk_core``, 7.0 ns against 6.5 ns.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints place the scan ports of both levels and the crossbar ports of the partition against the mean
clock arrival at the level's registers, which the sign-off's SDC helper finds on the routed layout. The chip's timing
session has no such helper, so the hand-off carries constraints that need none. For each level, mode and corner,
``make handoff`` reads the committed file in a timing session with the hand-off netlist and that corner's SPEF, notes
the register that the helper picks, and writes ``LEVEL_MODE_CORNER.sdc`` (``kuskokwim_xbar_func_slow.sdc`` and so on).
The helper's source line is gone, the clocks are propagated without the flow's ``::clock_tree_built``, and each
clock's port delays count from the clock pin of that register. The functional file of the top at the slow corner
holds, for example (runs/15)::

    # Register nearest the mean clk_core arrival, 2.876 ns
    set core [list -clock clk_core -reference_pin [get_pins {u_pair0/u_bp_rx_read.word_data[9]$_DFF_P_/CLK}]]
    set inputs [get_ports {scan_en scan_in*}]
    set outputs [get_ports scan_out*]
    set_input_delay {*}$core -max 1.0 $inputs

All other lines are the committed file's. The header names the script, the source file and the commit. The PHY and
APB delays count from ``bpN_clk``, ``cabN_clk`` and ``pclk`` and need no helper in any file.

The chip times each corner with that corner's file, as the sign-off does, one corner a session. The helper picks the
register nearest the mean at every corner of its session, but no register stays at the mean at slow and fast alike, so
a session of all three corners would move the port paths' slack, and each corner has its own file. The top's files can
name registers inside a partition, so they read with the hand-off netlist, which holds the partitions, and not with
the partitions' Liberty views.

Where the chip takes the block through its Liberty views, each such delay becomes a number for each corner: the budget
plus the mean arrival of its clock, counted from the clock edge at the block pin. For example the chip must bring
``scan_in`` to the block pins no later than 1.0 + 2.876 = 3.876 ns after the ``clk_core`` edge at the pin in the
functional mode at the slow corner. The mean arrivals, from ``make handoff`` on the layouts of runs/15 (ns):

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 16 18

   * - Level
     - Mode
     - Clock
     - Slow
     - Typical
     - Fast
   * - ``kuskokwim_xbar``
     - func
     - ``clk_core``
     - 2.876
     - 1.853
     - 1.274
   * - ``kuskokwim_xbar``
     - shift
     - ``clk_core``
     - 2.545
     - 1.635
     - 1.126
   * - ``port_pair``
     - func
     - ``clk_core``, ``clk_bp``, ``clk_cab``
     - 1.252, 1.200, 1.134
     - 0.841, 0.785, 0.711
     - 0.600, 0.552, 0.473
   * - ``port_pair``
     - shift
     - ``clk_core``
     - 1.208
     - 0.793
     - 0.555

The top's means are over every ``clk_core`` register of the netlist, the partitions' included. The top's sign-off
reads the partitions as Liberty views and so averages over the top's own registers only (2.78 ns at the slow corner in
runs/15). The partition's means equal its sign-off's, since both sessions read the same netlist and SPEF.

``make handoff-check`` reads each hand-off file where the helper cannot be found: in a mount namespace with empty
folders over the sign-off's folder and the committed constraints, with nothing in the environment but PATH and the
session's own settings. It fails if the file sources anything or defines the helper's procedures. It then times each
level and mode at the slow and fast corners with the hand-off file and, in a second session with the same netlist and
SPEF, with the committed file and the helper, as flat timing does. The worst setup and hold slack of the level and of
the paths from its inputs and to its outputs must agree within 5 ps. On the layouts of runs/15 all 48 figures agreed
exactly, for example the partition's functional mode at +0.010 ns setup at the slow corner and +0.062 ns hold at the
fast corner, and the top's shift mode at +0.062 ns hold at the fast corner. These sessions read the kit's Liberty
files, as the sign-off does, and the partition's setup equals the sign-off's. ``make handoff-check-negative`` sees the
check fail on a hand-off file that still sources the helper.

Weak points and open items
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Figure
     - Run
   * - Skew at core to link register pairs, the sign-off's extraction
     - 0.480 to 0.512 ns against 0.6 ns, 0.088 ns left in ``u_pair3``
     - runs/15, ``make check-clocks``
   * - Skew within ``clk_core``, the sign-off's extraction
     - 0.49 ns against 0.6 ns
     - runs/15, ``make check-clocks``
   * - The same skews with the fill's parasitics, the layout tool's extraction
     - base crossing skew 0.449 to 0.473 ns; grade crossing skew 0.502 to 0.545 ns and skew within ``clk_core``
       0.473 ns, against 0.6 ns
     - runs/15, ``make check-fill-timing`` (the base's in the working build with the sign-off run's DEFs)
   * - Flat setup with the fill's parasitics
     - base +0.105 ns against +0.247 ns in the sign-off's extraction; grade +0.127 ns against +0.324 ns
     - runs/15, ``make check-fill-timing`` (the base's in the working build with the sign-off run's DEFs)
   * - Flat setup from the APB inputs, within the 9.0 ns budget
     - +0.522 ns on the base (``paddr[7]`` to ``prdata[7]``) and +0.318 ns on revision 2 (``paddr[7]`` to
       ``prdata[0]``, through the spare xor2)
     - runs/17, ``make check-flat-timing`` of the base and of revision 2
   * - Cut-through latency for a cable output whose refresh slot meets a packet's first word
     - 9 backplane cycles, the limit
     - runs/15, sign-off bench
   * - Setup and hold slack of the partition
     - +0.010 ns setup (``cab_dst_valid`` to a staging clock gate, slow corner), +0.056 ns hold (removal of ``rst_n``
       at a reset synchronizer in the shift mode; +0.062 ns on data paths, fast corner)
     - runs/15, sign-off of ``port_pair``
   * - Hold slack across both levels, flat, worst of modes and corners
     - +0.062 ns
     - runs/15, ``make check-flat-timing``
   * - SRAM side channels in each partition
     - 115 and 111 nets cross the SRAM row, on up to 70 of the 93 vertical tracks of Metal2 and 77 of Metal4 in a
       channel (*SRAM side channels* below)
     - runs/09, ``make side-channels``, layouts of release 1.1.1
   * - Top global-route congestion in the north region
     - no overflow after the global route; the tightest gcell area, at x 1,843 um and y 1,282 um, at 89% of what
       detailed routing can fill
     - runs/15, the top's global route
   * - Partition Metal2 density
     - 36.4% against the kit's 35% minimum
     - runs/15, ``make density``
   * - TopMetal2 density
     - 0% against the kit's 25%, left to the chip (TM2.c, not judged by the block's checks)
     - runs/15, ``make density``
   * - Whole-block LVS, flat
     - not run; the top's LVS takes each partition as a black box
     - none
   * - Static drop with half the chip's feed points
     - partition VDD 0.166%, top 0.146% and 0.250%, under 0.4% per rail summed
     - runs/09, ``make ir-sparse-feed``, layouts of release 1.1.1

SRAM side channels
~~~~~~~~~~~~~~~~~~

The only vertical routes past a partition's SRAM row are its two side channels, 44.6 um wide beside the SRAM halos.
The west channel carries the backplane side: the staging writes of ``u_bp_tx_port`` from the destination pins and the
crossbar, the backplane ``u_bp_rx_read`` source and request signals going north, the backplane ``u_bp_rx_link`` marks
and events, and some nets of the cable ``u_cab_rx_link``. The east channel carries mostly the cable ``u_cab_tx_port``
and ``u_cab_rx_link``, with the cable destination data from the pins. Clocks, reset and a few scan links cross too,
and no spare cell net. The placer holds cells in the channels to 30% density, and those cells take Metal2 for their
pins.

``make side-channels`` counted the nets and tracks on the layouts of release 1.1.1 (runs/09). It is not part of
``make signoff``, and the counts on the layouts of release 1.4 have not been measured. On those of release 1.1.1, 115
nets crossed the row in the west channel (41 of them staging writes of ``u_bp_tx_port``) and 111 in the east one (75
of ``u_cab_tx_port``). Of the 93 vertical tracks of each channel, Metal2 used up to 70 and Metal4 up to 77 over the
row, which left 16 to 25 tracks of each layer in each channel. A fix that adds a few nets across the row can therefore
route, and one that adds tens of nets there cannot. Every cluster of spare cells stands at least 30 um from the row,
and the hand-off's spare list gives each spare's place, so a fix can take spares from its own side of the row.

Revision 2
----------

Revision 2 of the top changes what software sees of the APB slave and nothing else (specification, Revision 2). A
write to a read-only register (ID, STATUS or a counter) ends with ``pslverr`` 0 and no effect, where revision 1 ended
it with ``pslverr`` 1, so a driver can restore a port's 32 bytes in one burst of eight writes. A counter write while
the core domain is in reset still fails, as a counter read does, and writes to unmapped addresses still fail. ID reads
0x4B58_0802, so software can tell the revisions apart by reading it.

Revision 2 is a metal-only change of the routed top of release 1.5. It ties two gate inputs to a spare tie-low net and
puts one spare ``sg13g2_xor2_1`` of the top's clusters (``spare_13_xor2_0``, 94 um away) at the data pin of
``u_apb_regs.prdata[1]``. It routes six nets again on Metal2 to Metal5 and draws the fill of Metal1 to Metal5 again.
No cell moves, and no shape below Metal1 changes, so the chip needs new masks only for Metal2 to Metal5 and Via1 to
Via4, whose fill it must take from the revision's GDS (the mask report in the hand-off lists each layer's changed
shapes). TopMetal1 and TopMetal2 are as they were. The pins, the pin order and the LEF abstract are those of release
1.6, and the partition, its GDS and all its views are the release's.

The top's Liberty views are the release's too. The change lengthens the paths from the APB inputs to ``prdata[0]``
and ``prdata[1]``, which pass the spare xor2. The worst APB input path of revision 2 in flat timing at the slow corner
is ``paddr[7]`` to ``prdata[0]``, +0.318 ns, against the base's ``paddr[7]`` to ``prdata[7]``, +0.522 ns (runs/17,
``make check-flat-timing``), so the base's views are 0.204 ns optimistic for revision 2 there. The views were not
compared with revision 2 pin by pin, so a chip that times revision 2 through them should hold the APB inputs to their
9.0 ns budget (*Port budgets*), which the revision meets.
``make handoff-rev2`` builds the revision's GDS, netlist, SPEF and constraints, its spare list with the used spare
marked, the ECO's change list and the mask report, in build/handoff/kuskokwim_xbar_rev2.

The 6.5 ns grade
----------------

The block also comes as a 6.5 ns grade (specification, The 6.5 ns grade): the function of revision 2 with
``clk_core`` at 6.5 ns, built and signed off as its own levels, ``port_pair_6p5`` and ``kuskokwim_xbar_6p5``. The
grade is a drop-in for the base. Its outline (3,280 x 1,640 um), its pins, their shapes and their order along each
edge equal the base's, which ``make handoff-check-6p5`` compares in the two LEF abstracts to the database unit. The
module names inside (``kuskokwim_xbar``, ``port_pair``) are the base's too, so a chip netlist takes either grade
without a change.

Clocks and PHY timing
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock or interface
     - Base (ns)
     - 6.5 ns grade (ns)
   * - ``clk_core``
     - 7.0
     - 6.5
   * - ``clk_bp``, ``bpN_clk``
     - 14.0
     - 13.0
   * - ``clk_cab``, ``cabN_clk``
     - 28.0
     - 26.0
   * - ``pclk``, scan shift
     - 20.0, 40.0
     - 20.0, 40.0
   * - ``bpN_rx_*``, ``bpN_tx_*`` against ``bpN_clk`` at its pin
     - 9.1 each way, 4.9 left inside
     - 9.1 each way, 3.9 left inside
   * - ``cabN_rx_*``, ``cabN_tx_*`` against ``cabN_clk`` at its pin
     - 12.6 each way, 15.4 left inside
     - 12.6 each way, 13.4 left inside
   * - APB against ``pclk`` at its pin
     - 9.0
     - 9.0

The PHY budgets are the base's in nanoseconds, not scaled with the period. The chip's wiring between the PHYs'
retiming flops and the block pins must therefore meet the same 9.1 and 12.6 ns as for the base, and the PHYs take
their forwarded clocks at the grade's periods. The one-cycle bounds between ``pclk`` and ``clk_core`` and on the
resets are 6.5 ns.

Timeout and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The timeout counts core cycles, so the same setting is 7.1% shorter in time on the grade: the default of 4096
cycles is 26.6 us instead of 28.7 us. Software that wants the base's time must program 4411 cycles. The stop and go
marks count words, and the link round trip counts link cycles, so the marks need no change.

Power
~~~~~

At the testbench's workload, with every port loaded, the sign-off gives 18.63 mW for a grade partition against 17.40
mW for the base's, 7.1% more, about what the 7.7% faster clock adds. The whole grade block draws 83.70 mW against
76.00 mW, 10.1% more, because the grade's top, with its repeated trunks, takes 9.18 mW of its own against 6.39 mW and
has 16% more cell area (288,152 against 248,941 um2, runs/15). The static drop is 0.114% in the partition and 0.574%
in the top, against 0.110% and 0.249% in the base and the shares of 2.0% and 1.0%. The top's worst point is at a trunk
repeater near its west end (x 110 um, y 1,199 um).

Telling the grades apart
~~~~~~~~~~~~~~~~~~~~~~~~

ID reads 0x4B58_0802 on the grade, as on revision 2 of the base. Nothing that software can read tells the grades
apart, so the chip must record which grade it carries, for example in its own ID register, and a driver that
programs timeouts in time must know the core period from there. Of the hand-off files, the Liberty views tell the
grades apart (*Views* below).

Views
~~~~~

``make handoff`` writes the grade's views beside the base's, under build/handoff/kuskokwim_xbar_6p5 and
build/handoff/port_pair_6p5, with the same kinds of file as the base's (*Hand-off views*) and the grade's crossing
report, its per-bit CSV and its pin order. A chip that takes the grade must take all of the grade's views together:
GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode and corner. The cell and pin names are the
same in both grades, so a timing session must never read both grades' views. The Liberty views say which grade they
are: the library names carry the level (``kuskokwim_xbar_6p5_slow`` against ``kuskokwim_xbar_slow``), and the clock
pins carry the grade's minimum periods (*Minimum periods*). A chip timed at 6.5 ns with the base's views fails the
minimum period check on ``clk_core`` by 0.5 ns at every corner, and on the partition's ``clk_bp`` and ``clk_cab`` by
1.0 and 2.0 ns. The grade's views pass at 6.5 ns and also at the base's 7.0 ns, where the grade stands in for the base.

``make handoff-check-6p5`` reads the grade's SDC alone in each mode, compares its slacks with flat timing under the
committed constraints, compares the grade's LEF with the base's, and runs the minimum period check on the grade's
views at the grade's periods and at the base's.
