Release notes
=============

Release 1.1
-----------

Release 1.1 is the same block as 1.0 with the same RTL (frozen at cd6e610) and the same constraints. The layouts, the
flow, the sign-off configurations, the project's own checks and the hand-off change. Release 1.0 stays buildable from
its own commit (tag ``v1.0``). The figures of 1.1 and their comparison with 1.0 are in the run record of the release
(runs/08).

Spare cells
~~~~~~~~~~~

Both levels now carry spare cells, so that a logic fix found after tape-out needs new metal masks only. Clusters of
inverters, a buffer, two-input NAND and NOR gates, an AOI, an OAI, an XOR, a 2:1 mux and flops with and without scan
stand on a grid that keeps every register within 200 um of each kind, with every input tied low and every output
open, in no scan chain and on no clock tree. The provision is described in the specification (sections Floorplan
and Size). ``make check-spares`` holds the routed layouts to it, and the hand-off lists every spare with its cell
and place for chip ECOs.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

Each level now carries its own fill in its database: four-site decap cells in every row gap that takes one, and
metal fill on Metal1 to TopMetal1 from rules that the flow writes from the kit's filler rules. The kit's density
rules run in both sign-off configurations, and pass at both levels except the TopMetal2 minimum, which the chip's
straps and fill must meet. That one rule stands open as a fault of the sign-off command in signoff/pending, and
``make density`` stands in for it. The sign-off's extraction does not see the fill, so ``make check-fill-timing``
measures its effect with the layout tool's extraction, with the fill and without it (integration notes, section Fill
and density).

SRAM spacing
~~~~~~~~~~~~

The two SRAMs of each partition now stand one row (3.78 um) apart. Abutted, as in 1.0, their own Metal2 and NWell
shapes at the shared edge broke rules M2.b and NW.b at 1,034 and 4 places in each partition. Each level's regular
DRC takes the SRAMs as black boxes and did not see it, and the top's DRC found it once density was on, because that
run reads the partitions' layouts whole.

Timing checks at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own flat timing, clock checks and item 8 report read each corner's parasitics as the sign-off does,
with capacitance 1.12 times nominal at the slow corner and 0.88 times at the fast one. In 1.0 they read the nominal
extraction at both corners. The item 8 report gives each row's least hold slack at the fast corner too, from a run
with that corner's libraries and parasitics alone.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDC no longer sources the sign-off's SDC helper. ``make handoff`` writes one file for each level, mode
and corner, with the port delays that the helper placed at the mean clock arrival written as plain
``-reference_pin`` forms. ``make handoff-check`` reads them where the helper cannot be found and holds their worst
setup and hold slack to flat timing with the committed constraints within 5 ps.

Closure changes
~~~~~~~~~~~~~~~

The partition's hold repair now also takes 0.25 ns of extra hold uncertainty on link to core paths, because in scan
shift the clock muxes bypass the dividers and the link clocks reach the partition pins about 0.2 ns before
``clk_core``. A first layout of 1.1 missed flat hold in the shift mode at the fast corner by 8 ps on such a path. The
partition's timing views are written without the metal fill, as the sign-off extracts it, so that the top is built
against the loads that the sign-off times.

Sign-off and open items
~~~~~~~~~~~~~~~~~~~~~~~

With density on, each level's ``drc`` check fails TM2.c, the TopMetal2 minimum, which the block cannot meet since
the chip owns that layer. It stands in signoff/pending as a fault of the sign-off command, together with the top's
``levels`` and ``lvs`` checks, which accept the partition only on a PASS of its own run. The release bars allow no
open item, so the release run's verdict is SIGNOFF FAIL at both levels on these rows alone. ``make signoff`` now
runs both levels and the checks whatever each step gives, so that one run reports everything.

With an extraction that sees the metal fill, the skew at core to link register pairs is 0.60 to 0.66 ns against the
specification's 0.6 ns (``fill_crossing_skew`` in signoff/pending). The sign-off's extraction leaves the fill out and
gives 0.53 to 0.58 ns. The fix is a lower insertion delay, which this release does not make.

Release 1.1.1
-------------

Release 1.1.1 closes the design item that 1.1 left open: with the metal fill's parasitics the skew at core to link
register pairs was 0.60 to 0.66 ns against the specification's 0.6 ns. The RTL is unchanged (cd6e610). The clock tree
settings and padding of both levels, and the partition's scan-enable budget, change. The figures and their
comparison with 1.1 are in the run record of the release (runs/09).

Lower insertion delay
~~~~~~~~~~~~~~~~~~~~~

The partition's clock trees are built from buffers alone, with the strongest at their root and no limit on the
distance between their cells. Held to 400 um apart, the tree builder had made the ``clk_core`` tree ten levels deep
with weak cells on the long wires round the SRAM row; it is now six levels deep, and its latency fell from 1.65 to
1.17 ns. The top's trunk repeaters stand up to 1,000 um apart on Metal5, where one every 400 um cost more buffer
delay than it saved in wire. The insertion delay at the slow corner fell from 3.8 to 3.2 ns, and the fill's share of
the crossing skew from 0.08 to 0.04 ns. With the fill's parasitics the crossing skew is now 0.482 to 0.514 ns, and
0.475 to 0.541 ns in the sign-off's extraction, which leaves the fill out.

Clock padding at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The top pads each branch into a partition to the mean latency of the partition's registers. The partition's flow
writes, beside its slow timing view, how far that mean lies from the middle of the view's shortest and longest clock
tree paths, and the top adds it. A branch that is early by less than one padding buffer now gets one buffer of the
size that brings it nearest. The outer partitions' ``clk_bp`` branches had stayed about 0.08 ns early.

Scan enable budget
~~~~~~~~~~~~~~~~~~

The partition's ``scan_en`` input delay is 3.0 ns where it was 2.0 ns: the top's scan-enable tree across the die takes
about 1.1 ns, over the 1.0 ns that the old budget left it, and the partition had built its own tree from
single-drive cells that the fill slowed further. With the new trees and the old budget, flat setup with the fill's
parasitics failed by 0.049 ns on these paths; it is now +0.187 ns.

Sign-off and open items
~~~~~~~~~~~~~~~~~~~~~~~

The ``tool:`` rows of 1.1 stand: TM2.c at both levels, and the top's ``lvs`` and ``levels`` checks, which accept the
partition only on a PASS of its own run. Under the release bars each level's verdict is SIGNOFF FAIL on these rows
alone. The row ``fill_crossing_skew`` has left signoff/pending, and ``make check-fill-timing`` passes.

Release 1.1.2
-------------

Release 1.1.2 is commit e0fbad0 (tag ``v1.1.2``). It is the base of every later release, and it is signed off. From
a fresh clone with an empty build folder, ``make release`` gave SIGNOFF PASS under the release bars at ``port_pair``
(30 checks) and at ``kuskokwim_xbar`` (31 checks, ``levels`` included), all ten groups of the project's own checks
passed, and ``make handoff`` and ``make handoff-check`` passed in the same clone with a clean manifest (runs/10). It
changes no layout, and the routed DEFs are those of release 1.1.1 (2c64dea), byte for byte. The RTL is unchanged
(cd6e610).

Density
~~~~~~~

The sign-off configurations no longer run the kit's density deck. Its rules are chip-wide, and it holds every layout
to TopMetal2's 25% minimum (TM2.c), but TopMetal2 belongs to the chip, so no block can meet it. Turning the deck on at
block level in release 1.1 was our setting, and the three ``tool:`` rows that it led to were wrong as written; they are
gone, and signoff/pending is empty. ``make density`` runs the same deck on each level's GDS, the top's with its
partitions merged in, as a group of ``make checks``. It fails on any marker of a layer that the block owns, prints each
layer's margin, and prints TM2.c as left to the chip without counting it as a pass. The chip must meet TM2.c with its
own TopMetal2 straps and fill over the block. The lowest margins are Metal2 in the partition (36.2% against 35%) and
Activ in the whole block (37.1% against 35%).

The release bars also leave the kit's extra DRC rules out at both levels, since each level holds over 10,000 cells,
and ``make drc-extra-rules`` runs them (runs/10).

Liberty revision
~~~~~~~~~~~~~~~~

The sign-off now reads the kit's standard-cell Liberty files (revision 0.1.4) at all three corners, the ones that the
flow, the checks and the hand-off read, where it had read the flow platform's copies of revision 0.1.3. The partition
signs off at +0.124 ns setup and +0.064 ns hold, against +0.184 and +0.081 ns on the older files, and the top at
+0.539 and +0.092 ns, against +0.599 and +0.113 ns.

Generated documents and the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks write the item 8 report and the pin order into the build folder, and only ``make doc-generated`` updates
the copies in doc/generated. ``make checks`` compares the committed copies with the built ones and fails if a row
differs. A release clone therefore stays clean, and the hand-off manifest names a clean commit. ``make drc-extra-rules``
runs both levels now.

Release 1.2
-----------

Release 1.2 adds revision 2 of the top, made as a metal-only ECO of the routed top of release 1.1.2 with the spare
cells (specification, Revision 2; runs/11). The base, its RTL, scripts, sign-off and layouts, is release 1.1.2's and
is built and signed off as before.

What software sees
~~~~~~~~~~~~~~~~~~

A write to a read-only register (ID, STATUS or a counter) ends with ``pslverr`` 0 and no effect, so the management
controller can restore a port's 32 bytes in one burst of eight writes. A counter write while the core domain is in
reset still ends with an error, as a counter read does, and so does any access to an unmapped address. ID reads
0x4B58_0802. Everything else in the interface document is unchanged.

How it is made
~~~~~~~~~~~~~~

eco/rev2 holds the patches to the RTL and the testbench, which ``make`` applies to a copy in the build folder. The
patched RTL is synthesized, ``scripts/eco_cones.py`` finds the three register inputs whose functions change and plans
the edits, and ``flow/kuskokwim_xbar/eco_rev2.tcl`` makes them on the base's routed database: three gate inputs tied
to spare tie-low nets and one spare ``sg13g2_xor2_1``, seven nets routed again, and the fill drawn again on Metal1 to
Metal5. No cell is added, removed, moved or resized, and nothing below Metal1 changes. The revision has its own
sign-off configuration, written from the base's, with the base's routed layout as its frozen start and its own goals,
and ``make signoff`` signs it off after the base and runs the project's checks on it. ``make handoff-rev2`` builds its
hand-off, with a mask report of every layer against the base.

Open
~~~~

The spare used by the ECO leaves 55 registers of the top beyond the 200 um reach of a free xor2 spare, the farthest
279.9 um, and the spare check of revision 2 lists that miss.

Release 1.2.1
-------------

Release 1.2.1 changes only how revision 2's ECO chooses its spare gate (specification, Revision 2; runs/12). Release
1.2 took the nearest free xor2 spare, ``spare_13_xor2_0`` at 88 um from its load, and left 55 registers of the top
beyond the 200 um reach of a free xor2, so one group of the project's checks on revision 2 failed. The ECO stage now
takes the nearest free spare whose use keeps the reach for the spares left, within the drive reach of its load's
clock (640 um for ``pclk``, derived as the 200 um is), and holds the nets of the gate to a transition of a tenth of
that clock's period. It takes ``spare_09_xor2_0`` at 260 um and routes eight nets again. ``make rev2-eco-negative``
shows both bounds stopping the stage. What software sees, the patches, the goals and the base (release 1.1.2) are
unchanged.

Release 1.2.1 is commit 98e7b85 (tag ``v1.2.1``). From a fresh clone of it with an empty build folder, ``make
release`` gave SIGNOFF PASS under the release bars at ``port_pair`` (30 checks), ``kuskokwim_xbar`` (31) and the
revision-2 top ``kuskokwim_xbar_rev2`` (32, frozen layout and goals included), and every group of the project's checks
passed on the base top (10 of 10) and on revision 2 (8 of 8). The hand-off of both tops passed in the same clone, and
``make drc-extra-rules-rev2`` passed there with TM2.c left to the chip, as on the base (runs/12).

Release 1.3
-----------

Release 1.3 adds a second grade of the block, with ``clk_core`` at 6.5 ns (153.8 MHz) for systems whose link PHYs
run 7.7% faster (specification, The 6.5 ns grade; runs/13). The grade has the function of revision 2 (ID
0x4B58_0802) and is built from the RTL of revision 2 as two levels of its own, ``port_pair_6p5`` and
``kuskokwim_xbar_6p5``, with their own constraints, settings, sign-off configurations and locked limits. It is a
drop-in for the base: its outline, its top pins, their shapes and their order equal the base's, and the module names
inside are the base's. Its PHY and APB budgets are the base's in nanoseconds. The timeout counts core cycles, so the
same setting is 7.1% shorter in time (integration notes, The 6.5 ns grade).

The time came from the layout. The grade's constraints compute every figure that follows the core clock from one
period variable, the partition's crossbar shares are derived again from flat path reports of the base layouts, the
spare reach from a tenth of 6.5 ns is 181 um, and the grade's top places every pin where the base's routed layout has
it. No RTL, testbench or base file changed: the base and revision 2 keep their scripts, constraints and results, and
their routed DEFs are release 1.2.1's.

The grade top's ECO stage times setup at the slow corner on the extraction scaled as the sign-off scales it, and
repairs to 0.3 ns, so that the snapshot paths from ``pclk`` to ``clk_core`` meet their 6.5 ns bound with the metal
fill's parasitics too (runs/13, Fill timing closed). The clock check has a new item, the skew between the two clock
pins of every SRAM, which the write-then-read separation rests on (review finding G5); it runs on every top.

New targets: ``make final-6p5``, ``checks-6p5``, ``doc-generated-6p5``, ``doc-pictures-6p5``, ``check-dropin``
(with its negative), ``check-path-classes`` and ``handoff-check-6p5``. ``make signoff`` and ``make release`` now
build and sign off the grade after revision 2, run the project's checks of the three tops beside the sign-off runs
(``own-checks``, output in build/logs/own_checks.log), and ``make release`` also writes the hand-off of every top
and runs the three hand-off checks side by side. The README's picture is drawn without the metal fill.

Release run: ``make release`` from a fresh clone of f6d39a2 gave SIGNOFF PASS at all five levels under the release
bars, the base's and revision 2's DEFs equal to 1.2.1's, every group of checks on the base and revision 2, 11 of 12
on the grade, and every hand-off check. The twelfth grade group compared a stale committed copy of the grade's
crossing report, written again at 816f40b and passed in the same clone (runs/13).

Release 1.4
-----------

Release 1.4 mends four faults of the RTL, seen at the pins and registers of every top, and lays out every level again
from the mended RTL (runs/15):

- A packet discarded after 24 or more of its words had reached an output's staging lost its FRES, and the next packet
  to that output was glued onto the fragment. ``tx_port`` now counts the open packet's words up to ``STAGE_DEPTH`` + 1
  and takes the abort's span back from its write pointer.
- A timeout written below the time that a packet had already waited fired only when the 16-bit count wrapped.
  ``rx_read`` now catches a count at or past the limit, and the count stops at its maximum.
- After a reset the round-robin started at input 1. The allocator's holder now resets to input 7, so the search
  starts at input 0.
- The core reset's asynchronous assertion reached the data pins of APB registers that only ``presetn`` resets.
  ``apb_regs`` now reads the core reset through one ``pclk`` flop and clears its own handshake state at ``pclk``
  edges, and revision 2's patch carries the same change.

Each has a test that fails on the RTL before the mend: three bench cases (``long_discard``, ``lowered_timeout``,
``reset_order``) that ``make bench-negative-repairs`` runs on copies with each mend undone, ``long_wait`` for a
timeout enabled after a wait longer than the count (``make bench-long-wait`` and its negative), and ``make
check-reset-crossing``, a structural check of each top's netlist that no data pin of a ``pclk`` register outside the
core reset is reached from that reset's assertion through logic, which fails on the top synthesized before the mend.

Every level keeps the pins of its hand-off: the floorplans of ``port_pair`` and ``kuskokwim_xbar`` place each pin
from a table written from the pin order document (``make pin-tables``), and the grade's top takes the base's pins
as before. Revision 2 is made again as a metal-only ECO of the new base top, with three edits. Its XOR gate now goes
at the register's data pin, after the register's hold chain, and each top spare cluster holds two XOR gates, so that
the nearest one keeps the spare reach.

Release 1.4 also holds the verification and grade work that was listed for it before: a check for every mutant that
survived the earlier draws (runs/14), proofs of the two that no test can show (``make check-proofs``), the
repeated-FRES case on the FRES rule as first written (``make bench-negative-fres-rule``), the bound checks of the
SRAM write clocks and reset synchronizers (``make check-bound``), the grade's top repeating its crossbar, request,
grant, ``ready`` and snapshot nets (review findings G7 and G12), and the hand-off's Liberty views carrying their level
and each clock pin's minimum period (G11). The interface document corrects three statements (the words that the
buffer takes after our STOP, ``presetn`` alone, and the refresh interval) and states fourteen behaviours that a
reader had to guess.

Sign-off: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a fresh clone of c51b90e gave SIGNOFF PASS at all
five levels, every group of the project's checks on the three tops, and every hand-off check (runs/15). ``make release``
from a fresh clone of 50ae41a then gave SIGNOFF PASS at all five levels under the release bars.

Release 1.5
-----------

Release 1.5 mends the reset-domain crossings of the RTL, seen at the pins of every top, and lays out every top again
from the mended RTL (runs/16):

- The assertion of ``presetn`` cleared the marks, timeouts and configuration toggle of ``apb_regs`` while the core
  could be copying them, so the core's copy could take a mix of programmed and default bits and run on it while
  ``presetn`` was low. ``presetn`` now clears only the bus outputs directly, and reaches the rest of the APB logic
  through a two-flop synchronizer. The registers that the core copies and the toggles keep their values through
  ``presetn``; after its release the registers take their defaults once no push or snapshot is on its way, and the
  defaults are pushed. A push on its way when ``presetn`` falls lands with the written values.
- The APB logic read the core reset through one flop; it now reads it through two, like ``presetn``.
- The counter snapshot is acknowledged one core edge after it is taken, so that an acknowledge that the assertion of
  ``rst_n`` cuts short never answers a read with a snapshot that the same assertion disturbed.
- The clock generator's re-phase pulse compares a cleared flop with a preset one, so the assertion of ``rst_n`` holds
  it low and the dividers, which run through the reset, keep their natural next state.

What ``presetn`` alone does at the pins changes, and the interface document says what is true now (Resets): the
slave answers from the sixth ``pclk`` edge after ``presetn`` rises, STATUS bit 0 falls within 4 ``pclk`` cycles plus
3 core cycles after ``rst_n`` rises, and the APB bus must meet its timing at every ``pclk`` edge, also while
``presetn`` falls. ``make check-reset-crossing`` now judges the assertion of each reset on the top's netlist and
``rst_n`` on the partition's, at every register outside the reset in every clock domain, and each crossing that the
design accepts needs a line with its reason in constraints/reset_crossings.tsv. It fails on the RTL of release 1.4,
and the ``reset_apb`` run's new last part, ``presetn`` falling while a push is on its way, fails there too.

The partition's RTL and layout are release 1.4's. The base top's global route stage now keeps 0.35 ns of setup in hand
and its ECO times setup at the slow corner as the sign-off does, which the request and snapshot paths of the new
layout needed. Revision 2 is made again as a metal-only ECO of the new base top: the read-only write error is a net of
its own in the base RTL, so that one tie takes it out, and the plan takes the existing net behind the most hold delay
cells.

Sign-off: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working build at e2b4b0b gave SIGNOFF PASS at all
five levels (runs/16). ``make release THREADS=8`` from a fresh clone of 94bee2e then gave SIGNOFF PASS at all five
levels under the release bars, every group of the project's checks on the three tops, and every hand-off check.

Release 1.6
-----------

Release 1.6 mends a fault of the APB registers seen at the pins of every top, and lays out every top again from the
mended RTL (runs/17). A master that ``presetn`` resets changes the bus at its fall. Release 1.5 kept the marks,
timeouts, both toggles and their copies through ``presetn``, so a transfer cut at the end of its setup phase could
leave the two flops of a handshake apart, after which no transfer was answered until ``rst_n``, and could leave a
register with a mix of the write and the bus at reset, which the core loaded.

- ``presetn`` now clears every register of ``apb_regs`` at once, both handshakes included, and the registers take
  their defaults at its fall. After the release the slave waits, as before, until the sixth ``pclk`` edge, and until
  both acknowledges agree with its cleared toggles.
- The core takes the configuration into a capture register and keeps it three core edges later only when the APB
  reset was still high at the edge after the capture, so a capture that the clear disturbed is dropped and the
  assertion of ``presetn`` still never reaches the core's copy inside its capture window.

What ``presetn`` alone does at the pins changes, and the interface document says what is true now (Resets): a push on
its way when ``presetn`` falls is lost if the fall comes within two core cycles of its edge and lands if it comes five
or more after it, the core never runs on a value that was not written, and the bus may change at the fall. The
request that the bus keep its timing at the fall of ``presetn`` is gone. ``make check-reset-crossing`` takes the APB
bus as a source of ``presetn``'s assertion and fails on release 1.5's RTL; ``make check-presetn-cut`` forces one flop
of a handshake at a time to its old value where ``presetn`` cuts a transfer and fails there too. Revision 2's plan
keeps a tie only where the ties give the whole change, and is two spare xor2 and one tie on the new base.

Sign-off: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working build at 97be09c gave SIGNOFF PASS at the
partitions, revision 2 and the grade's top; the base top failed only its crossing check on the new crossing into the
core's synchronizer, which the configurations now list, and its whole sign-off run again then passed (runs/17). No
``make release`` ran on release 1.6.
