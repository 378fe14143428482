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
       previous packet is still staged, a discard at every output with its words staged, a FRES in the cycle before
       the grant from every input
   * - ``stopgo``
     - marks 40/20, 192/128 and 30/30, a stopped output, buffer overflow on three inputs, FRES and CONTROL 3 to
       stopped outputs, a partner that sends 100 FRES words while it holds an input stopped
   * - ``timeout``
     - a waiting packet, a source silent in mid-packet, an output held stopped by its partner, an abort behind a
       staged packet on every output followed by a long packet, timeouts around the grant's cycle, timeout 0, a packet
       at line rate on every input with the timeout at its word spacing and one less, then the ``lowered_timeout`` and
       ``long_discard`` cases below
   * - ``errors``
     - CRC, runt, bad route, reserved flag, CONTROL value 3, a FRES from the partner, 16-bit saturation with every
       cable input counting up to it too, counter reads during the streams, counters read 300 core cycles apart
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic with a stopped partner, a counter read during it, an access in the first cycle
       after it, resynchronization on an IDLE marked inside an open packet, then the ``reset_order`` case below
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic, defaults pushed, an access in the first cycle after it, a push that
       ``presetn`` cuts, ``rst_n`` released while ``presetn`` is low
   * - ``apb``
     - every word address, strobes, every ``pslverr`` case, scan mode under reset, MARKS and TIMEOUT of each port
       written apart, STATUS 0 on 16 reads once the last configuration write's push has landed, and STATUS 2 on a read
       right after a TIMEOUT write with no idle cycle

Every run also checks the forwarded clocks (in phase, cable edges on backplane edges, no short phase, running through
``rst_n``), the words that each port sends at the first four edges of its forwarded clock after ``rst_n`` (IDLE
twice, then FRES, then GO, interface document, Resets), the re-phase of ``clk_bp`` and ``clk_cab`` at the fourth
``clk_core`` edge after every release of ``rst_n`` outside scan mode, and that every counter read takes 2 to 16 wait
cycles.

Three cases also run alone, by their own ``+test`` names. The sign-off's bench takes at most twelve runs, so in its
list they run inside ``timeout`` and ``reset_core``. A fourth, ``long_wait``, runs only alone, and so does
``presetn_cut`` (section on transfers that ``presetn`` cuts). The ``reset_apb`` run ends with ``presetn`` falling 2 ns
after the ``pclk`` edge that starts the push of a TIMEOUT write, before the core takes it: the push is lost, and the
core must keep its timeout while ``presetn`` is low and run on the default after the release. ``make
bench-negative-repairs`` applies each patch in eco/before_repair to a copy of the RTL, which gives back the module as
it was before its repair, and requires its case to fail there with its own message: tx_port, rx_read and allocator
with the three cases above.

.. list-table::
   :header-rows: 1

   * - Case
     - Module undone
     - What it checks
   * - ``long_discard``
     - ``tx_port``
     - A 200-word packet from input 0 (timeout 100) whose output 1 is stopped after 12 of its words left. Its FRES
       leaves before the partner's GO and within 140 core cycles of the last word that left, no staged word follows
       the GO, and input 2's next packet leaves whole. Then 32 discards at running backplane outputs, where TIMEOUT 3
       is written in a 160-word packet at line rate and the input's partner puts a GO and 0 to 2 IDLE words after
       word 24 to 55. Each fragment ends with one FRES at most 4 link cycles after its last word, and the packet
       waiting for the output leaves whole.
   * - ``lowered_timeout``
     - ``rx_read``
     - A one-word packet of input 0 waits for output 1 behind a cable packet at line rate, and its timeout is lowered
       from 0 to 50 after 500 cycles, from 3000 to 20 after 40 and from 2000 to 100 after 1000. Input 0's next packet,
       to output 2, must leave within 35 core cycles of the write (16 for the write, one for the count and the
       cut-through bound of 9 backplane cycles), while the holder still streams. TIMEOUTS counts the three.
   * - ``long_wait``
     - none, run by ``make bench-long-wait`` and not in the sign-off's list
     - The ``lowered_timeout`` case with a wait of 66,000 cycles at timeout 0, then a timeout of 1000. The count must
       not have wrapped below the new limit. ``make bench-long-wait-negative`` sees it fail on a copy whose count
       wraps.
   * - ``reset_order``
     - ``allocator``
     - After a pulse of ``rst_n``, inputs 0 to 3 launch packets to output 2 at one backplane edge and must leave in
       the order 0, 1, 2, 3. After a second pulse, which follows a packet of input 0 to output 2, inputs 0 and 1
       must leave as 0, 1.
   * - ``reset_apb``, last part
     - none: release 1.4's RTL passes it too, and the capture case of ``make check-presetn-cut-negative`` stands for
       its fault
     - Output 6 is stopped, and ``presetn`` falls 2 ns after the ``pclk`` edge that starts the push of TIMEOUT[4] =
       300. A packet of input 4 to output 6 must not be discarded within 550 core cycles while ``presetn`` is low
       (TIMEOUTS stays), TIMEOUT[4] must read 4096 after the release, and the core must then run on 4096.

Checks bound inside the design
------------------------------

Two small checks are bound inside the design (tb/sram_write_clock_check.sv, tb/reset_sync_check.sv, bound by
tb/bound_checks.sv). The sign-off's design check refuses a bench that reaches inside the design, so they are not part of
its bench: ``make check-bound`` runs the testbench's ``reset_core`` run on the RTL with them, and ``make
check-bound-negative`` sees each fail on a copy of the RTL with the fault that it stands for. Each slack-buffer SRAM has
one that compares its write clock with ``clk_bp`` or ``clk_cab`` at the pins at every falling edge of the core clock,
and a run fails when no macro was checked. The buffer is written on its port's link clock, so the check stands for the
write timing at the macro, which a zero-delay simulation cannot judge (an inverted write clock writes the same word half
a link cycle early). Each reset synchronizer has one that requires both flops low at every clock edge while its input
has been low since the edge before, so its output rises no earlier than the second edge after the input. It stands for
the settling time of the first flop. Since the sign-off's bench does not carry them, a mutant that only these checks see
(an SRAM's write clock inverted, a synchronizer flop without its reset) still counts as a survivor in the sign-off's
mutant check.

Transfers that presetn cuts
---------------------------

A master that ``presetn`` resets changes the bus at its fall, and a flop that takes the bus in that capture window may
resolve either way, each flop on its own. No RTL simulation shows that, so ``make check-presetn-cut`` runs the
testbench's ``presetn_cut`` run on the RTL with tb/presetn_cut_force.sv bound in. Each case starts from TIMEOUT[0] =
300 in force, sets up a write of 500 to TIMEOUT[0] or a counter read, and drops ``presetn`` 0.05 ns after the edge
that ends the setup phase, with the master's outputs to 0 at the fall. At that edge the force module keeps flops at
their old values:

.. list-table::
   :header-rows: 1

   * - Case
     - Kept at the old value
   * - ``write_every``, ``read_every``
     - none
   * - ``write_none``
     - ``config_toggle``, ``config_sent`` and the timeouts
   * - ``write_toggle``
     - ``config_sent``, and TIMEOUT[0] left as a mix of the write and the bus at reset (0x00F4)
   * - ``write_sent``
     - ``config_toggle``
   * - ``read_none``
     - ``snapshot_toggle`` and ``snapshot_sent``
   * - ``read_toggle``
     - ``snapshot_sent``
   * - ``read_sent``
     - ``snapshot_toggle``
   * - ``capture``
     - a complete write of 500, with ``presetn`` dropped 0.05 ns after the core's edge that takes its push, where the
       core's capture of TIMEOUT[0] is left as a mix of 500 and the default 4096 (0x10F4)

After 30 ``pclk`` cycles ``presetn`` rises, and ID, STATUS (bit 0 clear), TIMEOUT[0] and MARKS[1] must read their
values and defaults, a TIMEOUT write must be answered and read back, and a counter read must be answered, each within
the master's 64 wait cycles. Throughout, the core's timeout of port 0 must be one that was written (300, 500, 0x123)
or the default. ``make checks-rev2`` and ``make checks-6p5`` run it on revision 2's sources, the grade's with
``clk_core`` at 6.5 ns. ``make check-presetn-cut-negative`` runs it on copies of the RTL: with
eco/before_repair/presetn_cut.patch (release 1.5's APB registers and counter bank), ``write_toggle`` must fail with
the core on timeout 244 and ``write_sent``, ``read_toggle`` and ``read_sent`` with no ``pready`` within 64 cycles;
with eco/before_repair/presetn_crossing.patch (release 1.4's), ``capture``, forced on the core's copy itself, must
fail with the core on 4340.

The forces stand for the resolution of a capture window, so the run shows what the design does with each outcome,
not that these are all the outcomes. The reset crossing check below covers every register that the bus reaches.

Proofs
------

``make check-proofs`` (formal/, about 8 s) proves what no test can show, each from a reset on with every input free,
and ``make check-proofs-negative`` sees each proof fail on a wrong copy:

* ``rx_read`` with ``timeout_enabled`` never reset equals ``rx_read`` in every port and register, with resets at any
  time. The wrong copy's timeout fires in the reset cycle.
* ``rx_read`` with ``timer_over`` never reset equals ``rx_read`` in every port and every other register.
  ``timer_over`` changes only the timeout's output, which no register reads while no request waits, as after reset.
  The wrong copy's ``timer_over`` is stuck at 1.
* The receive link writes no IDLE or reserved flag into the slack buffer. The wrong copy stores reserved words.
* ``rx_read`` with the body decode's TAIL term stuck at 1 equals ``rx_read`` when every flag that it reads is one that
  the link writes. Without that rule the proof fails on an IDLE word inside a packet. That the buffer returns only
  entries written since reset is argued, not proved: reads stop at the write pointer, both pointers share one reset,
  and the link writes only below a fill of 256. A proof of the whole receive path did not finish in 11 minutes.

Reset crossing
--------------

The sign-off's crossing check does not judge reset domains, so ``make check-reset-crossing`` checks the
asynchronous assertion of each reset on the netlists: ``rst_n`` and ``presetn`` on the top's, ``rst_n`` on the
partition's. It reads the netlist of the checked stage (routed, or placed in CI) with the kit's slow Liberty files, and
at the top with the partition's slow view. ``scan_mode`` (the functional constraints' case analysis) and ``scan_en``
are held at 0 and propagated, so a mux with a constant select passes only its selected input and a scan flop reads only
its D pin. Each reset is judged on its own. A source is the reset's port, any register whose asynchronous clear or
preset it reaches, or a black box with an input that it reaches (at the top, the partitions take ``rst_n``). The APB
bus (``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``, ``pprot``) is a source of ``presetn`` as
well, since its master shares that reset. A sink is
a synchronous input of any register outside that reset, in every clock domain and with or without a reset of its own:
a data pin, the enable of a clock gate that clocks such a register, or an input of a clocked black box outside it (the
SRAM macros in the partition).

A sink reached from a source through logic is a crossing, because the assertion can land in its capture window. A
register reached through buffers and inverters alone passes only as the first flop of a two-flop synchronizer, whose
output drives one register's data pin on the same clock and nothing else: the toggle and acknowledge synchronizers,
the two flops of ``core_running``, of ``apb_running`` and of the core's copy of the APB reset, and the 256 flops of
the core's configuration capture, each of which drives only its copy. Any other crossing passes only when a line of
``constraints/reset_crossings.tsv`` names its reset and sink and gives the reason why the design never acts on what the
sink takes; a line that matches no crossing fails, and so does the check without a netlist or a section it expects. On
the layouts of runs/17 the top has 32 accepted pins from ``presetn`` (the counter snapshot, whose select it clears) and
35 from ``rst_n`` (the counter snapshot, its clock gate and the two clock dividers), and the partition has 2156 accepted pins in eleven classes: data
registers, memories and clock gates that are read only under a pointer, count or valid flag that the same assertion
resets, and two scan lockup latches. The reasons of the snapshot and the dividers rest on the acknowledge that follows
the snapshot by one core edge and on the preset of ``released_delayed``; the check cannot see either, and no RTL
simulation shows the race.

Each gate is judged alone, so a path that reconvergent logic masks still counts as reached. A scan lockup latch whose
output reaches only scan data pins is not judged. The check is a group of the own checks of all three tops and runs in
CI on the placed top. ``make check-reset-crossing-negative`` synthesizes the base top from copies of the RTL with
eco/before_repair/presetn_cut.patch (the APB registers and counter bank of release 1.5), with
eco/before_repair/presetn_crossing.patch (the APB registers, counter bank and clock generation of release 1.4) and with
eco/before_repair/apb_regs.patch (the APB registers of release 1.3). The check must fail on the first with ``psel``
reaching a toggle or its copy (268 pins), on the second with ``presetn`` reaching ``cfg_stop_mark``, ``cfg_go_mark``
and ``cfg_timeout`` and with ``rst_n`` reaching the one flop of ``core_running``, on the third with ``rst_n``
reaching the configuration registers, on an accepted line that matches
nothing, without accepted lines and without a netlist, and pass on the base top's own synthesized netlist.

Coverage and mutants
--------------------

The sign-off's coverage check reached 100% of the RTL's lines and branches at every level in runs/17: 555 lines and
215 branches at each top (the base, revision 2 and the grade), and 354 and 133 in each partition.

Its mutant check draws 30 mutants over all modules and 20 more in control logic at each level. In runs/17 it caught:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``port_pair``
     - 30 of 30 (one more proved equivalent)
     - 20 of 20
     - none
   * - ``kuskokwim_xbar``
     - 27 of 30 (one more proved equivalent); 28 of 30 in the repeated run with the bench of a9d48cd
     - 18 of 20; 19 of 20 in the repeated run
     - SRAM write clock inverted, ``timeout_enabled`` never reset, ``timer_over`` never reset; before a9d48cd also
       ``pready`` never reset and the wait of ``settled`` for ``apb_running`` and the configuration handshake stuck
       at 1
   * - ``kuskokwim_xbar_rev2``
     - 27 of 30 (one more proved equivalent)
     - 18 of 20
     - the five of ``kuskokwim_xbar``
   * - ``port_pair_6p5``
     - 30 of 30 (one more proved equivalent)
     - 20 of 20
     - none
   * - ``kuskokwim_xbar_6p5``
     - 27 of 30 (one more proved equivalent)
     - 19 of 20
     - SRAM write clock inverted, ``timeout_enabled`` never reset, ``timer_over`` never reset, ``config_write`` stuck at 1 in the push

The survivors have these answers, where there is one:

* The SRAM's write clock inverted moves each write half a cycle earlier with the same address and data, so no read
  sees it. The bound write-clock check (``make check-bound``) fails on it, and the sign-off still counts it.
* ``timeout_enabled`` in one ``rx_read`` without its reset is equivalent: it is reloaded at the first edge after
  reset, and the timeout cannot fire before that edge. ``make check-proofs`` proves it.
* ``timer_over`` in one ``rx_read`` without its reset, a register that the repair of the lowered timeout added, is
  equivalent: ``make check-proofs`` proves it (added after runs/15), and the sign-off still counts it.
* ``pready`` without its reset differs from the design only until the next ``pclk`` edge after ``presetn`` falls,
  since ``settled`` is cleared at once. The last part of the ``reset_apb`` run (a9d48cd, after the draws of runs/17)
  requires ``pready``, ``pslverr`` and ``prdata`` to be 0 1 ns after ``presetn`` falls while ``pready`` is high, which
  fails on an RTL copy with the mutant and caught it in the base top's repeated sign-off.
* The wait of ``settled`` for ``apb_running`` and the configuration handshake stuck at 1 answers two ``pclk`` edges
  early after ``presetn``. The same part requires an ID read in the first cycle after the release to see ``pready``
  at the sixth edge (4 wait cycles of the bench's master); on an RTL copy with the mutant it sees 2, and the base
  top's repeated sign-off caught it.
* ``config_write`` stuck at 1 in the push of ``apb_regs``, a survivor of runs/15's draws, toggles the push in every
  ``pclk`` cycle while the core runs. The ``apb`` run requires STATUS to read 0 on 16 reads once 16 core cycles and 8
  ``pclk`` cycles have passed after the last configuration write, which fails on an RTL copy with the mutant at the
  fifth read at 7.0 ns. At the grade's 6.5 ns the acknowledge comes back exactly two ``pclk`` edges after each toggle,
  so the APB side's copy always agrees with it, STATUS reads 0 and the mutant survived the grade's draw of runs/17. The
  ``apb`` run now also reads STATUS right after a TIMEOUT write with no idle cycle between them, where the write's
  push must still be on its way (STATUS 2), since its acknowledge passes two ``pclk`` flops; with the mutant it reads
  0 at 6.5 ns, on a copy of revision 2's sources.

The first stage of the top's core reset synchronizer stuck at 1, a survivor of earlier draws, is not in these draws.
The interface document fixes the re-phase of the forwarded clocks at the fourth ``clk_core`` edge after ``rst_n``, and
every run checks it, which fails on that mutant in three of the four cable phases.

runs/14 lists every mutant of the further draws (``--seed 2`` and ``--seed 3`` on revision 2, ``--seed 4`` on the
partition and the grade's top) with its answer and the run that showed it caught. Those draws ran on the RTL before
the repairs of release 1.4 and have not run on the RTL of release 1.4. One survivor of the grade's ``--seed 4`` draw
has no answer yet: ``step_if_waiting[0]`` stuck at 0 in one ``rx_read`` holds a FRES that follows transferred words in
the receive FIFO while its output has no staging credit, so it passes one core cycle after the credit returns instead
of in that cycle. Eleven staged words stand ahead of it, and the interface document leaves that cycle free, so the
pins differ only when the timeout equals the stall exactly, where the packet is discarded. A check would compare the
least passing timeout of a FRES-ended packet with that of the same packet ended by TAIL.

Limits of the bench
-------------------

The 32-bit counter wrap is tested outside the bench by a directed simulation of the counter bank alone
(``make check-counter-wrap``), which forces each of the 48 counters to two below its top, drives four event pulses into
the bank and checks the snapshot read after each, so every 32-bit counter is seen to wrap from 0xFFFFFFFF to 0 and every
16-bit counter to stay at 0xFFFF. Because the start value is forced into the flops and the reads use the bank's own
snapshot handshake, it does not show a counter counting up to its top, nor a wrapped value read through APB. STATUS bit
1 is checked only to clear. A partner reset again and again while stopped, which the link model found able to overflow
the buffer before the FRES rule was changed, is the ``stopgo`` run's last case: 100 FRES words from a partner that holds
its input stopped must not move LINK_ERRORS. With the rule as first written, which kept every FRES in the buffer, 39
words are lost, and ``make bench-negative-fres-rule`` applies that rule (eco/fres_rule) to a copy and must see the case
fail. Checks on timing at the pins use the bounds that the bench derives from the specification's round trip: 8 link
cycles to obey our STOP, 10 to send STOP or GO after a mark is crossed.

Revision 2
----------

Revision 2 of the top (specification, Revision 2) has its own testbench, the base's with the patch in eco/rev2, on the
patched RTL and on the ECO's netlist. Its ``apb`` run goes on with the read-only writes of the revision, which
``+test=readonly_writes`` runs alone: every read-only register written with each strobe pattern of the bench, the
burst that restores a port's 32 bytes (quiet, in traffic and right after a core reset), unmapped writes, ID version 2,
and the writes in each reset. On the base RTL that part fails on the ID version, the read-only writes' errors and the
bursts that stop at the first counter (``make rev2-bench-negative``, in CI), with 718 failed checks on the RTL and
testbench of release 1.2.1 (runs/12). Its limits: the bench's master leaves one idle ``pclk`` cycle between transfers,
so the burst is not back to back; one data pattern is written with each of 7 strobe values; no counter is at its
maximum when written; and the core reset in it comes with no traffic running. The sign-off's mutants of the patched
``apb_regs`` and two more draws are in runs/11.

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
The six survivors of those draws that release 1.2.1 left now have answers. Partition 0's cable synchronizer in
scan mode sends FRES at the first forwarded-clock edge and fails the check of the first four edges. The
``reset_apb`` run releases ``rst_n`` while ``presetn`` is low, and the core must then run with the default marks
(interface document, Resets), which a go mark without its reset breaks. The ``contention`` run discards a packet at
every output while its words wait in the staging of a stopped output, and an input that requests after the discard
must be granted ahead of one that was already waiting, because the output is free again only when its staging is
empty (interface document, Paths, contention and timeouts). Each input then sends a packet of 12 to 23 bytes to a busy
output and a head-only packet cut by FRES to a free one, and first packets of 14 to 21 bytes bring the FRES to the
read stage in the cycle before the cut packet's grant, where the cut packet must leave no trace. Partition 3's core
synchronizer without its reset releases a core domain that is idle in the cycle that it gains, since its link domains
leave reset later, so only the bound synchronizer check sees it. ``word_flag[2]`` stuck at 1 is proved equivalent
(Proofs).

The 6.5 ns grade
----------------

The grade has the function of revision 2, so both its levels run revision 2's testbench, the base's with the patch in
eco/rev2, unchanged. The testbench counts time in link and core cycles, so its output rate and cut-through figures
hold at any period, and the sign-off runs it on the RTL and on both netlists of each grade level with the grade's
periods. The sign-off's mutants of the grade's top left the four survivors of the base top's draw
(*Coverage and mutants*). The output of ``u_apb_regs.u_snapshot_ack_sync`` inverted, a survivor of the grade's draw in
release 1.3 (runs/13), is not in the draw of runs/15.

With the acknowledge inverted, a counter read is answered at the next ``pclk`` edge. At the grade's clocks the core
has taken the new snapshot within 19.5 ns, so the value is still right, and the read of two counters 300 core cycles
apart that release 1.3 proposed passes on it. What shows it is the wait: every counter read must take 2 to 16 wait
cycles (interface document), and the mutant's take one.
