Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in it and got only the requirements and
the plan. They worked concrete cases through it and reported only faults that they could show. The tables keep each
fault, the fix taken into the specification, and the test or run that covers it. The status column says what has
actually been run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Credits spent at each pipeline advance, four stages before the allocator saw the TAIL. Back-to-back one-word
       packets at depth 4 spent three credits a word, and the output deadlocked after 2 to 4 packets.
     - high
     - a credit is spent only when a word is transferred (valid and registered ready), and ready clears at the edge
       after the TAIL's transfer
     - path model (doc/models.rst); allocator credit assertions; bench runs ``random`` and ``short`` with one-word packets and
       sources that pause mid-packet
   * - R2
     - The credit loop counted 5 core cycles but had 8 to 10 with the boundary registers, so a backplane output ran at
       800 of 1,000 words at depth 4.
     - high
     - the source reads ahead into its boundary register, so the SRAM leaves the loop; pop, credit, ready, write and
       pop again in 4 core cycles
     - specification, Paths and credits; bench run ``workload``
   * - R3
     - The latency bound failed on legal packets whatever the RTL did (an idle gap after word 0, a head waiting behind
       another packet).
     - medium
     - the bound applies to packets that find an empty buffer and an idle output with words 0 and 1 back to back
     - bench run ``latency``
   * - R4
     - With all eight inputs at full rate the output rate could not exceed 500 per 1,000 for 5-byte packets, because
       the switch removes a byte per packet.
     - medium
     - eight phases, each with one output fed by two inputs at its rate or faster
     - bench run ``workload``
   * - R5
     - "A registered request is granted at the next edge" fired whenever two inputs wanted one output.
     - medium
     - the one-cycle grant is defined for the winner at a free output, or at one whose holder's TAIL passes in that
       cycle
     - allocator assertion; bench run ``contention``
   * - R6
     - ``rst_n`` alone cleared the STOP/GO state, so a stopped partner never got GO, and a cut packet merged with the
       next one downstream.
     - high
     - CONTROL words go out while stopped, a refresh every 64 link cycles, FRES then GO after reset, discard until a
       packet boundary
     - link model; bench run ``reset_core``
   * - R7
     - A timeout in the grant's own cycle left the path held forever by an input with nothing to send.
     - high
     - the request stays up until TAIL or FRES; a dropped request releases the path with nothing owed
     - path model; bench run ``timeout``
   * - R8
     - After a grant, a timeout needed a credit to send FRES, and behind a stopped output the blockage spread
       upstream.
     - high
     - abort releases the path, the output drops the partial packet and returns its credits itself
     - bench run ``timeout`` (output held stopped by its partner)
   * - R9
     - Separate resets with a toggle handshake gave history-dependent configuration, and a counter read during core
       reset hung.
     - medium
     - reload after ``rst_n``, defaults pushed after ``presetn``, ``pslverr`` at once during core reset
     - bench runs ``reset_core`` and ``reset_apb``
   * - R10
     - About 243 signals had to pass the cable SRAM against about 250 channel tracks.
     - high
     - both SRAMs in one back-to-back row near the middle; about 180 signals cross
     - global route of ``port_pair`` with no overflow; congestion map doc/pictures/port_pair_congestion.png shows the
       side channels at 95 to 100% of adjusted capacity (runs/05); the floorplan check in CI. 215 to 247 nets cross
       the row, more than the plan's 180
   * - R11
     - The skew plan left out OCV, which adds about 0.37 ns at crossing pairs.
     - high
     - insertion target 3.5 ns, nominal skew 0.2 ns at crossing pairs, shared trunks
     - ``make check-clocks`` on the routed levels (runs/05): 0.54 to 0.59 ns with OCV at crossing pairs in the four
       partitions, within 0.6 ns; the first tree gave 0.63 ns until the partition's clock gates were placed beside
       their registers
   * - R12
     - The crossbar and request budgets added to 6.5 ns and left nothing for uncertainty, setup and skew.
     - medium
     - 1.1 ns of overheads come off first; 5.9 ns is shared
     - partition port budgets (doc/timing.rst); ``make check-flat-timing`` (runs/05): crossbar +0.92 ns, request to
       grant +1.04 ns, ready +0.94 ns of setup slack at the slow corner, flat with every partition's parasitics

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A FRES for an aborted packet went out at once, while the complete packet ahead of it was still staged behind a
       stopped link. The partner dropped that good packet and took its remainder as a new head.
     - high
     - FRES only if a word of the aborted packet has left on the link; otherwise the fragment is dropped silently
     - path model; bench run ``timeout`` (staged-packet abort on every output)
   * - S2
     - After ``rst_n`` alone, an IDLE inside the partner's open packet looked like a packet boundary, and the next body
       word was routed by its lane 0.
     - high
     - an IDLE inside an open packet carries ``data[0]`` = 1; the receiver resynchronizes only on TAIL, FRES or an IDLE
       with ``data[0]`` = 0
     - link model; bench run ``reset_core``
   * - S3
     - A grant registered in the same edge as a timeout, or a holder's grant in its TAIL cycle, could move a word that
       did not belong to the granted request.
     - high
     - a transfer needs the holder's current request for that output; the finishing holder is left out of the TAIL
       cycle's arbitration
     - path model; bench runs ``timeout`` and ``contention``
   * - S4
     - Dividers cleared by ``rst_n`` sent a runt clock pulse to the PHYs and stopped their clocks during reset.
     - medium
     - exported clocks run through ``rst_n``; a one-cycle synchronous re-phase after reset never shortens a phase
     - bench checks of the forwarded clocks in every run (in phase, no short phase, running through ``rst_n``)
   * - S5
     - A source that went silent in mid-packet held its output forever, because the timeout counted only blocked
       words.
     - high
     - the timeout counts every cycle with a request pending or a path held without a transfer
     - path model; bench run ``timeout``
   * - S6
     - The throughput figure counted repeated GO words, so lost data slots could still read 1,000.
     - medium
     - only DATA, TAIL and forced CONTROL words count
     - bench run ``workload``

Review of the revision 2 ECO plan
---------------------------------

The plan of revision 2 (specification, Revision 2) was reviewed by a reviewer who had no part in it and got the
requirements, the interface document and the ECO plan: the change, the cones, the edits and spares chosen with their
distances, and the routing and timing plan. A first version of the planning script and the ECO stage had already run
once when the review took place, and every fix below went into them before the sign-off runs of runs/11.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The planning script read neither the partition's Liberty buses nor the concatenations on its pins. None of the
       832 partition input bits was an endpoint, and two netlists with ``u_pair0.bp_cfg_go_mark[1:0]`` or two bits of
       ``bp_src_data`` swapped passed as equal. The partition's ``scan_mode`` pin was read as an output.
     - high
     - bus groups, bit ranges and types are read from the Liberty files, connections are split into bits, and any
       connection or pin that cannot be resolved fails the plan
     - sign-off ``equiv`` and ``rtl`` of revision 2 (every register, output and partition input); the plan now counts
       6,722 endpoints where it counted 5,890
   * - E2
     - A tied input joined ``spare_15_low_2``, which then drove 9 inputs against the tie cells' limit of 8.
     - medium
     - the spare gates are wired first, and each tie goes to the nearest tie-low net with room for one more load
       within the 200 um reach; none left fails the stage
     - the ECO stage's change list gives each tie net's loads (at most 8); sign-off ``electrical``
   * - E3
     - A counter write while the core was in reset ended without an error, against the rule that no port accepts a
       transfer while the logic behind it is in reset.
     - high
     - the patch keeps the error for a counter write in a core reset; ID and STATUS writes end without one
     - bench ``apb`` of revision 2 (its read-only write part), and the same part on the base RTL, which fails
   * - E4
     - The interface document still gave ``pslverr`` 1 for every read-only write and ID version 1, and the
       specification had no section for revision 2.
     - medium
     - the interface document gives both revisions in place, and the specification has a Revision 2 section with
       the targets and their derivation
     - this review's second reading
   * - E5
     - Nothing in ``make signoff`` built revision 2 or signed it off, and its configuration was written by hand.
     - high
     - ``make signoff`` and ``make release`` build the ECO and run its sign-off and checks; the configuration is
       written by ``make rev2-config`` and compared by ``make rev2-config-check``
     - runs/11 release run
   * - E6
     - The ECO could route a changed net on TopMetal1, which the sign-off holds frozen, without failing.
     - low
     - the stage fails if a net routed again has a wire on TopMetal1 or TopMetal2
     - sign-off ``frozen`` (layer TopMetal1); the mask report
   * - E7
     - The count of nets routed again was the plan's, not a measurement, so the router's neighbours went unseen.
     - low
     - the stage compares every net's wire before and after and fails on any net outside the plan
     - the ECO stage; sign-off ``goals`` (``nets_rerouted``)
   * - E8
     - The stage only wrote DRC, antenna and timing reports, and took a spare at any distance.
     - low
     - it fails on a router or DRC marker, an antenna violation, a failing endpoint in any scene, a tie beyond the
       200 um reach, and (since release 1.2.1, row E10) a spare gate beyond the drive reach of its load's clock or a
       net of that gate over a tenth of the clock's period in transition
     - the ECO stage; ``make rev2-eco-negative``
   * - E9
     - Fill is drawn again over whole layers, so a change to the fill rules since the base would change fill across
       the die.
     - note
     - none: only the layers of the new wires are drawn again, with the flow's own rules, and the mask report gives
       each layer's changed shapes
     - the mask report of runs/11
   * - E10
     - Found after release 1.2 by the project's spare check on revision 2, not by the review: the nearest free xor2,
       which the stage took, was the only one within reach of 55 registers around ``u_apb_regs``, and they lay up to
       279.9 um from a free xor2 after the ECO.
     - medium
     - the stage takes the nearest free spare whose use keeps the spare reach for the spares left, within the drive
       reach of its load's clock (640 um for ``pclk``, specification, Revision 2), and lists each spare passed over
     - ``make checks-rev2`` (spares); ``make rev2-eco-negative``; runs/12

Review of the 6.5 ns grade
--------------------------

The grade's section of the specification (The 6.5 ns grade) was reviewed with the grade's budgets in doc/timing.rst
by a reviewer who had no part in it and got the requirements, the timing document and the section, with read access
to the constraints, the RTL and the path reports of the trial. Rows G1 to G4 are the findings of the grade's plan, and
rows G5 to G14 the review's. The review took place after both levels had been routed, so its fixes went into the
documents, and what needs a new layout is left open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The crossbar path had been summed by share (5.12 ns), taking the top's slack as the slack of its own share. It
       is the whole path's, so the real path is 0.33 to 0.52 ns longer.
     - high
     - the budget is derived again from flat path reports of the base layouts, each segment and clock arrival apart
       (``scripts/path_classes.tcl``); the top alone takes 3.885 ns of the crossbar path
     - the trial's paths by class, flat timing at each corner, the grade's sign-off timing (runs/13)
   * - G2
     - PHY budgets scaled with the period would let a block pass that misses in the chip by up to 0.975 ns.
     - high
     - the grade keeps 9.1 and 12.6 ns against the forwarded clocks at the pin, and 9.0 ns for APB
     - the sign-off's port budgets (locked limits); the hand-off SDC check
   * - G3
     - An outline bounded from above only, and nothing comparing pins, would let a grade pass that is not a drop-in.
     - high
     - both-sided die-area goals; ``scripts/dropin_check.py`` compares the top LEF's outline, pins, shapes and order
       with the base's. It found 472 of 698 pins moved by the pin placer in the first grade top, which now places
       every pin where the base's layout has it.
     - ``make check-dropin`` in ``make checks-6p5``, ``make check-dropin-negative`` (a pin moved by one track and two
       swapped), ``make handoff-check-6p5``
   * - G4
     - About 0.9% of cell area is left with the outline fixed.
     - medium
     - the spare reach of 181 um is met with 27 clusters in the partition and 45 in the top, at 53.3% utilization
     - the utilization and spares checks on the grade, the spare count and reach in runs/13
   * - G5
     - The write-then-read separation of 5.9 ns rests on the skew between the SRAM's ``A_CLK`` and ``B_CLK``, which no
       check pairs, and the section described a read one core edge later than the RTL makes it.
     - high
     - the section describes the real pipeline and says that the separation is one core cycle less the skew of the
       macro's two clock pins, and that the datasheet gives no write completion time; after the first release run
       the clock check pairs both clock pins of every SRAM and holds their skew to 0.6 ns (0.372 ns on the grade at
       the slow corner, runs/13)
     - ``macro clock skew`` in ``make check-clocks`` (``make checks``, ``checks-rev2``, ``checks-6p5``); it fails
       with 2 pF more on the partition's ``clk_bp`` net in ``make check-negatives``
   * - G6
     - Nothing shows that the SRAM cycles at 6.5 ns: the kit's Liberty has no minimum period on ``B_CLK`` and the
       datasheet no cycle time, and timing passes any period where access and setup fit.
     - high
     - the section states it as an estimate with no kit figure behind it
     - open: no kit data; listed in the README
   * - G7
     - The crossbar budget does not add up on the grade's own layout: the top with skew takes 4.112 ns against its
       3.7 ns, so a destination that used its whole share would miss by 0.32 ns while the partition's sign-off passed.
     - medium
     - the section says so and that a change to the partition alone must be judged by the top's sign-off and flat
       timing; measured shares (0.75, 1.35, 4.2 ns) wait for a rebuild of the partition
     - closed in release 1.4: with the top's trunks repeated, the top takes 2.649 ns of the crossbar path with skew,
       ``ready`` 2.499 of 3.8 ns and the request 5.243 of 5.5 ns (``make check-path-classes``, runs/14), so each
       level's sign-off at its budgets bounds the whole path
   * - G8
     - The class tables missed paths: the ``pclk`` to ``clk_core`` snapshot path (+0.189 ns, the grade's worst flat
       setup), request to ``ready``, and a functional hold of +0.064 ns below the classes' +0.079 ns.
     - medium
     - the section names these paths and their slacks; the hold claim covers the listed classes only; the snapshot
       path failed with the fill's parasitics, and the grade top's ECO now repairs it to +0.312 ns in flat timing
     - flat timing in ``make checks-6p5``
   * - G9
     - Figures named no run, and "closed at the first run" was contradicted by flat timing of the first top
       (-0.011 ns).
     - medium
     - runs/13 holds the trial and its figures, and the section gives the flat result
     - runs/13
   * - G10
     - The SRAM clock pin arrives 0.049 ns after the capture flop's on the worst read, and 0.3 ns of setup is below
       every measured setup (0.32 to 0.38 ns).
     - low
     - the section gives the measured arrival and setups; the read path is timed whole in sign-off
     - sign-off timing; flat timing
   * - G11
     - Nothing marks which grade a set of views is: LEF, cells, GDS top cells, Liberty library names and the ID
       register are equal, and base views in a 6.5 ns chip fail inside the block (SRAM read -0.269 ns).
     - medium
     - the integration notes say to take one grade's views together and never both, to record the grade in the chip,
       and to run minimum period checks; the manifest and the folder names carry the grade
     - closed in release 1.4: the hand-off's Liberty views carry the level in the library name
       (``kuskokwim_xbar_6p5_slow``) and a minimum period on every clock input pin (``clk_core`` 7.0 or 6.5 ns,
       ``clk_bp`` and ``clk_cab`` twice and four times that, ``pclk`` 20 ns); ``make handoff-check-period-negative``
       times the base's views in a chip at 6.5 ns, which fails by 0.50 ns on ``clk_core``. The ID register stays
       equal between the grades, which would take an RTL change.
   * - G12
     - Two weak repeaters take 2.64 ns of the top's 3.86 ns on the worst crossbar path.
     - note
     - closed in release 1.4: the grade top's global-route stage repeats its long nets with ``buf_16`` and ``buf_8``
       by the derivation in the timing constraints (1,456 repeaters); flat setup with the fill's parasitics is
       +0.213 ns, the snapshot path +1.985 ns (runs/14)
     - ``make check-path-classes``, ``make check-fill-timing`` in ``make checks-6p5``
   * - G13
     - Corners are reported only in part: no typical figures and no hold at the slow corner.
     - note
     - the grade's sign-off times both modes at all three corners
     - sign-off timing of both grade levels
   * - G14
     - The base's sections still give 7.0 ns for the APB bound, and the destination share's base figure did not say
       that it includes setup.
     - note
     - the grade's section gives 6.5 ns for every one-cycle bound and the base's shares with setup
     - the specification and doc/timing.rst

Review of the presetn repair
----------------------------

The repair of release 1.6 (specification, Link protocol and resets: ``presetn`` clears every APB register and both
handshakes, and the core drops a capture that the clear may have disturbed) was reviewed by a reviewer who had no part
in it and got the requirements, the specification's section, the interface document's Resets section and read access
to the RTL and the accepted reset crossings. The reviewer worked the cases through by hand and in RTL simulation on a
copy of the sources: 567 pushes against a long ``presetn`` and 567 against a 0.5 ns pulse, 64 orders of the two
resets, and 16 release offsets. None gave a value that was not written, a handshake that did not agree again or a
stale acknowledge. The review took place after the tops had been laid out, so its fixes went into the documents, and
what needs a new layout is left open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``clk_core`` stops with an acknowledge at 1, then ``presetn`` clears ``config_sent``: the handshake cannot
       agree, ``settled`` never sets, and not even ID is answered until ``clk_core`` runs or ``rst_n`` is asserted.
       Release 1.5 answered in that state.
     - low
     - the interface document states the outcome (Resets); serving register reads before ``settled`` is left open
     - open; listed in the README
   * - P2
     - A ``presetn`` pulse shorter than one ``pclk`` cycle with the toggle at 1: the core's capture after the clear
       is kept, since the APB reset is high again when the core checks it, so the core takes the defaults 37 to 42 ns
       after the fall, before the push after the release. The specification said that it keeps its configuration
       until that push.
     - low
     - the specification and the interface document state it; the value is the defaults
     - reasoning; the reviewer's simulation
   * - P3
     - The drop rests on the APB reset reaching the core's synchronizer less than about 6.3 ns after it reaches the
       capture register's data pins. The constraints bound each path by 7.0 ns but not their difference, so a layout
       within them could keep a disturbed capture.
     - low
     - the specification gives the condition; on the layouts of runs/17 the difference is 0.48 ns at the base and
       1.16 ns at the grade (slow corner); a bound in the constraints is left for the next layout
     - open; a timing report in runs/17; listed in the README
   * - P4
     - The bound for a lost push, first three core cycles, has about 1 ns of margin even in zero-delay simulation
       (pushes landed from 22.5 ns after their edge).
     - note
     - the interface document says two core cycles
     - the reviewer's sweep; ``reset_apb`` (2 ns)
   * - P5
     - The timing argument for stale acknowledges left out the reset's and the acknowledge's own path bounds.
     - note
     - restated from the ``pclk`` edge of the last toggle change: the acknowledge rises by that edge + 49 ns, and the
       slave first reads it no earlier than the edge + 60 ns
     - the specification
   * - P6
     - A MARKS or TIMEOUT write right after ``presetn`` is answered at the ninth ``pclk`` edge, after the push of the
       defaults, which the interface document did not say.
     - note
     - a case row and a sentence in the interface document
     - the reviewer's simulation
