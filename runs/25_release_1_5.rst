Release 1.5: four RTL mends on the power revision
=================================================

Four faults were found in the RTL that every earlier release shares. Each case below is legal by "Sawfly-MET
interface", and each was mended in commit d5ec527:

* A candidate whose charged flag disagrees with its slot was weighted by its flag, because ingest wrote link word
  bits 40:0 into the bank unchanged. Ingest now clears the occupied bit (bit 40) when bit 38 differs from the
  inverse of the word index's bit 3, in the free-running and the gated first stage.
* The port hold-off counted from link-level first words. A lagging link's first word of the same event restarted
  the timer, each link took one first word in every period whatever event it belonged to, and an event delayed at
  the ports carried its delay into the lanes, where it drained by only 9 cycles an event. In event_control one
  hold-off now serves all links: it starts at the first word taken on any link, and ``first_allowed`` rises only
  when 450 cycles have passed, the event has started its first pass or been dropped, and 411 cycles have passed
  since that pass. The links then open together.
* Configuration written during a core reset could miss the events taken right after it. The ring loaded its holding
  register as the reset began and waited with the request through the reset, and the core took that request after
  the release. config_shadow now acknowledges without taking every request that it sees before it has seen the
  request low 63 cycles after its reset, so the ring sends its registers again.
* An in-step event stalled one cycle at the start gate, because the two-entry skid buffer filled while the first
  words waited for the gate's registered decision. link_rx now has a third entry, and words are taken at t to
  t + 31. They leave the buffer at the same cycles as before, so the latency is unchanged (491 cycles at LANES = 8).

Tests
-----

The bench gained a check for each, within its present runs (doc/verification.rst). Each failed on the RTL of commit
b4cb9de and passed on d5ec527, at LANES = 8 and 16, with ``LP_GATES`` and with ``EDGE_RESETS`` (Verilator, all
twelve runs in each setting):

======================================== ======================================== ==========================
Check and run                            b4cb9de                                  d5ec527
======================================== ======================================== ==========================
Disagreeing flags (``edges``)            3 wrong MET words (``053003e9`` for      model's words
                                         ``00000000``)
Events after a skewed or paused event    8 of 8 over 500 cycles, worst 582 at     491 at 8 lanes, 338 at 16
(``stalls``)                             8 lanes; links 417 cycles apart in C
Writes around a core reset               6 of 13 events on the old configuration  13 of 13
(``core_reset``)
Word timing (``workload``,               word 2 taken at t + 3                    word k at t + k
``system_rate``)
======================================== ======================================== ==========================

``core_reset`` measured the time from each rise of ``rst_core_n`` to the first ready at 70.1 to 141.0 ns over 43
core resets with the ring running, within the 170 ns that "Sawfly-MET interface" (section "Resets") now states.
Sign-off's mutants check on the mended RTL caught 28 of 30 and 19 of 20 with and without ``LP_GATES``. The new
survivors cannot reach the ports (doc/verification.rst, "Mutants and coverage").

Build
-----

The revision (``make lp``) was built from an empty ``build/`` in a clean clone of commit d5ec527 with ``make lp
TARGET="flow-route views"`` on 8 threads, alone on the machine apart from bench simulations on other cores. It
took 2 h 49 min to the GDS, 70 min of it in the ECO stage's route, and 16 min for the views::

    CLOCKTREE clk_core sinks 8379 latency min 292.6 mean 313.3 max 350.3 skew 57.7 ps (slow corner)
    PORTS 268 port buffers held in place
    ECO clock: clknet_leaf_17_u_stats.gclk at 55.7 ps, clkbuf_leaf_17_u_stats.gclk moved 1.0 um to its 30 loads
    ECO func: worst hold +8.6 ps with the moved cells on the estimate of their new wires
    ECO func: 6 cells added, 12 nets touched
    ECO shift: 0 cells added, 0 nets touched
    ECO ports: 0 output port buffers moved

The repair on global routes started from -21.8 ps (141 endpoints) and ended at +11.4 ps with hold at +13.5 ps and
no overflow. Both detailed routes ended with no marker. The RTL adds 869 cells after synthesis (58,744 against
57,875), mostly the third skid entries. ``buffer_ports`` made 213 input and 55 output buffers, one fewer than in
1.3.1, and which port lost its buffer was not traced.

Sign-off
--------

``make lp TARGET=views-refresh`` copied the views, and ``make lp TARGET=signoff-record`` wrote the figures that
moved::

    SIGNOFF PASS sawfly_met_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================== =========== =========== ===========
Sign-off figure             Release 1.3 1.3.1       1.5
=========================== =========== =========== ===========
``power_mw``                41.75       41.69       41.80
``clock_power_mw``          3.95        3.90        3.99
``sequential_power_mw``     5.75        5.74        5.97
``combinational_power_mw``  4.03        4.02        3.87
``setup_slack_func_SS_ns``  0.0355      0.0322      0.0257
``hold_slack_ns``           0.0115      0.0128      0.0084
``clock_skew_ns``           0.067       0.065       0.056
``port_skew_ns``            0.0383      0.0393      0.0302
``clock_slew_ps`` (TT)      48.5        49.7        49.8
``ir_drop_pct``             0.94        0.70        0.59
``placed_cells``            68,737      68,152      68,878
``wire_length_um``          269,207     270,821     277,058
=========================== =========== =========== ===========

Power and IR drop rest on the register files' typical-only view and are estimates in that sense. The IR drop is
back at release 1.0's level: ``scripts/ir_read.py`` reads the worst VDD node at the queue macro (4.03 mV, 1.0: 4.05)
and the worst VSS node at ``clkbuf_leaf_43_clk_core_regs`` (4.11 mV, north-west corner). The cluster of BUFx12
drivers of 1.3.1 did not form again, and the tree stage was not changed.

Our own checks on the same database::

    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing
    PORTS 268 port buffers checked, worst 6.4 um from its pin (scan_out[0] output3289), 0 beyond 15 um or not held
    FLOORPLAN PASS build/flow/lp/final.odb
    TIMING final func SS setup_wns_ps 25.7 setup_tns_ps 0.0 hold_wns_ps 39.7 hold_tns_ps 0.0
    TIMING final func FF setup_wns_ps 260.1 setup_tns_ps 0.0 hold_wns_ps 8.4 hold_tns_ps 0.0
    SCAN FLUSH PASS: chains of 1045 1046 1046 1048 1045 1046 1046 1046 300 flops in final, 2125 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in rtl_lp, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 6373 of 68878 standard cells (9.3%) are SLVT in final, limit 32%
    DROPIN PASS: build/views/lp/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef

The port check failed on its fault copy as it must. The views pass every check: LEF pins as 1.3, Liberty ports worst
0.94 ps against 3.0 ps (``met_data[22]`` clock-to-output), hand-off SDC worst 0.60 ps against 2.0 ps.

Hold below the hand-off margin
------------------------------

Hold at FF is +8.4 ps, 1.6 ps short of the 10 ps that the ECO stage repairs to (doc/floorplan.rst, "Repair margins").
Sign-off has no margin here and passes. The worst paths run from ``link2_data[7]`` and ``link2_data[3]`` to the new
skid entries of link 2 (``entry1_q``, ``entry2_q``). The ECO stage's hold session read +8.6 ps, inserted 6 buffers
and ended at +10.2 ps on the extraction it read, and the ECO route then routed every net again on its guides, which
took the repaired paths back to +8.4 ps. This is the known drift of the full ECO route (pending row
``eco:touched_route``). Another ECO round would route every net again in the same way and was not run.

Release run
-----------

With the views and figures committed (commit 4b7c9d8), ``make signoff-lp FLOW_THREADS=8`` in the same build rebuilt
the views, judged the database against the committed views and figures, and ran our own checks and the drop-in
check. No flow stage ran again, since no input of one had changed. It ended with status 0::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31

The final DEF has sha256 ``2e0421076c804e6e145ab152b5a6ca124a591f353a4cf04f97ad245b563f8d22``. The build ran from
a clean clone of d5ec527, the last commit to change a flow input, and later commits change only the bench,
documents, views and figures, so it is not one unbroken ``make signoff-lp`` from a clone of the release commit.

``.ci/run`` on a clean clone of 4b7c9d8 with an empty ``HOME`` passed in 976 s beside that sign-off run.

``signoff run signoff/sawfly_met_lp.toml --release`` on the same database then passed::

    SIGNOFF PASS sawfly_met_lp: 30 passed; not applicable: frozen, antenna, levels, faults
