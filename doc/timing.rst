Timing constraints
==================

Each level is constrained in two modes, functional (``func``) and scan shift (``shift``), by the files
``constraints/port_pair_func.sdc``, ``port_pair_shift.sdc``, ``kuskokwim_xbar_func.sdc`` and
``kuskokwim_xbar_shift.sdc``. The layout flow reads the functional file, and sign-off reads both on the flat layout.
Before the clock tree the clocks are ideal and port delays count from the clock edge. After it the flow sets
``::clock_tree_built`` and reads the file again, so that the clocks propagate and the port delays follow the tree.

Libraries and corners
---------------------

Every step times the design with the kit's standard-cell Liberty files, revision 0.1.4, and the kit's SRAM views.
Sign-off names the kit's files in a ``[[corner]]`` entry for each corner, since by default it would read the flow
platform's copies of the standard cells, which are of revision 0.1.3.

.. list-table::
   :header-rows: 1

   * - Step
     - Corners
   * - Synthesis
     - slow (1.08 V, 125 C)
   * - Layout, placement
     - slow
   * - Layout, clock tree to final, and each timing view in a session of its own
     - slow and fast (1.32 V, -40 C; the SRAM's fast view is at -55 C)
   * - Project's checks and hand-off views
     - slow and fast, the hand-off views at typical (1.20 V, 25 C) too
   * - Sign-off
     - slow, typical and fast

On the layouts of release 1.1.1 (runs/10), which have changed since, the older revision gave the partition 0.060 ns
more setup slack and 0.018 ns more hold slack than the one that the block is built with, and the top 0.060 and 0.020
ns more.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Level
     - Defined on
   * - ``clk_core``
     - 7.0
     - both
     - port ``clk_core``
   * - ``clk_bp``
     - 14.0
     - top
     - divide-by-2 of ``clk_core``, at its clock mux output in ``clock_gen``
   * - ``clk_cab``
     - 28.0
     - top
     - divide-by-4 of ``clk_core``, at its clock mux output in ``clock_gen``
   * - ``clk_bp``, ``clk_cab``
     - 14.0, 28.0
     - partition
     - ports ``clk_bp`` and ``clk_cab``
   * - ``bp0_clk`` to ``bp3_clk``
     - 14.0
     - top
     - output ports, generated from ``clk_bp``
   * - ``cab0_clk`` to ``cab3_clk``
     - 28.0
     - top
     - output ports, generated from ``clk_cab``
   * - ``pclk``
     - 20.0
     - top
     - port ``pclk``

At the top the divided clocks are created one gate after their divider flops, at the outputs of the test clock muxes,
because a clock created on a divider flop's own output stops the clock tree builder. In ``func`` ``scan_mode`` is held
low, so each mux passes only its functional input. OpenSTA then traces each divided clock from the ``clk_core`` pin
through its divider's clock-to-output, and ``pclk`` alone reaches the APB registers.

A partition receives the three related clocks on its own pins. The top aligns their rising edges and builds the three
trees to the same latency at those pins, so the partition defines each on its pin with its first rising edge at zero.
This gives OpenSTA the same edge pairs as the top's generated clocks. ``related_clocks`` in the partition's limits
tells the crossing check that these three keep a fixed phase. The top needs no such entry, since its generated clocks
belong to their master.

In ``shift`` every register runs on ``clk_core`` at 40.0 ns. At the top ``scan_mode`` makes each clock mux pass
``clk_core``, and the forwarded clock outputs become generated clocks of ``clk_core``. The partition's three clock pins
then carry the same clock, so the partition defines one clock, ``clk_core``, on all three.

Uncertainty is 0.2 ns for setup and 0.05 ns for hold on every clock. Cells and nets are derated by 5% early and late.
Every input is driven by ``sg13g2_buf_4`` and every output is loaded with 20 fF.

Related clocks
--------------

``clk_core``, ``clk_bp`` and ``clk_cab`` are timed together with no exception between them. OpenSTA takes the closest
pair of edges, so every crossing gets one core cycle for setup, and hold is checked on the common rising edge:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Setup edges (ns)
     - Hold edges (ns)
   * - ``clk_core``
     - ``clk_bp``
     - 7 to 14
     - 0 to 0
   * - ``clk_bp``
     - ``clk_core``
     - 0 to 7
     - 0 to 0
   * - ``clk_core``
     - ``clk_cab``
     - 21 to 28
     - 0 to 0
   * - ``clk_cab``
     - ``clk_core``
     - 0 to 7
     - 0 to 0

No path runs between ``clk_bp`` and ``clk_cab``.

A crossing that acts only on every second or fourth core edge could take a multicycle path, but we give none. Each would
need its own proof, and every crossing in the design is built to meet one core cycle.

Skew with on-chip variation
---------------------------

The divided clocks leave ``clk_core`` inside ``clock_gen``, so at a register pair that crosses between ``clk_core``
and a divided clock almost all of both clock paths is unshared. The 5% derates then add 5% of both latencies to the
skew, taken as late arrival at one register less early arrival at the other. With the insertion target of 3.5 ns at
the slow corner::

    OCV term = 0.05 x 3.5 + 0.05 x 3.5 = 0.35 ns
    skew     = nominal skew + 0.35 ns <= 0.6 ns

Nominal skew at crossing pairs is therefore held to 0.2 ns (kuskokwim-xbar specification, section Clock tree and skew
budget). Within a level, timing takes this skew from the propagated clocks. Where a path leaves one level and ends in
another, each level is timed alone against its own registers, so the core-cycle budget below sets 0.6 ns aside for it.

The 3.5 ns is not a target that the flow chooses. The top pads every branch of its tree to the latest one, and the
latest is a branch into an outer partition. The partition's trees run from the clock pins on the north edge round the
SRAM row to the south half. They are built from buffers alone, with the strongest at the root and no limit on the
distance between their cells, because weak cells strung along those long wires slow down under the metal fill by more
than the short padding chains of the other two trees, and the crossing skew then grows. The partition's ``clk_core``
tree has six levels and about 1.1 ns of latency. The top's trunks have a repeater every 1,000 um at most, since on
Metal5 a stage costs about 0.12 ns of buffer delay for little wire delay. On the release layouts (runs/15) the latest
branch before padding is at 2.70 ns in the top's clock tree log, and the insertion delay at the slow corner is 3.06 to
3.21 ns, which makes the OCV term about 0.32 ns.

The top pads each branch into a partition to the mean latency of the partition's registers behind that pin. The
partition's timing view gives only the shortest and longest clock tree paths, so the partition's flow writes, beside
the slow view, the difference between its registers' mean latency and the middle of those two paths for each clock
pin, and the top adds it. A branch that is early by less than one padding buffer's delay gets one buffer of the size
that brings it nearest to the target.

The project's own timing checks (flat timing, the clock runs and the item 8 report) take each corner's parasitics
as the sign-off does. Each level is extracted once with the kit's rules at their nominal values, and the slow and
fast SPEF are that extraction with 1.12 and 0.88 times its capacitance unit, which are the units of the sign-off's
own SPEF at those corners. Resistance is the same at both corners, as in the sign-off's files. Each session loads one
corner's libraries and parasitics alone.

The item 8 report, doc/generated/crossing_report.rst, comes from the two clock runs of ``make checks``, one at the
slow and one at the fast corner. It lists every register pair among the three related clocks, grouped by launch and
capture register bus, with the edge pairs, the exception and its reason, and for each group the worst skew and the
least setup and hold slack at the slow corner, and the least hold slack at the fast corner, where the sign-off judges
hold. The skew figures and the specification's insertion and skew targets are taken from the slow run.

Port budgets at the top
-----------------------

The specification's budgets count against the clock at the block pin. For the PHYs that is the forwarded clock, a
generated clock on its own output port, so its propagated latency is part of both the launch and the capture time. For
APB it is ``pclk`` at its port. These ports take ``-clock`` alone, with no reference pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input min, max (ns)
     - Output min, max (ns)
     - Basis
   * - ``bpN_rx_*``, ``bpN_tx_*``
     - func
     - ``bpN_clk`` at its pin
     - 0.0, 9.1
     - 0.0, 9.1
     - valid 9.1 ns after the edge, required 9.1 ns before the next
   * - ``cabN_rx_*``, ``cabN_tx_*``
     - func
     - ``cabN_clk`` at its pin
     - 0.0, 12.6
     - 0.0, 12.6
     - 12.6 ns each way
   * - APB
     - func
     - ``pclk`` at its pin
     - 0.0, 9.0
     - 0.0, 9.0
     - 9.0 ns each way
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - ``clk_core``, mean arrival
     - 0.0, 1.0
     - 0.0, 1.0
     - 1.0 ns outside, the rest for the scan-enable tree
   * - every data port
     - shift
     - ``clk_core``, mean arrival
     - 0.0, 20.0
     - 0.0, 20.0
     - half the shift cycle for the tester

``scan_en`` is left free in ``func``, so that the layout flow, which reads only the functional file, times and repairs
the shift paths too. Its budget and those of the scan ports are our own, since the specification gives none. The tester holds scan
enable for many core cycles around a capture, so 1.0 ns outside the top leaves most of the cycle to the scan-enable
tree, which spans the die. In
``shift`` both resets are timed as ordinary inputs, since they reach every flop directly.

Port budgets of a partition
---------------------------

A partition's ports count from the mean clock arrival at its own registers (``at_mean_arrival``). The top builds its
own registers, the partitions' registers and the forwarded clock outputs to one insertion target, so that mean arrival
stands for the edge at the top's registers and at the forwarded clock pins.

A core cycle first loses 0.2 ns of uncertainty, 0.3 ns of scan flop setup and 0.6 ns of skew with OCV between
partitions. The remaining 5.9 ns is shared as in the specification's core-cycle budget, and each port delay is what
lies outside the partition:

.. list-table::
   :header-rows: 1

   * - Ports
     - Path
     - Partition share (ns)
     - Port delay (ns)
   * - ``PORT_src_*``, ``PORT_req_*``, ``PORT_dst_credit``, ``PORT_event``
     - from a register to the top, then 3.4 in the top and 1.7 into the destination, or 5.1 in the top
     - 0.8
     - output 7.0 - 0.2 - 0.8 = 6.0
   * - ``PORT_dst_valid``, ``PORT_dst_data``, ``PORT_dst_flag``, ``PORT_dst_abort``
     - 0.8 out of the source and 3.4 in the top, then into logic before a register
     - 1.7
     - input 0.8 + 3.4 + 0.6 = 4.8
   * - ``PORT_ready``
     - 3.4 in the top, then into the source's pop
     - 2.5
     - input 3.4 + 0.6 = 4.0
   * - ``PORT_cfg_*``
     - from the top's core registers, a full cycle less the top's 3.4
     - 2.5
     - input 3.4 + 0.6 = 4.0
   * - ``bp_rx_*``, ``bp_tx_*``
     - the block's 9.1 plus 0.4 for the top's south strip
     - 14.0 - 9.5 = 4.5
     - 9.5 each way
   * - ``cab_rx_*``, ``cab_tx_*``
     - the block's 12.6 plus 0.4 for the top's south strip
     - 28.0 - 13.0 = 15.0
     - 13.0 each way
   * - ``scan_en``
     - the top's 1.0 plus 2.0 for its scan-enable tree across the die
     - 7.0 - 3.0 = 4.0
     - input 3.0, func
   * - ``scan_in``, ``scan_out``
     - the top's 1.0 plus 1.0 for its wiring to the partition
     - 7.0 - 2.0 = 5.0
     - 2.0 each way, func
   * - every data port
     - the tester's 20.0 plus 2.0 for the top's wiring
     - 40.0 - 22.0 = 18.0
     - 22.0 each way, shift

Scan enable gets 3.0 ns because 2.0 ns was too little on the layouts of release 1.1 (runs/09). The top's scan-enable
tree to the farthest partition took about 1.1 ns at the slow corner there, over its 1.0 ns, and the partition's own
tree, with a 5.0 ns share, was built of single-drive buffers that the metal fill slowed by another 0.16 ns, so flat
setup with the fill failed on these paths. With 3.0 ns the partition builds that tree faster, and the top has room for
its own.

The output delay of 6.0 ns holds both uses of a registered output: 3.4 + 1.7 + 0.3 + 0.6 for the source stream and
5.1 + 0.3 + 0.6 for the request. Minimum input and output delays are 0.0, which assumes that the far register's
clock-to-output and wire cover the hold side of the skew. Flat timing across the hierarchy checks that.

The south strip between the block edge and a partition holds the top's port buffer and about 20 um of wire. The buffer
takes about 0.15 ns at the slow corner with the 20 fF load, so the 0.4 ns also covers its wire and input slew.
Sign-off holds each partition to these figures through the ``[[timing.port]]`` entries of its configuration.

Exceptions
----------

There is no false path or multicycle path inside a clock, and no clock group. Every bound is 7.0 ns, the longest that
the specification allows for a crossing or an asynchronous input.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Level and mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_mode``
     - both, func
     - Selects the functional clocks and the synchronized resets.
   * - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - both, shift
     - Every clock mux passes ``clk_core``, the resets bypass their synchronizers, every flop shifts and every clock
       gate is open.
   * - ``set_max_delay 7.0 -ignore_clock_latency`` and ``set_false_path -hold``, ``pclk`` to ``clk_core``
     - top, func
     - Marks, timeouts and the snapshot select are held on ``pclk`` and taken into the core domain under a request
       toggle that passes a two-flop synchronizer. ``pclk`` is asynchronous, so the data path gets a bound of one
       core cycle instead of a clock edge pair.
   * - ``set_max_delay 7.0 -ignore_clock_latency`` and ``set_false_path -hold``, ``clk_core`` to ``pclk``
     - top, func
     - The acknowledge toggles return through two-flop synchronizers, and the snapshot value is held until the APB
       side takes it under its synchronized acknowledge.
   * - ``set_max_delay 7.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - top, func
     - Both resets enter only reset synchronizers, here and in the partitions, so only their spread is bounded.
   * - ``set_max_delay 7.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n``
     - partition, func
     - ``rst_n`` enters only the partition's three reset synchronizers.
   * - ``clk_bp`` and ``clk_cab`` created on the clock mux outputs
     - top, func
     - A clock created on the divider flop's own output stops the clock tree builder.

The 6.5 ns grade
----------------

The grade's levels are constrained by ``constraints/port_pair_6p5_func.sdc`` and
``constraints/kuskokwim_xbar_6p5_func.sdc`` with their shift files. They have the base's clocks, ports and
exceptions, and compute every figure that follows the core clock from one period variable of 6.5 ns: the clocks
(6.5, 13.0 and 26.0 ns), the partition's crossbar port delays and the one-cycle bounds of the exceptions. ``pclk``,
the shift clock, uncertainty, derates, drivers and loads are the base's.

The PHY, APB and scan budgets stay in nanoseconds, since the wires and flops outside the block do not get faster
with the clock (kuskokwim-xbar specification, section The 6.5 ns grade). At the top they are 9.1, 12.6 and 9.0 ns
as in the base table above, and in the partition 9.5 and 13.0 ns with the 0.4 ns of the south strip.

Port budgets of a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base set 0.6 ns of skew aside in its input port delays. The grade's shares are taken from flat timing of the base
layouts instead, where the skew between partitions is part of the measured path. Each share includes the capture
flop's setup, so the port delay is the period less the uncertainty and the share, and the top's part with the
skew between partitions is what the port delay leaves:

.. list-table::
   :header-rows: 1

   * - Ports
     - Partition share (ns)
     - Port delay (ns)
     - Base port delay (ns)
   * - ``PORT_src_*``, ``PORT_req_*``, ``PORT_dst_credit``, ``PORT_event``
     - 0.8
     - output 6.5 - 0.2 - 0.8 = 5.5
     - 6.0
   * - ``PORT_dst_valid``, ``PORT_dst_data``, ``PORT_dst_flag``, ``PORT_dst_abort``
     - 1.8
     - input 6.5 - 0.2 - 1.8 = 4.5
     - 4.8
   * - ``PORT_ready``, ``PORT_cfg_*``
     - 2.5
     - input 6.5 - 0.2 - 2.5 = 3.8
     - 4.0

A crossbar path then has 4.5 ns from the source's clock edge to the destination's pin, of which the source's
register takes 0.8 ns, so the top gets 3.7 ns with the skew. A request has 5.5 ns after the source's 0.8 ns, and
``ready`` and the configuration 3.8 ns.

Flat timing of the base layouts of release 1.1.2 (``make check-path-classes``, slow corner, the base's and then the
grade's constraints, runs/13) gives the figures behind these shares. Those layouts have changed since, and the path
classes have not been split again on the base layouts of release 1.4. Clock figures are arrivals after the edge, and
skew is launch arrival less capture arrival less the credit for the common clock path.

.. list-table::
   :header-rows: 1

   * - Path
     - Partition part, with setup where it captures (ns)
     - Top with skew (ns)
     - Budget of the top (ns)
     - Slack at 7.0, 6.5 (ns)
   * - crossbar
     - source 0.821, destination 0.905 + 0.352
     - 3.885 + 0.180 = 4.065
     - 3.7
     - +0.658, +0.158
   * - ``ready``
     - 2.064 + 0.333
     - 3.424 + 0.208 = 3.632
     - 3.8
     - +0.771, +0.271
   * - request to grant
     - 0.659
     - 5.001 + 0.326 + 0.336 = 5.663
     - 5.5
     - +0.478, -0.022
   * - configuration
     - 1.136 + 0.339
     - 1.091 + 0.184 = 1.275
     - 3.8
     - +4.049, +3.549

The partition shares hold on those layouts, except the source's 0.8 ns, which the crossbar path takes with 0.021 ns
more. The top's parts of the crossbar and request paths do not fit their budgets there. The crossbar path keeps its
slack only because the destination uses 1.257 of its 1.8 ns, and the request path misses at 6.5 ns. These two are the
paths that the grade's layout must shorten in the top.

On the first grade layout (release 1.3, runs/13) the same runs gave, at the slow corner: crossbar source 0.707, top
3.860 with 0.252 of skew, destination 0.865 + 0.342, slack +0.274 ns; request source 0.646, top 4.418 + 0.376 + 0.329,
slack +0.531 ns; ``ready`` +0.613 ns. The top's part of the crossbar path was 0.412 ns over its 3.7 ns, and the
destination's unused share covered it. With the repeated trunks of the next section, on the grade layout of runs/14,
which was built from the RTL before the repairs of release 1.4, they gave:

.. list-table::
   :header-rows: 1

   * - Path
     - Partition part, with setup where it captures (ns)
     - Top with skew (ns)
     - Budget of the top (ns)
     - Slack at 6.5 (ns)
   * - crossbar
     - source 0.528, destination 0.881 + 0.211
     - 1.920 + 0.729 = 2.649
     - 3.7
     - +2.030
   * - ``ready``
     - 0.562 and 1.593 + 0.344
     - 2.417 + 0.082 = 2.499
     - 3.8
     - +1.303
   * - request to grant
     - 0.524
     - 4.534 + 0.337 + 0.372 = 5.243
     - 5.5
     - +0.533
   * - configuration
     - 0.899 + 0.348
     - 1.294 + 0.268 = 1.562
     - 3.8
     - +3.491

The worst crossbar path there ends at the clock gate of a staging entry in the destination, whose clock arrives
earlier than the entry's registers, hence the larger skew. Every class keeps the partitions' shares, so each level's
sign-off bounds the whole path. The request path is mostly the allocator's own logic, about 3 ns of gates after the
trunk.

``make signoff`` does not split the classes (``make check-path-classes`` is not among the grade's own checks), but its
flat timing of the grade names each class's worst path. On the grade's layouts of release 1.4 (runs/15) the worst
setup slack at the slow corner is +1.789 ns for the crossbar, +0.399 ns for request to grant and +1.393 ns for
``ready``, and the least hold slack of the three classes at the fast corner is +0.383 ns.

Repeated trunks of the grade's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each source stream and request leaves its partition's north edge and runs to the slices of all four partitions, up
to about 2,500 um away, and the grant, ``ready`` and snapshot nets cross the top as far. In the first grade layout the
repairs had buffered these nets on the placement's wire estimate, with single-drive buffers strung along them (two
``sg13g2_buf_1`` took 2.64 ns of the worst crossbar path). The grade's global route stage now takes those buffers
off and puts in repeaters sized and spaced from the wire's and the cells' own figures at the slow corner.

Resistance per um comes from the extraction rules, and capacitance per um from the platform's values for each layer,
times 1.12, the sign-off's scaling at the slow corner. TopMetal1 has no platform value, so its capacitance is the
rules' figure for a wire with no neighbour. A cell's drive resistance R is the slope of its delay over its load in the
kit's slow Liberty (at 0.1 ns input slew, from about a tenth to a third of its load limit), t0 its delay at 1 fF, and
C its input capacitance:

.. list-table::
   :header-rows: 1

   * - Cell
     - R (kohm)
     - C (fF)
     - t0 (ns)
   * - ``sg13g2_buf_1``
     - 4.03
     - 2.29
     - 0.116
   * - ``sg13g2_buf_2``
     - 2.02
     - 2.65
     - 0.130
   * - ``sg13g2_buf_4``
     - 1.01
     - 3.79
     - 0.144
   * - ``sg13g2_buf_8``
     - 0.508
     - 8.67
     - 0.131
   * - ``sg13g2_buf_16``
     - 0.253
     - 17.28
     - 0.131

A stage of a repeater and L um of wire with r and c per um takes t0 + R (c L + C) + r L (c L / 2 + C). Its delay per
um is least at the spacing L = sqrt(2 (t0 + R C) / (r c)), and the best size, in units of ``sg13g2_buf_1`` (R1, C1),
is h = sqrt(R1 c / (r C1)):

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - r (ohm/um)
     - c at slow (fF/um)
     - Best size h
     - Spacing for ``buf_16`` (um)
     - Delay per mm at that spacing (ns)
   * - Metal2
     - north-south
     - 0.44
     - 0.189
     - 27
     - 1,800
     - 0.21
   * - Metal3
     - east-west
     - 0.44
     - 0.205
     - 29
     - 1,730
     - 0.22
   * - Metal4
     - north-south
     - 0.44
     - 0.186
     - 27
     - 1,820
     - 0.20
   * - Metal5
     - east-west
     - 0.44
     - 0.096
     - 20
     - 2,530
     - 0.14
   * - TopMetal1
     - north-south
     - 0.011
     - 0.095
     - 123
     - 16,000
     - 0.04

Every layer asks for more drive than the kit's largest buffer, so the repeaters are ``sg13g2_buf_16``. The trunks run
east to west, where the router has Metal3 and Metal5, and the spacing is set to 1,700 um, about that of Metal3, so
that it holds on either. A source stream then needs one repeater at its partition, and one more only towards slices
farther than 1,700 um: ``sg13g2_buf_16`` driving 1,700 um and eight gates takes about 0.27 ns on Metal5 and 0.39 ns
on Metal3. TopMetal1 would carry a long wire almost for free, but it runs north to south and carries the top's
supply straps, and TopMetal2 belongs to the chip.

A repeater pays only where the driver's own resistance on the wire costs more than the repeater does, which is at
(t0 + R_driver C) / (R_driver c), about 200 um of Metal3 behind a single-drive gate, 360 um behind a double-drive
one and 680 um behind a quadruple-drive one. So a net is repeated where its driver and loads span more than 200 um
times the driver's drive strength, and a partition's outputs count at the drive of their port buffers
(``sg13g2_buf_2``). The first repeater stands at the driver: ``sg13g2_buf_16`` behind a partition's output, whose 17
fF costs its port buffer about 0.04 ns, and ``sg13g2_buf_8`` behind a gate of the top, half that input load for a
little more delay. Loads farther than a spacing get the next repeater one spacing on. Where a net has more loads than
Liberty's fanout limit of 8, loads within 200 um of each other share an ``sg13g2_buf_4`` at their middle, whose own
resistance adds under 0.05 ns over that length.

OpenROAD gives a single signal net no layer range of its own: ``set_routing_layers`` sets the whole design's, and a
non-default rule changes only widths and spacings. The global router chooses each net's layers with their resistance
in view, and on the grade's layout of runs/14 it ran 73% of the trunks' east-west wire on Metal5, so the trunks keep
the top's signal layers (Metal2 to TopMetal1). The repeaters and their nets are marked to be left alone by the later
repairs. Unmarked, the repair on the global routes sized a root down to ``sg13g2_buf_1`` and put buffers of its own
between a root and its loads.

Exceptions
~~~~~~~~~~

The exceptions are the base's. Every one-cycle bound (``pclk`` to and from ``clk_core``, and the resets) is the
period, 6.5 ns.
