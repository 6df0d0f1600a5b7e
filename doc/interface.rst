Sawfly-MET interface
====================

Sawfly-MET takes one event every 450 core cycles on four 64-bit valid/ready links, and returns one 32-bit MET word
for each event on a valid bus. Both run on ``clk_core`` at 1.0 GHz. Configuration and status are reached through a
byte-wide register ring on ``clk_ring`` (100 MHz), which is asynchronous to ``clk_core``. This note gives what is seen
at the ports and registers. How the MET word is computed from the candidates is given in the specification, section
"Arithmetic", and the reference model implements it.

Ports
-----

======================= ===== ===== ========== ===========================================================
Port                    Dir   Width Clock      Function
======================= ===== ===== ========== ===========================================================
``clk_core``            in    1                core clock, 1.0 GHz, 100 MHz while shifting
``clk_ring``            in    1                ring clock, 100 MHz, asynchronous to ``clk_core``
``rst_core_n``          in    1     async      core reset, active low
``rst_ring_n``          in    1     async      ring reset, active low
``link0_valid``         in    1     clk_core   link 0 word valid
``link0_data``          in    64    clk_core   link 0 word
``link0_ready``         out   1     clk_core   link 0 ready, from a register
``link1_valid``         in    1     clk_core   link 1 word valid
``link1_data``          in    64    clk_core   link 1 word
``link1_ready``         out   1     clk_core   link 1 ready, from a register
``link2_valid``         in    1     clk_core   link 2 word valid
``link2_data``          in    64    clk_core   link 2 word
``link2_ready``         out   1     clk_core   link 2 ready, from a register
``link3_valid``         in    1     clk_core   link 3 word valid
``link3_data``          in    64    clk_core   link 3 word
``link3_ready``         out   1     clk_core   link 3 ready, from a register
``met_valid``           out   1     clk_core   MET word valid, one cycle per word
``met_data``            out   32    clk_core   MET word
``ring_in_valid``       in    1     clk_ring   ring byte valid from the previous node
``ring_in_data``        in    8     clk_ring   ring byte from the previous node
``ring_out_valid``      out   1     clk_ring   ring byte valid to the next node
``ring_out_data``       out   8     clk_ring   ring byte to the next node
``scan_en``             in    1     both       scan shift enable, 0 in functional use
``test_mode``           in    1     static     bypasses the reset synchronizers, 0 in functional use
``scan_in``             in    9     both       scan chain inputs, chain 8 on ``clk_ring``
``scan_out``            out   9     both       scan chain outputs, chain 8 on ``clk_ring``
======================= ===== ===== ========== ===========================================================

========== ======= ===========================================================
Parameter  Default Effect at the ports
========== ======= ===========================================================
LANES      8       latency only (8 to 16 lanes)
RING_NODE  7'h01   node number that this block answers on the ring
========== ======= ===========================================================

The external timing budgets below are part of the block's targets. They are measured from the clock's mean arrival
at the port registers.

================ ================================ =============================
Interface        Functional mode                  Shift mode (100 MHz)
================ ================================ =============================
links            450 ps in and out                4 ns in and out
MET              550 ps out                       4 ns out
ring             4 ns in and out                  4 ns in and out
scan             not timed                        4 ns in and out
resets           asynchronous                     asynchronous
================ ================================ =============================

Links
-----

Handshake
~~~~~~~~~

A word is transferred at every rising edge of ``clk_core`` at which ``linkN_valid`` and ``linkN_ready`` are both high.
``linkN_ready`` comes straight from a register, so it never depends on ``linkN_valid`` in the same cycle. The block
puts no rule on ``linkN_valid``. A sender may raise it, hold it or drop it in any cycle, and a word counts only in a
cycle in which it is taken. Words taken are never lost, apart from the framing and reset cases below.

Link word
~~~~~~~~~

====== ==========================================================================
Bits   Field
====== ==========================================================================
15:0   pT, unsigned, 0.25 GeV
26:16  eta, signed, pi/720 rad
37:27  phi, signed, pi/720 rad, -720 to 719
38     charged
39     pileup (charged candidate from a pileup vertex)
40     occupied slot
41     first word of the event on this link
49:42  event number, read in the first word only
63:50  ignored
====== ==========================================================================

Each link carries exactly 32 words per event, one candidate a word. Link k carries region 2k in words 0 to 15 and
region 2k+1 in words 16 to 31. Within a region, words 0 to 7 are the charged slots and words 8 to 15 the neutral
slots. Word 0 has bit 41 set and words 1 to 31 have it clear.

The event number is the regional layer's bunch-crossing count modulo 256, and the four first words of one event carry
the same number. The block returns its low four bits in the MET word.

A candidate takes part only if bit 40 is set. Its charged flag must agree with its slot (set in words 0 to 7 of a
region, clear in words 8 to 15). A candidate whose flag disagrees is treated as an empty slot, so it is neither a
neighbour of another candidate nor part of the sums. The pileup flag is ignored on neutral candidates. A phi outside
-720 to 719 is outside the specification.

Event start and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

An event starts when all four links present a first word and one of the four event slots is free. The links need not
be in step. A link that has offered its first word waits at the start gate, its three-entry buffer fills and its
ready falls until the other links catch up. After the start each link's words are taken as they arrive. The first
words wait one cycle at the gate, and the buffer holds the words that arrive meanwhile, so links in step take the 32
words of an event in 32 consecutive cycles.

The four event numbers are compared at the gate. A number n is behind another number m when ``(m - n) mod 256`` lies
from 1 to 127, and every link whose number is behind another link's drops its event up to its next first word. If
the numbers differ and none is behind another (two numbers 128 apart), every link drops its event. The gate then
waits again. Each link's drop counts once in DROPPED_EVENTS. This realigns links that a reset or a framing fault has
left one or more events apart.

Hold-off and throughput
~~~~~~~~~~~~~~~~~~~~~~~

A link is at a first-word position after reset and after it has taken the 32nd word of an event. The count of words
restarts at every first word taken.

One hold-off serves the four links. A period starts when the first word of an event is taken at a first-word
position on any link (the earliest link). A first word that cuts an event (see "Framing faults") neither waits for
the hold-off nor starts a period. Each link takes one first word at a first-word position in each period, so a
lagging link takes the first word of the same event whenever it comes. A link that is within an event when a period
starts, because it cut that event or waited at the start gate with its first word through a drop, has taken the
period's first word once the start gate takes or drops that word. A link that has taken it keeps ``linkN_ready`` low
at its next first-word position until all of these hold:

* 450 cycles have passed since the period's first word was taken on the earliest link.
* Every event whose first words the links have taken has started its first pass through the lanes, or it has been
  dropped, either when it was cut or at the start gate. This includes an event whose first words all cut the event
  before, which starts no period of its own.
* 411 cycles have passed since the latest first pass started.

An event counts in the second rule from the cycle its first word is taken on the earliest link, if that word starts
the period, and otherwise from the cycle all four links hold its first word. A lagging link is therefore never held
back by the event whose first word it has still to take. A link that has missed an event can take the next event's
first word while the other links still hold the missed one, which the start gate then drops.

The links then open together, so links whose next events are already waiting take their first words in the same
cycle. A sender that offers events back to back and in step sees one event taken every 450 cycles, and the
throughput is one event in 450 cycles.

For example, if the first word of an event is taken at cycle t and the links deliver every word at once, the 32nd
words are taken at t + 31 and every ready stays low from t + 32 to t + 449. Such an event starts its first pass at
most 39 cycles after its first word (specification, section "Latency"), so the next first words are taken at t + 450
at the earliest.

Latency
~~~~~~~

``met_valid`` rises at most 500 cycles after the first word of its event was taken on any link, counted in
``clk_core`` cycles from the edge that takes the first word to the edge at which ``met_valid`` is sampled high. This
holds for every event whose links deliver their 32 words in step and without gaps. The specification (section
"Latency") gives the figure at 8 and 16 lanes.

A pause within an event, or a skew between its links, delays that event's MET word by about as many cycles. Its
latency still counts from its earliest first word, so it is late by its skew. The hold-off then delays the next
event's first words by as many cycles, but the next event's MET word still comes within its own latency, because the
lanes never carry the delay into the next event.

Framing faults
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Counters
   * - word with bit 41 clear at a first-word position
     - taken and dropped, as is every further word up to the next first word
     - LINK_ERRORS + 1 for the run
   * - first word at word position 1 to 31 (mid-event)
     - taken without waiting for the hold-off. It ends the current event on that link (cut short) and starts the next
       one. The cut event gives no MET word.
     - LINK_ERRORS + 1, DROPPED_EVENTS + 1
   * - event number behind another link's at the start gate
     - the link drops that event up to its next first word
     - DROPPED_EVENTS + 1 for each link
   * - event numbers differ at the start gate and none is behind another
     - every link drops its event up to its next first word
     - DROPPED_EVENTS + 1 for each link
   * - event number behind no other, while another link's is behind
     - the link waits at the gate with its first word
     - none
   * - valid low within an event
     - no fault, the event goes on when the words arrive
     - none

An event that is cut short on any link is dropped when all four links have finished with it, and its slot is freed.
Words dropped after a drop at the start gate are not counted in LINK_ERRORS.

MET bus
-------

``met_valid`` is high for one ``clk_core`` cycle for each MET word, and ``met_data`` holds the word in that cycle only.
There is no back-pressure, so the receiver must take every word. MET words leave in the order in which their events
started. A dropped event gives no word.

====== ===========================================================================
Bits   Field
====== ===========================================================================
15:0   magnitude, 0.25 GeV, saturating at 65535
26:16  angle, signed, pi/720 rad, -720 to 719
27     saturation: an addition to Sx or Sy was clipped (its exact result lay outside -524288 to 524287),
       or the magnitude was clipped (above 65535)
31:28  low four bits of the event number
====== ===========================================================================

An event with no weighted candidate gives magnitude 0, angle 0 and bit 27 clear. The values follow the
specification, sections "MET sums" and "CORDIC".

Configuration ring
------------------

Node behaviour
~~~~~~~~~~~~~~

The node registers ``ring_in_valid`` and ``ring_in_data`` and presents them on ``ring_out_valid`` and
``ring_out_data`` one ``clk_ring`` cycle later. A packet is six consecutive valid bytes followed by at least one idle
cycle.

====== =================================================================
Byte   Content
====== =================================================================
0      header: bit 7 is 1 for a write and 0 for a read, bits 6:0 the node
1      register address
2 to 5 data, most significant byte first
====== =================================================================

* A packet for another node passes unchanged.
* A write to this node writes the register when byte 5 arrives, with all four bytes at once. The packet is forwarded
  unchanged.
* A read from this node copies the register into a read buffer when byte 1 arrives. Bytes 0 and 1 are forwarded
  unchanged, and bytes 2 to 5 leave with the buffer's bytes in place of the incoming ones. The incoming data bytes of
  a read are ignored.
* A packet cut short (valid falls before byte 5) is forwarded as far as it went and writes nothing.
* Valid bytes after the sixth are forwarded unchanged and ignored. The byte count restarts after every idle cycle, so
  a packet that follows another without an idle cycle is ignored by this node.

Registers
~~~~~~~~~

======= ================= ====== ============ =================================================
Address Register          Access Reset value  Content
======= ================= ====== ============ =================================================
0x00    ID                RO     0x53464D31   block identifier
0x01    FALLBACK_MEDIAN   RW     0x00005000   bits 15:0, alpha 6.10 (20.0)
0x02    FALLBACK_RMS      RW     0x00000800   bits 15:0, alpha 6.10 (2.0)
0x03    RMS_FLOOR         RW     0x00000100   bits 15:0, alpha 6.10 (0.25)
0x08    EVENT_COUNT       RO     0            MET words sent
0x09    LINK_ERRORS       RO     0            framing faults, all links together
0x0A    DROPPED_EVENTS    RO     0            events dropped without a MET word
0x0B    SATURATED_EVENTS  RO     0            MET words with bit 27 set
======= ================= ====== ============ =================================================

Bits 31:16 of the RW registers read as zero and are ignored on write. Writes to RO registers and to other addresses
are ignored, and other addresses read as zero. The status counters are 32-bit and wrap. They count as in the table of
framing faults above.

Configuration reaches the core through a handshake. Each transfer carries all three RW registers as they stood when it
began, so the core copy never holds a mix of two transfers. A write that arrives during a transfer goes with the next
one, so no write is lost, but a value that is overwritten before its transfer begins never reaches the core. An event
uses the core copy as it stood at the event's first pass (see "Hold-off and throughput"), and keeps it until its MET
word.

Status registers are copies that the core refreshes continuously. A status read returns a value that the counter
held at most nine ``clk_ring`` cycles (twelve if a synchronizer resolves late) before byte 1 of the read arrives,
and its four data bytes always come from one value.

Resets
------

Each reset port is synchronized in its own domain. The reset is asserted as soon as the port falls, and it ends two
edges of that domain's clock after the port rises. With ``test_mode`` high the port drives the reset directly. The
logic behind each synchronizer is reset synchronously, at the rising edges of its own clock. The top must therefore
keep two rules:

* With ``test_mode`` high each reset must span at least two rising edges of its own clock. A pulse that spans no
  rising edge resets nothing.
* After power-up, ``clk_ring`` must give at least two rising edges while ``rst_ring_n`` is low before ``rst_core_n``
  rises. If ``clk_ring`` has given no rising edge since power-up, the ring's transfer request is undefined, and a
  core released first can run an event with a configuration that nobody wrote.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Seen at
     - ``rst_core_n`` alone
     - ``rst_ring_n`` alone
   * - ``link*_ready``
     - low from the falling edge, and after the reset until a configuration transfer has been captured
     - not affected
   * - ``met_valid``
     - low from the falling edge
     - not affected
   * - events in flight
     - lost without a MET word and not counted
     - not affected, and events past their first pass keep their configuration
   * - ``ring_out_valid``
     - not affected
     - low from the falling edge. ``ring_in`` is ignored and a packet in flight is lost.
   * - RW registers
     - not affected
     - return to their reset values
   * - status registers
     - keep the last values copied, then restart from zero once the core is out of reset
     - zero during the reset. Until the second status capture after it (about twelve ``clk_ring`` cycles after
       ``rst_ring_n`` rises) a read can return a value from before the reset or from during it, then the bound
       above holds again.
   * - configuration used by later events
     - the ring registers, loaded before any word is taken
     - the reset values, sent to the core when the reset ends

After ``rst_core_n`` rises, the core asks the ring for a transfer and keeps every ready low until it has taken one.
The transfer that opens the links carries every write whose byte 5 the node took before ``rst_core_n`` rose, however
short the reset. With the ring out of reset and ``clk_ring`` running, the first ready rises at most 170 ns after
``rst_core_n`` rises. This is about 80 to 100 ns after a reset long enough for the ring to be waiting on its request
(tens of ns or more), and up to about 160 ns after a very short reset, when a request that rose just after the
release is refused and sent again. The hold-off has then run out, so each link takes its next first word at once.
Words of an event that was cut by the reset are dropped at the link as a framing fault (one LINK_ERRORS count for each
such link), and the start gate realigns the links by event number.

A ring packet must not start within three ``clk_ring`` cycles after ``rst_ring_n`` rises. A packet that starts later
is served normally. Packets that pass through the node during a core reset are served normally too, and writes made
then reach the core by the transfer that follows its reset.

When both resets are applied, the core ends up with the reset values of the RW registers.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - ring write and ring read of the same register
     - Packets pass the node one after another, so a read returns the value of the last write that passed before it.
   * - status read while the counter changes
     - The read buffer is loaded at byte 1, so the read gives one value, within the age bound of "Registers".
   * - ring write during a configuration transfer
     - The write goes with the next transfer.
   * - ring read of a configuration register before its transfer is captured
     - The read returns the register's new value, although the core may still hold the old one.
   * - transfer captured in the cycle of an event's first pass
     - The event takes the values from before the transfer.
   * - transfer captured while events are in flight
     - Events past their first pass keep their values. Later events take the new ones.
   * - bank slot written while it is read
     - Never happens, because the control does not read a bank word in the cycle in which it is written.
   * - no event slot free
     - The start gate holds, the first words wait at the links and every ready falls. No word is lost.
   * - first word in the middle of an event
     - The event is cut short on that link and dropped, and the first word starts the next event.
   * - ring packet while ``rst_ring_n`` is low
     - Not taken and not forwarded. Downstream nodes see a packet cut short if the reset came in its middle.
   * - ring packet while ``rst_core_n`` is low
     - Served normally by the ring node.
   * - link word offered while ``rst_core_n`` is low, or in the first cycle after it
     - Not taken. Ready rises once the core has taken a configuration transfer after the reset (see "Resets").
   * - MET word due while ``rst_core_n`` is low
     - Not sent, and the event is lost.

When the links deliver every event without gaps, at most two events hold slots at a time, because an event holds its
slot for at most 500 cycles and the next event starts at least 450 cycles after it. A link that stalls within an event
also delays the next start, because the start gate needs a first word on every link. All four slots can be held only
when events are cut short at their first word while an earlier event is still held (testbench run ``slots``).

Scan
----

Nine chains are stitched after placement. Chains 0 to 7 hold the ``clk_core`` flops and chain 8 the ``clk_ring``
flops. Both clocks run at 100 MHz while shifting. ``scan_en`` high shifts and opens every clock gate. ``test_mode``
high bypasses the two reset synchronizers, whose flops are not in any chain. In functional use ``scan_en`` and
``test_mode`` are held low. In the RTL ``scan_out`` is tied low and ``scan_in`` is unused until the chains are
stitched, and the chain lengths come from the stitched netlist.
