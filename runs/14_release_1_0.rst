Release 1.0
===========

The release run of commit a32d75b: one unbroken ``make signoff`` from a clean clone, followed by
``signoff run signoff/sawfly_met.toml --release`` on the same database. a32d75b is the release candidate c142db0
plus two commits of documents (README, ``runs/``, ``doc/integration.rst``), so its flow inputs, constraints, views
and sign-off configuration are c142db0's.

The run
-------

- ``git clone`` of a32d75b into a new folder beside the locked limits, ``build/`` a link to an empty folder.
- ``python3 scripts/stage_usage.py release_usage.tsv -- make signoff``, on eight flow threads, with no other job on
  the machine (a 15-core Xeon at 2.0 GHz with 47 GB, the machine of run record "Hand-off views for release 1.0").
  It started at 21:47:55 UTC and ended at 02:50:02 UTC the next day, 5 h 02 min, with exit status 0. Nothing was
  resumed and no stage was skipped.
- ``signoff run signoff/sawfly_met.toml --release --out build/signoff/release`` started once the sign-off step of
  ``make signoff`` had ended (02:44 UTC), while our own checks ran, and read the same database.

The sign-off step of ``make signoff``, lines as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_interval_cycles=450 bench_latency_cycles=491 synth_cells=58897 die_area_um2=20644 core_area_um2=19397 cell_area_um2=9092.4 wire_length_um=2.7366e+05 power_mw=46.837 period_ns=1 setup_slack_ns=0.034701 hold_slack_ns=0.010294 timed_endpoints=43688 exceptions=11 excepted_endpoints=9247 max_delays_ns=1
    SIGNOFF PASS sawfly_met: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/sawfly_met.toml --release --out build/signoff/release`` on the same database, its report
marked ``"release": true``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_interval_cycles=450 bench_latency_cycles=491 synth_cells=58897 die_area_um2=20644 core_area_um2=19397 cell_area_um2=9092.4 wire_length_um=2.7366e+05 power_mw=46.837 period_ns=1 setup_slack_ns=0.034701 hold_slack_ns=0.010294 timed_endpoints=43688 exceptions=11 excepted_endpoints=9247 max_delays_ns=1
    SIGNOFF PASS sawfly_met: 30 passed; not applicable: frozen, antenna, levels, faults

Its checks, items, notes and figures are those of the run without ``--release``; nothing was open for the release
bars to refuse.

Our own checks, as ``make signoff`` ran them on the final database (the column check on the databases of detailed
placement, repair, the ECO and the final one)::

    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing
    FLOORPLAN PASS build/flow/base/final.odb
    TIMING final func FF setup_wns_ps 239.8 setup_tns_ps 0.0 hold_wns_ps 11.8 hold_tns_ps 0.0
    TIMING final func SS setup_wns_ps 34.7 setup_tns_ps 0.0 hold_wns_ps 38.7 hold_tns_ps 0.0
    TIMING final shift FF setup_wns_ps 897.7 setup_tns_ps 0.0 hold_wns_ps 10.3 hold_tns_ps 0.0
    TIMING final shift SS setup_wns_ps 791.6 setup_tns_ps 0.0 hold_wns_ps 38.7 hold_tns_ps 0.0
    SCAN FLUSH PASS: chains of 1016 1017 1016 1019 1017 1016 1017 1017 300 flops in final, 2067 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 6519 of 67551 standard cells (9.7%) are SLVT in final, limit 32%

(``XCHECK`` also passed on the RTL and the synthesized netlist.) The views checks, inside ``make views``::

    LEF PINS PASS: 341 pins (33 east, 2 inside, 38 north, 4 south, 264 west), M1 to M8 closed, keep-out closed on M1 to M9
    LIBERTY PORTS PASS sawfly_met_ss: ... 110 clock-to-output, worst -1.63 ps (scan_out[7] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ss_early: ... 110 earliest clock-to-output, worst -1.61 ps (scan_out[7] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff: ... 110 clock-to-output, worst -1.48 ps (scan_out[7] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff_early: ... 110 earliest clock-to-output, worst -1.43 ps (scan_out[7] rise), tolerance 3.0 ps
    VIEW SDC PASS view_func_ss: 339 ports, 1040 slacks timed, worst difference -0.94 ps (link0_data[0] fall min), tolerance 2.0 ps
    VIEW SDC PASS view_shift_ss: 339 ports, 1116 slacks timed, worst difference -0.94 ps (link0_data[0] fall min), tolerance 2.0 ps
    VIEW SDC PASS view_func_ff: 339 ports, 1040 slacks timed, worst difference +1.21 ps (link0_data[0] fall max), tolerance 2.0 ps
    VIEW SDC PASS view_shift_ff: 339 ports, 1116 slacks timed, worst difference +1.21 ps (link0_data[0] fall max), tolerance 2.0 ps

The views that ``make views`` wrote (LEF, four Liberty models, three SDC files) are byte for byte the committed
ones under ``views/``, and ``doc/layout.png``, which ``make signoff`` draws again, is unchanged: the clone's
``git status`` was clean at the end. The flow repeated that of run record "Hand-off views for release 1.0" exactly: every
stage log from floorplan to GDS equals that run's once times, memory and paths are left out, the ECO made the same
repair (one hold buffer in each mode), and the final DEF is byte for byte the same. (The synthesized netlists
differ in their source paths; the two GDS files differ in 1,432 bytes, which were not examined.)

Stage times and memory
----------------------

From ``scripts/stage_usage.py``, which polls the process table once a second: the wall time of each session and its
peak resident memory (VmHWM), summed or maximized over a stage's sessions. Sign-off's own sessions run side by side;
its row gives the wall time of the ``signoff`` command and the largest session.

===================================== ========== ===========
Stage                                 Minutes    Peak (GiB)
===================================== ========== ===========
Synthesis                             4.4        0.64
Floorplan to column placement         1.5        0.52
Global placement                      11.8       1.22
Stitch, resize, detailed placement    2.3        0.67
Clock tree                            2.1        1.50
Repair, func and shift                9.3        1.45
Global route and its repair           12.6       2.09
Detailed route                        100.2      20.44
ECO extraction and repair             5.0        2.31
ECO route of every net                104.6      20.29
Final database and GDS                1.0        0.83
Flow to GDS                           255.2      20.44
Hand-off views and their checks       23.7       1.34
Sign-off                              12.8       8.64
Our own checks                        10.4       1.37
``make signoff``                      302.1      20.44
===================================== ========== ===========

``signoff run --release`` took 15.3 minutes beside our own checks.

Figures against run record 12
-----------------------------

Run record "ECO with a real repair, signed off" resumed one clone through several commits; this run started empty.

=========================================== ==================== ====================
Figure                                      Run record 12        Release 1.0
=========================================== ==================== ====================
Setup, func at SS                           +34.7 ps             +34.7 ps
Setup, shift at SS                          +791.6 ps            +791.6 ps
Hold, shift at FF (worst of all)            +10.3 ps             +10.3 ps
Hold, func at FF                            +11.8 ps             +11.8 ps
Hold at SS                                  +38.7 ps             +38.7 ps
Timed endpoints, exceptions                 43,688, 11           43,688, 11
Synthesized cells                           58,897               58,897
Placed standard cells                       67,551               67,551
Cell area (sign-off)                        9,092.4 um2          9,092.4 um2
Wire length                                 273,662 um           273,662 um
Power, workload (estimate)                  46.8 mW              46.8 mW
Router markers                              0                    0
Event interval, latency                     450, 491 cycles      450, 491 cycles
SLVT share                                  9.7%                 9.7%
Scan chains                                 1,016 to 1,019, 300  1,016 to 1,019, 300
=========================================== ==================== ====================

Every other entry of sign-off's report (each check's items and notes) equals that of the sign-off of the
candidate in run record "Hand-off views for release 1.0", apart from paths and run times.

Not run or not judged
---------------------

- ``frozen``, ``antenna``, ``levels`` and ``faults`` were not applicable (nothing frozen, no antenna rules in the
  kit, no hardened sub-block, no ``[[fault]]`` listed).
- Sign-off's DRC ran its deck on 44 of the die's 216 windows, as it does by default; 31,258 markers in 18 rules
  that stock blocks break too are not judged by it.
- Power and IR drop and every timing figure that involves the register files rest on their typical-only timing
  view and are estimates.
- ``make views-check-test`` (each view check on a damaged copy) is not part of ``make signoff`` and was not run
  here; it ran on the database of run record "Hand-off views for release 1.0", which equals this one.
- The ECO stage routed every net again on its guides; the route of the touched nets alone stays open (pending row
  ``eco:touched_route``).
- ``.ci/run`` is not part of this run.
