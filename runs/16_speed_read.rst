Release 1.0 timed at 909 ps
===========================

The 1.1 GHz grade starts from a reading of release 1.0's routed database with the grade's constraints. The database
is ``final.odb`` of a clean ``make signoff`` at 3a95fd7, whose netlist equals release 1.0's apart
from the source paths in its attributes. ``make speed-read READ_STAGE=final`` (flow/report_speed.tcl, commit
b93b247) times it in func at SS with the platform's extraction, the 5% derates, 30 ps of uncertainty and the port
budgets of constraints/1100, which differ from 1.0's only in the 909 ps clock and the 909 ps crossing bound::

    SPEED summary final extract period_ps 909 wns_ps -56.3 tns_ps -9976.5 failing 493 of 17690 endpoints
    SPEED histogram 0_to_-10 133 -10_to_-25 192 -25_to_-50 156 below_-50 12

The worst slack is exactly release 1.0's +34.7 ps less the 91 ps cut from the period. The miss is broad but shallow:
half of the failing endpoints are within 25 ps, and only 12 are below -50 ps.

Failing endpoints by unit
-------------------------

======================= ======== ========== ==========
Unit                    Failing  Worst (ps) TNS (ps)
======================= ======== ========== ==========
``g_lane[*].u_lane``    150      -53.9      -3,735.0
``g_link[*].u_link_rx`` 135      -51.7      -2,447.8
``u_stats``             49       -48.1      -1,000.5
``u_cordic``            45       -43.5      -875.8
unnamed flops           27       -56.3      -778.1
``u_met_sum``           34       -25.9      -499.3
``u_weight``            32       -36.7      -282.5
``u_gather``            10       -36.8      -139.6
``u_ingest``            9        -36.2      -194.6
ports                   1        -12.4      -12.4
``u_event_control``     1        -10.9      -10.9
======================= ======== ========== ==========

The 27 unnamed flops are among the 63 whose names synthesis loses (run record "Synthesis of the clock gates"); by
their clock nets most sit on the lanes' gated clocks and a few beside ``u_collect``.

Ports
-----

Every output that misses or comes close starts at ``u_core_reset.u_stage2``, the one register that gates the ready
and valid outputs on both edges of the die:

=============== ========== =============================
Port            Slack (ps) From
=============== ========== =============================
``met_valid``   -12.4      ``u_core_reset.u_stage2``
``link3_ready`` +9.2       ``u_core_reset.u_stage2``
``link2_ready`` +30.4      ``u_core_reset.u_stage2``
``link1_ready`` +32.8      ``u_core_reset.u_stage2``
``link0_ready`` +49.9      ``u_core_reset.u_stage2``
``link*_valid`` +26.6      ``link1_valid`` to ``ready_q``
``link*_data``  +48.2      ``link1_data[41]`` to ``ready_q``
``met_data``    +132.4     ``u_met_sum.met_data_q[27]``
=============== ========== =============================

On the global routes of the same run (``route_repair``, estimated) ``met_valid`` read -26.2 ps and ``link3_ready``
-15.5 ps. The ring ports keep more than 5 ns.

Path groups
-----------

The hundred worst paths are all register to register inside the core, and no register-file arc is on any of them.
For the worst path of each group:

=================================== ======= ===== ================ ======== ======= ========= ========
Group (start, end)                  Worst   Depth Cells L / R / SL Cells    Wires   Skew      CRPR
=================================== ======= ===== ================ ======== ======= ========= ========
``u_collect`` to unnamed            -56.3   25    5 / 1 / 21       855.0    27.9    -41.1     14.7
lane to lane                        -53.9   22    4 / 6 / 14       841.4    19.4    -47.9     0.0
link receiver to link receiver      -51.7   20    6 / 16 / 0       859.1    28.0    -40.0     19.6
``u_broadcast`` to lane             -49.1   21    4 / 10 / 9       807.1    29.7    -61.4     0.0
``u_collect`` to ``u_stats``        -48.1   20    6 / 15 / 1       833.7    20.9    -48.0     0.0
``u_stats`` to ``u_stats``          -47.8   18    4 / 10 / 6       870.0    27.9    -27.6     23.2
``u_broadcast`` to unnamed          -44.2   18    3 / 9 / 8        824.5    17.9    -62.5     0.0
``u_cordic`` to ``u_cordic``        -43.5   22    5 / 2 / 17       873.7    13.6    -42.4     34.7
``u_gather`` to ``u_gather``        -36.8   20    2 / 11 / 9       860.2    16.1    -38.9     19.6
``u_stats`` to ``u_weight``         -36.7   21    3 / 6 / 14       831.2    6.9     -45.5     0.0
link receiver to ``u_ingest``       -36.2   17    2 / 9 / 8        831.8    16.8    -54.7     19.6
=================================== ======= ===== ================ ======== ======= ========= ========

All figures are in ps. Cell delay includes the launching flop's clock-to-output (70 to 90 ps). Skew is the capture
clock less the launch clock as timed, with the early derate on the capture side and the late one on the launch
side, and CRPR is the credit for their common path.

Diagnosis
---------

- The logic of each worst path takes 810 to 875 ps of cell delay at 17 to 25 levels, against 909 ps less 30 ps of
  uncertainty and 20 to 33 ps of setup. Wires add only 7 to 30 ps directly, the rest shows as load.
- Skew costs 28 to 63 ps on every worst path, and it is the one term that is large everywhere. Two causes add up:
  the lanes' main clock gates and the CORDIC stage gates reach their flops 9 to 53 ps before the free-running flops
  (read on the grade's first placement), and the branches split at the clock port, so a path between branches gets
  no reconvergence credit for the 5% derates on about 300 ps of latency.
- Threshold voltage has room in the link receivers (no SLVT on their worst path, with a 341 ps chain of nine
  buffers fanning out from ``index_q``) and from ``u_collect`` into ``u_stats``. The lanes and the CORDIC already run
  14 to 21 SLVT cells of 22 to 25 on their worst paths.
- The port misses come from the reset gating alone, as expected.

The plan that follows: the ready and valid outputs get reset synchronizers of their own at their pins
(``EDGE_RESETS``), the grade's flow repairs setup at placement with more margin and keeps that margin through the hold
repair, and the large gated clock branches are brought level with the free-running flops. The attempts are in run
record "The 1.1 GHz grade at placement and global route".

Not run: the reading of ``detail_route.odb`` (before the hold ECO) gave the same picture, -54.2 ps and 500 failing
endpoints, and is not listed here. Sign-off itself did not time this database at 909 ps.
