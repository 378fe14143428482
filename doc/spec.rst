kuskokwim-xbar specification
============================

kuskokwim-xbar is the switch core of a cluster switch chip for the leaf of a fat tree in rugged multiprocessor racks.
It has eight ports: four backplane ports going down to the processor boards and four cable ports going up. Packets are
source-routed and cut through the switch. The flow control and slack buffering follow the stop/go scheme of the
earlier cluster interconnect described in "SPAX: A New Parallel Processing System for Commercial Applications"
(section 3.2.4, Flow control, and section 3.3, Implementation), with a clock-synchronous link in place of its
source-synchronous one.

The block is built in IHP SG13G2 at 142.9 MHz. It has four identical ``port_pair`` partitions along the south edge,
each serving one backplane port and one cable port through their link PHYs, and the top ``kuskokwim_xbar`` north of
them with the 8x8 crossbar, the allocators, the APB4 registers with the counters, and the clock generator. What is
seen at the pins and registers is given in the interface document (doc/interface.rst). This document explains how the
block does it and derives its sizes and margins.

Data flow
---------

A packet enters a receive port on its link clock. ``rx_link`` registers each word at the partition boundary, decodes
CONTROL words, and writes every DATA and TAIL word, route byte included, into the port's slack buffer, a two-port
256x32 SRAM with the three flag bits of each word kept in flops beside it. ``rx_read`` reads the buffer on the core
clock, finds the head, requests the output named by the route byte, strips the route byte, realigns the rest by one
byte lane and regenerates the CRC. It keeps four realigned words ready, and one of them in the boundary register that
faces the crossbar, before the grant arrives. Once granted, one word crosses the crossbar per core cycle while
``ready`` is high, and is written into the staging buffer of the output's ``tx_port``. The transmit port sends the
words on its own link clock and inserts STOP, GO and FRES.

We strip on the read side because the write side then makes exactly one SRAM write per received word. Stripping before
the buffer would need a separate route store per packet and, for a TAIL of two or more bytes followed by a head, two
writes in one link cycle. The read side runs at twice the backplane rate and absorbs the extra word.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - ``rx_link``
     - partition
     - link
     - input registers, CONTROL decode, buffer write, fill level, STOP/GO state, discard after reset
   * - ``slack_buffer``
     - partition
     - link write, core read
     - ``sram_2p_256x32`` (port A write, port B read) and the 256x3 flag array in flops
   * - ``rx_read``
     - partition
     - core
     - head and route, request, strip and realign, CRC, 4-word read-ahead FIFO, boundary register, timeout, discard
   * - ``tx_port``
     - partition
     - core write, link read
     - ``STAGE_DEPTH`` x 35 staging FIFO, credit return, abort, STOP/GO/FRES insertion, output registers
   * - ``crossbar``
     - top
     - core
     - eight 35-bit 8:1 muxes, ready and destination valid per path
   * - ``allocator``
     - top
     - core
     - one per output: round-robin grant, hold, credits, registered ``ready``, abort
   * - ``apb_regs``
     - top
     - pclk
     - APB4 slave, configuration registers, handshakes into the core domain
   * - ``counter_bank``
     - top
     - core
     - per-port counters, snapshot reads, the core's copy of the configuration
   * - ``clock_gen``
     - top
     - core
     - dividers, scan bypass muxes, matched core path
   * - ``reset_sync``
     - both
     - each domain
     - reset synchronizer, bypassed in scan mode

The partition's crossbar interface has, for each port (``PORT`` is ``bp`` or ``cab``), a source stream
(``PORT_src_valid``, ``PORT_src_data``, ``PORT_src_flag``), a request (``PORT_req_valid``, ``PORT_req_dest``), the
source's ``PORT_ready``, a destination stream (``PORT_dst_valid``, ``PORT_dst_data``, ``PORT_dst_flag``), the returned
``PORT_dst_credit``, ``PORT_dst_abort``, the configuration (``PORT_cfg_stop_mark``, ``PORT_cfg_go_mark``,
``PORT_cfg_timeout``) and six event pulses ``PORT_event[5:0]`` (RX_PACKET, TX_PACKET, CRC_ERROR, DISCARD, LINK_ERROR,
TIMEOUT). Every output of the partition leaves a register. ``PORT_ready`` and the destination stream are products of
the top's registers and the source's valid, so they meet a few gates in the partition before a register.

Paths and credits
-----------------

A path is a valid/ready stream gated by credits. The allocator of output ``o`` holds ``STAGE_DEPTH`` credits, one per
free staging slot of that output, and registers ``ready_q[o]`` for its holder while a credit is left. The top forms
the source's ready as::

    ready[s] = OR over o of ( ready_q[o] and holder[o] == s and req_valid[s] and req_dest[s] == o )

and a word is transferred in a cycle where ``src_valid[s]`` and ``ready[s]`` are both high. Only then is a credit
spent, the source pops its boundary register and the destination writes the word (``PORT_dst_valid`` is the same
product). We put the source's current request into the product on purpose. A grant that is still registered after its
request was dropped, or a holder's grant in the cycle after its TAIL, can then never move a word that belongs to
another packet.

The transmit port returns one credit (``PORT_dst_credit``, registered) for every word that leaves staging, whether sent
on the link or dropped by an abort. The loop, at the fastest, in core cycles:

.. list-table:: Credit loop
   :header-rows: 1

   * - Core edge
     - Event
   * - 0
     - the transmit port pops a word onto its link
   * - 1
     - the credit is registered at the partition output
   * - 2
     - the allocator has counted it and registers ``ready``
   * - 3
     - a word is transferred and written into the freed slot
   * - 4
     - that word can be popped at the next link edge

So a word written at edge 3 reuses a slot freed at edge 0. A backplane output pops every 2 core cycles and a cable
output every 4, so the loop needs 2 free slots at a backplane output and 1 at a cable output beyond the one being
popped. The loop is within 2 x ``STAGE_DEPTH`` - 1 core cycles for every depth from 4 to 12, and the output never runs
dry for lack of credits while its source has words.

When the holder's TAIL or FRES is transferred, the allocator clears ``ready_q`` at the next edge, so no credit is
spent on a word that does not exist.

Grant, hold and abort
---------------------

Request to grant takes one core cycle. When output ``o`` is free, or its holder's TAIL or FRES is transferred in the
current cycle, the winner among the registered requests is granted at the next edge. In that TAIL cycle the finishing
holder's own request is still registered, so it is left out of the arbitration. The round-robin pointer moves to the
input after the one granted. An assertion in ``allocator`` checks the one-cycle grant in exactly this case.

The holder keeps ``PORT_req_valid`` high from its request until its TAIL or FRES is transferred. A holder that drops
its request earlier has aborted (timeout). After a drop the source keeps ``PORT_req_valid`` low for at least one cycle.
Without that gap, a source whose next packet wants the same output would show no change at all, and the allocator would
take the new head as the next word of the aborted packet, a case that the path model found. The allocator releases the path. If any word of that packet was transferred,
it pulses ``PORT_dst_abort``, and it does not grant ``o`` again until all ``STAGE_DEPTH`` credits are back. A grant
that meets a request dropped in the same cycle is released in the next cycle with nothing owed, so no path is held by
an input that has nothing to send.

On ``PORT_dst_abort`` the transmit port drops the staged words that follow the last staged TAIL or FRES, and returns
their credits one per core cycle. It sends FRES only if a word of the aborted packet has already left on the link. All
earlier packets have then left too, so the FRES cuts only the aborted fragment. If no word has left, the staged words
are dropped silently and the complete packets ahead of them are sent unharmed.

Timeout
-------

``rx_read`` counts every core cycle in which its request is pending, or it holds a path without transferring a word.
Cycles in which the source has nothing to send count too, so a board that is pulled out in mid-packet releases its
path after the timeout. The count restarts at each transfer and at each new request. When it reaches the port's
timeout, the read side drops its request, reads and drops the rest of the packet up to its TAIL or FRES, and pulses
TIMEOUT. The default of 4096 core cycles (28.7 us) is far longer than any legal wait for a busy output, which is at
most seven packets of other inputs.

Link protocol and resets
------------------------

STOP, GO and FRES are CONTROL words. The transmit port sends them even while it is stopped itself, and repeats its
receive port's current state 64 link cycles after it last sent STOP or GO, or 65 when an owed FRES takes that slot, so
a partner recovers from a reset of either side. After ``rst_n`` a transmit port sends FRES and then GO, and stays
stopped until the partner's first STOP or GO arrives.

A receive port discards words after ``rst_n`` until it sees an IDLE with ``data[0]`` = 0, a TAIL or a FRES, because it
cannot tell a body word from a head. An IDLE inside an open packet carries ``data[0]`` = 1 for exactly this reason:
without the mark, a partner that was stopped in mid-packet, or whose source ran dry, sends IDLE words that look like a
packet boundary, and the next body word would be taken as a head and routed by its lane 0. Words arriving during reset
are dropped.

A FRES that cuts a packet open at the write side is written into the slack buffer in order, so the read side sees
exactly where the packet was cut. A FRES between packets carries nothing and is dropped. Storing it would let a partner
that is reset again and again while we stop it fill the room above the stop mark, one word per reset, which the link
model found. STOP and GO are consumed by ``rx_link`` and steer the transmit port of the same port.

APB writes reach the core domain through a toggle handshake. When ``rst_n`` ends, the core domain requests a reload of
every configuration register, so a reset of the core alone ends with the programmed values. ``presetn`` alone returns
the APB registers to their defaults at its fall and pushes them to the core after its release. A synchronized
core-reset status makes any APB access to core-domain state (the counters) end at once with ``pslverr`` while
``rst_n`` is asserted.

Both resets assert asynchronously, and no register takes a value that the assertion of a reset it does not share is
changing, unless nothing acts on what it takes. The APB master shares ``presetn``, so the bus changes at its fall as
well, and ``presetn`` clears every register of ``apb_regs`` at once: the marks and timeouts, both toggles towards the
core and the APB side's copies of them. A transfer that the fall cuts can therefore never leave the two flops of a
handshake apart. The core reset reaches the APB logic through a two-flop synchronizer (``core_running``), and the APB
side's copies of the toggles are cleared at ``pclk`` edges while the core is in reset. The toggles are also reset by
``rst_n`` directly, so the core never sees a stale toggle after its own reset.

The core's acknowledges follow the toggles that ``presetn`` clears. The APB side serves and pushes again only once
``apb_running``, two ``pclk`` edges after the release of ``presetn``'s synchronizer, is up and both acknowledges agree
with its side (``settled``), so it first reads them at the third ``pclk`` edge after ``presetn`` rises. An
acknowledge can still rise after the fall only for a toggle that changed at a ``pclk`` edge P no later than the fall.
It then rises within five core cycles (one of them for a synchronizer that resolves late) and the two 7.0 ns bounds of
the crossing paths, by P + 49 ns, while the third edge after the rise comes no earlier than P + 60 ns. An acknowledge
that falls late only delays ``settled``. The slave therefore never takes an acknowledge of a toggle that ``presetn``
cleared for one of its own, as long as ``clk_core`` runs.

The clear of the APB registers can come at any time, also while the core takes a push. The core therefore takes the
configuration into a capture register at the request and copies it to the registers that drive the partitions three
core edges later, only when no other capture followed and the APB reset, seen through a two-flop synchronizer of the
core domain, was still high at the edge after the capture. A capture that the clear may have disturbed is dropped, and
the core keeps the configuration that it runs on until the push after the release, or, after a pulse of ``presetn``
shorter than one ``pclk`` cycle, may take the defaults that the clear left. The capture register's flops take the APB
registers through buffers alone and drive only their copies, so each pair is a two-flop synchronizer. The drop holds
only while the APB reset reaches the core's synchronizer less than a core cycle, less its setup, hold and skew, after
it reaches the capture register's data pins. The constraints bound each path by 7.0 ns but not their difference; on
the layouts of runs/17 the difference is 0.48 ns at the base and 1.16 ns at the grade at the slow corner.

The core acknowledges a counter snapshot one edge after taking it, so that an acknowledge that the assertion of
``rst_n`` cuts short never stands for a snapshot that the same assertion disturbed. A snapshot that the clear of
``snapshot_select`` disturbs belongs to a read that ``presetn`` ends. The clock generator's re-phase pulse compares a
cleared flop with a preset one, so the assertion of ``rst_n`` holds it low and the dividers, which run through the
reset, take their natural next state. ``make check-reset-crossing`` judges each reset's assertion on the netlists,
with the APB bus as a source of ``presetn``'s, and ``constraints/reset_crossings.tsv`` gives the reason for each
register that takes such a value and is not acted on. Events from the link domains reach the counters as single
core-cycle pulses.

Flow control
------------

The stop mark must leave room in the buffer for every word that the partner can still send after our fill level
crosses it. We count that round trip in link words for the longest cable (10 m at about 5 ns/m) on the cable port,
whose words are 28 ns long.

.. list-table:: Round trip after the stop mark is crossed
   :header-rows: 1

   * - Step
     - Link cycles
   * - fill level registered and compared
     - 2
   * - STOP queued and registered at our transmit output
     - 2
   * - our PHY transmit latency (assumed)
     - 4
   * - cable, 50 ns
     - 2
   * - partner PHY receive latency (assumed)
     - 4
   * - partner decodes STOP and stops its transmitter
     - 4
   * - words already in the partner's transmit pipeline
     - 2
   * - partner PHY, cable and our PHY on the way back
     - 10
   * - our input register and buffer write
     - 2
   * - total
     - 32

The default stop mark of 192 leaves 63 words once the fill level exceeds the mark, about twice the round trip. The
default go mark of 128 restarts the partner when 128 words are still stored, which keeps the read side busy for 128
words while the first new word takes its 32 link cycles to come back, so a stopped port loses no bandwidth. The
backplane's round trip is shorter, so the same defaults serve every port.

Latency and throughput
----------------------

Cut-through latency is counted from the ``clk_bp`` edge that launches a packet's first word at a backplane input pin to
the edge that launches its first word at an idle output pin. The limit is 9 backplane cycles. It applies to a packet
that finds its input buffer empty and its output idle, with its first two words back to back, because the first
realigned word needs lane 0 of the second. Other packets are reported separately.

.. list-table:: Latency of a qualifying packet
   :header-rows: 1

   * - Step
     - Edge (ns)
   * - PHY launches word 0
     - 0
   * - input register
     - 14
   * - SRAM port A write
     - 28
   * - read issued, head captured
     - 35, 42
   * - request registered, grant and ``ready`` registered
     - 49, 56
   * - word 1 captured, realigned word registered at the boundary
     - 56, 63
   * - transferred, written into the staging FIFO
     - 70
   * - output register, first word launched
     - 84 (6 backplane cycles)

The table is for a backplane output. A cable output launches on the next ``clk_cab`` edge, which can be one backplane
cycle later, and a STOP or GO refresh that falls due in the same slot goes first and takes one cable cycle (two
backplane cycles). The worst qualifying packet therefore takes 9 backplane cycles, exactly the limit. The latency run
measured 6 cycles for 43 of 59 qualifying packets, 7 for 15 and 9 for one, a cable output with a refresh in its slot.

Every output must send a non-IDLE word on every link clock while it is offered at least its line rate in output words
and the other ports are loaded. The switch removes a byte from every packet, so a rate-matched input cannot fill an
output with packets whose one-byte TAIL disappears. The workload therefore runs eight phases. In each phase one output
is fed by two inputs at its rate or faster, and the remaining inputs load the remaining outputs. The read-ahead and the
core clock's speedup (two over a backplane output, four over a cable output) leave no gap at a packet boundary.

The throughput figure counts DATA and TAIL words, and CONTROL words that the protocol forces (a change of state, a
FRES, or the 64-cycle refresh). Any other CONTROL word counts as IDLE, so a design that filled lost data slots with
repeated GO words would not pass.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 7.0 ns
     - block pin, from the link PHYs' clock synthesizer
   * - ``clk_bp``
     - 14.0 ns
     - ``clk_core`` divided by 2 in ``clock_gen``, rising edges aligned with ``clk_core``; driven out on ``bpN_clk``
   * - ``clk_cab``
     - 28.0 ns
     - ``clk_core`` divided by 4, rising edges aligned with ``clk_bp``; driven out on ``cabN_clk``
   * - ``pclk``
     - 20.0 ns
     - block pin, from the management controller, asynchronous to the others

``clock_gen`` sits next to the ``clk_core`` pin on the north edge. The dividers are flops on ``clk_core``. The
exported clocks keep running through ``rst_n``, so the PHYs always have a clock and words can arrive during reset. The
dividers are never cleared asynchronously, because a clear in the middle of a high phase would send a runt pulse to the
PHYs. Instead, a one-cycle synchronous clear in the first core cycle after the core reset is released re-phases them.
In the state just after a ``clk_cab`` falling edge (``clk_bp`` high, ``clk_cab`` low), the clear moves to that state's
natural successor, both low. From any other state, it moves to the state in which both clocks have just risen, which at
most lengthens the current phase. So no phase or period is ever shortened. An unknown start state takes the second
branch in RTL simulation. A netlist starts from a random state instead, which the clear also resolves.

Each of the four clocks then passes one ``clock_mux`` that selects ``clk_core`` when ``scan_mode`` is 1. The
``clk_core`` branch carries a delay cell matched to the divider flop's clock-to-output, so the three trees start level.
All paths among ``clk_core``, ``clk_bp`` and ``clk_cab`` are timed, with no exception unless a proof or an assertion
supports one. APB to core crossings use a toggle handshake with two-flop synchronizers and a 7.0 ns maximum delay.

The ``shift`` mode shifts every flop on the ``clk_core`` pin at 40 ns through the bypass muxes, with ``rst_n`` reaching
the flops directly instead of through the synchronizers. Clock gates are ``sg13g2_slgcp_1`` behind a ``clock_gate``
wrapper, with the test enable on ``scan_en``. Each partition has four chains and the top has two. Lockup latches join
chain segments on different trees, and no chain ends on a synchronizer's first stage.

Clock tree and skew budget
--------------------------

All registers and SRAM clock pins of the three related clocks, and the eight forwarded clock outputs, are built to one
insertion target of 3.5 ns at the slow corner: 0.6 ns in ``clock_gen``, 1.1 ns of top distribution to the partition
pins and 1.8 ns inside a partition. With the 5% late derate that is 3.7 ns, against the limit of 4.6 ns.

Skew is judged at the slow corner with OCV, as late arrival at one register less early arrival at the other. Because
the divided clocks leave ``clk_core`` inside ``clock_gen``, almost all of both trees is unshared, and the derates add
5% of both latencies::

    OCV term  = 0.05 x 3.5 ns + 0.05 x 3.5 ns = 0.35 ns
    skew      = nominal + OCV term <= 0.6 ns   gives   nominal <= 0.25 ns

We hold nominal skew at crossing pairs to 0.2 ns, which leaves 0.05 ns for the clock mux and divider mismatch. The top
builds the three trunks side by side from ``clock_gen`` to the four partition clock pins with the same buffer cells and
wire lengths, shares each trunk as far as possible between partitions, and pads the near partitions. Inside a partition
every core to link crossing register pair is placed close together on the same side of the SRAM row. Skew is measured
at those pairs, not only per tree.

Core-cycle budget
-----------------

A core cycle first loses 0.2 ns of uncertainty, 0.3 ns of scan flop setup and 0.6 ns of skew with OCV between
partitions, which leaves 5.9 ns of delay to share.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - SRAM read to capture flop
     - 7.0 less 0.2 uncertainty, 5.6 derated access and 0.3 setup, about 0.9 ns for wire and skew
   * - source boundary register to crossbar to staging write
     - partition 0.8 ns out, top 3.4 ns, partition 1.7 ns in
   * - ``ready`` from the allocator to the source's pop
     - top 3.4 ns, partition 2.5 ns
   * - request to grant
     - partition 0.8 ns out, top 5.1 ns
   * - backplane PHY
     - 14.0 less 9.1 = 4.9 ns each way after the forwarded clock's latency
   * - cable PHY
     - 28.0 less 12.6 = 15.4 ns each way
   * - APB
     - 20.0 less 9.0 = 11.0 ns each way, with ``prdata``, ``pready`` and ``pslverr`` from flops

The SRAM read is the critical path of the block. Its clock-to-output is 5.32 ns at the slow corner, 5.6 ns with the 5%
derate, so read data is captured by flops placed at the macro's pins with no logic in front. The flag array read, a
256:1 mux of 3 bits, is captured in the same cycle. Words are read one core cycle after the write pointer shows them,
which is at least 7 ns after the port A write. Port budgets count against the forwarded clock at the block pin, and the
APB budget against ``pclk`` at its pin. The constraints and their exceptions are in doc/timing.rst.

Floorplan
---------

Partition utilization is standard-cell area (fill and decap excluded) over the core area less the SRAMs and their
10 um halos. The plan's first estimate was 380,000 um2 of cells at routing per partition, which at 52% needs a core
of about 960,000 um2, or 800 x 1,200 um. The first routed partition had 371,000 um2 of cells, 12% more than its
synthesized cells with scan flops, and reached only 49.6% in the first outline, which had counted a halo around each
SRAM instead of one around the row. The partition is therefore 800 x 1,175.58 um (309 rows), sized from the synthesized
area grown by 12% at 52% of the core less the SRAM row and its halo.

The SRAM is 702.83 x 136.97 um with every pin on one long edge, and it blocks Metal1 to Metal4. Metal5 is horizontal, so
the only vertical routes past an SRAM are its side channels, about 48 um on each side at a width of 800 um. The two
SRAMs therefore form one row, back to back near the middle of the partition, with their pin edges facing outward: the
backplane SRAM is the lower one with its pins facing south, the cable SRAM the upper one with its pins facing north.
They stand one row (3.78 um) apart. Abutted, their own Metal2 and NWell shapes at the shared edge come closer than
rules M2.b and NW.b allow, which a DRC run that takes each SRAM as a black box does not see.
The south half holds the PHY input and output registers, the backplane ``rx_link`` and buffer write logic, and both
transmit ports (``tx_port``). The north half holds the cable ``rx_link`` and buffer write logic, both read sides
(``rx_read``) and the crossbar boundary registers. Every core to link crossing then stays on one side of the row. Only the two receive streams going
north, the two destination streams going south, the backplane marks, a few events, clocks, reset and scan cross the
row, about 180 signals, or about 55% of the channel tracks on Metal2 and Metal4. Macros are placed only in N, FS, S or
FN.

The block is 3,280 x 1,640 um, a ratio of 2:1. The partitions sit four abreast 20 um above the south edge and 20 um
apart, with 10 um at the east and west edges, so no top channel is wider than 30 um::

    4 x 800 + 3 x 20 + 2 x 10 = 3,280 um

The 20 um south strip holds the top's port buffers and the forwarded clock drivers. The north region, 444 um high,
holds the crossbar slices and allocators above their destination partitions, the eight 35-bit source trunks running
east to west on Metal3 and Metal5, the APB block and counters at the centre, and ``clock_gen`` at the ``clk_core`` pin.
The APB, scan and clock pins are on the north edge. PHY pins are on the south side of each partition, and its crossbar
pins on its north side.

Both levels carry spare cells, so that a logic fix found after tape-out needs new metal masks only. They stand in
clusters, and every register of a level lies within 200 um (Manhattan) of a spare of each kind. That distance is what
the weakest spare output, ``sg13g2_o21ai_1``, drives on Metal2 to Metal4 at the slow corner with its output transition
held to 0.7 ns, a tenth of the 7.0 ns clock. Its Liberty table gives 44 fF at that transition for a 0.2 ns input. Less
the 3 fF of the gate that it drives, 41 fF is 200 um of wire at 0.205 fF/um, which is the flow's 0.183 fF/um for
Metal3, the largest of the three layers, with the slow corner's 12% more capacitance. The gate then takes 0.64 ns, and
the wire's own RC adds about 10 ps. The spare buffer (``sg13g2_buf_2``) drives five times that length at the same
transition, for a fix that must reach farther.

The clusters stand on a staggered grid within the free bands of the core: the partition's core below and above the
SRAM row, and the top's north region. The band of the SRAM row with its halo, and 30 um on either side of it, where the
wires out of the side channels fan out, holds no cluster, so the side channels get no spare cells and no spare nets.
In the top, the partitions and the channels between them hold none either, since each partition carries its own. In
each band, rows of clusters run from the bottom edge to the top edge. With rows v apart, clusters 2(2r - v) apart in a
row and every second row shifted by half of that, no point lies farther than r from a cluster's centre. We take r as
the 200 um less the cluster's half width and height (12 um and 7.6 to 9.5 um) and 10 um for the moves of registers in
later legalization, about 170 um. The flow then adds a cluster at the nearest free place for each register that the
grid leaves out of reach (in the side channels and at the band edges), drops a cluster whose registers all have another
one within reach, and adds clusters once more after the incremental global placement has moved the registers. The
clusters are placed FIRM at their planned sites after the first global placement, so that the other cells are placed
round them.

Power
-----

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails, Metal5 straps (which also cross the SRAMs'
Metal4 supply pins) and TopMetal1 straps, whose shapes are the partition's supply pins. The top routes signals up to
TopMetal1 and places its own TopMetal1 straps over the north region, the channels and the south strip. TopMetal2
belongs to the chip, whose straps feed both levels. Static IR drop is limited to 3% per rail, shared as 2.0% inside a
partition and 1.0% in the top, because the drops of the two levels add. The feed points given to sign-off are the
chip's assumed TopMetal2 crossings.

Each level carries its own fill for the kit's density rules: decap cells in the rows for Activ and Metal1, and metal
fill on Metal1 to TopMetal1 in its core, where the top's fill keeps out of the partitions. TopMetal2 gets no fill of
the block's.

Size
----

The first plan was about 15,000 cells per partition and about 10,000 of the top's own, eight SRAM macros in all. The
sizing parameter is ``STAGE_DEPTH``, the transmit staging depth in words, set in the package ``kuskokwim_pkg``. It was
planned at 8, and any depth from 4 to 12 holds the line rate (see Paths and credits). The first synthesis gave 13,594
logic cells (buffers and ties aside) per partition at depth 8 and 14,262 at depth 12, which is nearest the plan, so the
depth is 12. The top has 8,828 logic cells. The planned sizes are therefore corrected to about 14,300 logic cells per
partition and about 8,800 in the top, about 66,000 in all. The counts for every depth are in the run record of the first
synthesis (runs/).

Spare cells come on top of the logic. A cluster holds what a small fix needs: inverters and a buffer, two-input NAND
and NOR gates, an AOI and an OAI gate, an XOR gate, a 2:1 mux, and flops. Every flop of the kit has a reset pin, so a
spare flop serves with or without reset, its ``RESET_B`` tied or used by the fix, and the scan flop can join a chain
in a later metal fix. Every input is tied to a tie-low cell of the cluster (eight inputs to each, Liberty's fanout
limit), clock and reset pins included, so a spare never switches and is on no clock tree and in no scan chain. The
outputs are open. Instance names are ``spare_<cluster>_<kind>_<index>``, and the hand-off lists each spare with its
cell and place.

.. list-table:: Spare cluster contents
   :header-rows: 1

   * - Kind
     - Cell
     - Partition cluster
     - Top cluster
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 1
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - 1
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 1
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 1
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - 1
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - 1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 1
   * - ``flop``
     - ``sg13g2_dfrbp_1``
     - 2
     - 1
   * - ``scan_flop``
     - ``sg13g2_sdfrbp_1``
     - 1
     - 1
   * - tie-low
     - ``sg13g2_tielo``
     - 5
     - 4

The top's cluster holds one of each kind, because its north region is long and low and needs more clusters for the
same reach, and it still comes out above the usual 2%. It holds two XOR gates: a change of a register's value takes
one near the register, as revision 2's ID does, and with one in each cluster the clusters around ``u_apb_regs`` had
none to spare within the reach of their registers. The number of clusters follows from the grid and the
registers' places at placement, so it can change by a few with the placement.

.. list-table:: Spare cells at each level (layouts of release 1.4, runs/15)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Tie cells
     - Area with the ties
     - Share of the level's placed cells (fill and decap excluded)
   * - ``port_pair``
     - 25
     - 350
     - 125
     - 7,757 um2
     - 1.7% of 20,302
   * - ``kuskokwim_xbar``
     - 34
     - 374
     - 136
     - 8,328 um2
     - 2.6% of 14,379

The partition's spare cells and ties take 7,757 um2. With them, and with the SRAMs one row apart, its utilization is
53.7%, within the project's tolerance of 2 points about the 52% target. The outline is unchanged.

Verification
------------

The specification and a transaction-level SystemVerilog reference model come first. The self-checking top-level
testbench, written from this specification and the interface document, compares every packet leaving each output with
the model, and checks the counters and registers. It has at most twelve runs, under 40 seconds together in the
simulator. The workload run loads all eight ports in the eight phases above and prints
``FIGURE output_rate_permille N``, the minimum over the phases of the measured output's counted words per 1,000 link
clocks after warm-up. The latency run prints ``FIGURE cut_through_bp_cycles N``, the worst over qualifying packets. No
other run prints these two figures. Other runs cover STOP/GO marks, timeout and FRES, CRC, runt and route errors, each
reset alone in mid-traffic with a stopped partner and an access in the first cycle after it ends, and the APB
registers. Two small Murphi models check the link protocol and the path pipeline (doc/models.rst). The partition is
tested where it stands, as ``dut.u_pair0`` of the top's bench.

RTL freeze
----------

The RTL is frozen at commit c6ed364, the last change to rtl/. It has ``presetn`` clear the APB registers and both
handshakes at once, and the core drop a capture that the clear may have disturbed, since a master reset by
``presetn`` changes the bus at its fall. Before it, b121697 and df1d3fc mended the assertion of each reset where it
reached a register outside that reset that the design then acted on (``presetn`` at the core's copy of the
configuration, ``rst_n`` at one-flop samples of the core reset, at the counter snapshot's acknowledge and at the
clock dividers' re-phase), and 3e8107c mended four faults seen at the pins and registers. Every level was laid out
again and run through the whole sign-off from it. From here on, an RTL change needs a reason from a report, a review
or a failing test, and the run record that follows it names that reason.

Revision 2
----------

The management controller restores a port's register block with one burst of eight writes over the port's 32 bytes
(MARKS, TIMEOUT and the six counters), and its driver stops at the first slave error. In revision 1 a write to a
read-only register ends with ``pslverr`` 1, so every restore stopped after TIMEOUT. In revision 2 such a write ends
with ``pslverr`` 0 and no effect, and ID reads version 2 (0x4B58_0802). A counter write while the core domain is in
reset still ends with ``pslverr`` 1, as a counter read does, since no port accepts a transfer while the logic behind it
is in reset. Nothing else changes at the pins (interface document, APB registers). The change lies in ``u_apb_regs``
on ``pclk``, and the partition does not change.

Revision 2 is made as a metal-only ECO of the base's routed top, with the spare cells. The base's RTL, scripts and
sign-off stay as they are, and eco/rev2 holds the change as patches to the RTL and the testbench. The patched RTL is
synthesized with the base's settings. ``scripts/eco_cones.py`` compares every register and partition input and every
output port of the base's and the patched netlists, with registers, ports and partition outputs as cut points, and
finds three that differ, all data inputs of ``u_apb_regs`` registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Signals it depends on
   * - ``pslverr``
     - cleared in 26 of 16,384 cases (a mapped read-only write)
     - ``psel``, ``answered``, ``settled``, ``pwrite``, ``paddr[11:3]``, ``core_running``
   * - ``prdata[0]``
     - cleared in 1 of 16,384 (an ID read)
     - ``psel``, ``answered``, ``settled``, ``pwrite``, ``paddr[11:2]``
   * - ``prdata[1]``
     - set in 1 of 32,768 (an ID read)
     - the same

It then mends each in the routed netlist at the least cost, and checks with BDDs that every register that an edit
reaches gets its patched function. Inputs of gates in the old cone are tied low where the ties alone remove a term,
and ties that remove only part of it are taken back. Where no tie does it, one spare gate combines the old value with an existing net that already computes the change, found in
the cones of the changed registers or of the other registers of their module. Of the nets that compute it, the plan
takes the one behind the most hold delay cells. The gate goes at the register's data pin, after the register's own
chain of hold delay cells, so that the old value keeps its hold delay, and the existing net brings its own. The base
RTL writes the read-only write error as a net of its own (``readonly_write``, kept through synthesis), so that
revision 2, which drops that term, is one tie. For revision 2 on the layout of release 1.6 (runs/17) that gives three
edits:

- ``pslverr``: input A of the ``sg13g2_inv_1`` that reads ``readonly_write``, tied low.
- ``prdata[0]`` and ``prdata[1]``: a spare ``sg13g2_xor2_1`` at each register's data pin, of the old value and the
  net that decodes an ID read (``net1599``, of two nets that compute it, neither behind hold delay cells). On this
  layout one tie takes out only part of the ID term of ``prdata[0]``, so it needs the gate too.

On the layout of release 1.5 the ID term of ``prdata[0]`` was one tie, and the first plan for ``prdata[1]`` took a
copy of the ID net ahead of its chain of hold delay cells, which left the register at -0.563 ns hold at the slow
corner.

The ECO stage (``flow/kuskokwim_xbar/eco_rev2.tcl``) finds the spares by their names and places. It takes the
nearest free spare of the kind whose use leaves every register of the top within the 200 um spare reach of another
free spare of that kind, so that the reach still holds for the spares left, and which lies within the drive reach of
the clock of the register that the gate feeds. The drive reach follows the spare reach's own derivation (section on
spare cells) with the transition held to a tenth of that clock's period: for ``pclk``'s 20 ns, 2.0 ns, at which
``sg13g2_o21ai_1`` drives 134 fF, or 640 um of Metal3 at the slow corner after the 3 fF of its load. Each top cluster
holds two xor2, so the nearest, ``spare_14_xor2_0`` at 98 um and ``spare_16_xor2_1`` at 92 um from their registers,
keep the reach. The stage holds
each net that the gate reads or drives to a transition of a tenth of ``pclk``'s period. It ties each input to the
tie-low net of the nearest cluster with room for one more load under the eight-load limit. It routes the changed nets
again, globally on Metal2 to Metal5, puts the fill back on the layers that their new wires do not take, and draws it
again on those that they do. Nothing else is routed again, no net takes TopMetal1, and no cell is added, removed,
moved or resized: the stage stops otherwise.

The revision-2 testbench is the base's with one more part, which its ``apb`` run runs after the base's APB checks
(so the bench keeps twelve runs) and ``+test=readonly_writes`` runs alone. It writes ID, STATUS and the six counters
of all eight ports with each of the bench's strobe patterns, checks ``pslverr`` 0, no wait state and the value read
back, restores each port's 32 bytes in one burst, quiet and in traffic, checks that unmapped writes still fail with
``prdata`` 0 and that ID reads version 2, and checks the writes in each reset. The same part fails on the base RTL,
which ``make rev2-bench-negative`` repeats.

The targets of revision 2 stand as goals in its sign-off configuration: no cell added, removed, moved or resized, and
at most 11 nets routed again. The bound comes from the plan before the ECO runs: a tied input changes two nets (the one
that it leaves and the tie-low net that it joins), and a two-input spare gate five (the old value's net, the other
input's net, its new output net, and up to two tie-low nets that its inputs leave), so the three ties and one gate of
the first plan gave 3 x 2 + 5 = 11. The plan of runs/17 has one tie and two gates, which read the same ID net, so at
most 2 + 5 + 4 = 11, and nets that the edits share count once, so the ECO routes 8 again. Timing at ``pclk`` (20 ns)
has ample room: the worst slack at the three registers is +2.083 ns setup (``prdata[1]``, through the longer wires of
the spare) and +0.590 ns hold in the ECO stage's own timing (runs/17).

The 6.5 ns grade
----------------

The grade is the same block with ``clk_core`` at 6.5 ns (153.8 MHz), for systems whose link PHYs run 7.7% faster. It
has the function of revision 2 (ID 0x4B58_0802), and keeps the base's outline, top pins and pin order, so chip
integration can put either grade into the same floorplan slot. The RTL does not change. The time comes from the
layout alone, because a register stage in the crossbar would add a core cycle to a cut-through latency that is
already exactly at its limit of 9 backplane cycles.

We chose 6.5 ns because two paths that the architecture fixes allow no less. The SRAM read takes most of a core
cycle, and the crossbar path from a source's boundary register through the top to the destination's staging had
+0.66 ns in flat timing of the base layouts at 7.0 ns, so the same layouts have about +0.16 ns at 6.5 ns and would
have none left at a shorter period.

Every target of this specification stands for the grade unchanged: insertion delay, skew, cut-through latency,
request to grant in one core cycle, output rate, utilization, channels, IR drop, spares and their reach, density.

Clocks and interfaces
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clocks and port budgets of the grade
   :header-rows: 1

   * - Clock or interface
     - Base (ns)
     - Grade (ns)
   * - ``clk_core``
     - 7.0
     - 6.5
   * - ``clk_bp``
     - 14.0
     - 13.0
   * - ``clk_cab``
     - 28.0
     - 26.0
   * - ``pclk``
     - 20.0
     - 20.0
   * - scan shift on ``clk_core``
     - 40.0
     - 40.0
   * - backplane PHY, each way against ``bpN_clk`` at the pin
     - 9.1
     - 9.1
   * - cable PHY, each way against ``cabN_clk`` at the pin
     - 12.6
     - 12.6
   * - APB, each way against ``pclk`` at the pin
     - 9.0
     - 9.0

The PHY budgets stay in nanoseconds. They are set by the wire from the PHY's retiming flops at the die edge and by
the PHY's own flops, and neither gets faster with the clock. Scaling them with the period (8.45 and 11.7 ns) would
let a block pass that misses in the chip. The backplane interface then leaves 13.0 less 9.1 = 3.9 ns each way after
the forwarded clock's latency, against 4.9 ns in the base, and the cable interface 13.4 ns.

SRAM read
~~~~~~~~~

The kit's slow Liberty gives the port B clock to output as 5.31 to 5.40 ns for the clock slews and loads that the
layout has, 5.58 to 5.67 ns with the 5% late derate. At 6.5 ns::

    6.5 - 0.2 uncertainty - 5.67 access - 0.3 scan flop setup = 0.33 ns for wire and clock skew

The scan flops' setup on these paths is 0.32 to 0.38 ns in the grade's layouts, so the margin is nearer 0.3 ns. The
capture flops (``word_data``, ``word_flag``) stay at the macro's pins with no logic or buffer in front, and the SRAM's
clock pin should not arrive later than theirs. In flat timing of the grade's layouts (runs/13) the worst read has
5.580 ns of access with its derate, 0.001 ns of wire and 0.320 ns of setup, and the SRAM clock arrives 0.049 ns later
than the capture flop's with OCV after the common path is credited. Its slack is +0.350 ns. No check bounds that
arrival on its own. Sign-off times the read path whole, so a later SRAM clock shows as lost slack.

The SRAM read at 6.5 ns rests on the access time alone. The kit's Liberty gives port B a minimum pulse width but no
minimum period, and the datasheet gives no cycle time, so nothing in the kit shows that the macro recovers between
reads 6.5 ns apart, and timing cannot find it if it does not. We take the 1.1 to 1.2 ns left after the access as
enough for that, as an estimate with no kit figure behind it. The base layouts have a buffer between
macro pin and flop on the worst bit (0.51 ns to the flop and a 0.480 ns setup at its slow input), which gives -0.269 ns
at 6.5 ns.

Core-cycle budget
~~~~~~~~~~~~~~~~~

The budget is derived again from the flat path reports of the base layouts, once with the base's constraints and
once with the grade's (``scripts/path_classes.tcl``). Each path is split into the launch clock's arrival, its delay
inside the source partition up to the last cell before the pin, its delay in the top, and its delay inside the
destination partition from the first cell after the pin. A net that crosses a partition pin counts in the top. The
clock figures are arrivals after their edge at the slow corner with OCV, and the credit for the common clock path is
given apart.

.. list-table:: Worst setup path of each class, base layouts, slow corner
   :header-rows: 1

   * - Class
     - Launch clock
     - Source partition
     - Top
     - Destination partition
     - Capture clock
     - Common path credit
     - Setup
     - Slack at 7.0
     - Slack at 6.5
   * - crossbar
     - 2.988
     - 0.821
     - 3.885
     - 0.905
     - 2.666
     - 0.142
     - 0.352
     - +0.658
     - +0.158
   * - ``ready``
     - 3.004
     - (allocator in the top)
     - 3.424
     - 2.064
     - 2.689
     - 0.107
     - 0.333
     - +0.771
     - +0.271
   * - request to grant
     - 3.046
     - 0.659
     - 5.001
     - (allocator in the top)
     - 2.603
     - 0.107
     - 0.326
     - +0.478
     - -0.022
   * - configuration (to ``clk_bp``)
     - 2.978
     - (registers in the top)
     - 1.091
     - 1.136
     - 2.769
     - 0.025
     - 0.339
     - +4.049
     - +3.549
   * - SRAM read
     - 2.990
     - 6.068
     - 
     - 
     - 2.711
     - 0.258
     - 0.480
     - +0.231
     - -0.269
   * - link to core
     - 3.038
     - 5.505
     - 
     - 
     - 2.668
     - 0.025
     - 0.335
     - +0.615
     - +0.115

The base budget summed the crossbar path by share and took the top's sign-off slack as the slack of the top's own
3.4 ns share. It is not. The top is timed with the partitions' timing views, so its slack is that of the whole
register-to-register path. Measured, the top alone takes 3.885 ns, 0.485 ns more than its share, and the path
from the launch edge to the capture clock, with the common path credited, takes 5.791 ns before its 0.352 ns of
setup. The path has the same shape at both periods, so the grade's time must come from the layout, not from a new
division of the same path.

The grade keeps the base's 0.8 ns out of a boundary register and takes 0.2 ns from the destination stream (2.0 ns with
setup in the base) and 0.3 ns from ``ready`` and configuration (2.8 ns with setup in the base), where the base layouts show room. Each
share includes the capture flop's setup, and the top takes what is left after the 0.2 ns of uncertainty:

.. list-table:: Partition port budgets of the grade
   :header-rows: 1

   * - Path
     - Partition share (ns)
     - Top, with skew between partitions (ns)
     - Measured on the base layouts (ns)
   * - out of a boundary register to its pin (``PORT_src_*``, ``PORT_req_*``)
     - 0.8
     - 6.5 - 0.2 - 0.8 = 5.5 for the request
     - 0.821 and 0.659
   * - into the destination stream from its pin (``PORT_dst_*``)
     - 1.8
     - 6.5 - 0.2 - 0.8 - 1.8 = 3.7 for the crossbar
     - 0.905 + 0.352 = 1.257
   * - from ``PORT_ready`` into the source's pop
     - 2.5
     - 6.5 - 0.2 - 2.5 = 3.8
     - 2.064 + 0.333 = 2.397
   * - from ``PORT_cfg_*``
     - 2.5
     - 3.8
     - 1.136 + 0.339 = 1.475

The measured segments support the partition shares but not the top's. On the base layouts the top's part of the
crossbar path with the skew between partitions is 3.885 + 0.180 = 4.065 ns against 3.7 ns, and of the request path
5.001 + 0.326 + 0.336 = 5.663 ns against 5.5 ns. The crossbar path still has slack because the destination uses 1.257
of its 1.8 ns. The source share of the crossbar path is 0.021 ns over its 0.8 ns. The shares steer the partition's
synthesis and repair, and the whole path is judged by the top's sign-off, whose partition views carry the real
segments, and by flat timing. This release keeps the shares above, and that is a weakness. On the grade's layouts the top with the skew
between partitions takes 4.112 ns of the crossbar path, so a destination that used its whole 1.8 ns would miss by
0.32 ns while the partition's own sign-off still passed. A change to the partition alone must therefore be judged by
the top's sign-off and flat timing, not by its own. Shares that match the measured segments (source 0.75 ns,
destination 1.35 ns, top 4.2 ns with skew) wait for a release that rebuilds the partition anyway.

Spare reach
~~~~~~~~~~~

The reach is derived as in the section on spare cells with the transition held to a tenth of 6.5 ns. The
``sg13g2_o21ai_1`` output transition table of the kit's slow Liberty, read between its 0.174 and 0.329 ns input
slews and its 39 and 64.8 fF loads, gives 40.7 fF at 0.65 ns for a 0.2 ns input (the same reading gives the base's
44 fF at 0.7 ns). Less the 3 fF of the gate driven, 37.7 fF is 184 um at 0.205 fF/um. The flow holds the grade's
spares to 181 um, which is within that.

Write-then-read separation
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_link`` writes a word through port A and increments ``write_pointer`` at the same link edge. ``rx_read`` decodes
the port B enables combinationally from that pointer and its own, so port B samples the word's address at the next
core edge. A word is therefore read one core cycle after its write at the earliest, 6.5 ns less the skew between the
macro's ``A_CLK`` and ``B_CLK``. No data path joins those two pins, so the register pairs of the clock check never
measured it. The clock check now pairs the two clock pins of every SRAM (its ``macro clock skew`` item, with 5%
derates and the common path credited) and holds their skew to the same 0.6 ns, which leaves at least 5.9 ns between a
write and the first read of the word; the grade's layouts measure 0.372 ns at the slow corner (runs/13). The pointer
path itself is timed in one core cycle (link to core, +0.401 ns in flat timing of the grade's layouts).

The datasheet gives a one-cycle read access and says that the ports have no conflict handling, but gives no
separation between a write on one port and a read of the same word on the other, and no time at which a write is
complete in the array. The design's margin rests on the assumption that a write is complete within the read access
time of its own edge, 5.4 ns at the slow corner, well inside the separation. The other direction cannot collide. ``rx_link`` sees ``read_pointer`` only through its
``read_pointer_link`` register, so a slot is written again at least one link cycle (13 ns) after it was read. The
separation is an estimate that rests on the datasheet, since the SRAM's views give no figure to time it against.

Flow control
~~~~~~~~~~~~

The round trip of the section on flow control is counted in link cycles, and only its wire leg depends on time. At 26
ns the 50 ns of the longest cable are still 2 cycles each way, so the round trip stays 32 cable cycles, 832 ns instead
of 896 ns. The stop mark of 192 still leaves 63 words once the fill level exceeds it, about twice the round trip,
within the 256 words of the slack buffer, and the go mark of 128 still keeps a stopped port busy. On the backplane at
13 ns even a wire as long as the cable (4 cycles each way) gives 36 cycles, well within the 63 words.

Timeout
~~~~~~~

The timeout counts core cycles, so the same setting is 7.1% shorter in time. The default of 4096 cycles is 26.6 us
instead of 28.7 us, and the largest setting (65,535) 426 us instead of 459 us. A system that wants the base's time
must program 4411 cycles (28.67 us).

Layout
~~~~~~

The layout changes only what follows the period. Synthesis and repair run with 6.5 ns and the grade's partition
shares, the clock trees are built to the same targets, and the capture flops stay at the SRAM pins. The floorplan and
the pin groups are the base's. The spare clusters stand on the grid of the 181 um reach, so they are not where the
base has them. The pin placer picks each pin's place from the netlist, and in the grade's first top it moved 472 of
the 698 signal pins within their groups, so the grade's top places every pin where the base's routed layout has it.
The partition's pins may move, and do, since only the top is a drop-in. With the period in the constraints, both
levels met timing in the layout tool's own extraction at the first run. Flat timing of the first top with the
partition's parasitics missed by 0.011 ns on the ``pclk`` to ``clk_core`` snapshot path, and the top built with the
base's pins passed it at +0.189 ns. With the metal fill's parasitics that path still missed by 0.090 ns, so the grade
top's ECO now times setup at the slow corner as the sign-off does and repairs to 0.3 ns; the snapshot path then has
+0.312 ns in flat timing, and the grade's worst setup is the crossbar path at +0.274 ns (runs/13, Fill timing
closed).

.. list-table:: Grade layouts, the layout tool's own timing at the final stage (runs/13)
   :header-rows: 1

   * - Level
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Utilization
   * - ``port_pair_6p5``
     - +0.130
     - +0.100
     - 53.3%
   * - ``kuskokwim_xbar_6p5``
     - +0.336
     - +0.094
     - (no partition target)

.. list-table:: Flat timing of the grade's layouts, worst path of each class (runs/13)
   :header-rows: 1

   * - Class
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - SRAM read
     - +0.350
     - +1.751
   * - crossbar
     - +0.274
     - +0.552
   * - ``ready``
     - +0.613
     - +0.423
   * - request to grant
     - +0.531
     - +0.580
   * - configuration
     - +3.394
     - +0.181
   * - link to core
     - +0.401
     - +0.157
   * - core to link
     - +0.772
     - +0.105
   * - backplane PHY in, out
     - +2.422, +1.815
     - +0.079, +0.374
   * - cable PHY in, out
     - +11.895, +11.304
     - +0.110, +0.331
   * - APB in, out
     - +0.781, +6.989
     - +0.338, +1.218

The crossbar path of the grade had 0.707 ns in the source, 3.860 ns in the top and 0.865 ns in the destination, so
the top took more than its 3.7 ns share with the skew (4.112 ns). Release 1.4 repeats the top's crossbar, request,
grant, ``ready`` and snapshot nets (timing constraints, Repeated trunks of the grade's top), and the same check on the
rebuilt top gives the crossbar +2.030 ns with 2.649 ns of the top with skew, ``ready`` +1.303 ns, request to grant
+0.533 ns (5.243 ns of its 5.5 ns) and configuration +3.491 ns, hold at least +0.090 ns in every class (runs/14). The
worst SRAM read now has its flop at the pin. The APB input paths carry the hold buffers that the 0.0 ns minimum
input delay needs against ``pclk``'s propagated latency, so their setup slack (+0.781 ns) is small for a 20 ns clock
and does not follow the core period. Two paths outside these classes are closer. The snapshot value that crosses from
``pclk`` to ``clk_core`` under its one-cycle bound of 6.5 ns has +0.189 ns (+0.312 ns after the fill-timing fix, and
+1.985 ns with the fill's parasitics once its nets are repeated in release 1.4),
and the worst hold in the functional mode
is +0.064 ns on a counter's scan path at the fast corner. The worst ``ready`` path starts at a source's request
(``req_dest``), which the allocator decodes combinationally into ``ready``, so the top has 3.0 ns of it, not 3.8 ns.
