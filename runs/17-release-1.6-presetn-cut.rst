Release 1.6: a transfer that presetn cuts no longer leaves a handshake apart
============================================================================

Release 1.5 kept the marks, timeouts, both toggles and their APB-side copies through ``presetn``, so that its
assertion could not reach the core's copy of the configuration. Those registers still took the APB bus at every
``pclk`` edge, and a master that ``presetn`` resets changes the bus at its fall. When the fall met the edge that ends a
transfer's setup phase, the two flops of a handshake (``config_toggle`` and ``config_sent``, or ``snapshot_toggle``
and ``snapshot_sent``) could take different values, and nothing brought them together again: every later transfer
waited with ``pready`` low until ``rst_n``. The marks and timeouts could also keep a mix of ``pwdata`` and the bus at
reset, which the core then loaded. It was seen at the pins of every top. This record covers the mend at every level,
the checks that fail before it, the layouts and the sign-off.

The fault
---------

``config_push`` depends on ``psel`` through ``serve`` and is the data input of both ``config_toggle`` and
``config_sent``. It changed inside their capture window, each flop resolved on its own, and ``presetn`` cleared
neither. ``push_pending`` then stayed 1, ``load_defaults`` waited for it, ``defaults_needed`` stayed 1 and ``serve``
stayed 0. A counter read did the same with the snapshot pair. The reset crossing check did not see it, because it did
not take the bus as changing at ``presetn``'s assertion. No RTL simulation resolves two flops apart, so a white-box run
now forces one flop of a pair to its old value at that edge (below). On release 1.5's RTL it gives:

.. list-table::
   :header-rows: 1

   * - Case at the edge where ``presetn`` falls
     - Release 1.5's RTL after the release
   * - every flop took the write, or none did
     - answered, defaults loaded
   * - ``config_toggle`` took the write, ``config_sent`` and the timeout's high byte not
     - the core runs on timeout 244, a value that nobody wrote
   * - ``config_sent`` took it, ``config_toggle`` not
     - no ``pready`` within 64 cycles for ID
   * - counter read, either flop of the snapshot pair kept
     - no ``pready`` within 64 cycles for ID

The mend
--------

``apb_regs`` (c6ed364): ``presetn``, through the top's reset synchronizer, clears every register at once: the marks
and timeouts to their defaults, both toggles (which ``rst_n`` also clears), ``config_sent``, ``snapshot_sent``,
``snapshot_select``, ``push_needed``, ``answered`` and ``snapshot_wait``. Two flops of a handshake can therefore not
stay apart. The core's acknowledges follow the cleared toggles, and the slave pushes and serves again only once
``apb_running`` is up and both acknowledges agree with its side (``settled``), from the sixth ``pclk`` edge after the
release as before. ``load_defaults`` and ``defaults_needed`` are gone.

``counter_bank`` (c6ed364): since the clear can come at any time, also while the core takes a push, the core takes the
configuration into a capture register at the request and copies it to ``cfg_*`` three core edges later, only when no
other capture followed and the APB reset, through a two-flop synchronizer of the core domain, was still high at the
edge after the capture. A capture that the clear may have disturbed is dropped, so the assertion of ``presetn`` still
never reaches the core's copy inside its capture window, the gain of release 1.5. The top has 256 more flops (9,860
cells at synthesis, 2,054 flops).

What ``presetn`` alone does at the pins changes, and the interface document says so (Resets): the registers take their
defaults at the fall; a push on its way is lost if the fall comes within two core cycles of the edge that sends it and
lands if it comes five or more after it; the core never runs on a value that was not written; the slave answers from
the sixth ``pclk`` edge; and the request that the bus keep its timing at the fall of ``presetn`` is gone.

The tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After it
   * - ``make check-presetn-cut`` (new): ``presetn_cut`` run with tb/presetn_cut_force.sv, nine cases
     - release 1.5's RTL (eco/before_repair/presetn_cut.patch): ``write_toggle`` leaves the core on 244;
       ``write_sent``, ``read_toggle`` and ``read_sent`` get no ``pready``; release 1.4's
       (presetn_crossing.patch): ``capture`` leaves the core on 4340
     - passes on the sources here, on revision 2's and on revision 2's at 6.5 ns
   * - ``make check-reset-crossing`` with the APB bus as a source of ``presetn`` (``--changes-with``)
     - release 1.5's RTL: ``psel`` and the rest of the bus reach the marks, timeouts, toggles and copies, 268 pins
     - passes: ``presetn`` 2,656 pins judged, 32 accepted (the counter snapshot, whose select it clears), 256
       capture flops as first stages; ``rst_n`` 348 pins, 35 accepted
   * - ``reset_apb`` run, last part but one: ``presetn`` 2 ns after the edge that starts the push of TIMEOUT[4] = 300
     - release 1.5's RTL landed the push, which the part required
     - the push is lost, the core keeps 4096 while ``presetn`` is low, the default follows the release

The ``reset_apb`` part follows the interface document: 1.5's requirement that the push land cannot hold once
``presetn`` clears the toggle within a core cycle of setting it. Release 1.4's RTL passes the new form of the part,
so ``make bench-negative-repairs`` no longer runs its presetn_crossing case; the ``capture`` case of ``make
check-presetn-cut-negative`` and ``make check-reset-crossing-negative`` fail on that RTL instead.

The forces stand for the outcomes of a capture window, one flop at a time. The run shows what the design does with
each, not that these are all the outcomes; the reset crossing check covers every register that the bus reaches.

Layouts
-------

The partitions did not change: a fresh build gave their release 1.4 DEFs again (082926e5, f14e6841). Each top was laid
out again from its floorplan with the pins of its hand-off, with no change to the flow:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - Notes
   * - ``kuskokwim_xbar``
     - 4cc5c9fe
     - layout stages: setup +0.577 ns, hold +0.101 ns at the end of the flow
   * - ``kuskokwim_xbar_rev2``
     - fca6a074
     - plan: two spare xor2 and one tie; 8 nets routed again; ECO timing at the three registers +2.083 ns setup,
       +0.590 ns hold
   * - ``kuskokwim_xbar_6p5``
     - 2a54c7c3
     -

Revision 2's plan failed at first on the new base: the tie search kept a tie that took out only part of the ID term
of ``prdata[0]`` and then found no net computing what was left. scripts/eco_cones.py now keeps ties only where they
give the endpoint its whole new function (83461f3); ``prdata[0]`` and ``prdata[1]`` then each take a spare xor2 of the
old value and ``net1599``, the ID read decode, and ``pslverr`` the tie of ``readonly_write``.

The sign-off run
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working build on the tree of 97be09c, from 15:45 to 18:47,
with CI and other work beside it for part of the time. It wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Other figures
   * - ``port_pair``
     - SIGNOFF PASS, 29 checks
     - +0.010 ns, +0.056 ns
     - drop 0.109%, 17.33 mW (the partition's layout is release 1.4's)
   * - ``kuskokwim_xbar``
     - SIGNOFF FAIL, 29 checks passed, crossings failed; PASS, 31 checks, in the repeat below
     - +0.435 ns, +0.078 ns
     - drop 0.252%, 75.99 mW, 9,147 logic cells, 67,763 over both levels; mutants 27 of 30 and 18 of 20
   * - ``kuskokwim_xbar_rev2``
     - SIGNOFF PASS, 31 checks
     - +0.318 ns, +0.078 ns
     - 0 cells added, removed, moved or resized; 9 nets routed again (limit 11)
   * - ``port_pair_6p5``
     - SIGNOFF PASS, 29 checks
     - +0.088 ns, +0.031 ns
     - drop 0.114%
   * - ``kuskokwim_xbar_6p5``
     - SIGNOFF PASS, 30 checks
     - +0.303 ns, +0.071 ns
     - drop 0.619%, 83.38 mW; mutants 27 of 30 and 19 of 20

The base top's crossing check failed on one unlisted crossing, the new one from ``u_apb_reset.sync`` into
``u_counter_bank.u_apb_running_sync.meta``. 8fb529e lists it as a synchroniser with its reason in the three tops'
configurations while the run went on, so revision 2's and the grade's runs read it; ``signoff run --only crossings``
on the base top then passed 9 of 9 items. Its mutant draw left two survivors in ``apb_regs`` besides those of runs/16:
``pready`` without its reset, which now differs only until the next ``pclk`` edge, and the wait of ``settled`` for
``apb_running`` and the configuration handshake stuck at 1. a9d48cd adds a last part to ``reset_apb`` that fails on
each (``pready`` must be 0 1 ns after ``presetn`` falls; an ID read in the first cycle after the release must see
``pready`` at the sixth edge).

The project's own checks ran beside it (``make own-checks``). The base's passed 15 of 15 groups and the grade's 14 of
14. Revision 2's passed 9 of 10: ``check-spares`` broke on the two spare names that the ECO now uses, which it read one
per line into one make variable. e2e167b joins them; ``check-spares`` on revision 2 then passed (2 spares used as the
ECO lists them, reach 174.2 um). Figures of the own checks: flat timing of the base +0.280 ns setup and +0.062 ns hold,
of revision 2 the same, with its worst APB input path +0.318 ns (``paddr[7]`` to ``prdata[0]``, through the spare
xor2) against the base's +0.522 ns; the grade +0.231 ns and +0.031 ns, and +0.052 ns setup with the fill's
parasitics; clock insertion at most 3.34 ns at the base and 3.20 ns at the grade; skew within ``clk_core`` 0.45 and
0.53 ns; core to link skew 0.489 to 0.550 ns at the base and 0.529 to 0.584 ns at the grade; SRAM clock-pin skew
0.495 and 0.485 ns; density margins Metal2 +1.39 points in the partition (+1.11 in the grade's) and Activ +2.10 at
the base block; the reset crossing check and ``check-presetn-cut`` as above at all three tops.

The grade's mutant draw left ``config_write`` stuck at 1 in the push, which the ``apb`` run's STATUS check catches at
7.0 ns but not at 6.5 ns, where each acknowledge returns exactly two ``pclk`` edges after its toggle and STATUS reads
0. 7c97c7c adds a STATUS read right after a TIMEOUT write with no idle cycle, which must read 2; with the mutant it
reads 0 at 6.5 ns on a copy of revision 2's sources, and the design passes at both periods. The sign-off's draw was
not run again with it.

The whole sign-off of the base top then ran again on the same layout with the listed crossing (``signoff run -j 8
signoff/kuskokwim_xbar.toml``, 18:48 to 19:35, on the tree of e2e167b with the bench of a9d48cd): SIGNOFF PASS, 31
checks, the record check comparing its figures with runs/signoff.csv (17 of 17 items), setup +0.435 ns and hold
+0.078 ns. Its mutant draw caught 28 of 30 (one more proved equivalent) and 19 of 20: the bench part of a9d48cd
caught ``pready`` without its reset and the wait of ``settled`` stuck at 1, and the survivors are the three of
runs/16.

Review
------

The mend was reviewed by a reviewer who had no part in it (doc/design_review.rst, rows P1 to P6). Nothing high or
medium was found. The review's own simulations, on a copy of the sources, gave no value that was not written, no
handshake that stayed apart and no stale acknowledge in 567 pushes against a long ``presetn``, 567 against a 0.5 ns
pulse, 64 orders of the two resets and 16 release offsets. Its findings went into the documents; P1 (``clk_core``
stopped) and P3 are open.

For P3, the drop needs the APB reset to reach the core's synchronizer less than about 6.3 ns after it reaches the
capture register's data pins, and the constraints bound each path by 7.0 ns but not their difference. A timing run on
the routed base top with the sign-off's slow parasitics (OpenSTA with the clear arcs enabled, not a committed check)
gave the latest arrival from ``presetn`` at the synchronizer's data pin 3.88 ns and the earliest at a capture flop
3.40 ns, a difference of 0.48 ns (fast corner 1.59 and 1.38 ns); at the grade top 3.86 and 2.70 ns.

What was not run
----------------

- The kit's extra DRC rules, ``make ir-sparse-feed``, ``make check-fill-timing`` at the base and a flat LVS of the
  whole block did not run on these layouts.
- No simulation shows a capture window's race; the white-box forces and the structural check stand for it.
- The difference of the two reset paths of P3 is measured on these layouts only; no constraint holds it.
- No ``make release`` ran on these layouts, so no fresh clone built them, the release bars were not applied, and the
  hand-off was not built or checked again.
- The sign-off's mutant draws of revision 2 and the grade were not run again with the bench parts of a9d48cd and
  7c97c7c. ``signoff run --only bench`` with the bench of 7c97c7c passed 16 of 16 items at the base top and at the
  grade's top; no whole sign-off ran with it.
