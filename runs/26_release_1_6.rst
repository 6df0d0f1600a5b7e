Release 1.6: hold-off period after a cut or a gate drop
=======================================================

After one legal framing fault, a cut or a drop at the start gate, the links of release 1.5 split for good: one group
took each later event's first word as soon as it reached a first-word position, and the other group took it at the
next hold-off period, about 418 cycles later. Every later event then missed the 500-cycle latency (909 cycles at
``LANES`` = 8, 756 at 16), for as long as the senders had their next event waiting.

Cause and fix
-------------

In ``link_rx``, ``first_taken_q`` records that the link has taken the period's first word. It was set only by a
first word taken at a first-word position and cleared for every link when a period began. A link that was inside an
event when the period began had taken that event's first word before the period: after a cut (the first word came
at port position 6 and set nothing), or after a drop at the gate (the first word waited at the gate). Its record was
clear, so it took the next event's first word at once, while ``event_control`` held the others to the next period.

The record is now also set when the start gate pops or drops a first word of the link while ``first_allowed`` is
low (commit eb6dccf). Two other forms were tried on the way and replaced:

* A pop alone (fe00cc0) left one split after a gate drop: a link whose cut first word the gate dropped as behind
  took the next event alone, and event 00 of the ``framing`` traffic came 939 cycles late.
* Clearing the record of a link dropped as behind (9c1b0b9) let an event start without a hold-off of its own. In a
  probe where a link missed an event and another cut its dropped copy, the next in-step event came 900 cycles late.

The pop and the hold-off's fall are both two cycles after the port takes a first word, so the gate cannot pop the
period's first word of a waiting link before ``first_allowed`` is low. In-step events stay exactly 450 cycles apart,
and the latency is 491 cycles at 8 lanes and 338 at 16, as before.

Tests
-----

The bench's hold-off check now follows the port's word count and the hold-off periods in every run, ``framing`` and
``slots`` included, and ``framing`` gained both cases, each followed by eight in-step events that must be taken in
one cycle on all links and give their MET words within 500 cycles (doc/verification.rst). Verilator, all twelve
runs in each setting:

================================ =================================================== ====================
Setting                          RTL of release 1.5                                  eb6dccf
================================ =================================================== ====================
``LANES`` = 8                    ``framing`` and ``slots`` fail, the other ten pass  12 of 12 pass
``LANES`` = 16                   ``framing`` and ``slots`` fail, the other ten pass  12 of 12 pass
``LANES`` = 8, ``LP_GATES``      ``framing`` and ``slots`` fail, the other ten pass  12 of 12 pass
``LANES`` = 8, ``EDGE_RESETS``   ``framing`` and ``slots`` fail, the other ten pass  12 of 12 pass
================================ =================================================== ====================

On the RTL of release 1.5 the first failure in ``framing`` is ``link 1 took the first word of event fa while link 0
held it back`` (cycle 1584 at 8 lanes), which the random traffic reaches before the new cases. Run alone, the cut
gives ``8 of 8 events over 500 cycles, worst 909`` (756 at 16 lanes), with link 0 taking the next event's first word
418 cycles before the others, and the gate drop gives the same figures.

A probe bench outside the repository drove nineteen further sequences at 8 lanes: long pauses inside an event, cuts
on several links and during the hold-off, two cuts in a row, a gate drop with a cut, numbers exactly 128 apart, a core
reset while a link waits at the gate, and events that wait for a free slot. On eb6dccf no link took a later event's
first word early in any of them, and no run stalled. Four in-step events still missed the limit, each for a cause
outside the period record:

* After an event whose first words were all cuts, which starts no hold-off of its own, the next event came 32 to 33
  cycles behind it and gave its MET word after 900 cycles.
* After an event of cut first words in which one link paused for 700 cycles, four in-step events came 899 to 926
  cycles late, because the pass or drop of any event ends the hold-off.
* An event that waited at the start gate for a free slot gave its MET word after 532 cycles.

They are open items of the README. The probe was not run with ``LP_GATES`` or ``EDGE_RESETS``.

Build
-----

The revision was built from an empty ``build/`` in a clean clone of commit eb6dccf with ``make lp
TARGET="flow-route views"`` on 8 threads (cores 0 to 7), with bench and mutant simulations on the other cores. It
took 2 h 52 min to the GDS, of which the detailed route 62 min and the ECO stage's route about 67 min, and 10 min for
the views. Two earlier builds of fe00cc0 and 9c1b0b9 were stopped in detailed route and in placement when those
forms of the mend were replaced, and nothing of them was kept.

The repair on global routes started from -20.8 ps and ended at +9.6 ps with hold at +14.1 ps and no overflow::

    ECO func: 5 cells added, 10 nets touched
    ECO shift: 0 cells added, 0 nets touched
    ECO ports: 0 output port buffers moved
    ECO route ends with no marker

The ECO stage's hold session read +6.7 ps and repaired to +10.1 ps, and this time the ECO route kept it. Synthesis
gave 58,655 cells (1.5: 58,744). ``buffer_ports`` made 266 port buffers, two fewer than in 1.5, and which ports lost
theirs was not traced.

Sign-off
--------

``make lp TARGET=views-refresh`` copied the views, and ``make lp TARGET=signoff-record`` wrote the figures that
moved::

    SIGNOFF PASS sawfly_met_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================== =========== ===========
Sign-off figure             1.5         1.6
=========================== =========== ===========
``power_mw``                41.80       41.91
``clock_power_mw``          3.99        4.03
``sequential_power_mw``     5.97        5.98
``combinational_power_mw``  3.87        3.93
``setup_slack_func_SS_ns``  0.0257      0.0313
``hold_slack_ns``           0.0084      0.0101
``clock_skew_ns``           0.056       0.057
``port_skew_ns``            0.0302      0.0335
``clock_slew_ps`` (TT)      49.8        48.1
``ir_drop_pct``             0.59        0.71
``placed_cells``            68,878      69,369
``wire_length_um``          277,058     278,226
=========================== =========== ===========

Power and IR drop rest on the register files' typical-only view and are estimates. The mutants check left the same
three survivors as in 1.5 (doc/verification.rst, "Mutants and coverage").

Our own checks on the same database::

    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing
    PORTS 266 port buffers checked, worst 6.4 um from its pin (scan_out[0] output3330), 0 beyond 15 um or not held
    FLOORPLAN PASS build/flow/lp/final.odb
    TIMING final func SS setup_wns_ps 31.3 setup_tns_ps 0.0 hold_wns_ps 28.8 hold_tns_ps 0.0
    TIMING final func FF setup_wns_ps 272.1 setup_tns_ps 0.0 hold_wns_ps 10.1 hold_tns_ps 0.0
    SCAN FLUSH PASS: chains of 1045 1046 1046 1048 1045 1046 1046 1046 300 flops in final, 2125 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 6469 of 69369 standard cells (9.3%) are SLVT in final, limit 32%
    DROPIN PASS: build/views/lp/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef

The port check failed on its fault copy as it must. The views pass every check: LEF pins as 1.5, Liberty ports worst
0.98 ps against 3.0 ps (``met_data[18]`` clock-to-output), hand-off SDC worst 0.49 ps against 2.0 ps.

Release run
-----------

With the views and figures committed (commit e7c809e), ``make signoff-lp FLOW_THREADS=8`` in the same build rebuilt
the views, judged the database against the committed views and figures, and ran our own checks and the drop-in
check. No flow stage ran again, since no input of one had changed. It ended with status 0::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    DROPIN PASS: build/views/lp/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef

The final DEF has sha256 ``65b6fabdf4fc7eb6da65284d2a7de3b1e2116f9901018954aa9b1d438d5513e4``. The build ran from
a clean clone of eb6dccf, the last commit to change a flow input, and later commits change only the bench,
documents, views and figures, so it is not one unbroken ``make signoff-lp`` from a clone of the release commit.

After it, ``signoff run signoff/sawfly_met_lp.toml --release`` on the same build ended ``SIGNOFF PASS
sawfly_met_lp: 30 passed``. ``.ci/run`` on a clean clone of e7c809e with an empty ``HOME`` passed in 1,044 s beside
the sign-off run.
