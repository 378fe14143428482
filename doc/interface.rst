Interface of kuskokwim-xbar
===========================

This document gives what a user of the block sees at its pins and registers. It is written so that the block can be
verified from it alone. The design behind it is described in the specification (doc/spec.rst).

Top-level ports
---------------

Every port is a scalar or a packed vector. ``N`` runs from 0 to 3 and names the partition, west to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - itself
     - core clock, 7.0 ns
   * - ``pclk``
     - in
     - 1
     - itself
     - APB clock, 20.0 ns, asynchronous to ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the core and link domains, active low
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the APB domain, active low
   * - ``bpN_clk``
     - out
     - 1
     - 
     - forwarded backplane clock, ``clk_core`` divided by 2
   * - ``bpN_rx_data``, ``bpN_rx_flag``
     - in
     - 32, 3
     - ``bpN_clk``
     - backplane receive word
   * - ``bpN_tx_data``, ``bpN_tx_flag``
     - out
     - 32, 3
     - ``bpN_clk``
     - backplane transmit word
   * - ``cabN_clk``
     - out
     - 1
     - 
     - forwarded cable clock, ``clk_core`` divided by 4
   * - ``cabN_rx_data``, ``cabN_rx_flag``
     - in
     - 32, 3
     - ``cabN_clk``
     - cable receive word
   * - ``cabN_tx_data``, ``cabN_tx_flag``
     - out
     - 32, 3
     - ``cabN_clk``
     - cable transmit word
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - APB4 address (byte address, bits [1:0] ignored)
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``pwdata``, ``pstrb``, ``pprot``
     - in
     - 32, 4, 3
     - ``pclk``
     - APB4 write data, byte strobes, protection (``pprot`` is ignored)
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB4 response, each from a flop
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``clk_core`` for every clock and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - ``clk_core``
     - scan chains: bits [4N+3:4N] run through partition N, bits [17:16] through the top

Crossbar port numbers
---------------------

Port ``p`` from 0 to 3 is the backplane port of partition ``p``. Port ``p`` from 4 to 7 is the cable port of partition
``p - 4``. Bits [2:0] of a packet's route byte give the output port ``p``. Each number names both the input and the
output of that port, and the register map below uses the same numbers.

Link words
----------

A word is 32 data bits and a 3-bit flag code. Byte lane 0 is ``data[7:0]`` and travels first.

.. list-table::
   :header-rows: 1

   * - Flag
     - Name
     - Meaning
   * - 0
     - IDLE
     - no word. ``data[0]`` is 1 when the sender has a packet open (a DATA word of it has been sent, but not its TAIL
       or FRES), otherwise 0. The rest of ``data`` is 0.
   * - 1
     - DATA
     - four valid bytes, not the last word of a packet
   * - 2
     - CONTROL
     - ``data[1:0]`` is STOP (0), GO (1) or FRES (2). ``data[31:2]`` is 0. The value 3 is a link error.
   * - 3
     - reserved
     - a link error. The word is dropped.
   * - 4 to 7
     - TAIL
     - the last word of a packet, with 1 to 4 valid bytes (flag 4 is one byte) in lanes 0 upward. The last valid byte is
       the CRC-8. Invalid lanes are 0 on output and ignored on input.

A packet is one or more DATA words followed by a TAIL, or a lone TAIL. The first DATA or TAIL word after a TAIL or a
FRES is the head of the next packet, and its lane 0 is the route byte. CONTROL words may stand between any two words
of a packet. IDLE words may stand inside a packet when its source runs dry.

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), a start value of 0, no reflection and no final inversion.
It covers every byte of the packet from the route byte up to the byte before the trailer, in lane order. For example,
the bytes 0x01 0x02 give the CRC 0x1B.

What the switch does to a packet
--------------------------------

The switch removes the route byte, shifts the remaining bytes down by one lane and writes a new CRC over the bytes
that it sends. The outgoing packet is therefore one byte shorter. When the incoming CRC was wrong, the new trailer is
the new CRC inverted, so the error is still seen downstream, and the input's CRC_ERRORS counter counts it.

Example: the incoming packet ``DATA [0x05 0x11 0x22 0x33]``, ``TAIL4 [0x44 0x55 0x66 crc]`` has 8 bytes and leaves
port 5 as ``DATA [0x11 0x22 0x33 0x44]``, ``TAIL3 [0x55 0x66 crc']`` with 7 bytes. A lone incoming
``TAIL3 [0x02 0xAB crc]`` leaves port 2 as ``TAIL2 [0xAB crc']``.

An incoming packet is discarded, and the input's DISCARDS counter counts it, when

* it has fewer than 3 bytes (a runt), or
* bits [7:3] of its route byte are not all 0.

Flow control
------------

Each receive port owns a 256-word slack buffer. Its fill level is the number of stored words that have not yet been
read towards the crossbar. When the fill level exceeds the input's stop mark, the port's receive state becomes STOP.
When it falls below the go mark, the state becomes GO. The transmit port of the same port number sends the state to
the partner as a CONTROL word at once on every change, and again whenever 64 link cycles have passed since it last
sent STOP or GO (65 when an owed FRES takes that slot). A STOP or GO that the receive port gets from its partner stops
or starts its own transmit port, which then sends no DATA or TAIL words. It sends no DATA or TAIL launched more than 2
link cycles after the edge at which the partner launched STOP. CONTROL words are sent even while the transmit port is
stopped. A FRES that comes through the crossbar keeps its place behind the staged words, so it is sent while the port
is stopped only once no staged word is ahead of it. STOP and GO are not stored. A received FRES ends the packet that
it interrupts and is kept in order with its words. A FRES between packets has no effect and takes no room in the
buffer.

Only STOP and GO change the state of our transmit port. A FRES or a CONTROL word of value 3 from the partner leaves it
stopped or started as it was. A partner that is reset while its buffer is full sends FRES before its own state, and
a port that it has stopped must send nothing into that buffer in between.

When several words want one transmit slot, they go in this order: a FRES that is owed, then a STOP or GO (a change or a
refresh), then the next staged packet word if the port is not stopped, else IDLE. A word delayed by a CONTROL word goes
in the next free slot, so nothing is lost.

With no reads, the buffer takes 256 less the stop mark less 4 words launched from the edge at which our STOP leaves
(60 with the defaults of stop mark 192 and go mark 128), which covers the longest cable's round trip (see the
specification, section Flow control). A word that arrives while the buffer is full is dropped and counted in
LINK_ERRORS. This happens only if the partner ignores STOP.

Paths, contention and timeouts
------------------------------

Each output has an allocator that grants one input at a time, round-robin. After a reset, input 0 has the highest
priority. After each grant, the input following the granted one in number order (wrapping from 7 to 0) has the highest
priority. An input keeps the path until the TAIL of its packet, or a FRES, has passed the crossbar. A request that
arrives in the same cycle as the holder's TAIL takes part in that cycle's arbitration, and the holder's own next packet
does not. Other packets for the same output wait, and the order in which packets from different inputs reach one output
follows the round-robin. Packets from one input to one output always leave in their arrival order.

A packet that waits for its output, or that holds a path without moving a word, for ``timeout`` core cycles, is
discarded from its input (the rest of it is read and dropped up to its TAIL or FRES) and counted in TIMEOUTS. The
count restarts at every word that passes the crossbar and at every new packet, and a word that passes in the cycle in
which the count would expire wins. A timeout of 0 disables it. The count runs while the timeout is 0, and a timeout
written while a packet waits applies to the time that it has already waited. When words of the discarded packet have
already passed the crossbar, the output drops those that it still holds. If one of them has already left on its link,
the output sends FRES after the words that have left, so the partner discards the fragment. If none has left, the
output sends nothing for that packet and the packets ahead of it stay intact. Other packets of the same input, to
other outputs, then flow as before.

The count is exact to the core cycle, so a timeout can be set just above the spacing of a link's words. For example,
once its head has passed, a packet that arrives at line rate on a cable port moves one word through the crossbar every
4 core cycles and waits 3 cycles between words. It passes with a timeout of 4 and is discarded with a timeout of 3.
On a backplane port its words are 2 core cycles apart, and the two timeouts are 2 and 1. A STOP or GO from the partner
inside the packet adds one link cycle to that spacing.

After a discard whose words had passed the crossbar, the output is free again only once its staging has sent or
dropped every word that it held at the discard, those of the packets ahead included. Requests that arrive until then
wait with those already waiting, and the next grant goes to the first of them in round-robin order after the
discarded input, as after a TAIL. The output is held so that no new packet enters the staging while dropped words are
still in it. After a discard with no word past the crossbar, the output is free in the next cycle. For example, when
input 1 is discarded at output 7 while a packet of input 0 waits in the staging of the stopped output, input 3 that
requests after the discard is granted ahead of input 5 that was waiting before it.

A FRES received in the middle of a packet ends the packet. If words of it have passed the crossbar, every word before
the FRES passes, and the FRES follows them through the crossbar and leaves the output after them. If none has passed,
the packet leaves no trace at the output.

Resets
------

Both resets are asynchronous and active low. Each domain leaves reset synchronously to its own clock.

``rst_n`` alone resets the core and link domains. While it is low, every receive port drops what it gets, every
transmit port sends IDLE with ``data`` 0, no path is granted and the counters are held at 0. The forwarded clocks
keep running. When it rises, the counters read 0, every slack buffer and staging buffer is empty, and the core reloads
the configuration (marks and timeouts) from the APB registers, so the programmed values stay in force. Each transmit
port then sends FRES, then its receive state (GO), and stays stopped until the partner's first STOP or GO arrives.
Each receive port discards words until it sees a TAIL, a FRES or an IDLE with ``data[0]`` = 0, because it cannot tell
a body word from a head. The first DATA or TAIL after that is a head.

The first words after ``rst_n`` come in fixed cycles, because each domain leaves reset through two flops on its own
clock and the transmit register takes its first word at the next edge. We count the rising edges of a port's forwarded
clock (``bpN_clk`` or ``cabN_clk``) from the first one at which ``rst_n`` is high. The port sends IDLE with ``data`` 0
from the words launched at the first two edges, FRES from the third and GO from the fourth. A partner may therefore
take any word before the third edge as noise of the reset and expect FRES and GO without a gap. Each receive port
takes the words launched from the second of these edges on and drops those before.

The forwarded clocks are re-phased once after ``rst_n``, at the fourth rising edge of ``clk_core`` counted in the same
way, after the top's own synchronizer and a two-flop pulse. That edge takes both ``clk_bp`` and ``clk_cab`` high,
except when ``clk_bp`` was high and ``clk_cab`` low before it, where it takes both low and they rise together at the
next edge. Every other edge divides as usual, so a phase can grow at that edge but never shrink, and a partner sees the
same phase after every reset. Scan mode bypasses the synchronizers, so none of these counts holds there.

``presetn`` alone resets the APB domain. At its fall the APB registers take their defaults, and the slave clears
``pready``, ``pslverr`` and ``prdata`` and accepts no transfer while it is low. Packets keep flowing throughout, and
the core keeps the configuration that it runs on: the programmed marks and timeouts, or the defaults where a reset
left them. A push that is on its way when ``presetn`` falls is lost if the fall comes within two core cycles of the
``pclk`` edge that sends it, and lands with the written values if it comes five or more core cycles after that edge.
In between it may do either. After a pulse of ``presetn`` shorter than one ``pclk`` cycle, the core may take the
defaults before the push that follows the release. The core never runs on a value that was not written. After
``presetn`` rises, the defaults are pushed to the core, which takes them within 16 core cycles of the push. The slave
answers from the sixth ``pclk`` edge after ``presetn`` rises, and a transfer that starts earlier waits with ``pready``
low. A write to MARKS or TIMEOUT waits as well until the push of the defaults is taken, and is answered from the
ninth edge. This timing holds while ``clk_core`` runs: if ``clk_core`` is stopped when ``presetn`` falls, and an
acknowledge of the core stands at 1, the slave answers nothing until ``clk_core`` runs again or ``rst_n`` is asserted.

The bus may change at the fall of ``presetn``, as it does when the master is reset by it. The transfer under way is
then lost, and the register that it addressed holds its default after the release.

When ``rst_n`` rises while ``presetn`` is still low, no push can follow the core reset, and the core runs with the
defaults of every port (stop mark 192, go mark 128, timeout 4096) until ``presetn`` rises and the registers' defaults
are pushed. Nothing written before the two resets stays in force. ``rst_n`` resets the core's copy of the
configuration to the defaults, and ``presetn`` gives the APB registers the same values at its fall, so the two agree
whichever reset ends first.

``pclk`` may stop. The core then keeps its configuration, and after ``rst_n`` it runs on the defaults until ``pclk``
runs again and the reload lands.

APB registers
-------------

Registers are 32 bits wide at word addresses. Reads of unused bits return 0. Writes honour ``pstrb`` per byte.
``pready`` is 1 in the access phase, except for a counter read (``pready`` stays low until the value is back from the
core, which takes at least 2 and at most 16 pclk cycles) and for a configuration write that meets a push still on its
way (it waits until the earlier push is taken). While the core domain is in reset such a write does not wait, and the
reload after the reset carries it. ``pslverr`` is 1, with ``prdata`` 0, for an address not in the table and for a
counter read or write while the core domain is in reset. A write to a read-only register has no effect. In revision 1
it ends with ``pslverr`` 1. In revision 2 it ends with ``pslverr`` 0, except for a counter write while the core domain
is in reset, so that a driver can restore a port's 32 bytes (MARKS, TIMEOUT and the six counters) with one burst of
eight writes. ID tells the revisions apart. Any access of a register at the same time as a reset of its domain is
lost.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B58_0801, revision 2 0x4B58_0802
     - "KX", 8 ports, version (1 or 2)
   * - 0x004
     - STATUS
     - RO
     - see text
     - [0] core domain in reset, [1] a configuration push is on its way
   * - 0x100 + 0x20p
     - MARKS
     - RW
     - 0x0000_80C0
     - [7:0] stop mark, [15:8] go mark, in words
   * - 0x104 + 0x20p
     - TIMEOUT
     - RW
     - 0x0000_1000
     - [15:0] timeout in core cycles, 0 disables
   * - 0x108 + 0x20p
     - RX_PACKETS
     - RO
     - 0
     - packets of input p that passed the crossbar complete, 32 bits, wrapping
   * - 0x10C + 0x20p
     - TX_PACKETS
     - RO
     - 0
     - packets whose TAIL was written into output p's staging, 32 bits, wrapping
   * - 0x110 + 0x20p
     - CRC_ERRORS
     - RO
     - 0
     - packets of input p with a wrong CRC, forwarded or dropped by the timeout, 16 bits, saturating. Runts and bad
       routes count only in DISCARDS.
   * - 0x114 + 0x20p
     - DISCARDS
     - RO
     - 0
     - runt and bad-route packets dropped at input p, a bad-route packet also when a FRES cuts it, 16 bits,
       saturating
   * - 0x118 + 0x20p
     - LINK_ERRORS
     - RO
     - 0
     - reserved flag codes, CONTROL value 3 and words lost to a full buffer at input p, also while the port discards
       after ``rst_n``, 16 bits, saturating
   * - 0x11C + 0x20p
     - TIMEOUTS
     - RO
     - 0
     - packets of input p discarded by the timeout, 16 bits, saturating

STATUS bit 0 follows ``rst_n`` through a synchronizer, so it rises within 3 pclk cycles after ``rst_n`` falls and
falls within 4 pclk cycles plus 3 core cycles after ``rst_n`` rises. A counter read that starts in that window after
``rst_n`` rises ends either with ``pslverr`` 1 or with the value 0: both are correct. Bit 1 is 0 again at most 16 core
cycles and 8 pclk cycles after the write's access ends or the reset is released.

A counter read always waits for the core's acknowledge to pass two synchronizer flops in the APB domain, hence its 2
wait cycles at least. A read that ends sooner has not been answered through the handshake, and its value may be the
previous read's.

A mark or timeout write reaches the core within 16 core cycles after the access ends. A counter read returns the count
either before or after an event in the cycle in which the core takes the snapshot: both are correct. A counter has
counted an event at most 16 core cycles after it happens. Marks take effect at the next fill-level comparison. A stop
mark at or below the go mark is accepted and simply gives no hysteresis. Between the two marks the state is STOP.

The core takes a counter's snapshot within 3 core cycles after the ``pclk`` edge that ends the read's setup phase, and
holds it until the read ends. An event takes longer than that from the input pins to its counter, so a read never
counts an event whose word the port took after that edge, however long ``pready`` then stays low. Successive reads of
one counter therefore split its events at their setup phases, whatever each read waits.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two inputs request one free output in the same cycle
     - the one first in round-robin order is granted at the next edge; the other waits
   * - A request in the cycle of the holder's TAIL
     - granted at the next edge if first in round-robin order; the old holder's next packet waits one round
   * - A timeout in the grant's own cycle
     - the path is released in the next cycle with nothing owed; no FRES, no dropped word at the output
   * - STOP or GO and a data word want one slot
     - the CONTROL word goes first; the data word goes in the next slot
   * - A FRES owed after reset and a GO
     - FRES first, then GO
   * - Abort of a packet behind a complete packet still staged
     - the complete packet leaves intact; the aborted words are dropped, with FRES only if one of them had left
   * - ``rst_n`` rises while ``presetn`` is low
     - the core takes the default marks and timeouts at once and keeps them until ``presetn`` rises
   * - ``presetn`` falls while a push is on its way
     - the push is lost if the fall comes within two core cycles of the ``pclk`` edge that sends it, and lands with
       the written values if five or more; the defaults follow the release
   * - ``presetn`` falls at the edge that ends a transfer's setup phase, and the bus changes with it
     - the transfer is lost; the slave answers from the sixth ``pclk`` edge after the release, with the defaults
   * - A write to MARKS or TIMEOUT in the first cycle after ``presetn``
     - it waits until the push of the defaults is taken and is answered from the ninth ``pclk`` edge after the release;
       its own push follows
   * - APB write to MARKS or TIMEOUT while the core reloads after ``rst_n``
     - the write waits until the reload push is taken, then its own push follows; the core ends with the written value
   * - Counter read in the cycle of an event
     - either count (order free)
   * - Counter read while ``rst_n`` is low
     - at once, ``pslverr`` 1, ``prdata`` 0
   * - Counter write while ``rst_n`` is low
     - at once, ``pslverr`` 1, ``prdata`` 0, no effect
   * - Write to ID or STATUS while ``rst_n`` is low
     - at once, no effect; ``pslverr`` 1 in revision 1, 0 in revision 2
   * - Any access while ``presetn`` is low
     - not accepted (``pready`` low)
   * - A counter at its 16-bit maximum
     - stays at 0xFFFF
