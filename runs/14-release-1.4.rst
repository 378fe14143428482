Release 1.4: every mutant survivor answered, the grade's trunks repeated
=========================================================================

Release 1.4 leaves the RTL as it is. The testbench gains checks for every mutant that survived the earlier draws,
two proofs stand for the mutants that no simulation can show, the grade's top repeats its long nets, and the hand-off
views carry their grade. The base's and revision 2's routed DEFs stay e0b485f6, c534ce27 and 54e43c28, release
1.2.1's, in the working build (main build folder, ``make final`` and ``make rev2-gds`` after these changes).

The whole ``make release`` of this release has not run yet, so the release is not signed off. The sign-off runs
below are of single levels and checks, each named.

Mutants and their answers
-------------------------

Each answer was seen to catch its mutant with the sign-off's own mutant build: the draw's flat ``mutated.v`` with the
new testbench built by the draw's own build commands, and the named test started as the sign-off starts it with
``+signoff_mutant=N``. Each test passed with no mutant on.

.. list-table::
   :header-rows: 1

   * - Mutant (draw, number)
     - Answer
     - What fails on it
   * - SRAM write clock inverted (own draw of the top, 10; grade 10)
     - check bound to every SRAM macro: its write clock follows ``clk_bp`` or ``clk_cab``
     - every test: the write clock is 0 while ``clk_bp`` and ``clk_cab`` are 1
   * - top core reset synchronizer, first stage stuck at 1 (own draw of the top, 13; grade 13)
     - interface document fixes the re-phase at the fourth ``clk_core`` edge after ``rst_n``; checked in every run
     - every test: ``clk_bp`` and ``clk_cab`` already re-phased after edge 3
   * - ``timeout_enabled`` without its reset (own draw of the top)
     - proof, ``make check-proofs``
     - not a test; the proof fails on a copy whose timeout fires in the reset cycle
   * - partition 0's cable synchronizer, ``scan_mode`` stuck at 1 (revision 2, seed 2, 8)
     - interface document fixes IDLE, IDLE, FRES, GO at the first four forwarded-clock edges; the link monitors check it
     - every test: output 4 sends FRES at edge 1
   * - ``step_if_waiting[0]`` stuck at 1 (revision 2, seed 2, 15)
     - ``contention``: a FRES that reaches the read stage in the cycle before its packet's grant, from every input
     - 9 checks, output 7 sends a lone FRES
   * - ``!draining`` stuck at 1 in output 7's ``output_free`` (revision 2, seed 2, 109)
     - interface document states when an output is free after a discard; ``contention`` discards at every output
     - 2 checks, the grant order after the discard at output 7
   * - ``cfg_go_mark`` never reset (revision 2, seed 3, 1)
     - interface document: the core runs with the default marks when ``rst_n`` is released while ``presetn`` is low;
       ``reset_apb`` does that and fills every input
     - ``reset_apb``: traffic does not drain
   * - partition 3's core synchronizer, first flop never reset (revision 2, seed 3, 90)
     - check bound to every reset synchronizer; no effect at the pins (the domain is idle in the cycle it gains)
     - the bound check on an RTL copy with the mutant; the sign-off's flat mutant build has no ``reset_sync``
       instance, so there the mutant still survives
   * - ``word_flag[2]`` stuck at 1 (revision 2, seed 3, 104)
     - proofs, ``make check-proofs``: the link writes no IDLE or reserved flag, and the reader with the mutant equals
       the reader on the flags that the link writes
     - not a test; the proofs fail on a link that stores reserved words and on free flags
   * - snapshot acknowledge synchronizer inverted (grade's own draw, 7)
     - interface document: a counter read takes 2 to 16 wait cycles; checked at every counter read
     - every test that reads a counter: one wait cycle
   * - any CONTROL word acts as GO (``port_pair``, seed 4, 26)
     - interface document: only STOP and GO change the transmit state; ``stopgo`` sends FRES and CONTROL 3 to stopped
       outputs
     - 28 checks: an output sends while its partner holds it stopped
   * - ``timeout_last[0]`` inverted (grade, seed 4, 28)
     - ``timeout``: a packet at line rate on every input with the timeout at its word spacing and one less
     - input 6: the packet is cut at timeout 4 and not cut at 3
   * - bit 13 of a LINK_ERRORS increment stuck at 0 (grade, seed 4, 12)
     - ``errors``: every cable input counts up to saturation through the pins
     - LINK_ERRORS of port 6 reads 7, expected 32775; ``make check-counter-wrap`` on a copy with the mutant fails too
   * - ``snapshot_take`` held on (grade, seed 4, 95)
     - interface document: the snapshot is taken within 3 core cycles of the setup phase; ``errors`` reads during the
       streams
     - 9 of 30 reads count words that arrived after the read began
   * - a MARKS write also writes TIMEOUT (grade, seed 4, 102)
     - ``apb``: MARKS and TIMEOUT of each port written apart and read back
     - 8 checks

A partner reset again and again while stopped now has a case at the end of ``stopgo``: 100 FRES words from a partner
that holds its input stopped must not move LINK_ERRORS. ``make bench-negative-fres-rule`` applies the FRES rule as
first written (eco/fres_rule, every FRES kept in the buffer) to a copy of the RTL and sees the case fail with 39 words
lost::

    BENCH FAIL 2 checks failed
    negative FRES rule: the repeated FRES case failed on the first rule, as it must (BENCH FAIL 2 checks failed)

``make check-proofs`` passed 3 of 3 in 16 s and ``make check-proofs-negative`` saw each proof fail on its wrong copy.
The sign-off's ``--only bench`` on the base passed 16 of 16 with 1000 per 1000 and 9 backplane cycles, and its
``--only gatesim`` 24 of 24 on both netlists of the base.

Draws before and after
----------------------

``signoff run CONFIG --only mutants`` with its own ``--out``, before any testbench change and after it (caught of 30
in the general draw, of 20 in control logic):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Left after
   * - ``kuskokwim_xbar``, own
     - 27, 20 (release run of 1.3)
     - 29, 20
     - ``timeout_enabled`` without its reset (proved)
   * - ``kuskokwim_xbar_rev2``, own
     - 27, 20 (release run of 1.3)
     - 29, 20
     - ``timeout_enabled`` without its reset (proved)
   * - ``kuskokwim_xbar_rev2``, seed 2
     - 28, 19
     - 30, 20
     - none
   * - ``kuskokwim_xbar_rev2``, seed 3
     - 29, 18
     - 30, 18
     - 90 (bound check only), 104 (proved)
   * - ``port_pair``, own
     - 30, 20 (release run of 1.3)
     - 30, 20
     - none
   * - ``port_pair``, seed 4
     - 28, 20
     - 30, 20
     - none
   * - ``port_pair_6p5``, own
     - 30, 20 (release run of 1.3)
     - 30, 20
     - none
   * - ``kuskokwim_xbar_6p5``, own
     - 26, 20 (release run of 1.3)
     - 29, 20
     - ``timeout_enabled`` without its reset (proved)
   * - ``kuskokwim_xbar_6p5``, seed 4
     - 27, 17
     - 29, 19
     - 18, 100 (bound check only)

The draws after the change ran with the SRAM and synchronizer checks bound inside the bench. The sign-off's design
check then refused that bench (bench/inside), so the bound checks moved to ``make check-bound`` (77a56a0). With the
final bench the SRAM write clock inverted counts again as a survivor of the own draws of the tops: the base top's
own draw at 77a56a0 caught 28 of 30 and 20 of 20, leaving the SRAM write clock inverted (bound check) and
``timeout_enabled`` (proved). The sign-off counts a mutant that only a proof or a bound synchronizer check answers as a survivor, since its mutant
build is flat and leaves proofs out. ``step_if_waiting[0]`` stuck at 0 in input 3's read side (grade, seed 4, 18) is
a survivor of the new draw that has no answer. Reading the RTL and a simulation of ``rx_read`` alone (its copy and the
design's) show what it does: a FRES that follows transferred words waits in the receive FIFO while its output has no
staging credit, and passes one core cycle after the credit returns instead of in that cycle (cycle 102 against 101).
Eleven staged words stand ahead of it, so the output's words leave as in the design, and the input's next request
comes one cycle later. The interface document does not fix that cycle. The outcome differs only at one timeout
value, where the mutant discards the packet (47 core cycles in the unit's case, against 48 for the design). A check
would compare the least passing timeout of a FRES-ended packet with that of the same packet ended by TAIL, started at
the same link and refresh phase, about 20 trials; it was not written in this release.

The grade's top trunks
----------------------

The repairs had buffered the grade top's long nets on the placement's wire estimate with single-drive buffers: two
``sg13g2_buf_1`` took 2.64 ns of the worst crossbar path, and a ``nor2_1`` and two ``buf_1`` most of the snapshot
path. The timing constraints (Repeated trunks of the grade's top) derive the repeater from the wire's and the cells'
figures at the slow corner with the sign-off's scaling: every layer asks for more drive than the kit's largest buffer,
so ``sg13g2_buf_16`` every 1,700 um, about the best spacing on Metal3, and a net is repeated where it spans more than
200 um times its driver's strength. The grade top's global-route stage (flow/kuskokwim_xbar_6p5/grt.tcl) finds the
nets by query, takes off 821 repair buffers, puts in 491 ``buf_16``, 554 ``buf_8`` and 411 ``buf_4`` and holds them
from the later repairs. The router ran 73% of the trunks' east-west wire on Metal5, 249 mm on Metal3, 121 mm on
Metal4 and 22 mm on Metal2; OpenROAD has no layer range for a single net. The Metal2 adjustment of the grade top went
from 0.65 to 0.6, since one gcell beside the clock generator, at 94% in release 1.3, overflowed by a track.

Five candidates were judged by ``make check-path-classes`` after the top's flow: without the hold on the repeaters
(crossbar top 3.237 ns, roots sized down by repair), with it (2.013), with load groups within 200 um (2.067), with the
snapshot cone (1.919) and with the derived least length (1.920, the one kept). Slow corner, setup:

.. list-table::
   :header-rows: 1

   * - Class
     - Top with skew before (ns)
     - After (ns)
     - Budget (ns)
     - Slack before, after (ns)
   * - crossbar
     - 3.860 + 0.252 = 4.112
     - 1.920 + 0.729 = 2.649
     - 3.7
     - +0.274, +2.030
   * - ``ready``
     - 2.711 + 0.082 = 2.793
     - 2.417 + 0.082 = 2.499
     - 3.8
     - +0.613, +1.303
   * - request to grant, with setup
     - 5.123
     - 5.243
     - 5.5
     - +0.531, +0.533
   * - configuration
     - 
     - 1.562
     - 3.8
     - +3.394, +3.491

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - flat setup, slow / hold, fast (functional)
     - +0.274 / +0.064
     - +0.350 / +0.072
   * - flat setup with the fill's parasitics
     - +0.017 (snapshot +0.071)
     - +0.213 (a path inside the partition; snapshot +1.985)
   * - insertion at slow, ``clk_core`` / ``clk_bp`` / ``clk_cab``
     - 2.981 / 3.025 / 2.970
     - 2.977 / 3.014 / 2.964
   * - skew at slow, same order
     - 0.398 / 0.179 / 0.125
     - 0.391 / 0.179 / 0.125
   * - crossing skew over the four partitions
     - 0.411 to 0.456
     - 0.411 to 0.433
   * - SRAM clock-pin skew, slow / fast
     - 0.372 / 0.263
     - 0.380 / 0.263
   * - spare reach, partition / top (limit 181 um)
     - 157.3 / 152.2
     - 157.3 / 155.2
   * - top cell area
     - 254,446 um2
     - 288,582 um2

The request path's top share rose by 0.116 ns: about 3 ns of it is the allocator's own logic, and each repeater
behind a short gate net adds a stage, while the repair's inverter pairs stay. It keeps 0.257 ns of its budget. The
figures are from the grade top built in a working copy at the final settings (DEF 154ced0f, the same in the main build
and on a second build), with ``make check-path-classes``, the grade's flat timing, fill timing, clocks, crossing
report, utilization, spares, floorplan, strict antenna on the top, drop-in, scan shift, reset check and density all
passing there. The sign-off's ``--only timing,electrical`` on that top passed 8 of 8, +0.529 ns setup and +0.072 ns
hold. A whole sign-off of the grade top in the main build with ``--record`` (commit 24ec60f plus the grade's
layout of bda149f) passed 29 checks and wrote its figures into runs/signoff.csv: setup +0.5294 ns, hold +0.0723 ns,
83.121 mW, cell area 288,580 um2, bench 1000 per 1000 and 9 cycles, gatesim 24 of 24 on both grade netlists with the
new bench. It failed one check, ``design``, on the bound checks that the bench then carried, which 77a56a0 moves out
of it; the design and bench checks of the base then passed with the final bench.

The grade's views
-----------------

The hand-off's Liberty copies name their level (``kuskokwim_xbar_6p5_slow`` and so on) and give every clock input pin
a minimum period: ``clk_core`` 7.0 ns in the base and 6.5 ns in the grade, ``clk_bp`` and ``clk_cab`` twice and four
times that, ``pclk`` 20 ns. The views already held a computed ``minimum_period`` arc, which OpenSTA takes over the
attribute, and the base top's was 6.25 ns at slow, so a chip at 6.5 ns passed with the base's views. The copies now
raise that arc too. ``make handoff-check-period-negative`` times the base's views in a chip at the grade's periods and
must see them fail: the top by 0.50 ns on ``clk_core``, the partition by up to 2.00 ns on ``clk_cab``. The grade's
whole ``make handoff-check-6p5`` passed on the 1.3 grade layout in a working copy; the base's hand-off check ran only
its period part there.

The release process
-------------------

The own checks of the three tops now run side by side, each in its own make. ``make own-checks`` in the main build
(the 1.3 grade top, while other runs shared the machine) took 97 minutes and passed 10 of 10, 8 of 8 and 12 of 12
groups, where the single lane of the 1.3 release run ended 239 minutes after it started. The hand-off of the base and
revision 2 is made while the grade is signed off. Content stamps now write a scratch copy of their own, since the
lanes can judge one stamp at the same time.

Not run and open
----------------

- The whole ``make release`` from a fresh clone, and so the release bars at every level with the new bench, the
  netlists of revision 2 and the grade under the new bench, coverage at the base levels, and the hand-off of the
  grade's new top.
- CI at 8cedebd failed the sign-off's design check of every level on the bound checks (fixed in 77a56a0). CI at
  77a56a0 from a fresh clone with an empty HOME passed: ``ci: 18 passed, 0 failed``, about 18 minutes with 6
  threads on a loaded machine.
- ``step_if_waiting[0]`` stuck at 0 (grade, seed 4, 18) has no answer (above): the interface document does not yet
  state the cycle in which a word at an input's head passes once its output has a staging slot. The two reset synchronizer mutants that only
  the bound check sees (revision 2 seed 3, 90; grade seed 4, 100) stay survivors in the sign-off's count.
- The proof of ``word_flag[2]`` rests on an argued step: that the buffer returns only entries written since reset.
- G6 (no kit data that the SRAM cycles at 6.5 ns), no flat LVS, TM2.c left to the chip and the spare placement's
  free-place weakness stay open as in release 1.3.
