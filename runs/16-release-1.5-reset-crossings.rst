Release 1.5: no reset's assertion reaches a register outside it that the design acts on
========================================================================================

The assertion of ``presetn`` cleared the APB registers that the core copies, asynchronously, while the core could be
copying them: the copy in ``counter_bank`` (``cfg_stop_mark``, ``cfg_go_mark``, ``cfg_timeout``), which only
``rst_n`` resets, could take a mix of programmed and default bits and keep it while ``presetn`` was low, since the
clear of the toggle followed no further load. It was seen at the pins of every top (the base, revision 2 and the
grade share the RTL concerned). The project's reset crossing check judged only ``rst_n``'s assertion into ``pclk``
registers, and did not see it. This run record covers the mend at every level, the check widened to both resets and
every register of another reset domain, and the layouts and sign-off that follow.

The fault and its cause
-----------------------

``apb_regs`` cleared ``stop_mark``, ``go_mark``, ``timeout`` and ``config_toggle`` with ``presetn``'s asynchronous
assertion. A push that took the toggle from 1 to 0 reached the core's synchronizer at the second ``clk_core`` edge
after the ``pclk`` edge that started it, and ``config_load`` copied at the third. With ``presetn`` falling inside the
setup and hold window of that third edge, each bit of the copy whose programmed value differed from its default
resolved on its own, and nothing loaded again until the push after the release landed. An RTL simulation resolves all
bits alike and cannot show the mix; it shows only that the outcome turns on the window (the programmed value with
``presetn`` after the edge, the defaults before it).

The widened check (below) found three more places of the same kind, each a register outside a reset that takes a
value that the reset's assertion changes and whose value the design then uses:

- ``core_running`` was one ``pclk`` flop that sampled the core reset synchronizer's output and fed logic, so its
  metastability at the assertion reached the APB registers' data pins.
- The counter snapshot (``snapshot_value``, no reset) takes a counter that ``rst_n`` may be clearing. Its acknowledge
  flipped at the same core edge, so an acknowledge that the assertion cut short could pass to the APB side before
  ``core_running`` fell, and a read could end with a disturbed snapshot and ``pslverr`` 0.
- The clock generator's re-phase pulse, ``released && !released_delayed``, came from two flops that ``rst_n``
  clears. Cleared at slightly different times, they could raise the pulse for a moment at the assertion, inside the
  capture window of the dividers, which run through the reset and make the forwarded clocks.

The mend
--------

``apb_regs`` (df1d3fc) now sees each reset only through a two-flop synchronizer without a reset of its own
(``apb_running``, ``core_running``), and every register in it changes at ``pclk`` edges alone, except the bus
outputs (``pready``, ``pslverr``, ``prdata``), which ``presetn`` still clears at once and which nothing inside reads:
``answered``, a copy of ``pready`` that ``presetn`` clears at an edge, serves the transfers. The registers that the
core copies and both toggles are not reset by ``presetn``. After its release the registers take their defaults once
neither handshake has a request on its way, no transfer is served before that, and the defaults are pushed. The
toggles keep their asynchronous reset by ``rst_n``, the acknowledge synchronizers have none, and this side's copies of
the toggles and the snapshot select are cleared at ``pclk`` edges while the core is in reset. ``counter_bank``
acknowledges a snapshot one core edge after taking it, so that an acknowledge that reaches the APB side always stands
for a snapshot taken a whole cycle before the assertion. ``clock_gen`` presets ``released_delayed`` instead of
clearing it: from every state but the one-cycle pulse itself the assertion then holds the pulse low. The pulse after a
release comes at the same edge as before.

What ``presetn`` alone does at the pins changes, and the interface document says so (Resets, and a case row): the
core keeps the configuration that it runs on while ``presetn`` is low, a push on its way lands with the written
values, the defaults follow once ``presetn`` has risen and nothing is on its way, and the slave answers from the sixth
``pclk`` edge after the release (the third before). STATUS bit 0 falls within 4 ``pclk`` cycles plus 3 core cycles
after ``rst_n`` rises (3 before).

The repaired base left revision 2's ``pslverr`` change without a metal-only edit: no tie, no existing net, and no AND
or XOR of two existing nets of the APB registers' cones computed it, or what the best tie left (a counter write while
the core is in reset). ``apb_regs`` (b121697) therefore writes its error as three terms with the read-only write
term as a net of its own, kept through synthesis; revision 2's patch drops that term, and one tie takes it out of the
routed base. The plan now also looks for an existing net in the cones of the other registers of the changed
registers' module, since ``prdata[1]``'s change (an ID read) is no longer a net of its own cone, and it takes the net
behind the most hold delay cells: its first pick, a copy ahead of the hold chain, left ``prdata[1]`` at -0.563 ns hold
at the slow corner, and the net at the end of the chain's four delay cells gives +1.546 ns.

The tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of release 1.4 (eco/before_repair/presetn_crossing.patch)
     - RTL after the mend
   * - ``make check-reset-crossing`` (top and partition)
     - fails: ``presetn`` reaches ``cfg_go_mark``, ``cfg_stop_mark`` and ``cfg_timeout`` (and the snapshot through
       ``snapshot_select``), 288 pins; ``rst_n`` reaches the one flop of ``core_running``
     - passes on the routed base, revision 2 and grade tops and both partitions (figures below)
   * - ``reset_apb`` run, last part: ``presetn`` falls 2 ns after the ``pclk`` edge that starts the push of
       TIMEOUT[4] = 300
     - fails: TIMEOUTS of port 4 stays 0 after 550 core cycles while ``presetn`` is low, as the core took the
       defaults that the clear left
     - passes: the packet is discarded while ``presetn`` is low, TIMEOUT[4] reads 4096 after the release, and 4096
       is then in force

The race inside the capture window is not visible in RTL simulation; the check stands for it. The snapshot's
acknowledge and the re-phase pulse are mended by reasoning: the check still sees both crossings, whose reasons it
reads from constraints/reset_crossings.tsv, and no simulation shows either race.

The reset crossing check
------------------------

``scripts/reset_crossing.py`` now judges each reset on its own, with sinks in every clock domain: any register outside
that reset, the enable of a clock gate that clocks one, and the inputs of a clocked black box outside it (the SRAMs in
the partition). A register that takes a source through buffers alone passes only as the first flop of a two-flop
synchronizer. Its old rule, which passed any such register, let ``cfg_stop_mark`` take ``stop_mark`` as a
synchronizer stage. Every other crossing needs a line of constraints/reset_crossings.tsv with its reason, and a line
that matches nothing fails.

On the layouts of this release it gives:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``rst_n``
     - ``presetn``
   * - each top (base, revision 2, grade), routed
     - 346 sink pins judged, 35 reached through logic, all accepted: ``snapshot_value`` (32), its clock gate, the two
       dividers; 3 synchronizer first stages (both acknowledges and ``core_running``)
     - 2664 sink pins judged, none reached through logic; 1 synchronizer first stage (``apb_running``)
   * - each partition (base, grade), routed
     - 3206 sink pins judged, 2156 reached, all accepted in 11 classes: the slack buffer's flags, flag read address
       and SRAM, ``rx_read``'s CRCs, staged word, realignment lanes, output FIFO, boundary word and route queue, the
       staging clock gates, and 2 scan lockup latches
     - (not an input of the partition)

``make check-reset-crossing-negative`` synthesizes the base top from copies with eco/before_repair/presetn_crossing.patch
(release 1.4's three files) and eco/before_repair/apb_regs.patch (release 1.3's APB registers). The first fails with
``presetn`` reaching ``cfg_go_mark``, ``cfg_stop_mark`` and ``cfg_timeout`` (and ``snapshot_value`` through
``snapshot_select``) and with ``rst_n`` reaching the one flop of ``core_running``; the second with ``rst_n`` reaching
297 pins of the APB registers. The check also fails on an accepted line that matches nothing, without accepted lines
(on the snapshot) and without a netlist, and passes on the base top's synthesized netlist. CI ran it at 05d74d0 on the
placed tops.

Layouts
-------

The partition's RTL did not change, and neither did its layout: its synthesized netlist and its DEF are release 1.4's
(DEFs 082926e5 and f14e6841). Each top was laid out again from its floorplan with the pins of its hand-off, and revision 2 was made
again as a metal-only ECO of the new base top:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - What changed in the flow
   * - ``port_pair``, ``port_pair_6p5``
     - 082926e5, f14e6841 (release 1.4's)
     - nothing
   * - ``kuskokwim_xbar``
     - 8dce497f
     - the ECO times setup at the slow corner on that corner's parasitics and repairs to 0.3 ns
       (flow/common/eco_slow_setup.tcl, as the grade's top did since runs/13); the global route stage repairs to
       0.35 ns (0.05 before); the ECO reads tools/eco_settings.tcl
   * - ``kuskokwim_xbar_rev2``
     - 8df4ace7
     - the plan's existing net is searched in the module's other cones too, and the one behind the most hold delay
       cells is taken
   * - ``kuskokwim_xbar_6p5``
     - 36aee86f
     - nothing but the move of its ECO script

Two layouts of the base top came before the one of record, and both failed the sign-off's slack check at the top:

- The first, with the ECO as in release 1.4 (nominal parasitics, 0.02 ns margin): setup -0.281 ns on the snapshot
  path from ``snapshot_select[1]`` to ``snapshot_value[8]`` under its 7.0 ns bound, 9 endpoints, where the ECO had
  read +0.004 ns. Its select and mux nets are long wires on weak drivers (142, 105 and 224 fF on a ``nand2_1``, a
  ``nor2_1`` and an ``or2_1``), where the sign-off's capacitance x1.12 at the slow corner weighs most. The run was
  stopped after the top's result.
- The second, with the grade's slow-corner ECO and a 0.3 ns margin: setup -0.010 ns on one endpoint,
  ``u_pair0/cab_req_dest[1]`` into ``g_output[2].u_allocator.ready_source[3]``, where the partition's output drives
  173 fF. The ECO only sized cells there (16, none inserted) and stopped at +0.093 ns of its margin in its own
  reading, also with the tool's area price raised to 20 (tools/eco_settings.tcl), which changed nothing on that path.
  The global route stage, whose repair still buffers, had read the request paths at about +0.25 ns. With its margin
  at 0.35 ns it resized 1282 cells, inserted 222 buffers and took 85 out (+0.1% area), and the ECO then found no
  setup violation. ``signoff run --only slack,electrical`` then read +0.692 ns setup and +0.093 ns hold at the top and
  at revision 2.

Revision 2's plan on the layout of record: ``prdata[0]`` by a tie of input A1 of an ``sg13g2_o21ai_1``, ``pslverr`` by
a tie of the ``sg13g2_inv_1`` that reads ``readonly_write``, and ``prdata[1]`` by ``spare_13_xor2_0`` (94 um from the
register) of the old value and ``net5000``, the ID read decode at the end of its four hold delay cells (the first plan,
a copy ahead of them, gave -0.563 ns hold). Six nets routed again (seven in the sign-off's count, limit 11); the ECO
stage's own timing at the three registers +1.272 ns setup and +0.592 ns hold.

The sign-off run
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working build, on the tree of e2b4b0b (the layouts above), from
06:35 to 07:56. It wrote runs/signoff.csv (94bee2e).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Other figures
   * - ``port_pair``
     - SIGNOFF PASS, 29 checks
     - +0.010 ns, +0.056 ns
     - drop 0.109%, 17.33 mW
   * - ``kuskokwim_xbar``
     - SIGNOFF PASS, 30 checks
     - +0.692 ns, +0.093 ns
     - drop 0.248%, 76.17 mW, 9,105 logic cells, 67,721 over both levels
   * - ``kuskokwim_xbar_rev2``
     - SIGNOFF PASS, 31 checks
     - +0.692 ns, +0.093 ns
     - 0 cells added, removed, moved or resized; 7 nets routed again
   * - ``port_pair_6p5``
     - SIGNOFF PASS, 29 checks
     - +0.088 ns, +0.031 ns
     - drop 0.114%
   * - ``kuskokwim_xbar_6p5``
     - SIGNOFF PASS, 30 checks
     - +0.378 ns, +0.091 ns
     - drop 0.551%, 83.14 mW

The project's own checks ran beside it (``make own-checks``). Revision 2's passed 9 of 9 groups; the base's 13 of 14
and the grade's 12 of 13, where ``check-generated`` failed because the committed crossing reports were still release
1.4's (328 and 329 lines differed). b9f2b11 wrote them again with ``make doc-generated`` and ``make
doc-generated-6p5`` during the run. Figures of the own checks: flat timing of the base +0.280 ns setup and +0.062 ns
hold, the grade +0.323 ns and +0.031 ns, and +0.100 ns setup with the fill's parasitics at the grade; clock insertion
at most 3.22 ns at the base and 3.31 ns at the grade; skew within ``clk_core`` 0.47 and 0.54 ns; core to link skew
0.482 to 0.517 ns at the base and 0.542 to 0.577 ns at the grade; SRAM clock-pin skew 0.472 and 0.511 ns; spare
reach 170.0 um in the partition and 176.3 um at the top (grade 151.1 and 156.8 um against 181 um); density margins
Metal2 +1.39 points in the partition and Activ +2.09 at the base block; the reset crossing check as above at all
three tops and both partitions.

Mutants
-------

The sign-off's draws (seed 1) on the RTL of this release caught 30 of 30 and 20 of 20 in each partition, and 28 of 30
(one more proved equivalent) and 19 of 20 at each top. The survivors at each top are those of runs/15 but one: the
SRAM write clock inverted (answered by ``make check-bound``), and ``timeout_enabled`` and ``timer_over`` without their
reset (answered by ``make check-proofs``). ``config_write`` stuck in the push, a survivor of runs/15, was not drawn;
the mutant ``pready`` never reset was drawn and caught by the ``reset_apb`` run.

What was not run
----------------

- The kit's extra DRC rules and ``make ir-sparse-feed`` did not run on these layouts, and no flat LVS of the whole
  block ran. ``make side-channels`` ran on the partition, whose DEF is release 1.4's: 190 nets cross its SRAM row, no
  spare cell net among them. The base's ``make check-fill-timing`` ran in the working build after the sign-off
  run: +0.251 ns flat setup in the layout tool's extraction with the fill's parasitics and without them, hold +0.292
  and +0.255 ns, and core to link skew 0.468 to 0.479 ns with the fill.
- The race of an assertion inside a capture window is shown by no simulation: the check reads the structure, and
  the reasons of its accepted crossings are argued, not proved.
- ``make ir-sparse-feed`` and the extra DRC rules are listed as open in the README.

The release run
---------------

``make release THREADS=8`` from a fresh clone of 94bee2e, with an empty build folder, from 07:57 to 10:02 (125
minutes, other runs beside it on the machine for part of the time), exit status 0:

- SIGNOFF PASS at all five levels under the release bars: ``port_pair`` 30 checks, ``kuskokwim_xbar`` 31,
  ``kuskokwim_xbar_rev2`` 32, ``port_pair_6p5`` 30, ``kuskokwim_xbar_6p5`` 31, the record check comparing each
  level's figures with runs/signoff.csv.
- Every routed DEF equal to the working build's (082926e5, 8dce497f, 8df4ace7, f14e6841, 36aee86f).
- The project's checks: 14 of 14 groups at the base, 9 of 9 at revision 2 and 13 of 13 at the grade.
- The hand-off of every top built; ``make handoff-check`` and its grade and revision 2 forms passed (48 slacks of each
  top within 5 ps of flat timing with the committed constraints), and the base's views at the grade's periods failed
  with a minimum period violation at ``clk_core``, as ``make handoff-check-period-negative`` requires.
