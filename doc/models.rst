Protocol models
===============

Two small Murphi models check the rules of the switch before the RTL exists.
``models/link.m`` holds the link protocol between a transmit port and its
partner's receive port, with STOP/GO, FRES and a reset of either end.
``models/path.m`` holds the path pipeline on ``clk_core`` cycle by cycle, from
the request to the staging FIFO and the credit return. Both are checked with
Rumur, and ``make model`` builds and runs them outside CI. Each model is run as
written and once for every bad variant, which is the same model with one rule
broken by a constant (``BUGGY_FRES`` and so on). A bad variant must give a
counterexample, so we know that the check would catch that bug.

Link model
----------

The model runs both ends in lockstep, one rule firing per link cycle. The
upstream end has a packet source that may run dry at any word, a staging FIFO,
the STOP/GO state, FRES after reset and after an abort, and the IDLE marker
(``data[0]`` = 1 inside an open packet). Each direction of the link is a
pipeline of ``LATENCY`` words, so STOP and data cross in flight. The downstream
end has the slack buffer with its stop and go marks, the discard state after
reset, the refresh of its STOP/GO state and a read side that takes at most one
word per cycle or none. Either end can enter and leave ``rst_n`` at any cycle,
and the two resets are independent.

.. list-table:: Link model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Link latency, each way
     - 2 cycles
     - set by the cable
   * - Upstream staging
     - 2 words
     - ``STAGE_DEPTH``
   * - Packet length
     - 1 to 3 words
     - any
   * - Slack buffer
     - 8 words
     - 256 words
   * - Stop and go marks
     - 2 and 2
     - 192 and 128
   * - STOP/GO refresh
     - 4 cycles
     - 64 link cycles

The checker tracks one packet of the run, chosen by the model at any packet
boundary, and marks the packets staged before it and after it. Because the
tracked packet can be any packet, this finds a loss, a duplicate or a reordering
of any packet. The model checks:

* no word arrives at a full slack buffer,
* every delivered packet starts with its head word, runs through its words in
  order and ends with its own TAIL, so no body word is taken as a head and no two
  packets merge,
* packets are delivered in the order they were staged, and the tracked packet
  is lost or cut by FRES only after a reset or an abort has met it,
* with the resets over, every reachable state can still reach a state where
  both ends run, the transmit port is not stopped, the receiver does not discard
  and the buffer and staging are empty (a Rumur ``liveness`` property, checked
  in a separate run that tracks no packet).

Covers show that the interesting cases occur: a full slack buffer, an IDLE with
``data[0]`` = 1 reaching a discarding receiver, an abort behind a packet that has
started, an abort of a started packet, a FRES that ends no packet, and the
tracked packet both delivered and lost.

The model leaves out the data direction from the partner (the partner sends
only IDLE, STOP, GO and FRES), so the discard state of the upstream receive
port and its own STOP/GO refresh are not modelled. The upstream end sends GO
once after its reset. FRES from an abort at the partner, CRC, route bytes,
realignment, reserved flag codes and differing link and core clock rates are
left out too.

Path model
----------

The model runs one rule firing per ``clk_core`` cycle. Two sources stand for
``rx_read``, each with its request register (``PORT_req_valid``,
``PORT_req_dest``), its boundary register (``PORT_src_valid`` and the word), its
timeout counter and the choice of the next word. Two outputs each have an
allocator (holder, registered ``ready``, credits, round-robin pointer, the
wait for credits after an abort and the registered ``PORT_dst_abort``) and a
transmit port (staging FIFO, credit return through a pending count and the
registered ``PORT_dst_credit``, the drop of a partial packet, the FRES rule and
a link slot that may or may not come in any cycle). A word moves when the
holder's valid and ``PORT_ready`` are both high, where ``PORT_ready`` is formed
from the registered ``ready``, the holder and the source's current request. A
packet ends with a TAIL, or with a FRES when its input received one after a
word had moved. Sources may run dry after any word.

.. list-table:: Path model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Inputs and outputs
     - 2 and 2, the second input reaches only the first output
     - 8 and 8
   * - ``STAGE_DEPTH``
     - 2
     - 8
   * - Packet length
     - 1 or 2 words
     - any
   * - Timeout
     - 3 cycles
     - ``PORT_cfg_timeout``

The model checks:

* a word goes only to the output its packet requested, and an input holds at
  most one output,
* the words written into each staging FIFO and the words sent on each link form
  whole packets in order, with no merge and no body word taken as a head,
* packets of one input to one output leave in the order they were sent, with a
  gap only for a packet that was aborted before any of its words left,
* an abort drops only words of the aborted packet, and a FRES cuts only the
  aborted packet,
* credits plus the credit pulse plus pending returns plus staged words equal
  ``STAGE_DEPTH`` in every state, no credit is spent at zero and ``ready`` is
  never high without a credit,
* no request waits and no held path stays without a transfer for more than the
  timeout,
* from every reachable state, with no new packet, every word available and
  every link slot taken, all paths are released and all credits are back within
  12 cycles.

The last check runs that schedule inside one rule, so it costs one transition
per state. We first tried a Rumur ``liveness`` property, but its final search is
single-threaded and, in a trial on 1.1 million states, proved about 600 states
per second, so it could not finish in the time limit.

Covers show a grant in the cycle of a TAIL transfer, a grant at the edge where
the request times out, a grant after the wait for credits, a holder whose input
already requests another output, a timeout of a started packet with nothing to
send, an abort behind a complete staged packet, an abort of a packet on the
link, an abort while a FRES is still owed, and a received FRES ending a packet.

The model leaves out the SRAM, the read-ahead FIFO, realignment and CRC, so a
source is only its boundary register. A request always comes with its head
word in the boundary register, so a request made ahead of its first word is
not checked. The link is a slot that may come in any core cycle, which covers
any clock ratio and a stopped output. Timeout values other than 3, and a
disabled timeout, are not covered. The second input reaching only one output
keeps the run within the time limit.

Runs
----

Rumur 2025.02.02 from Debian generated each checker, which was compiled with
``-O2 -mcx16`` and run with 8 threads on the 15-core build machine. Every run has
a limit of 300 s.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``link``
     - 3,713,481
     - 59 s
     - no error
   * - ``link_progress``
     - 810,966
     - 48 s
     - no error, liveness proved
   * - ``path``
     - 2,309,409
     - 118 s
     - no error
   * - ``link_every_fres``
     - 1,643,888
     - 17 s
     - slack buffer overflow
   * - ``link_buggy_fres``
     - 1,846,634
     - 20 s
     - body word taken as a head
   * - ``link_buggy_idle``
     - 14,426
     - 0 s
     - body word taken as a head
   * - ``link_buggy_room``
     - 417,399
     - 4 s
     - slack buffer overflow
   * - ``link_buggy_refresh``
     - 5,809
     - 0 s
     - deadlock
   * - ``link_buggy_refresh_live``
     - 242,092
     - 13 s
     - liveness violated
   * - ``path_buggy_fres``
     - 490,268
     - 15 s
     - FRES cut a packet that was not aborted
   * - ``path_buggy_ready``
     - 12,020
     - 0 s
     - word sent to an output its packet did not request
   * - ``path_buggy_timeout``
     - 5,175
     - 0 s
     - held path without a transfer beyond the timeout
   * - ``path_buggy_gap``
     - 2,175
     - 0 s
     - packets merged at the staging write
   * - ``path_buggy_drop``
     - 4,766
     - 0 s
     - credit conservation failed
   * - ``path_buggy_hold``
     - 60
     - 0 s
     - paths or credits not back after the drain

All of ``make model`` took 5 min 55 s. The three models as written give the
same state counts on every run. The multithreaded search stops a bad variant at
the first counterexample any thread finds, so its state count changes from run
to run, and it may stop at another symptom of the same bug (``link_buggy_fres``
has stopped both at a body word taken as a head and at a FRES that cut a
packet). The traces below come from single-threaded runs, which give the
shortest trace.

Decisions
---------

These are the points where the rules left a choice and the models had to take
one.

* The receive port writes a FRES into the slack buffer only while a packet is
  open at its write side, that is after a DATA word and before its TAIL or FRES.
  Any other FRES is dropped and not counted (see Findings).
* The room above the stop mark must hold one FRES beyond the words of a round
  trip, because a stopped port still sends FRES after an abort or a reset. In the
  model the room is the word that crosses the mark, 2 x ``LATENCY`` words in
  flight and one FRES, which is 6 words, and 5 words overflow.
* The receive state follows the fill after the cycle's write and read, the
  transmit port sends the state of the previous cycle, and a port acts on a STOP
  in the cycle it arrives.
* STOP and GO are taken even while a receive port discards after its reset,
  since they are not packet words. The model does not exercise this choice,
  because its partner sends no packets.
* A transmit port that is stopped inside an open packet also sends IDLE with
  ``data[0]`` = 1.
* Registered ``ready`` is set when a credit is left after this cycle's spend and
  this cycle's returned credit, and a holder granted at the edge of a TAIL
  transfer gets ``ready`` at that same edge.
* After an abort, arbitration resumes in the next cycle and only when all
  ``STAGE_DEPTH`` credits are back. The registered ``PORT_dst_abort`` therefore
  reaches the transmit port a cycle before the next packet's first word can be
  written, and the model asserts that the two never meet.
* A dropped request with no word moved releases the path in the next cycle with
  no wait for credits.
* A source that drops its request may request another output at the same edge,
  but a request to the same output waits one cycle with ``PORT_req_valid`` low
  (see Findings).
* The transmit port returns one credit per cycle from a pending count, to which
  both a sent word and a dropped word add one.
* The transmit port owes a FRES on an abort when the link has an open packet and
  no TAIL or FRES is staged. It owes at most one FRES, so an abort while a FRES
  is still owed adds nothing.
* The timer counts every cycle with the request up and no transfer, and drops the
  request when it reaches the timeout.
* A received FRES is loaded after the words already read, and ends the packet
  without a word when none has moved.

Findings
--------

Two rules as first written fail in the models.

**Repeated FRES overflows the slack buffer.** With every received FRES written
into the buffer (``link_every_fres``), the shortest trace fills the buffer past
the stop mark, aborts the open packet (its FRES closes the packet) and then
resets the upstream port once. The FRES sent after that reset ends no packet but
still takes the last word, and the next word overflows. Each further reset of
a stopped partner adds one such FRES, so no stop mark is safe and the receive
port counts ``LINK_ERRORS`` from a partner that obeys STOP. Writing a FRES only
while a packet is open removes this, because a stopped partner cannot open a new
packet.

**A request to the same output right after a drop merges two packets.** In
``path_buggy_gap`` an input sends the head of a packet to output 0, runs dry and
times out. At the edge of the drop it requests output 0 again for its next
packet, with the head ready. ``PORT_req_valid`` never goes low and the
destination does not change, so the allocator sees no abort, sends no
``PORT_dst_abort`` and moves the new head as the third word of the old packet.
The source must keep ``PORT_req_valid`` low for at least one cycle after a drop.
A request to another output at the same edge is safe, and that case is what the
current-request term of ``PORT_ready`` is for.

Counterexamples
---------------

**FRES behind a complete packet, link model** (``BUGGY_FRES``). A 2-word packet
has its head on the link and its TAIL staged when STOP arrives. The head of the
next packet is staged and that packet is aborted. The bad rule owes a FRES, the
port sends it at once because FRES passes STOP, and the receiver reads the head
and then the FRES, so a complete packet is cut.

**FRES behind a complete packet, path model** (``BUGGY_FRES``). Input 1 sends a
2-word packet to output 0, whose head leaves on the link. Input 0 is granted at
the TAIL edge, writes its head behind the staged TAIL and then times out. The bad
rule owes a FRES although none of its words has left, and the FRES goes out
ahead of the staged TAIL.

**IDLE inside a packet after a reset** (``BUGGY_IDLE``). The port sends the head
of a 3-word packet and its source runs dry, so an IDLE with ``data[0]`` = 1
follows. The receive port is reset in that window. With discard ending at any
IDLE, the receiver takes the next DATA word, a body word, as a head.

**Stale grant** (``BUGGY_READY``). Input 0 requests output 0 while input 1 sends
a 2-word packet there. At the edge where input 1's TAIL moves, the allocator
grants input 0, and input 0's timer expires at that same edge. Input 0 then
requests output 1 with the head of its next packet ready. Without the current
request in ``PORT_ready``, that head moves into output 0.

**Silent holder** (``BUGGY_TIMEOUT``). Input 0 holds output 0, has sent its head
and has no next word, and the staging is full. A timer that stops while the
source has nothing to send lets the path stay held past the timeout.

**Grant that meets a dropped request** (``BUGGY_HOLD``). Both inputs request
output 0 and the second input's request is dropped at the edge of its grant. An
allocator that releases a holder only after a moved word keeps the path forever.

**Other bad variants.** ``BUGGY_ROOM`` makes the slack buffer one word smaller and
overflows with the FRES that follows a round trip of words. ``BUGGY_REFRESH``
sends STOP/GO only on a change. A GO that reaches the upstream port while it is
in reset is lost, and the port stays stopped, found as a deadlock and, with
deadlock detection off, as a liveness failure. ``BUGGY_DROP`` drops staged
words without returning their credits and breaks credit conservation.

Testbench cases
---------------

Each counterexample becomes a case of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and expected result
   * - ``abort_behind_started_packet``
     - Stop an output after the head of packet A leaves, stage the head of
       packet B and let B time out. No FRES is sent, A arrives whole after GO.
   * - ``reset_rx_during_idle_in_packet``
     - Send a head, pause the source (IDLE with ``data[0]`` = 1), reset the
       receive port alone. The rest of the packet is discarded and the next
       packet arrives whole.
   * - ``timeout_at_grant_other_output``
     - Time out an input in the cycle its grant is registered and request another
       output at once. No word of it reaches the first output.
   * - ``silent_holder_timeout``
     - Send a head and then no word. The timeout fires, ``PORT_dst_abort`` is
       pulsed, FRES is sent and the output takes the next request.
   * - ``timeout_then_same_output``
     - Time out an input in mid-packet with its next packet ready for the same
       output. The first packet is dropped, and cut by FRES if a word of it has
       left, and the second arrives whole.
   * - ``partner_resets_while_stopped``
     - Fill a receive port past its stop mark and reset the partner several
       times. No word is lost and ``LINK_ERRORS`` stays 0.
   * - ``stop_mark_round_trip_with_fres``
     - At the programmed marks, send at full rate across STOP and end with an
       abort FRES. The buffer does not overflow.
   * - ``go_lost_in_partner_reset``
     - Send GO while the partner is in reset. The partner resumes within 64 link
       cycles and a round trip.
   * - ``grant_meets_dropped_request``
     - Drop a request at the edge of its grant. The path is free in the next
       cycle and nothing is owed.
