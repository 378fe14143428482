Release 1.2.1: the spare reach of revision 2
============================================

Release 1.2 (runs/11) took ``spare_13_xor2_0`` for the one spare gate of revision 2, the only xor2 within 200 um of
its load (``hold5097``, the first of the hold delay cells in front of ``u_apb_regs.prdata[1]``). Each spare cluster
holds one gate of each kind, so that spare left 55 registers around ``u_apb_regs`` beyond 200 um of a free xor2, the
farthest at 279.9 um, and the spare check of revision 2 failed. Release 1.2.1 changes only how the ECO stage picks
the spare. The RTL, the patches, the tests and the base's layouts are those of release 1.2.

Cause and fix
-------------

Before changing the rule we looked for a way round the spare. A search for an existing net that, combined by a tie
alone, would give ``prdata[1]`` its patched function went through the 192 gates of the register's cone and 2,460
candidate nets in 325 s and found none, so the edit needs one gate.

The stage now takes the nearest free spare of the kind whose use keeps every register of the top within 200 um of
another free spare of that kind. The spare must also lie within the drive reach of the clock of the register that
it feeds. That reach follows the derivation of the 200 um in the specification (section on spare cells), with the
transition held to a tenth of the clock's period instead of 0.7 ns. For ``pclk`` (20 ns) that is 2.0 ns, at which
``sg13g2_o21ai_1`` drives 134 fF at the slow corner, or 640 um of Metal3 after its 3 fF load. The stage then checks
the transition of every net that the gate reads or drives against the same tenth, and lists each spare that it
passes over. From the change list of the release run (below):

::

    pass spare_13_xor2_0 at 88.14 um passed over: 55 registers would lie beyond 200.0 um of a free xor2
    pass spare_11_xor2_0 at 254.28 um passed over: 47 registers would lie beyond 200.0 um of a free xor2
    pass spare_12_xor2_0 at 254.46 um passed over: 5 registers would lie beyond 200.0 um of a free xor2
    gate spare_09_xor2_0 (sg13g2_xor2_1) at 1201.92 1619.73 um, 259.98 um from hold5097 (pclk, drive reach
         640.0 um): A _05110_, B _05036_, output eco_u_apb_regs_prdata_1_D into hold5097/A
    tie  _12775_/C1 from _05036_ to spare_15_low_3 (2 loads)
    tie  _15983_/A1 from _03671_ to spare_13_low_3 (2 loads)
    tie  _15982_/B from net3688 to spare_13_low_3 (3 loads)
    nets routed again: 8
    fill drawn again on: Metal1 Metal2 Metal3 Metal4 Metal5

The nets routed again are ``_03671_``, ``_05036_``, ``_05110_``, ``eco_u_apb_regs_prdata_1_D``, ``net3688``,
``spare_09_low_1``, ``spare_13_low_3`` and ``spare_15_low_3``. The sign-off's frozen check counts 9 against the
goal of 11, one more than the stage, as in release 1.2. ``make rev2-eco-negative``
runs the stage with a drive reach of 200 um and with a transition bound of 0.02 of the period; both stop the stage,
as they must.

Transitions and slack
---------------------

The transitions of the gate's nets at the slow corner are 0.239 ns (``_05110_``), 0.671 ns (``_05036_``) and 0.510
ns (the new output net) against 2.0 ns. Slack at the three registers in the ECO stage's own timing in the release run, in ns:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - ``prdata[0]``
     - ``prdata[1]``, base
     - ``prdata[1]``, release 1.2
     - ``prdata[1]``, release 1.2.1
     - ``pslverr``
   * - slow, setup
     - 2.042
     - 2.206
     - 1.901
     - 1.607
     - 4.766
   * - slow, hold
     - 1.586
     - 1.616
     - 1.271
     - 1.603
     - 1.509
   * - fast, hold
     - 0.614
     - 0.628
     - 0.492
     - 0.607
     - 0.613

The longer wire to ``spare_09_xor2_0`` costs 0.3 ns of setup at ``prdata[1]`` against release 1.2, with 18.4 ns of
the 20 ns period still used by nothing.

Partition timing views
----------------------

The partition's timing views are written one corner per run (the Makefile's view rules give each run one corner),
so the fast view holds the fast delays. In the working build the fast view's mean ``cell_rise`` is 0.71 ns against
1.60 ns in the slow view. No row of signoff/pending was left to try again.

The release run
---------------

A fresh clone of 98e7b85 with an empty build folder, ``make release THREADS=8``, took 110 minutes (6,582 s) and
exited 0. It built both levels and revision 2 from the committed files.

::

    SIGNOFF PASS port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kuskokwim_xbar: 31 passed; not applicable: frozen, rebuilt, faults
    PASS checks: 10 of 10 groups
    PASS eco plan: 3 endpoints change, 4 edits, plan in build/rev2/eco_plan.tcl
    ECO: 7 edits, 8 nets routed again, fill again on Metal1 Metal2 Metal3 Metal4 Metal5
    SIGNOFF PASS kuskokwim_xbar_rev2: 32 passed; not applicable: rebuilt, faults
    PASS count of xor2: 35 sg13g2_xor2_1 free and 1 used, planned 36 (1 in each of 36 clusters)
    PASS reach: 1784 registers, the farthest 173.6 um from the nearest spare of a kind, limit 200 um, 0 beyond it
    PASS mask report: no change below Metal1, 12 metal and via layers changed (...)
    PASS checks of revision 2: 8 of 8 groups

The sign-off of revision 2 gives +0.538 ns setup and +0.092 ns hold over both modes and every corner, the base's
figures, and counts 0 cells added, removed, moved or resized. The mask report lists Metal2 to Metal5 and Via1 to
Via4, drawn and fill, with no change below Metal1 or on TopMetal1. In the same clone ``make handoff handoff-rev2``
passed in 400 s (the revision's manifest names ``commit v1.2-4-g98e7b85``).

``make handoff-check`` and ``make handoff-check-rev2`` passed in 367 s:

::

    PASS handoff timing: 48 slacks within 5 ps of flat timing with the committed constraints
    PASS revision 2 LEF: the abstract written from the revision equals the base's, byte for byte
    PASS revision 2 pin order: build/reports/pin_order.rst holds the rows of the built report (...)

``make check-negatives-rev2`` passed in 65 s. The revision-2 bench failed on the base RTL (718 checks), the mask
report failed on the base with one cell moved (5 layers below Metal1), and both negatives of the ECO stage stopped it:

::

    PASS negative ECO stage (drive_reach): it stops with: no free spare xor2 within the 200.0 um drive reach of pclk
         keeps the spare reach: ...
    PASS negative ECO stage (transition): it stops with: ... eco_u_apb_regs_prdata_1_D has a transition of 0.510
         ns, over 0.400 ns

In the same clone ``make drc-extra-rules-rev2`` ran the kit's extra rules and the density deck on the revision-2
top in 1,174 s:

::

    kuskokwim_xbar_rev2: drc: ran 862 KLayout rules, density; markers in .../drc_extra_rules/kuskokwim_xbar_rev2/drc
    kuskokwim_xbar_rev2: NOT JUDGED rule/TM2.c: left to the chip: 1 of '5.25. TM2.c: Min. global TopMetal2 density
         [%]: 25.00.' at (1640.00, 820.00) in kuskokwim_xbar
    kuskokwim_xbar_rev2: PASS drc: 3 items passed, rule/TM2.c left to the chip

No tracked file changed in the clone. The routed DEFs of ``port_pair`` (e0b485f6...) and the base top (c534ce27...)
have the md5 sums of release 1.1.2's, and revision 2's is new (54e43c28..., release 1.2's was e6bc2975...), since its
spare and wires moved.

CI at 98e7b85 in a fresh clone with an empty HOME (``make ci`` through .ci/run) passed: 12 passed, 0 failed.

Open and not run
----------------

- The two extra draws of mutants on revision 2 (``--seed 2`` and ``--seed 3``) that runs/11 lists left eleven
  survivors outside ``apb_regs``, none of them answered at this release. The next section gives the tests that
  followed it.
- No flat whole-block LVS was run for either top, and TopMetal2 density (TM2.c) is left to the chip, as in runs/10.

Tests for the mutants of the extra draws
----------------------------------------

After the release commit, the revision-2 testbench (eco/rev2/testbench.patch) gained five checks for survivors of
the two extra draws (verification notes, Revision 2). Each draw was run again on the revision-2 configuration with
``--only mutants``, the bench with ``--only bench``, and ``make rev2-bench-negative``, all on the patched RTL:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before
     - Caught after
     - Survivors left
   * - sign-off's own
     - 27 of 30, 20 of 20 control
     - 27 of 30, 20 of 20 control
     - the base's three (verification notes)
   * - ``--seed 2``
     - 26 of 30, 18 of 20 control
     - 28 of 30, 19 of 20 control
     - 8, 15, 109
   * - ``--seed 3``
     - 27 of 30, 18 of 20 control
     - 29 of 30, 18 of 20 control
     - 1, 90, 104

The bench passed (16 of 16 items, 56 s), its output rate and cut-through figures unchanged (1000 per 1000, 9
backplane cycles), and the revision-2 bench still fails on the base RTL (718 checks). Caught now, each by the check
named: ``clock_mux`` select stuck at 0 in ``u_apb_mux`` (``apb``, the APB reads in scan mode), the saturation compare
of port 2's LINK_ERRORS (``errors``), ``transfer`` inverted in output 7's allocator (``contention``), ``clock_gen``'s
``released_delayed`` stuck at 1 (``reset_core``) and ``rst_n_in`` stuck at 0 in ``u_pair3.u_reset_cab``
(``apb``, ``rst_n`` released in scan mode).

Left, with the reason found by reading the RTL (no run compares their pin traces with the design's):

- ``reset_sync`` in ``u_pair0.u_reset_cab`` with ``scan_mode`` stuck at 1 (seed 2, 8): port 4's FRES comes about two
  cable cycles ahead of the other cable ports. The interface document gives no count of cycles from ``rst_n`` to the
  first FRES, so a check would rest on an inference that it does not state.
- ``rx_read`` ``step_if_waiting[0]`` stuck at 1 (seed 2, 15): it shows only when a head-only packet's FRES leaves the
  realign stage in the core cycle before ``ready`` rises. A bench case that sweeps that timing was not written.
- ``!draining`` stuck at 1 in output 7's ``output_free`` (seed 2, 109): after a discard whose words had passed the
  crossbar, the next input is granted before the staging has dropped them. The interface document does not fix when
  such an output is free again, so the order after it is not specified. A second discard within one cable cycle
  might show it, and was not tried.
- ``counter_bank``'s ``cfg_go_mark`` never reset (seed 3, 1): it differs only if ``rst_n`` is released while
  ``presetn`` is low and a buffer then fills past the stop mark. The interface document does not give the marks in
  that overlap of the two resets.
- ``u_pair3.u_reset_core.meta`` never reset (seed 3, 90): partition 3's core domain leaves reset one cycle early, and
  no cycle of that release is specified, as for the base's own survivor in the top's synchronizer.
- ``rx_read`` ``word_flag[2]`` stuck at 1 (seed 3, 104): only words with flag 0 or 3 would change, and the receive
  side writes only DATA, TAIL and a FRES that closes an open packet into the buffer, so no input reaches it.

Not run with the new checks: the bench on the synthesized and ECO netlists, coverage, and a whole sign-off of the
revision; the release run above used the testbench of 98e7b85. CI at b31014b, with the new checks in the revision's bench,
passed from a fresh clone with an empty HOME (12 passed, 0 failed). The new checks touch only the testbench, and the
RTL, netlists and layouts are those of the release.

