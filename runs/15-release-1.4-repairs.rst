Release 1.4: four RTL faults mended, every level laid out again
================================================================

Four faults were seen at the pins and registers of every top: a discard that lost its FRES, a lowered timeout that
waited for its count to wrap, the round-robin's start after a reset, and the core reset's asynchronous assertion at
APB registers. They were mended in one RTL change (3e8107c), each with a test that fails before the mend, and every
level was laid out again from it. Revision 2 was made again as a metal-only ECO of the new base top. The run that
signs the release off is the release run below.

The faults and their tests
--------------------------

``tx_port`` kept ``packet_start``, the staging pointer of the open packet's first word, in a pointer space of 2 x
``STAGE_DEPTH`` (24) while the packet streamed through. Once 24 or more of its words had been written, the abort's
span from ``packet_start`` to the write pointer was the packet's length modulo 24, so the port took the abort as one
with no word sent, owed no FRES, and glued the next packet onto the fragment. The port now counts the open packet's
words up to ``STAGE_DEPTH`` + 1 and takes the abort's start back from the write pointer. No more than ``STAGE_DEPTH``
words are ever staged, so any earlier word has left. A first version that moved ``packet_start`` on with each write
missed setup by 0.218 ns from ``bp_dst_flag[0]`` at the partition's route stage, since synthesis merged its distance
compare into the late select. The count keeps the late inputs on the last select and met with +0.137 ns.

``rx_read`` compared the count with the limit for equality, so a limit written below the time already waited fired
only when the 16-bit count wrapped, 64,000 cycles later. A registered ``timer_over`` now catches a count at or past the
limit one cycle after the write lands, and the count stops at 0xFFFF. The allocator reset its holder to 0, and the
search starts after the holder, so input 1 came first after a reset. It now resets to 7.

``apb_regs`` used ``core_rst_n``, which asserts asynchronously, as logic (``write_blocked``, ``reload``,
``snapshot_issue``, STATUS, the answer) into registers that only ``presetn`` resets. A ``pclk`` flop,
``core_running``, now stands between, and this side's handshake state (``config_sent``, ``snapshot_sent``,
``push_needed``, ``snapshot_wait``) is cleared at ``pclk`` edges while the core is in reset. The acknowledge
synchronizers are reset by ``presetn`` alone. The toggles towards the core keep their reset with either domain, so
the core never sees a stale toggle after a short ``rst_n`` pulse, and only the core and the toggles themselves read
them. Revision 2's patch of ``apb_regs`` takes its write error from ``core_running`` too.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL before the mend (032899c)
     - RTL after (3e8107c)
   * - ``long_discard`` (in ``timeout``)
     - fails: no FRES at the stopped output, 9 staged words after the GO, input 2's packet glued on; 2 of 32 running
       discards without FRES
     - passes: FRES 128 core cycles after the last word that left (bound 140), 2 to 3 link cycles in the running case
   * - ``lowered_timeout`` (in ``timeout``)
     - fails: the packet to output 2 about 3,900 cycles late, after the holder; TIMEOUTS 0
     - passes: 6 to 8 core cycles after the write (bound 35)
   * - ``long_wait`` (alone, ``make bench-long-wait``)
     - fails on a copy whose count wraps: the discard waits for the wrapped count
     - passes: 5.7 core cycles after the write, after 66,000 cycles at timeout 0
   * - ``reset_order`` (in ``reset_core``)
     - fails: order 1, 2, 3, 0, then 1, 0
     - passes: 0, 1, 2, 3, then 0, 1
   * - ``make check-reset-crossing``
     - fails on the top synthesized before the mend: 297 of 298 data pins of ``pclk`` registers reached from the
       core reset synchronizer, the configuration toggle, ``push_needed`` and the acknowledge synchronizers
     - passes on the routed base, revision 2 and grade tops: 306 data pins of 307 ``pclk`` registers, three
       synchronizer stages allowed (``core_running`` and the first flop of each acknowledge synchronizer)

``make bench-negative-repairs`` applies each module's mend undone (eco/before_repair) to a copy and requires its
case's own failure. The running-output part of ``long_discard`` catches the old ``tx_port`` in only 2 of its 32
discards, since the staging is often empty when the timeout of 3 expires; the stopped-output part catches it every
time. The reset crossing check judges each gate on its own, so a path that only reconvergent logic masks still counts
as reached, and it takes the partitions' outputs as no source.

The RTL bench passes all twelve listed runs on the mended RTL, and the sign-off's design and bench checks pass with
the cases inside ``timeout`` and ``reset_core``, since the bench takes at most twelve runs.

Layout
------

Every level was laid out again at ``THREADS=8``. Three things changed in the flow on the way, each from a run that
failed:

- The pin placer picks each pin's place from the netlist, and the new netlists moved most pins of both base levels
  (the top's clock pins, for one, from orders 83 and 91 to 90 and 91 on the north edge). The floorplans of
  ``port_pair`` and ``kuskokwim_xbar`` now place every pin from a table written from the pin order document of the
  released layouts (``make pin-tables``), each checked against its group. The pin order document built from the new
  layouts equals the committed one except for its run line, so the hand-off's pins, the grade's and revision 2's stay
  where they were.
- Revision 2's ECO took a net onto TopMetal1, which it leaves frozen. Its incremental global route now keeps the nets
  routed again on Metal2 to Metal5.
- With one xor2 in each top cluster, every xor2 near ``u_apb_regs`` was the only one in reach of some registers
  (``spare_12`` would have left 72 beyond 200 um). The next one that kept the reach, 412 um away, missed setup on
  ``prdata[1]`` by 1.189 ns. With two xor2 in each cluster the stage took ``spare_12_xor2_0`` at 133 um, and the path
  still missed by 0.477 ns: the XOR at the start of the register's hold chain put the ID-decode net, which has a
  hold chain of its own, through both. ``scripts/eco_cones.py`` now puts the XOR at the register's data pin, and the
  ECO met with ``prdata[1]`` at +1.641 ns.

Slack at the slow corner at each level's route stage, from the flow's reports (main build, after 864059a):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
   * - ``port_pair``
     - +0.054 ns
     - +0.278 ns
   * - ``kuskokwim_xbar``
     - +0.435 ns
     - +0.348 ns
   * - ``port_pair_6p5``
     - +0.046 ns
     - +0.292 ns
   * - ``kuskokwim_xbar_6p5``
     - +0.374 ns
     - +0.364 ns

Revision 2's ECO: three edits (two inputs tied low, one spare xor2), six nets routed again, fill drawn again on Metal1
to Metal5.

Two more changes came from runs that failed on the way to the sign-off run:

- The grade's partition came to 54.1% utilization in its own checks, past the 2 points that the outline allows about
  52%. Its route stage now takes cells with slack to spare back to smaller sizes while 0.1 ns of setup stays in hand
  (53.90%). Without that margin the sign-off's slack check missed by 0.017 ns on ``bp_dst_valid`` into a staging
  clock gate; with it the check gave +0.088 ns.
- The partition's full sign-off failed ``electrical`` on one SRAM read data net, 65.25 fF against the macro pin's
  64 fF, since the sign-off's slow corner takes the extraction's capacitance times 1.12. The partition's ECO stage now
  holds loads 12% under their limits, which buffered that net. The top, revision 2 and the grade built to the same
  layouts as before.

The sign-off run
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of c51b90e with an empty build folder. Its
routed DEFs equal the working build's (md5 082926e5, f970f09b, 974fab3c, f14e6841 and 27e38c1d for ``port_pair``,
``kuskokwim_xbar``, revision 2, ``port_pair_6p5`` and ``kuskokwim_xbar_6p5``). ``--record`` wrote runs/signoff.csv,
which this release commits. The run took 86 minutes and exited 0. A run under the release bars compares the figures
with runs/signoff.csv, so it had to come after this one (The release run, below).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup, hold (ns)
     - Static IR drop
     - Mutants caught, all and control
   * - ``port_pair``
     - SIGNOFF PASS, 29 checks
     - +0.010, +0.056
     - 0.110%
     - 30 of 30, 20 of 20
   * - ``kuskokwim_xbar``
     - SIGNOFF PASS, 30 checks
     - +0.247, +0.091
     - 0.249%
     - 27 of 30, 19 of 20
   * - ``kuskokwim_xbar_rev2``
     - SIGNOFF PASS, 31 checks
     - +0.115, +0.091
     - 0.249%
     - 28 of 30, 19 of 20
   * - ``port_pair_6p5``
     - SIGNOFF PASS, 29 checks
     - +0.088, +0.031
     - 0.114%
     - 30 of 30, 20 of 20
   * - ``kuskokwim_xbar_6p5``
     - SIGNOFF PASS, 30 checks
     - +0.521, +0.069
     - 0.574%
     - 27 of 30, 19 of 20

The project's own checks ran beside the sign-off runs: 14 of 14 groups on the base, 9 of 9 on revision 2 and 13 of 13
on the grade, the new reset crossing check and the long wait among them. Revision 2's ECO added, removed, moved and
resized no cell and routed 7 nets again in the sign-off's count (at most 11), and its spare reach after the ECO is
174.6 um with no register beyond it.

The survivors of the top's own draw and what answers them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - ``config_write`` stuck at 1 in ``core_running && config_write`` (``config_push``, base and grade 0)
     - the ``apb`` run now reads STATUS 16 times once 16 core and 8 ``pclk`` cycles have passed after the last write
       (1a35f91, after the sign-off run); on an RTL copy with the mutant it fails at the fifth read
   * - SRAM write clock inverted (base, revision 2 and grade, 10)
     - ``make check-bound``, as in release 1.3
   * - ``timeout_enabled`` never reset (base, revision 2 and grade, 16)
     - ``make check-proofs``, as before
   * - ``timer_over`` never reset (base, revision 2 and grade, 96)
     - ``make check-proofs``: a new proof that rx_read with it is equal at its ports and registers (370bb0e, after the
       sign-off run)

The sign-off's counts are those of c51b90e's bench and proofs. The two answers that came after it were each seen on
the mutant as described, not in a new draw of the sign-off.

Hand-off: ``make handoff-base handoff-rev2`` ran in the same clone after the base's and revision 2's sign-off runs
(14 files for revision 2). After the last sign-off run, ``make handoff handoff-rev2`` (69 files for the
four levels) and ``make -k -j 4 -O handoff-check handoff-check-rev2 handoff-check-6p5 handoff-check-period-negative``
passed: the hand-off timing within 5 ps of flat timing on 48 slacks at each top, revision 2's LEF equal to the
base's byte for byte, the grade's LEF a drop-in for the base's, every view clean at its own grade's periods, and the
base's views failing at 6.5 ns, as they must.

CI: ``.ci/run`` with an empty HOME on a fresh clone of 1a35f91 passed 21 of 21 steps in 14 minutes at
``CI_THREADS=4``.

Flat timing with the metal fill's parasitics (``make check-fill-timing`` in the working build, whose DEFs are the
sign-off run's): base +0.105 ns setup against +0.184 ns without the fill, core to link skew 0.449 to 0.473 ns. The
grade's own checks include it: +0.127 ns setup with the fill.

What did not run: the kit's extra DRC rules on the new layouts (``make drc-extra-rules``, ``-rev2`` and ``-6p5``),
``make ir-sparse-feed``, ``make side-channels`` as a target of its own, new mutant draws with other seeds, and a flat
LVS of the whole block.

The release run
---------------

``make release THREADS=8`` then ran from a fresh clone of 50ae41a, which holds the runs/signoff.csv written above,
with an empty build folder. Its routed DEFs equal the sign-off run's. Under the release bars, where an open item fails
and each figure is compared with runs/signoff.csv, it gave SIGNOFF PASS at all five levels. The project's checks
passed 14 of 14 groups on the base, 9 of 9 on revision 2 and 13 of 13 on the grade. Its hand-off and the three
hand-off checks passed, and the base's views failed at the grade's periods, as they must. It took 99 minutes. With the
bench of 1a35f91 the tops' own draws caught 28 of 30 and 19 of 20: the ``config_write`` mutant is caught there, and
the three left are the SRAM write clock (``make check-bound``) and ``timeout_enabled`` and ``timer_over`` without
their reset (``make check-proofs``).
