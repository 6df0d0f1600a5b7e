Release 1.0 power by group, unit and clock driver
=================================================

The power revision 1.3 must draw at most 43.0 mW on sign-off's workload run, against 46.8 mW for release 1.0, so
the budget asks for at least 3.8 mW. This reading splits release 1.0's power before any RTL of the revision is
judged. We read ``final.odb`` of a clean release 1.0 build with its TT SPEF and the activity
that sign-off annotated on its own power run (pin activities from the final netlist on the bench's
``+test=workload`` run). ``make power-read`` (scripts/power_read.tcl and scripts/power_read.py) reads the TT Liberty
of every threshold voltage and the register file's own Liberty from the platform, the func constraints and that
activity, and reports at the typical corner. Every figure below is from this run unless it is marked as an
estimate.

Groups
------

The groups are those of OpenSTA's power report, and sign-off's group figures agree with them. A cell whose output is
in a clock network is a clock cell (clock buffers, delay buffers, clock gates), and the switching of a net goes to
the cell that drives it, so the clock nets' switching is in the clock network. Registers are the other sequential
cells, macros are the register files' instance power, and sign-off adds 2.5 mW for each register file from the
limits on top.

=================== ======== ========= ======= ======== ======== ============
Group (mW)          Internal Switching Leakage Total    Sign-off Difference
=================== ======== ========= ======= ======== ======== ============
Clock network       4.042    2.711     0.004   6.757    6.757    0.000
Registers           7.630    0.426     0.023   8.078    8.078    0.000
Combinational       1.902    1.988     0.079   3.970    3.975    -0.006
Macros (instances)  4.335    0.000     1.160   5.495    5.527    -0.033
Macros (fixed)                                 22.500   22.500
Total               17.909   5.125     1.266   46.800   46.837   -0.038
=================== ======== ========= ======= ======== ======== ============

The groups add up to sign-off's ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and
``macro_power_mw`` within 0.04 mW. The difference is switching on the register files' output nets, which sign-off
times with its own copy of the register file's Liberty and which our reading, on the platform's copy, leaves at
zero. The activity covers 231,962 of 233,454 cell pins (99.4%); the rest are tied register-file and logic inputs.

Leakage is 1.27 mW in sign-off's report, against the plan's estimate of about 0.1 mW. Of it 1.16 mW is the
register files' own leakage in their Liberty (0.129 mW each), which sign-off counts in addition to the fixed
2.5 mW. The standard cells leak 0.106 mW, as the plan estimated, so threshold voltage stays out of the budget.

Units
-----

Synthesis leaves combinational cells without hierarchical names, so each is given the unit that most of its loads
belong to, traced back from the registers. Unnamed flops take the unit of their clock gate. Flop-cycles per cycle
are each flop's clock pin toggle rate over two, at 1 GHz; ring flops run at 100 MHz and count 0.1.

=================== ====== ===== ========= ===== ====== ===== ===== ====== ===========
Unit (mW)           Total  Clock Registers Logic Macros Free  Gated Ring   Flop-cycles
=================== ====== ===== ========= ===== ====== ===== ===== ====== ===========
clock tree          6.696  6.696                                               
``g_lane``          4.636  0.024 1.818     2.794        128   2,120        1,079.8
``g_bank``          4.212  0.025           0.060 4.127                         
``u_weight``        1.488        1.288     0.201        1,015              1,015.0
``u_queue``         1.393  0.008           0.018 1.367                         
``u_collect``       1.337        1.113     0.224        878                878.0
``u_cordic``        0.873  0.004 0.554     0.315        15    1,089        333.0
``u_ingest``        0.712        0.676     0.036        562                562.0
``g_link``          0.596        0.574     0.022        473                473.0
``u_broadcast``     0.571        0.504     0.068        320                320.0
``u_event_control`` 0.489        0.482     0.007        384                384.0
``u_stats``         0.481  0.001 0.370     0.110        15    640          284.9
``u_gather``        0.395        0.311     0.084        217                217.0
``u_config``        0.243        0.238     0.005        190                190.0
``u_met_sum``       0.111        0.098     0.012        82                 82.0
``u_ring``          0.044        0.039     0.005                    300    30.0
others              0.021        0.013     0.008        9           2      9.2
=================== ====== ===== ========= ===== ====== ===== ===== ====== ===========

The clock tree row holds the tree's buffers (CTS names, no unit), and a unit's clock column holds its clock gates.
Of the 8,137 core flops 4,288 run free and 3,849 are gated, as the plan assumed (about 4,300 of 8,160).

Cost of a flop-cycle
--------------------

- A free-running scan flop whose D and Q do not toggle draws 1.230 fJ a cycle at its clock pin (mean internal power
  of the 1,551 such flops), not the plan's 0.8 to 1 fJ.
- The leaf buffers and their nets draw 5.145 mW for 5,858 flop-cycles a cycle, 0.878 fJ a flop-cycle. This is the
  tree share below a gate, because a new gate's branch is built from leaf buffers that toggle only when it opens.
- A gated flop-cycle therefore saves 2.11 fJ, less about 1.3 fJ a cycle for the new gate's own clock pin.

Clock tree
----------

================================= ===== ========== ===============
Drivers                           Count Power (mW) Per driver (uW)
================================= ===== ========== ===============
``BUFx12`` clock buffers          958   6.492      6.78
``BUFx12`` delay buffers          22    0.204      9.26
``ICGx1`` clock gates             37    0.029      0.78
``ICGx5`` register-file gates     18    0.032      1.80
================================= ===== ========== ===============

A ``BUFx12`` draws 4.05 uW of internal power (2.84 fJ a cycle in its Liberty at 10 ps, plus the slew of its input)
and 2.73 uW for the net it drives. The plan took about 3 fJ a cycle for a driver with its input pin. 781 buffers
drive register pins directly, with 10.8 loads on average, and 199 drive other buffers.

========== === === === === ==== ===== ===== =====
Loads      1   2   3-4 5-8 9-12 13-16 17-24 above
========== === === === === ==== ===== ===== =====
``BUFx12`` 10  82  57  181 410  233   7     0
========== === === === === ==== ===== ===== =====

Every clock gate drives one buffer. No clock net has a load that is neither a sink nor a tree cell and no tree cell
drives nothing, so release 1.0 has no dummy loads (flow/cts.tcl passes ``-dont_use_dummy_load``).

Clock slew at the register clock pins at TT, against sign-off's 60 ps:

==================== ===== ====== ====== ====== ====== ====== ======= ========
Pins                 0-10  10-20  20-30  30-40  40-50  50-60  Max     Mean
==================== ===== ====== ====== ====== ====== ====== ======= ========
Registers (8,439)    255   8,152  23     9      0      0      38.8 ps 13.0 ps
Register files (9)   0     0      0      1      6      1      61.8 ps 45.6 ps
==================== ===== ====== ====== ====== ====== ====== ======= ========

The worst register pin is ``g_lane[2].u_lane.term_q[28]_reg/CLK`` at 38.8 ps, as in sign-off's slew check, so the
register clock pins keep 21 ps of headroom. The register-file clock pins that ``all_registers`` lists reach 61.8 ps
at TT (``g_bank[4].u_bank.u_macro/rclk``). They are not among the 8,439 pins of sign-off's check, and a smaller
tree must leave their gates as they are.

Budget
------

Which registers may be gated follows the plan's rules. These stay as in 1.0: 440 port registers in the link
receivers and 33 in ``u_met_sum`` (from and to functional ports), six synchronizer flops, the crossing registers
(``status_hold_q`` and the configuration copy, 176 flops of ``u_config``), and 304 registers that drive only
register-file inputs (``u_ingest`` write data and address, ``u_gather`` read addresses, the ``u_collect`` queue
write). The first cut of the budget took the idle fraction of each candidate from the work that the plan gives each
unit (``u_weight`` and the sums about 130 cycles of 450, the ingest stages 32) and came to 1,837 flop-cycles a cycle
and 3.83 mW. The rows below replace those estimates with what was measured once the RTL existed.

- Gating: ``make gate-duty`` counts each new gate's enable on the workload run of the ``LP_GATES`` RTL (commit
  a1876f0). Each row is flop-cycles saved times 2.11 fJ at 1 GHz, less 1.3 fJ a cycle for each new gate.
- Clock tree: flow/cts.tcl was run again on 1.0's ``detail_place.odb`` with only the options of
  ``clock_tree_synthesis`` changed, and each tree was read with sign-off's activity and the placement estimate of
  the wires, as the power estimate reads. The scripts of this comparison were scratch copies and are not in the
  repository; the tree that was chosen is flow/lp/cts.tcl.

=================================== ===== ===== ========== ========= ======
Lever                               Gates Flops Enable     Saved f-c mW
                                                duty
=================================== ===== ===== ========== ========= ======
``u_weight`` pipeline and           2     1,015 0.36, 0.04 715.5     1.51
statistics
``u_collect`` probe-table entries,  18    787   0.01 to    683.0     1.42
delay line, serializer                          0.35
``u_ingest`` first stage            4     252   0.06       236.8     0.49
``u_event_control`` snapshots,      9     352   under 0.01 350.5     0.73
event number, counters
``u_met_sum`` sums                  1     43    0.23       33.0      0.07
Gating in all                       34    2,449            2,018.8   4.22
Clock tree: leaf clusters of up to                                   1.5
30 sinks within 80 um
Leakage                                                              0
Total                                                                5.7
=================================== ===== ===== ========== ========= ======

The tree builds on 1.0's placement (clock drivers, power of the clock network at the workload activity, worst
typical slew at the register pins and skew at SS, all with the placement estimate of the wires):

========================================= ======= ========== ========== ==========
Options of ``clock_tree_synthesis``       Drivers Clock (mW) Slew (ps)  Skew (ps)
========================================= ======= ========== ========== ==========
1.0 (``BUFx12``, builder's clusters)      980     6.780      54.4       81.9
``BUFx4`` to ``BUFx12``                   1,222   6.788      54.3       79.2
24 sinks within 60 um                     664     5.076      54.4       68.8
30 sinks within 60 um                     611     4.774      58.4       59.5
30 sinks within 80 um                     610     4.765      56.6       61.3
40 sinks within 80 um                     541     4.407      78.7       76.5
24 sinks within 60 um, ``BUFx6f`` leaves  662     4.455      63.4       68.0
========================================= ======= ========== ========== ==========

The same estimate read 54.4 ps on 1.0's tree, which sign-off measured at 38.8 ps after routing, so the estimate is
about 15 ps high. Clusters of 30 sinks within 80 um save 2.0 mW on 1.0's registers and keep the estimate under
60 ps everywhere; 40 sinks and ``BUFx6f`` leaves break it on 23 and 5 pins. Part of the 2.0 mW is the leaf share that
the gating rows already count (0.88 fJ a gated flop-cycle, 1.8 mW), so the tree row takes 30% of what is left of the
tree after the gating, 1.5 mW. The budget is therefore 5.7 mW against the 3.8 mW asked. What the revision reaches
is in the run record of its attempts.

Where the reading differs from the plan
---------------------------------------

- The gating rows give 4.2 mW, above the plan's 2.7 to 3.7 mW, because a flop-cycle costs 1.23 fJ at the clock pin
  and 0.88 fJ of leaf tree, not 0.8 to 1 fJ with a share of the tree, and the measured enables are idle longer than
  the plan's work windows (the ``u_weight`` pipeline gate is open 36% of cycles, not 130 of 450).
- A ``BUFx12`` costs 6.8 uW with its net, more than twice the plan's 3 fJ a cycle, so the tree is worth 1.5 mW even
  after the gating, within the plan's 1 to 2 mW.
- Leakage is 1.27 mW in sign-off's figure but 0.11 mW in the standard cells, as above.
- The tree has 1,035 drivers (980 ``BUFx12`` and 55 clock gates) and no dummy loads.

The budget follows the reading and the measured duty: 5.7 mW against the 3.8 mW asked.

Estimate for intermediate databases
-----------------------------------

Placement and global-route attempts of the revision must be judged on power before routing, where sign-off does
not run. ``make power-estimate ESTIMATE_DB=...`` (scripts/power_estimate.py) writes the database's netlist,
simulates it with Verilator on the locked bench's ``+test=workload`` run at 1 ns with the platform's combinational
models, the project's flop and clock gate models and the register-file model, and dumps a SAIF of the netlist's
nets. Every pin on a net takes that net's activity, and scripts/power_read.tcl then reads the database with
placement or global-route parasitics. The estimate stops when the run does not end ``BENCH PASS``, when
``clk_core`` does not toggle twice a cycle in the SAIF, or when fewer than 95% of the cell pins have an activity.

We calibrated it on release 1.0's ``final.odb``, with the same SAIF for all three rows::

    ESTIMATE 68411 nets over 6678 ns, clk_core 2e+09 toggles a second
    ACTIVITY 231962 of 233454 pins annotated (99.36%), clk_core 2e+09 toggles/s
    POWER READ PASS: 46.820 mW

============== ======== ========= ========= ============= ====== =========
Parasitics     Total    Clock     Registers Combinational Macros Run time
============== ======== ========= ========= ============= ====== =========
Sign-off (TT)  46.837   6.757     8.078     3.975         28.027
TT SPEF        -0.017   0.000     -0.001    +0.017        -0.033 494 s
Placement      +0.003   +0.017    -0.000    +0.019        -0.033 112 s
Global routes  -0.203   -0.206    -0.015    +0.051        -0.033 116 s
============== ======== ========= ========= ============= ====== =========

We also ran the whole estimate once on release 1.0's own ``global_route.odb``, before the repair on global routes
and the ECO, with its own netlist, simulation and guides:

====================== ======== ========= ========= ============= ====== =========
Database               Total    Clock     Registers Combinational Macros Run time
====================== ======== ========= ========= ============= ====== =========
``global_route.odb``   +0.403   +0.246    +0.029    +0.162        -0.033 507 s
====================== ======== ========= ========= ============= ====== =========


Sign-off's row is in mW and the others are the estimate less sign-off. The SPEF row is the whole estimate: 2 s
for the netlist, 344 s for the Verilator build, 34 s for the run and 109 s for the power reading, on four threads.
The placement and global-route rows on ``final.odb`` reuse its SAIF. The simulated activity matches sign-off's own
to 0.02 mW, so what differs between those rows is the wire model, and on the final database's guides the clock
network reads 0.21 mW low. On the database of the global-route stage itself the estimate reads 0.40 mW high, mostly
in the clock network and the logic, whose wires and buffers the repair and the ECO still change. An attempt of the
revision at global route is therefore best compared with release 1.0's own 47.24 mW at the same stage, and the
43.0 mW goal corresponds to about 43.4 mW there. ``make power-estimate-test`` shows the estimate failing on a
missing activity file and on the same SAIF with the ``clk_core`` toggles removed::

    POWER ESTIMATE FAIL: the activity file build/power/estimate_fault/missing.saif does not exist
    POWER ESTIMATE FAIL: clk_core toggles 0 times a second in build/power/estimate_fault/stopped.saif, not twice a cycle at 1 GHz

Not done
--------

- The tree builds above were read before timing repair; their effect on hold buffers and setup is in the run
  record of the revision's attempts.
- Glitch power is left out, as in sign-off, because the activity comes from a simulation without cell delays.
- The estimate was run on the final and the global-route databases of 1.0 only. It was not run on a placement
  database (``cts.odb`` and later), where the placement estimate of the wires is all there is.
