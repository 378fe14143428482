Verification
============

The block is verified at the top level by one self-checking testbench (tb/), written from the specification and the
interface document, with the partition tested where it stands as ``dut.u_pair0``. A transaction-level reference model
(tb/xbar_model.sv) predicts every packet at every output, the counters and the error outcomes. Link partners obey and
send STOP and GO and mark IDLE words inside open packets, link monitors rebuild the packets and check the protocol, and
an APB master reads and writes the registers. Two Murphi models check the protocols before the RTL (doc/models.rst).

Bench runs
----------

Each run ends with ``BENCH PASS`` only if every check passed. All twelve take about 8 s of CPU together in Verilator,
and each also passes in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - the eight phases, one output fed by two inputs at its rate or faster while the others stay loaded; prints
       ``FIGURE output_rate_permille``
   * - ``latency``
     - qualifying packets from every backplane input to every output, at both cable phases; prints
       ``FIGURE cut_through_bp_cycles``
   * - ``random`` (two seeds)
     - mixed lengths with 30% one-word packets, sources that pause in mid-packet, partners that stop at random
   * - ``short``
     - 80% one-word packets against partners with draining receive buffers
   * - ``contention``
     - simultaneous requests, round-robin order, requests around the holder's TAIL, hand-over at a free output whose
       previous packet is still staged
   * - ``stopgo``
     - marks 40/20, 192/128 and 30/30, a stopped output, buffer overflow on three inputs
   * - ``timeout``
     - a waiting packet, a source silent in mid-packet, an output held stopped by its partner, an abort behind a staged
       packet on every output followed by a long packet, timeouts around the grant's cycle, timeout 0
   * - ``errors``
     - CRC, runt, bad route, reserved flag, CONTROL value 3, a FRES from the partner, 16-bit saturation
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic with a stopped partner, a counter read during it, an access in the first cycle
       after it, resynchronization on an IDLE marked inside an open packet
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic, defaults pushed, an access in the first cycle after it
   * - ``apb``
     - every word address, strobes, every ``pslverr`` case, scan mode under reset

Every run also checks the forwarded clocks (in phase, cable edges on backplane edges, no short phase, running through
``rst_n``).

Coverage and mutants
--------------------

The sign-off's coverage check reached 100% of the RTL's lines (512) and branches (196) at the top, and the same for the
partition's modules. Its mutant check caught 27 of 30 mutants in the general draw and 20 of 20 in control logic. The
three survivors cannot be caught by any check at the pins that the documents support:

* The SRAM's write clock inverted moves each write half a cycle earlier with the same address and data. No read
  touches that address then, so only a timing check sees it.
* The first stage of the top's core reset synchronizer stuck at 1 releases the top's core domain one cycle early. It
  shows only as a forwarded-clock re-phase one edge earlier, which lengthens one ``clk_cab`` phase and is legal.
  The documents do not fix that cycle. In silicon it would remove a synchronizer stage, which no simulation shows.
* ``timeout_enabled`` in one ``rx_read`` without its reset is equivalent. It is reloaded at the first edge after
  reset, and the timeout cannot fire in the cycle before. A proof of the timeout block cut at its inputs showed the
  two equal, and the same proof fails on a deliberately wrong copy.

Limits of the bench
-------------------

The 32-bit counter wrap is tested outside the bench by a directed simulation of the counter bank alone
(``make check-counter-wrap``), which forces each of the 48 counters to two below its top, drives four event pulses into
the bank and checks the snapshot read after each, so every 32-bit counter is seen to wrap from 0xFFFFFFFF to 0 and every
16-bit counter to stay at 0xFFFF. Because the start value is forced into the flops and the reads use the bank's own
snapshot handshake, it does not show a counter counting up to its top, nor a wrapped value read through APB. STATUS
bit 1 is checked only to clear. A partner reset again and again
while stopped, which the link model found able to overflow the buffer before the FRES rule was changed, has no bench
case. Checks on timing at the pins use the bounds that the bench derives from the specification's round trip: 8 link
cycles to obey our STOP, 10 to send STOP or GO after a mark is crossed.

Revision 2
----------

Revision 2 of the top (specification, Revision 2) has its own testbench, the base's with the patch in eco/rev2, on
the patched RTL and on the ECO's netlist. Its ``apb`` run goes on with the read-only writes of the revision, which
``+test=readonly_writes`` runs alone: every read-only register written with each strobe pattern of the bench, the
burst that restores a port's 32 bytes (quiet, in traffic and right after a core reset), unmapped writes, ID version
2, and the writes in each reset. On the base RTL that part fails with 718 failed checks, on the ID version, the
read-only writes' errors and the bursts that stop at the first counter (``make rev2-bench-negative``). Its limits:
the bench's master leaves one idle ``pclk`` cycle between transfers, so the burst is not back to back; one data
pattern is written with each of 7 strobe values; no counter is at its maximum when written; and the core reset in it
comes with no traffic running. The sign-off's mutants of the patched ``apb_regs`` and two more draws are in runs/11.

Two more draws of mutants on revision 2 (``--seed 2`` and ``--seed 3``) left survivors outside ``apb_regs``, and the
revision's testbench has five more checks for them. In scan mode the ``apb`` run moves the APB master onto
``clk_core`` with ``pclk`` held, releases ``presetn`` and reads ID, STATUS and a counter, which must fail while the
core is in reset. It then releases ``rst_n`` with ``scan_mode`` still high, and every output must send FRES and then GO
within 40 ``clk_core`` cycles, since the reset synchronizers are bypassed. The ``reset_core`` run times the first
``clk_cab`` fall after each of its four short resets, released in different core cycles of the cable period, and the
four must agree within one core cycle, since the dividers are cleared in a fixed cycle after the release. The
``errors`` run saturates LINK_ERRORS on all four backplane inputs at once. The ``contention`` run ends with a discard
at an output whose staging is full, after which an input that was already waiting must be granted ahead of one that arrives later, though round-robin
order comes to the later one first.
Six survivors of those draws have no check, and runs/12 gives the reason for each.

The 6.5 ns grade
----------------

The grade has the function of revision 2, so both its levels run revision 2's testbench, the base's with the patch
in eco/rev2, unchanged. The testbench counts time in link and core cycles, so its output rate and cut-through
figures hold at any period, and the sign-off runs it on the RTL and on both netlists of each grade level with the
grade's periods. The sign-off's mutants of the grade's top left the three survivors of the base's default draw and a
fourth, the output of ``u_apb_regs.u_snapshot_ack_sync`` inverted. The sign-off had run it against one test
(``errors``); the sign-off's own mutant build of the fresh clone's run, run again with that mutant against each of
the twelve tests, passed all twelve (runs/13), so it is a real survivor of the whole bench.

What follows is reasoning from the RTL, not a run. With the acknowledge inverted, a counter read that starts while
the handshake is idle is answered in its next cycle with the snapshot register as it stands, the previous read's
value, and the snapshot that it asked for arrives afterwards. A read that starts while the previous read's
acknowledge is still on its way waits for that acknowledge, and at the testbench's clocks (``pclk`` 20 ns, core
6.5 ns) the core has taken the new snapshot before the old acknowledge has crossed the two ``pclk`` flops, so
back-to-back reads, as ``check_counters`` makes them, return the right values. The reads that start after a gap
are those of ``RX_PACKETS`` in random traffic, which accept any value between the packets surely received and those
sent, a range that the previous read of another port's ``RX_PACKETS`` usually falls in. A check that would catch it:
on a quiet switch, read a counter, wait some hundred core cycles, then read another counter whose known value
differs, and expect that exact value. It is not added, since the testbench is held as it is for this release;
neither have the six survivors of the extra draws (runs/12) a check.
