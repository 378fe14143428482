Release 1.1.2: SIGNOFF PASS at both levels, one Liberty revision
================================================================

Release 1.1.1 (runs/09) was a good layout that was not signed off: under the release bars both levels ended SIGNOFF
FAIL on three ``tool:`` rows, all from the kit's density deck, which the sign-off configurations had turned on. That
deck holds a layout to chip-wide minimums on every layer, TopMetal2 included (TM2.c, 25%), and TopMetal2 belongs to the
chip (specification, Floorplan). Turning it on at block level was a setting of ours, not a fault of the sign-off
command, so the rows were wrong as written. Release 1.1.2 changes no layout input. It turns the deck off, makes the
block's own density a check of the project's, signs off on the Liberty revision that the block is built with, and
keeps a release clone free of rewritten files.

What changed
------------

**Density.** Neither sign-off configuration sets ``[decks] density`` any longer, and a comment says why. ``make
density`` runs the kit's density deck on each level's GDS, the top's with its partitions merged in, and is now a
group of ``make checks``, so ``make signoff`` and ``make release`` run it. It prints each layer's density and its
margin to the nearer bound, and the lowest margin. TM2.c is printed as not judged, with the reason, and is never
counted as a pass. Any other marker fails, and so does a density line that cannot be parsed. Its negative cases (an
unfilled report, and a filled one with a garbled log) are in ``make check-negatives``. signoff/pending is empty.

**Liberty.** Each configuration now has a ``[[corner]]`` entry for each of the kit's three corners that names the
kit's standard-cell Liberty (revision 0.1.4). The command accepted them at both levels. Timing alone on the release
1.1.1 layouts, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform's copies (0.1.3)
     - Kit's files (0.1.4)
   * - ``port_pair`` setup, slow
     - +0.184 ns
     - +0.124 ns
   * - ``port_pair`` hold, worst of modes and corners
     - +0.081 ns
     - +0.064 ns (shift, fast)
   * - ``kuskokwim_xbar`` setup, slow
     - +0.599 ns
     - +0.539 ns
   * - ``kuskokwim_xbar`` hold, fast
     - +0.113 ns
     - +0.092 ns
   * - ``port_pair`` ``clk_core`` mean arrival, slow
     - 1.190 ns
     - 1.189 ns
   * - Power (block, partition)
     - 75.5 mW, 17.2 mW
     - 76.1 mW, 17.4 mW

The partition's setup now equals what ``make handoff-check`` gave with the kit's files in runs/09 (+0.124 ns). The
0.1.4 cells are slower at the slow corner on the partition's worst path. In the functional mode the fast corner's
hold at the backplane SRAM's data inputs narrows from +0.081 to +0.069 ns, and the partition's worst hold is now in
the shift mode, +0.064 ns at ``u_cab_rx_read.timeout[4]``. No path fails.

**Generated files.** ``make checks`` writes the crossing report into build/checks/crossing, and ``make pin-order``
writes the pin order into build/reports. Only ``make doc-generated`` copies them into doc/generated. The new group
``check-generated`` compares each committed copy with the built one line by line, masking only the revision, the
input hashes and the md5 cells of the inputs table, and fails on any other difference. Its negative cases (a changed
row, a missing report) are in ``make check-negatives``. The hand-off takes the pin order that it builds.

**Extra DRC rules.** ``make drc-extra-rules`` now runs the partition too, and reads each level's drc verdict. The
top's copy of the configuration turns on the density deck as well as the extra rules, so that its drc reads the
partitions' layouts whole, and its TM2.c item is printed as left to the chip. A report with an M2.b marker beside
TM2.c fails it (``make drc-verdict-negative``).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in the working build at e0fbad0's sources, on the release 1.1.1 layouts
(the stage stamps found no input changed), took 66 minutes:

::

    SIGNOFF PASS port_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kuskokwim_xbar: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS checks: 10 of 10 groups

Density, from the same run:

::

    port_pair: lowest margin: Metal2, +1.15 points
    port_pair: NOT JUDGED TM2.c (TopMetal2): left to the chip, whose TopMetal2 straps and fill over the block must
      meet the rule; 1 markers here, not counted as a pass
    port_pair: PASS density: no marker on the block's own layers, TM2.c left to the chip
    kuskokwim_xbar: lowest margin: Activ, +2.13 points
    kuskokwim_xbar: PASS density: no marker on the block's own layers, TM2.c left to the chip

Release run
-----------

A fresh clone of e0fbad0 with an empty build folder, ``make release THREADS=8``, took 59.5 minutes and exited 0. It
built both levels from the committed files again; their routed DEFs have the md5 sums of release 1.1.1's
(``port_pair`` e0b485f6..., ``kuskokwim_xbar`` c534ce27...).

::

    SIGNOFF PASS port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kuskokwim_xbar: 31 passed; not applicable: frozen, rebuilt, faults
    PASS checks: 10 of 10 groups

The record check of each level passed against the record run's figures. The density lines were those of the record
run, and ``check-generated`` found the committed item 8 report (493 lines) and pin order (9,199 lines) equal to the
built ones, with the revision and input hashes masked. ``make handoff`` (34 files) and ``make handoff-check`` (both
modes clean, 48 slacks equal to flat timing) passed in the same clone. ``git status`` showed no changed tracked file
after any step, and the hand-off manifest names ``commit e0fbad0`` with no ``-dirty``.

``make check-negatives`` failed in that clone on one of its own cases: the garbled density log that
``density-negative`` reads had been written as ``density_garbled.log``, which .gitignore leaves out, so it was not in
the commit and the case failed on a missing file rather than on the garbled line. It is committed as
``density_garbled.txt`` in b578900, and ``make check-negatives`` then passed in the same clone at b578900, whose
layout inputs are those of e0fbad0: every check failed on its broken input, the two density cases, the two
generated-report cases and the drc verdict case among them. ``make handoff-check-negative`` passed at e0fbad0.

The kit's extra DRC rules ran in the working build on the same layouts (``make drc-extra-rules``, 34 minutes):

::

    port_pair: drc: ran 862 KLayout rules (730 s)
    port_pair: PASS drc: 3 items passed
    kuskokwim_xbar: drc: ran 862 KLayout rules, density (1284 s)
    kuskokwim_xbar: NOT JUDGED rule/TM2.c: left to the chip
    kuskokwim_xbar: PASS drc: 3 items passed, rule/TM2.c left to the chip

What was not run
----------------

- No whole-block LVS, flat. The top's LVS takes each partition as a black box, accepted on the partition's own run.
- The top's DRC with the extra rules and the density deck ran in the working build on the same layouts (the routed
  DEFs have the md5 sums of the release clone's), not in the release clone.
- The typical corner's insertion delay was not measured again.
