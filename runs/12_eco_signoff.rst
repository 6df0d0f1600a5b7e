ECO with a real repair, signed off
==================================

``make signoff`` on eight threads in the clean clone of run record "Sign-off from a clean checkout", resumed after
a ``git pull`` at each commit below. The stage signatures kept every stage up to detailed routing, so only the ECO
stage, the final database, the views, sign-off and our own checks ran.

Steps
-----

1. At 3781c00, d830f0a and b310a46: the ECO hold margin went from 2 to 10 ps (``doc/floorplan.rst``, "Repair
   margins"), which gives the signed-off database a real repair, and the route of the touched nets alone was
   tried with open guides, marker rounds and a search over every net. It stopped with markers each time; the
   attempts are attempts 2 and 3 of run record "ECO stage on the routed database". b310a46 mended a script error of
   d830f0a (``tee`` got the route command in braces, so its iteration limit was not substituted: STA-0574).
2. At d735d36, with both modes repaired on one extraction and every net routed again on its guides: ``eco``,
   ``final``, the views, sign-off and our own checks ran. Sign-off passed every check but ``[[rebuilt]]``, whose
   committed Liberty files were those of the database before the ECO (the LEF came out identical).
3. At 7961fe0, with the views of step 2 committed: no stage changed, and only the views, sign-off and our own
   checks ran again.

The repair
----------

Both sessions read the extraction of ``detail_route.odb``, which equals sign-off's timing at every endpoint::

    worst slack min 8.87
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO func: 1 cells added, 2 nets touched
    worst slack min 11.28
    worst slack min 8.73
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO shift: 1 cells added, 2 nets touched
    worst slack min 11.28

The func buffer (``hold12599``) sits on ``_004262_`` from ``u_ingest.bank_wen_q[4]_reg``, the shift buffer on
``scan_in[8]``. Only the two new cells moved in legalization; every other cell was locked.

The route
---------

Every signal net lost its wire and was routed again on its guides, in 41 minutes on eight threads (peak 21.3 GB).
The marker counts follow those of the detailed route stage on the same netlist (19,789, 2,007, 1,224, ..., 0 by
the 23rd pass)::

    ECO 4 nets touched by the repair
    ECO wires of 68269 nets removed; every net is routed again on its guides
    [INFO DRT-0199]   Number of violations = 19799.
    [INFO DRT-0199]   Number of violations = 1926.
    [INFO DRT-0199]   Number of violations = 1225.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 17.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route ends with no marker
    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing

Results
-------

Sign-off of step 2 (``build/signoff/full/report.json`` of that run), against the run at 32b801e of run record
"Sign-off from a clean checkout":

========================== ============================== ==============================
Figure                     32b801e (no ECO repair)        d735d36 (ECO, every net routed)
========================== ============================== ==============================
Placed cells               67,549                         67,551
Hold, func FF              +8.9 ps                        +11.8 ps
Hold, shift FF             +8.7 ps                        +10.3 ps
Hold, SS                   +39.6 ps                       +38.7 ps
Setup, func SS             +36.8 ps                       +34.7 ps
Setup, shift SS            +792.7 ps                      +791.6 ps
Clock skew                 75.8 ps                        78.0 ps
Port skew, func SS         29.8 ps                        30.8 ps
Worst slew, SS / FF        222.8 / 153.6 ps               214.5 / 154.0 ps
Wire length                273,738 um                     273,662 um
Power, workload            46.84 mW                       46.84 mW (estimate)
IR drop, VDD / VSS         0.58% / 0.52%                  0.58% / 0.52% (estimate)
Router markers, DRC        0, clean                       0, clean
========================== ============================== ==============================

The flow's own timing of the final database equals sign-off's::

    TIMING final func FF setup_wns_ps 239.8 setup_tns_ps 0.0 hold_wns_ps 11.8 hold_tns_ps 0.0
    TIMING final func SS setup_wns_ps 34.7 setup_tns_ps 0.0 hold_wns_ps 38.7 hold_tns_ps 0.0
    TIMING final shift FF setup_wns_ps 897.7 setup_tns_ps 0.0 hold_wns_ps 10.3 hold_tns_ps 0.0
    TIMING final shift SS setup_wns_ps 791.6 setup_tns_ps 0.0 hold_wns_ps 38.7 hold_tns_ps 0.0

Hold at FF is now above the 10 ps margin in both modes after routing, which the repair aimed at on the old routes.
Setup lost 2.1 ps at SS. Its worst path (``u_collect.pick_sum_q[2]_reg`` to ``_105794_/D``) has no new cell on
it, so the loss comes from the new routes. Our own checks passed on the final database: column check after detailed
placement, repair, the ECO and on the final database (1,577 registers, 0.000 um), floorplan check, scan flush
(chains of 1,016 to 1,019 flops and 300), four-state reset check on RTL, synthesized and final netlists, SLVT share
(9.7%), LEF pins, and Liberty ports within 3 ps at both corners.

The run at 7961fe0 (step 3) wrote the same views, which now matched the committed ones, and ended::

    PASS  rebuilt      3 of 3 items passed, 0 s
    SIGNOFF PASS sawfly_met: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with every own check passing again. Its recorded figures are those of ``runs/signoff.csv``.

A larger repair
---------------

To see the stage with more than one cell a mode, a copy of the database signed off at 32b801e (``build/flow/eco15``,
six threads, while the run above used eight) went through the committed ``flow/eco_hold.tcl`` with its hold margin
set to 15 ps and the committed ``flow/eco.tcl``. This run is not signed off::

    [INFO RSZ-0046] Found 29 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    ECO func: 27 cells added, 54 nets touched
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    ECO shift: 5 cells added, 10 nets touched
    ECO 64 nets touched by the repair

The func session's incremental global route reported congestion (GRT-0115), which the global route stages of the
32b801e run and the one-buffer repair above did not. The 27 new cells are all ``BUFx2`` named ``hold*`` (listed by
comparing the instance names of the two databases), although the repair's summary counts 21 hold buffers. The route
of every net took 58 minutes on six threads (peak 19.9 GB) and ended clean, and the column check passed::

    ECO wires of 68239 nets removed; every net is routed again on its guides
    [INFO DRT-0199]   Number of violations = 19985.
    [INFO DRT-0199]   Number of violations = 1908.
    [INFO DRT-0199]   Number of violations = 1330.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route ends with no marker
    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing

Its timing, final database and sign-off were not run.
