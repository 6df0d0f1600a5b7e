Hold-off for every event before its pass, and slot reuse after a drop
=====================================================================

Release 1.6 still let in-step events miss the 500-cycle latency in three cases, each from legal input at 8 lanes:

* After every link cut an event at word 10 with the next one (B), following a pause of 600 cycles, the event after
  B came 900 cycles after its first word (591 at 16 lanes).
* After every link cut an event with B at word 6, and link 1 paused for 700 cycles inside B, the next four events
  came 926, 917, 908 and 899 cycles late.
* After a whole event A and three one-word events, each cut by the next, the event after them waited at the start
  gate for A's slot and gave its MET word after 529 cycles, with three slots free.

Cause and fix
-------------

The hold-off waited only for the event whose first word started the period (``pass_wait_q``), and the first pass
or drop of any event ended that wait. An event whose first words all cut the one before started no period, and the
drop of the event it cut cleared the wait, so the links took the next event's first words before its first pass,
and that event found the lanes busy. In the second case B's pass ended the wait of the next event's period.

``first_allowed`` now also stays low while an event waits for its first pass anywhere past the ports: while all
four link_rx hold a first word in their skid buffers (``first_held``, a new output), while the gate starts an event
(``event_start``), and while any slot holds an event that has not started (``taken_q`` and ``started_q``). The
heads keep the first words until the gate acts, so the three terms follow each other without a gap. Counting an
event only once every link holds it never holds a link that has still to take that event's first word.

Slots were taken strictly in order, so the event after the three cut events needed A's slot. The event that ingest
drops is always the newest, so its release now sets ``next_slot_q`` back to that slot, and the gate may take it in
the cycle of the release (``slot_free`` and ``slot_next`` see ``release_drop``). The pass pointer no longer steps
over a freed slot, since the slots from the pointer to the next slot now always hold events, and it clears its
preload flags when its own slot is released, so the event that takes the slot again preloads its own probes. Both
are in commit d7b1729. A copy without the preload clear fails ``slots`` and ``framing``.

In-step events stay exactly 450 cycles apart, at 491 cycles of latency at 8 lanes and 338 at 16. The event after
the chain of one-word events takes 497 cycles at 8 lanes (344 at 16), since the gate decisions of the cut events
delay its start by six cycles, and a probe with up to twelve such events in front gave the same figure, because the skid buffers hold
back the port while the gate works through them.

Tests
-----

``framing`` gained the first two cases, each followed by eight events in step that must be taken in one cycle on
all links and give their MET words within 500 cycles, and ``slots`` the third, whose last event must give its MET
word within 500 cycles (doc/verification.rst). Verilator, all twelve runs in each setting:

================================ =============================================== ====================
Setting                          RTL of release 1.6 (eb6dccf)                    d7b1729
================================ =============================================== ====================
``LANES`` = 8                    ``framing`` and ``slots`` fail, ten pass         12 of 12 pass
``LANES`` = 16                   ``framing`` fails, eleven pass                   12 of 12 pass
``LANES`` = 8, ``LP_GATES``      ``framing`` and ``slots`` fail, ten pass         12 of 12 pass
``LANES`` = 8, ``EDGE_RESETS``   ``framing`` and ``slots`` fail, ten pass         12 of 12 pass
================================ =============================================== ====================

On the RTL of release 1.6, ``framing`` reports ``1 of 8 events over 500 cycles ..., worst 900`` for the first case
and ``4 of 7 events over 500 cycles ..., worst 926`` for the second at 8 lanes, besides the bench's own hold-off
check (``took the first word of event fb 1 cycles after the last word of event fa``). At 16 lanes the first case
gives 591, and the second breaks only the hold-off check. ``slots`` reports ``worst 529`` at 8 lanes and passes at
16, where the wait ends within the limit.

The probe bench of run record 26, outside the repository, ran its nineteen sequences and the chain of one-word
events on both RTLs at 8 lanes. On d7b1729 the in-step events after an all-cut event take 491 (900 before), those
after the 700-cycle pause take 491 (926 to 899 before), and every other sequence gives the same latencies as on
eb6dccf. It was not run with ``LP_GATES`` or ``EDGE_RESETS``.
