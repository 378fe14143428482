Release 1.2: revision 2 of the top as a metal-only ECO
=====================================================

Revision 2 changes what software sees of the APB slave (specification, Revision 2): a write to a read-only register
ends with ``pslverr`` 0 and no effect, a counter write in a core reset still ends with an error, and ID reads version
2. It is made on the routed top of release 1.1.2 (runs/10) with the spare cells, and the partition does not change.
The RTL, scripts and sign-off configurations of 1.1.2 are unchanged, and ``make`` still builds and signs off that
base. eco/rev2 holds the RTL and testbench patches.

The cones
---------

The patched RTL was synthesized with the base's settings (2 s). ``scripts/eco_cones.py`` compared the base's and the
patched netlists at every register and partition input and every output port, with registers, ports and partition
outputs as cut points (about 40 s):

::

    endpoints: 6722, 5432 equal in structure, 1290 compared as functions
    differs: \u_apb_regs.prdata[0]$_DFF_PP0_:D, where 1 of 8192 values of port:psel, ... port:paddr[2] hold
    differs: \u_apb_regs.prdata[1]$_DFF_PP0_:D, where 1 of 8192 values of port:psel, ... port:paddr[2] hold
    differs: \u_apb_regs.pslverr$_DFF_PP0_:D, where 104 of 32768 values of port:psel, ... port:paddr[5] hold
    edit: \u_apb_regs.prdata[0]$_DFF_PP0_:D: _12775_ (sg13g2_a221oi_1) pin C1 tied low, off _05036_
    edit: \u_apb_regs.prdata[1]$_DFF_PP0_:D: a spare xor2 of _05110_ and the existing _05036_, into hold5097 pin A
    edit: \u_apb_regs.pslverr$_DFF_PP0_:D: _15983_ (sg13g2_a221oi_1) pin A1 tied low, off _03671_
    edit: \u_apb_regs.pslverr$_DFF_PP0_:D: _15982_ (sg13g2_nor2_1) pin B tied low, off net3688
    check: 3 endpoints reached by the edits hold the patched function
    plan: 4 edits, 1 spare gates, 3 inputs tied low

A first plan, on netlists synthesized from the first patch, built each changed function anew from the cut points:
27 spare gates (8 inverters, 8 NAND2, 8 NOR2, an A21OI and two O21AI), from at least eight clusters. Tying inputs of
the old cones and reusing the net that already decodes an ID read (``_05036_``) brought it to one spare.

The ECO stage
-------------

``flow/kuskokwim_xbar/eco_rev2.tcl`` took 10 s on the base's final database. Its change list:

::

    gate spare_13_xor2_0 (sg13g2_xor2_1) at 1436.64 1619.73 um, 88.14 um from hold5097: A _05110_, B _05036_,
         output eco_u_apb_regs_prdata_1_D into hold5097/A
    tie  _12775_/C1 from _05036_ to spare_15_low_3 (2 loads)
    tie  _15983_/A1 from _03671_ to spare_13_low_1 (7 loads)
    tie  _15982_/B from net3688 to spare_13_low_1 (8 loads)
    nets routed again: 7
    fill drawn again on: Metal1 Metal2 Metal3 Metal4 Metal5

The routed DEFs differ in exactly those 7 nets. The sign-off's frozen check counts 8 nets routed again against the
target of 11; which further net it counts was not found. No cell was added, removed, moved or resized, and the
frozen ports, pins, pin order, outline, placement, base layers, clock tree and TopMetal1 show 0 changes.

Slack at the three registers in the layout tool (ns), before and after:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - ``prdata[0]``
     - ``prdata[1]``
     - ``pslverr``
   * - slow, setup
     - 2.042, 2.042
     - 2.206, 1.901
     - 4.769, 4.766
   * - slow, hold
     - 1.578, 1.586
     - 1.616, 1.271
     - 1.508, 1.509
   * - fast, setup
     - 4.957, 4.957
     - 5.022, 4.904
     - 8.310, 8.309
   * - fast, hold
     - 0.613, 0.615
     - 0.628, 0.492
     - 0.612, 0.612

The new path into ``prdata[1]`` enters ahead of the register's five hold delay cells, so its hold stays at +0.49 ns.
The whole design's slack is unchanged.

Mask report
-----------

``make mask-report`` compares every layer of the revision's GDS with the base's by KLayout XOR, and every cell
placement:

::

    PASS mask report: no change below Metal1, 12 metal and via layers changed (Metal2.drawing 10/0 44 polygons,
    Metal2.filler 10/22 16 polygons, Via1.drawing 19/0 3 polygons, Via2.drawing 29/0 43 polygons, Metal3.drawing
    30/0 31 polygons, Metal3.filler 30/22 78 polygons, Via3.drawing 49/0 25 polygons, Metal4.drawing 50/0 18
    polygons, Metal4.filler 50/22 192 polygons, Via4.drawing 66/0 12 polygons, Metal5.drawing 67/0 6 polygons,
    Metal5.filler 67/22 16 polygons)

Metal1 and TopMetal1 are unchanged. On a copy of the base with one cell moved by a site the report fails, naming the
cell and five layers below Metal1 (``make mask-report-negative``).

Tests
-----

The revision-2 bench passed its 12 runs on the patched RTL in the sign-off, and on the synthesized and final
netlists in gate simulation. On the base RTL its new part fails, which ``make rev2-bench-negative`` repeats:

::

    BENCH FAIL ID reads 4b580801, pslverr 0, 0 waits; expected 4b580802
    BENCH FAIL ID: write of b4a7f7fd with strobes 1111 to read-only 0x000 ends with pslverr 1 after 0 waits
    BENCH FAIL ID after a write with strobes 1111: 0x000 reads 4b580801, expected 4b580802
    negative revision 2 bench: the new test failed on the base RTL, as it must (BENCH FAIL 718 checks failed)

Mutants of the patched ``apb_regs``: the sign-off's draw and two more (``--seed 2`` and ``--seed 3``, on the
revision-2 configuration with ``--only mutants``) held 18 mutants of ``apb_regs`` and its synchronizers; 17 were
caught and one was proved equivalent, so none survived. The two extra draws left survivors in other modules, which the base's draw
does not hold and which were not answered with better tests in this release: seed 2 in ``reset_sync`` and
``clock_mux`` (``scan_mode`` stuck), ``rx_read`` (``step_if_waiting``), ``counter_bank`` (a saturation compare bit)
and ``allocator`` (``moved``, ``output_free``); seed 3 in ``counter_bank`` (``cfg_go_mark`` without reset),
``clock_gen`` (``released_delayed`` stuck at 1), ``reset_sync`` (two) and ``rx_read`` (``word_flag[2]``). Both draws
still passed the sign-off's bars.

What failed on the way
----------------------

- The first patch let a counter write in a core reset end without an error. The review of the ECO plan found it
  against the rule that no port accepts a transfer while the logic behind it is in reset (design review, E3). The
  patch keeps that error now, and the pslverr edit needs a second tie.
- The planning script had read neither the partition's Liberty buses nor the concatenations on its pins (E1). With
  those read, the reviewer's two netlists with swapped partition input bits fail the plan, where they had passed.
- With the detailed router held to Metal5, it drew 113 nets again that have a wire on TopMetal1, and the stage's own
  comparison of every net's wire stopped it. The router keeps the flow's layers, and a net routed again must keep off
  TopMetal1, which the stage checks.
- The spares carry dont_touch, which the stage lifts for the edit and sets again; the tie-low net of the first trial
  reached 9 loads against 8 (E2), and the ties now look for room.
- A thirteenth bench run broke the sign-off's limit of twelve; the ``apb`` run now goes on with the read-only writes.

The release run
---------------

The sign-off record of revision 2 (``signoff run --record``) ran in the working build at dc0d295's sources and gave
SIGNOFF PASS with 31 checks; it is committed in b94c431, the release commit. A fresh clone of b94c431 with an empty
build folder, ``make release THREADS=8``, took 114 minutes. It built both levels and revision 2 from the committed
files; the three routed DEFs have the md5 sums of the working build's (``port_pair`` e0b485f6..., the base top
c534ce27..., revision 2 e6bc2975...).

::

    SIGNOFF PASS port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kuskokwim_xbar: 31 passed; not applicable: frozen, rebuilt, faults
    PASS checks: 10 of 10 groups
    SIGNOFF PASS kuskokwim_xbar_rev2: 32 passed; not applicable: rebuilt, faults
    FAIL reach: 1784 registers, the farthest 279.9 um from the nearest spare of a kind, limit 200 um, 55 beyond it
    PASS mask report: no change below Metal1, 12 metal and via layers changed (...)
    FAIL checks of revision 2: 1 of 8 groups failed

``make release`` exited 2 on that one group, the spare reach of revision 2 (*Open and not run* below). The other seven
groups on revision 2 passed: flat timing (+0.231 ns setup, +0.069 ns hold, the base's), clocks and crossing skew
(0.475 to 0.541 ns), scan shift through all 22 chains, the four-state reset check of the patched RTL, the stricter
antenna check, density (the base's margins) and the mask report. In the same clone ``make handoff handoff-rev2``
(34 base files and 14 of revision 2), ``make handoff-check`` (48 slacks equal to flat timing), ``make
handoff-check-rev2`` (the revision's LEF abstract equal to the base's byte for byte, and its pin order equal row for
row) and ``make check-negatives-rev2`` passed. No tracked file changed, and both manifests name ``commit
v1.1.2-5-gb94c431``.

CI at b94c431 in a fresh clone with an empty HOME (``make ci`` through .ci/run) passed: 12 passed, 0 failed, in
600 s, the revision's lock, design and bench and its bench on the base RTL among them.

Open and not run
----------------

- The spare reach after the ECO: with ``spare_13_xor2_0`` used, 55 registers of the top lie beyond 200 um of a free
  xor2, the farthest 279.9 um, so ``make checks-rev2`` fails its spare group (listed in signoff/pending). No other
  xor2 lies within 200 um of the load (``hold5097``), and the nearest whose use would keep the reach,
  ``spare_09_xor2_0``, is 260 um from it.
- The kit's extra DRC rules were not run on the revision-2 top; its changes are on Metal1 to Metal5 and their vias.
- No flat whole-block LVS was run for either top.
