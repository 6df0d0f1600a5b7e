Release 1.7: hold-off for every event before its pass, and slot reuse after a drop
==================================================================================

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

The bench gained one more change on the way. With the slot roll-back every cut event of the second part of
``slots`` fell in slot 3, and the mutant ``taken_q[1]`` stuck at 1 in ``head_taken`` survived. With three whole
events in each group (commit c45b901) the cut events fall in slots 3, 2, 1 and 0, and ``slots`` catches it (MET
word ``32be0080`` where the model gives ``354300ab``). ``make function`` and ``make function-lp`` then caught 28
of 30 and 18 of 20. The two mutants of ``slot_free`` survive, and doc/verification.rst gives the argument why they
cannot reach the ports. A scratch copy of the bench that checked that argument in every cycle was not kept.

Build
-----

The revision was built from an empty ``build/`` in a clean clone of commit d7b1729 with ``make lp
TARGET="flow-route views" FLOW_THREADS=8`` on cores 0 to 7, with bench and mutant runs on the other cores. It took
2 h 17 min to the GDS, of which the detailed route 55 min and the ECO stage about 50 min, and 14 min for the views.
Synthesis gave 58,071 cells (1.6: 58,655). The repair on global routes started from -20.3 ps and ended at +9.6 ps
with hold at +14.9 ps::

    ECO func: 2 cells added, 4 nets touched
    ECO shift: 1 cells added, 2 nets touched
    ECO ports: 0 output port buffers moved
    ECO route ends with no marker

The ECO stage's hold sessions read +7.5 ps (func) and +6.2 ps (shift) and repaired both to +12.3 ps. After the
route of every net on its guides, sign-off reads +9.4 ps on the path from ``u_ingest.bank_wen_q[1]`` to the write
enable of register file 1 at FF, under the 10 ps hand-off margin, as in release 1.5. No further ECO round was run.

Sign-off
--------

The clone was brought to commit 13e1fe6, which changes only the bench and documents, so no flow stage ran again.
``make lp TARGET=views-refresh`` copied the views, and ``make lp TARGET=signoff-record`` wrote the figures::

    SIGNOFF PASS sawfly_met_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================== =========== ===========
Sign-off figure             1.6         1.7
=========================== =========== ===========
``power_mw``                41.91       41.85
``clock_power_mw``          4.03        4.02
``sequential_power_mw``     5.98        5.98
``combinational_power_mw``  3.93        3.89
``setup_slack_func_SS_ns``  0.0313      0.0294
``hold_slack_ns``           0.0101      0.0094
``clock_skew_ns``           0.057       0.067
``clock_slew_ps`` (TT)      48.1        48.7
``ir_drop_pct``             0.71        0.63
``placed_cells``            69,369      68,877
``wire_length_um``          278,226     274,704
=========================== =========== ===========

Power and IR drop rest on the register files' typical-only view and are estimates. The mutants check caught 28 of
30 and 18 of 20, with the survivors named above.

Our own checks on the same database::

    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing
    PORTS 267 port buffers checked, worst 6.4 um from its pin (scan_out[0] output3403), 0 beyond 15 um or not held
    FLOORPLAN PASS build/flow/lp/final.odb
    TIMING final func SS setup_wns_ps 29.4 setup_tns_ps 0.0 hold_wns_ps 32.8 hold_tns_ps 0.0
    TIMING final shift FF setup_wns_ps 896.4 setup_tns_ps 0.0 hold_wns_ps 9.4 hold_tns_ps 0.0
    SCAN FLUSH PASS: chains of 1045 1046 1046 1048 1045 1046 1046 1046 300 flops in final, 2125 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 6511 of 68877 standard cells (9.5%) are SLVT in final, limit 32%

The port check failed on its fault copy as it must. The views pass every check: LEF pins as 1.6, Liberty ports worst
0.94 ps against 3.0 ps (``met_data[22]`` clock-to-output), hand-off SDC worst 0.41 ps against 2.0 ps.

Release run
-----------

With the views and figures committed (commit 120c527, tag ``v1.7``), ``make signoff-lp FLOW_THREADS=8`` in the
same build rebuilt the views, judged the database against the committed views and figures, and ran our own checks
and the drop-in check. No flow stage ran again. It ended with status 0::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    DROPIN PASS: build/views/lp/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef

After it, ``signoff run signoff/sawfly_met_lp.toml --release`` on the same build ended ``SIGNOFF PASS
sawfly_met_lp: 30 passed``. The final DEF has sha256
``4be854c2ebb3392a7ab729cd096ac589ce8e5c7920399e0f731a7aa91a21872f``. The flow ran from a clean clone of d7b1729,
the last commit to change a flow input, so the release is not one unbroken ``make signoff-lp`` from a clone of the
release commit. ``.ci/run`` on a clean clone of 120c527 with an empty ``HOME`` passed in 800 s beside the sign-off
run.

