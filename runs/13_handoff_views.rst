Hand-off views for release 1.0
==============================

Two defects of the hand-off views stood in the way of a release. The SDC under ``build/views/base/sdc/`` was a copy
of ``constraints/``, which sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so an integrator could not read
it. The Liberty models held only the latest clock-to-output of each output, so a top reading the FF model checked
hold on the block's outputs too late. The views now include an SDC that stands alone and an early (hold) model for
each corner, each with its own check.

The database
------------

The views were written from the routed database of ``make signoff`` in a clean clone of caf906e, on eight threads,
with ``build/`` empty (variant ``base``). No flow script, constraint or setting changed after caf906e, so the stage
signatures are those of the candidate and the database is the one that its ``make signoff`` builds. The late models
and the LEF came out byte for byte equal to the committed ones of run record "ECO with a real repair, signed off",
and the ECO made the same repair (one buffer in each mode, hold 8.87 and 8.73 ps before it).

The machine was a 15-core Xeon at 2.0 GHz, slower than that of run record "Sign-off from a clean checkout", where
detailed routing took 46 minutes. Wall times from the logs' dates, peak memory from the router's own lines:

===================================== ========== ===========
Stage                                 Minutes    Peak (GB)
===================================== ========== ===========
Synthesis                             5.0        -
Floorplan to column placement         1.2        -
Global placement                      10.0       -
Stitch, resize, detailed placement    2.3        -
Clock tree                            1.6        -
Repair, func and shift                8.1        -
Global route and its repair           11.3       -
Detailed route                        98.4       21.0
ECO extraction and repair             4.3        -
ECO route of every net                93.2       21.1
Final database and GDS                0.6        -
Total to GDS                          236        -
===================================== ========== ===========

The flow's own ``make signoff`` of caf906e was stopped once the GDS was written, and ``make views`` of the candidate
ran on the database instead (13 minutes up to the SDC check, every session under 2 GB). Sign-off did not run on
this database here.

Hand-off SDC
------------

The first version picked the reference registers with SS and FF loaded in one session. Its port slacks differed
from those of ``constraints/`` by up to 2.38 ps at SS, the same on the netlist view and on the database, above the
2 ps tolerance of the check::

    VIEW SDC FAIL view_func_ss: 339 ports, 1040 slacks timed, worst difference -2.38 ps (link0_data[19] rise min), tolerance 2.0 ps, 482 mismatches
    VIEW SDC PASS view_func_ff: 339 ports, 1040 slacks timed, worst difference +0.29 ps (link0_data[12] rise min), tolerance 2.0 ps

Sign-off reads one corner a session, and ``at_mean_arrival`` picked other registers at SS and at FF than in the
session with both corners. ``flow/views_sdc.tcl`` now reads ``constraints/func.sdc`` one corner a session, as
sign-off does, and lists the early and late arrival at all 8,137 ``clk_core`` and 302 ``clk_ring`` registers.
``scripts/write_view_sdc.py`` names the register nearest the two picks::

    VIEWS sdc clk_core reference u_weight.divisor3_q[30]_reg/CLK, within 1.21 ps of the picks (SS u_broadcast.head_q[14]_reg/CLK, FF u_cordic.g_stage[7].z_q[14]_reg/CLK)
    VIEWS sdc clk_ring reference u_ring.cfg_state_q[2]_reg/CLK, within 0.17 ps of the picks (SS u_ring.cfg_state_q[3]_reg/CLK, FF u_ring.u_cfg_want_sync.stage2_q_reg/CLK)

``views-sdc-check`` then timed every port at SS and FF in both modes, with ``constraints/`` on the database and with
the hand-off SDC on ``netlist/sawfly_met.v``, with the same SPEF (10 minutes, four sessions at a time)::

    VIEW SDC PASS view_func_ss: 339 ports, 1040 slacks timed, worst difference -0.94 ps (link0_data[0] fall min), tolerance 2.0 ps
    VIEW SDC PASS view_shift_ss: 339 ports, 1116 slacks timed, worst difference -0.94 ps (link0_data[0] fall min), tolerance 2.0 ps
    VIEW SDC PASS view_func_ff: 339 ports, 1040 slacks timed, worst difference +1.21 ps (link0_data[0] fall max), tolerance 2.0 ps
    VIEW SDC PASS view_shift_ff: 339 ports, 1116 slacks timed, worst difference +1.21 ps (link0_data[0] fall max), tolerance 2.0 ps

Every difference is the same for all ports of one clock, as expected from a moved reference.

Early models
------------

The spread between the latest and earliest clock-to-output, nominal, at the SDC load, the larger edge of each
output:

======================= ============= =============
Output                  FF (ps)       SS (ps)
======================= ============= =============
``link0_ready``         102.3         201.8
``link1_ready``         124.8         230.8
``link2_ready``         138.0         242.6
``link3_ready``         133.9         238.5
``met_valid``           40.6          83.8
``met_data[31:0]``      8.4 to 9.1    16.7 to 17.5
``ring_out_valid``      64.4          123.5
``ring_out_data[7:0]``  6.7 to 6.9    13.2 to 13.6
``scan_out[8:0]``       7.2 to 10.6   12.7 to 18.8
======================= ============= =============

``link*_ready``, ``met_valid`` and ``ring_out_valid`` are each their register ANDed with the synchronized reset of
their domain. A report of both paths at FF showed the latest path starting at the reset synchronizer's second stage
(``u_core_reset.u_stage2``, ``u_ring_reset.u_stage2``) and the earliest at the output's own register. Every output
spreads by more than 3 ps, so each corner gets an early model. The Liberty check passed on all four::

    LIBERTY PORTS PASS sawfly_met_ss: 427 setup, worst -0.00 ps (ring_in_data[7] rise), 426 hold, worst +0.00 ps (link0_data[0] fall), 110 clock-to-output, worst -1.63 ps (scan_out[7] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ss_early: 427 setup, worst -0.00 ps (ring_in_data[7] rise), 426 hold, worst +0.00 ps (link0_data[0] fall), 110 earliest clock-to-output, worst -1.61 ps (scan_out[7] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff: 427 setup, worst +0.00 ps (ring_in_data[6] rise), 426 hold, worst -0.00 ps (link1_data[49] rise), 110 clock-to-output, worst -1.48 ps (scan_out[7] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff_early: 427 setup, worst +0.00 ps (ring_in_data[6] rise), 426 hold, worst -0.00 ps (link1_data[49] rise), 110 earliest clock-to-output, worst -1.43 ps (scan_out[7] rise), tolerance 3.0 ps

A small top in OpenSTA (``sta``), with the block and one ``DFFHQNx1`` capturing ``met_valid``, a propagated clock,
and the FF models read with ``read_liberty -corner ff -max`` (late) and ``-min`` (early), timed the hold path with
an arrival of 276.4 ps and the setup path with 310.2 ps. With the late model alone the hold arrival was 315.7 ps,
39.3 ps later, which is the spread of ``met_valid`` at its falling edge. This top was run by hand and is not
committed.

Faults
------

``make views-check-test`` on the same views failed each check on its damaged copy::

    LEF PINS FAIL: 3 mismatches against build/flow/base/final.odb
    LIBERTY PORTS FAIL sawfly_met_ss: ... 110 clock-to-output, worst +277.54 ps (link3_ready fall), tolerance 3.0 ps, 872 mismatches
    LIBERTY PORTS FAIL sawfly_met_ff: ... 110 earliest clock-to-output, worst +137.20 ps (link2_ready rise), tolerance 3.0 ps, 110 mismatches
    VIEW SDC FAIL view_func_ff: 339 ports, 1040 slacks timed, worst difference +171.77 ps (link0_data[10] fall max), tolerance 2.0 ps, 964 mismatches
    column sites differ on the floorplan with the keep-out moved

Sign-off of the candidate on this database
------------------------------------------

With the views above committed (c142db0), ``signoff run signoff/sawfly_met.toml`` ran on this database and these
views in the working tree, without ``--record`` (13 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.034701 hold_slack_ns=0.010294 ...
    SIGNOFF PASS sawfly_met: 30 passed; not applicable: frozen, antenna, levels, faults

Our own checks then ran on the same database by hand, each as ``make signoff`` calls it but without make's flow
prerequisites, so that no stage could start again. The column check gave the first line below on each of the
databases of detailed placement, repair, the ECO and the final one::

    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing
    FLOORPLAN PASS build/flow/base/final.odb
    TIMING final func SS setup_wns_ps 34.7 setup_tns_ps 0.0 hold_wns_ps 38.7 hold_tns_ps 0.0
    TIMING final shift FF setup_wns_ps 897.7 setup_tns_ps 0.0 hold_wns_ps 10.3 hold_tns_ps 0.0
    SCAN FLUSH PASS: chains of 1016 1017 1016 1019 1017 1016 1017 1017 300 flops in final, 2067 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 6519 of 67551 standard cells (9.7%) are SLVT in final, limit 32%

(``XCHECK`` also passed on the RTL and the synthesized netlist.) The figures equal those of run record "ECO with a
real repair, signed off".

Not run
-------

This is not the release run: the flow ran at caf906e, and sign-off and our own checks ran separately on its
database at the candidate. The release run, one unbroken ``make signoff`` at the candidate from a clean checkout
followed by ``signoff run --release``, is still to be done. From the times above it takes about five hours on this
kind of machine (flow 236 minutes, views about 25, sign-off 13, own checks about 10). ``--release`` was not run.
