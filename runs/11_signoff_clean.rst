Sign-off from a clean checkout
==============================

The first ``make signoff`` from a clean clone, on eight threads, with the netlist of the register-file clock gates,
the new macro grid, the repair margins of run record 08 and the ECO stage. The clone's ``build/`` started empty.

The run went in three steps, each ``make signoff`` in the same clone after a ``git pull``. The stage signatures kept
every stage whose inputs had not changed, so each step resumed where the one before had stopped.

1. At 857303d: synthesis to detailed routing in 79 minutes (detailed routing 46 of them). The run stopped at the ECO
   stage, whose script at that commit still read the database of the first ECO attempt::

       [ERROR ORD-0007] .../build/flow/base/eco_shift.odb does not exist.

   While the ECO stage was finished, the routed database was filled and signed off as it stood (variant
   ``noeco``). It failed only on the two pending rows, whose items now passed, and on the recorded figures of the
   freeze run.
2. At 50ab580, with the ECO stage and without the pending rows: only ``eco`` and ``final`` reported changed inputs.
   The ECO found nothing to repair in either mode, so it routed nothing::

       ECO func: 0 cells added, 0 nets touched
       ECO nothing to route
       ECO shift: 0 cells added, 0 nets touched
       ECO nothing to route
       COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing

   The views, sign-off and our own checks followed, 25 minutes in all::

       SIGNOFF PASS sawfly_met: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3. At 55d0d3d, with the views of step 2 committed and compared by ``[[rebuilt]]``: no stage changed, and only the
   views, sign-off and our own checks ran again, with the same verdict and 28 checks passed.
4. At 32b801e, with the ECO sessions reading the SPEF around the SDC and routing kept nets without their
   non-default rules: ``eco`` and ``final`` were redone. The ECO sessions now read sign-off's hold slack exactly
   (8.87 ps in ``func`` and 8.73 ps in ``shift`` at FF) and again found nothing to repair. The views came out
   identical to the committed ones, and sign-off and every own check passed again::

       SIGNOFF PASS sawfly_met: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Results
-------

Synthesis gave 58,897 cells with 8,439 flops and 55 clock gates. The tree had a skew of 81.9 ps at the slow corner on
placement parasitics (latency 265.8 to 347.8 ps), with no macro pin among the latest sinks any more. Repair added
339 hold buffers in ``func`` and 93 in ``shift``, and 280 more on the global routes, against several thousand
predicted from the freeze database, because the macro inputs no longer wait for a late macro clock. Global routing
had no overflow, and detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 19789.
    [INFO DRT-0199]   Number of violations = 2007.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The flow's own timing of the final database (``make flow-timing-final``) equals sign-off's::

    TIMING final func SS setup_wns_ps 36.8 setup_tns_ps 0.0 hold_wns_ps 39.6 hold_tns_ps 0.0
    TIMING final func FF setup_wns_ps 239.1 setup_tns_ps 0.0 hold_wns_ps 8.9 hold_tns_ps 0.0
    TIMING final shift FF setup_wns_ps 898.2 setup_tns_ps 0.0 hold_wns_ps 8.7 hold_tns_ps 0.0

======================== ================= ========================
Figure                   Freeze run (05)   This run (50ab580)
======================== ================= ========================
Synthesized cells        63,165            58,897
Placed cells             69,677            67,549
Utilization, routed      58.0%             58.2%
Setup, func SS           +21.6 ps          +36.8 ps
Setup, shift SS          +717.2 ps         +792.7 ps
Hold, FF                 +5.5 ps           +8.7 ps (shift), +8.9 ps (func)
Worst slew, FF           320.3 ps          153.6 ps
Clock skew               76.5 ps           75.8 ps
Power, workload          91.7 mW           46.8 mW (macros 28.0)
IR drop                  3.36% VDD         0.58% VDD, 0.52% VSS
Router markers           0                 0
Mutants                  29/30, 19/20      29/30, 19/20
SLVT share, placed       12.0%             9.7%
======================== ================= ========================

Our own checks on the final database all passed: the column check after detailed placement, after repair, after
the ECO and on the final database (1,577 registers, 0.000 um), the floorplan check, the scan flush (chains of 1,016
to 1,019 flops and 300, every bit as predicted), the four-state reset check on the RTL, the synthesized and the final
netlists, the SLVT share, the LEF pin check and the Liberty port check at SS and FF.

The power and IR figures and every timing figure at the register files rest on their typical-only model and are
estimates. The ECO stage was only seen with nothing to repair in this run. Its repair and reroute were developed on
the freeze database (run record 07).
