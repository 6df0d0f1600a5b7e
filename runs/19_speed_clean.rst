The 1.1 GHz grade from a clean checkout
========================================

The Liberty port check's miss
-----------------------------

Run record 18 left one of our own view checks failed on all four models of the grade, on the setup arc of the
core reset's release::

    setup rst_core_n rise from clk_core: model -180.1 ps, flat timing -184.7 ps
    LIBERTY PORTS FAIL sawfly_met_ss: 427 setup, worst +4.54 ps (rst_core_n rise), ... tolerance 3.0 ps, 1 mismatches

Its guess at the cause, that the model does not take the worst of the six synchronizers, was wrong, and so was its
reading that the model is the less strict: a setup arc of -180.1 ps lets the release come 180.1 ps after the clock
edge at the port, 4.5 ps less than -184.7 ps. The flat figure was at fault. ``flow/views_ports.tcl`` took each
input's figure from its path of least slack, as arrival minus the capture clock's latency plus the recovery time
of that path's endpoint. The reset ports are bounded by ``set_max_delay 909 -ignore_clock_latency``, so their slack
leaves the latency out and the path of least slack is simply the latest arrival. The model's arc is counted from
the clock, and holds the largest requirement over every endpoint.

A session on the grade's final database at SS (attempt a4, with the SPEF and model SDC of its views), listing every
endpoint that the release reaches, shows both figures (times in ps)::

    endpoint                                          arrival  latency  recovery  requirement   slack
    g_link[0]...u_port_reset.u_stage2/SETN              73.37   263.82      5.77      -184.68   829.86
    g_link[3]...u_port_reset.u_stage2/SETN              73.24   260.93      5.63      -182.06   830.13
    g_link[2]...u_port_reset.u_stage2/SETN              73.19   260.97      5.61      -182.17   830.20
    u_core_reset.u_stage2/SETN                          72.48   272.41      5.20      -194.73   831.31
    g_link[1]...u_port_reset.u_stage2/SETN              72.15   257.42      5.11      -180.15   831.73
    u_met_sum.g_port_reset.u_port_reset.u_stage2/SETN   68.28   267.11      3.10      -195.72   837.62

The first stages, with recovery times near -19 ps, require less. The path of least slack ends at link 0's synchronizer (-184.68 ps); the largest requirement is link 1's
(-180.15 ps), whose clock comes 6.4 ps earlier. The model's -180.148 ps is exactly that. With one synchronizer, as
in release 1.0, the two agree, which is why the check had passed there.

Commit e5a8d86 takes an input's flat figure as the largest requirement over every clocked endpoint that its edge
reaches, each with its own latency, and keeps the ``bounded`` listing where the path of least slack has no capture
clock. Wherever the slack counts the latency the two figures are the same. Both ports' release arcs are now
compared even where their path of least slack is unclocked, so the setup count rose from 427 (grade) to 428. Run
at e5a8d86 on the views of the a4 database and of release 1.0's rebuilt database (run records 15 and 18), one
session a corner, all eight models pass::

    LIBERTY PORTS PASS sawfly_met_ss: 428 setup, worst +0.00 ps (ring_in_data[7] rise), 426 hold, worst +0.00 ps (link1_data[34] rise), 110 clock-to-output, worst -2.34 ps (met_data[27] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff: 428 setup, worst +0.00 ps (ring_in_data[2] rise), 426 hold, worst +0.00 ps (link3_data[34] rise), 110 clock-to-output, worst -2.03 ps (met_valid rise), tolerance 3.0 ps
    (release 1.0) LIBERTY PORTS PASS sawfly_met_ss: 428 setup, worst -0.00 ps (ring_in_data[7] rise), ...
    (release 1.0) LIBERTY PORTS PASS sawfly_met_ff: 428 setup, worst +0.00 ps (ring_in_data[6] rise), ...

The early models pass with the same counts. The figures of every other input are unchanged, line for line. The
models themselves are unchanged: only the check's flat figures moved. ``make views-check-test`` gains a fault, the
SS model with the release arc 5 ps later, on which the check fails::

    setup rst_core_n rise from clk_core: model -175.1 ps, flat timing -180.1 ps
    LIBERTY PORTS FAIL sawfly_met_ss: 428 setup, worst +5.00 ps (rst_core_n rise), ...

``make signoff-1100`` from a clean checkout
-------------------------------------------

A fresh clone of commit e5a8d86, with ``build/`` linked to an empty folder, ran ``make signoff-1100
FLOW_THREADS=8`` once, unbroken, on the 15-core machine of run records 16 to 18. Beside it, release 1.0's flow of
the same commit ran its stages up to the repair on global routes and then waited for this run's detailed route to
end, since two detailed routes at about 20 GiB each do not fit beside the rest. The run took 1 h 33 min (21:24 to
22:57 by the machine's clock) and ended with status 0. Stage times::

    STAGE synth 166 s          STAGE global_place 304 s   STAGE cts 98 s             STAGE global_route 234 s
    STAGE floorplan 7 s        STAGE stitch 6 s           STAGE repair_func 197 s    STAGE route_repair 161 s
    STAGE macros ... place_columns, 6 to 7 s each         STAGE resize 26 s          STAGE repair_shift 101 s
    STAGE detail_place 35 s    STAGE detail_route 2267 s  STAGE final 13 s

The detailed route ended with no violation and peaked at 20 GiB in use on the machine. The ECO stage found nothing
to repair, as in run record 18::

    worst slack min 12.43
    ECO func: 0 cells added, 0 nets touched
    worst slack min 10.71
    ECO shift: 0 cells added, 0 nets touched
    ECO nothing to route

Every stage's slack equals that of attempt a4, and the final DEF is the same file as a4's, sha256
``748ad6212eec1bbc88bdd71c0056470e606353f536f626527c821eeb9729fb77``. The views built by the run equal those
committed in ``views/1100`` byte for byte (LEF, four Liberty models, three SDC files), and the layout picture equals
``doc/layout_1100.png``.

Sign-off, with ``lock``, ``rebuilt`` and ``record`` judged::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        42 of 42 items passed, 164 s
    PASS  ir           2 of 2 items passed, 576 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met_1100: 30 passed; not applicable: frozen, antenna, levels, faults

Our own checks on the same database, all passed::

    LEF PINS PASS: 341 pins (33 east, 2 inside, 38 north, 4 south, 264 west), M1 to M8 closed, keep-out closed on M1 to M9
    LIBERTY PORTS PASS sawfly_met_ss: 428 setup, worst +0.00 ps (ring_in_data[7] rise), 426 hold, worst +0.00 ps (link1_data[34] rise), 110 clock-to-output, worst -2.34 ps (met_data[27] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ss_early: 428 setup, ... 110 earliest clock-to-output, worst -2.34 ps (met_data[27] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff: 428 setup, worst +0.00 ps (ring_in_data[2] rise), 426 hold, worst +0.00 ps (link3_data[34] rise), 110 clock-to-output, worst -2.03 ps (met_valid rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff_early: 428 setup, ... 110 earliest clock-to-output, worst -2.02 ps (met_valid rise), tolerance 3.0 ps
    VIEW SDC PASS view_func_ss: 339 ports, 1040 slacks timed, worst difference -0.39 ps (link0_data[11] rise max), tolerance 2.0 ps
    VIEW SDC PASS view_shift_ss: 339 ports, 1116 slacks timed, worst difference -0.39 ps (link0_data[0] fall max), tolerance 2.0 ps
    VIEW SDC PASS view_func_ff: 339 ports, 1040 slacks timed, worst difference -0.23 ps (link0_data[0] rise max), tolerance 2.0 ps
    VIEW SDC PASS view_shift_ff: 339 ports, 1116 slacks timed, worst difference -0.23 ps (link0_data[0] fall max), tolerance 2.0 ps
    VIEWS placement: 1577 registers on the flow's own sites
    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing   (four times)
    FLOORPLAN PASS build/flow/1100/final.odb
    TIMING final func SS setup_wns_ps 17.8 setup_tns_ps 0.0 hold_wns_ps 41.1 hold_tns_ps 0.0
    TIMING final shift FF setup_wns_ps 804.5 setup_tns_ps 0.0 hold_wns_ps 10.7 hold_tns_ps 0.0
    SCAN FLUSH PASS: chains of 1016 1017 1016 1018 1018 1016 1017 1017 300 flops in final, 2065 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 6452 of 68512 standard cells (9.4%) are SLVT in final, limit 32%
    DROPIN PASS: build/views/1100/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef

The four-state reset check passed on the grade's RTL and synthesized netlist as well. The pending row
``views_1100_liberty_ports`` is removed.

Release bars and the view faults
--------------------------------

On the same build, ``signoff run signoff/sawfly_met_1100.toml --release -j 6 --out build/signoff/release_1100``
took 14 minutes (beside release 1.0's detailed route) and passed; nothing was open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met_1100: 30 passed; not applicable: frozen, antenna, levels, faults

``make views-check-test FLOW_VARIANT=1100 DESIGN_JSON=design_1100.json VIEWS_FOLDER=views/1100`` then damaged the
grade's views and saw every check fail, in 2.5 minutes::

    LEF PINS FAIL: 3 mismatches against build/flow/1100/final.odb
    LEF pin check failed on the dropped pin, the wrong layer and the wrong edge
    LIBERTY PORTS FAIL sawfly_met_ss: 428 setup, worst +248.84 ps (ring_in_valid rise), ... 829 mismatches
    Liberty port check failed on the SS model offered as the FF view
    LIBERTY PORTS FAIL sawfly_met_ff: ... 110 earliest clock-to-output, worst +62.01 ps (ring_out_valid rise), tolerance 3.0 ps, 110 mismatches
    Liberty port check failed on the late FF model offered as the early one
    LIBERTY PORTS FAIL sawfly_met_ss: 428 setup, worst +5.00 ps (rst_core_n rise), ... 1 mismatches
    Liberty port check failed on the SS model whose reset release arc is 5 ps later
    VIEW SDC FAIL view_func_ff: 339 ports, 1040 slacks timed, worst difference +178.86 ps (link0_data[10] rise max), tolerance 2.0 ps, 964 mismatches
    hand-off SDC check failed on the copy whose core budgets count from the clock port
    column sites differ on the floorplan with the keep-out moved

Release 1.0 at the same commit
------------------------------

Release 1.0's ``make signoff`` ran from a fresh clone of e5a8d86 with an empty build, beside the grade's run: its
stages up to the repair on global routes (21:24 to 21:45), a wait for the grade's detailed route to end (to
22:25), then ``make signoff FLOW_THREADS=8`` on the same build, which resumed there (to 00:18). It ended with status
0::

    ECO func: 1 cells added, 2 nets touched
    ECO shift: 1 cells added, 2 nets touched
    ECO route ends with no marker
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met: 30 passed; not applicable: frozen, antenna, levels, faults
    LIBERTY PORTS PASS sawfly_met_ss: 428 setup, worst -0.00 ps (ring_in_data[7] rise), ... 110 clock-to-output, worst -1.63 ps (scan_out[7] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff: 428 setup, worst +0.00 ps (ring_in_data[6] rise), ... 110 clock-to-output, worst -1.48 ps (scan_out[7] rise), tolerance 3.0 ps
    VIEW SDC PASS view_func_ff: 339 ports, 1040 slacks timed, worst difference +1.21 ps (link0_data[0] fall max), tolerance 2.0 ps
    FLOORPLAN PASS build/flow/base/final.odb
    SCAN FLUSH PASS: chains of 1016 1017 1016 1019 1017 1016 1017 1017 300 flops in final, 2067 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 6519 of 67551 standard cells (9.7%) are SLVT in final, limit 32%

The early models, the LEF pins, the other three hand-off SDC comparisons and the column checks passed as well. The
final DEF has the sha256 ``ef085b90cbb69d4830ec0a94035105d5b09f1b3dad242c588eb0d96b91505b43``, the same file as
the clean build of 3a95fd7, and the views equal those committed in ``views/`` byte for byte.
