First placement
===============

The stages from floorplan to detailed placement ran for the first time on the 8-lane netlist of the first synthesis
(62,799 cells), in a scratch build folder, with 8 threads. Three faults showed up, and each led to a change in the
flow or the constraints.

Unpowered buffers
-----------------

``scripts/check_floorplan.py`` on the stitched database::

    FLOORPLAN FAIL supplies: place3111/VDD is not on a POWER net
    FLOORPLAN FAIL supplies: 4904 supply pins unconnected in all

Timing-driven global placement keeps the buffers of its own repair, and nothing connected their supply pins.
``global_connect`` now ends every stage that adds cells (global placement and resize).

Scan ports without a budget in func
-----------------------------------

``signoff run signoff/sawfly_met.toml --early`` on the stitched database::

    FAIL  constrained  17 of 19 items passed
            fail input_delay/func: 9 inputs have no set_input_delay: scan_in[0], ...
            fail output_delay/func: 9 outputs have no set_output_delay: scan_out[0], ...
    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 10 exceptions match no path in any mode: set_false_path at constraints/func.sdc:35

Once stitched, ``scan_in`` reaches an ``SI`` pin and ``scan_out`` is driven by a flop. ``SDFH`` keeps an
unconditional setup arc on ``SI``, so ``scan_en`` held at 0 does not remove these paths. The func constraints now give
the scan ports the shift budget (4 ns against the core or ring reference) and cut the paths through them with false
paths from ``scan_in*`` and to ``scan_out*``, each with its reason. The next early run passed::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL sawfly_met (not signed off): 5 passed

The crossings check on the same database (a scratch configuration with ``files.odb`` pointed at it) passed 9 of 9
items, with the scan paths held off by ``scan_en``.

Cells at the keep-out edge after global placement
-------------------------------------------------

Global placement left 14 cells partly over the keep-out edge (for example ``g_lane[1].u_lane.term_q[14]_reg`` from
x 63.598 to 64.948 um against an edge at 64.032 um). There are no rows under the keep-out, so detailed placement moves
them out, and the floorplan check therefore judges the legalized database. This is why ``make ci-flow`` runs through
detailed placement rather than stopping at global placement.

Figures
-------

======================= ========== ========== =========================================
Step                    WNS (ps)   TNS (ps)   Notes
======================= ========== ========== =========================================
global placement        -14.6      -47.5      overflow 0.099, 9 min 46 s
resize                  0.0        0.0        12 cells resized, 30 s
detailed placement      -7.1       -28.9      hold +30.4 ps with ideal clocks, 1 min 3 s
======================= ========== ========== =========================================

Utilization after placement was 54.2%, SLVT 9.4% of 62,069 cells, and every one of the 1,600 column registers was on
its site. DRC and routing were not run.
