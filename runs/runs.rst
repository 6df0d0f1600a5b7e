Runs
====

Every run used 8 threads. Timing is setup in func at SS with scan flops, clock gates, 5% derates and 30 ps of
uncertainty, with ideal clocks up to detailed placement. Hold is the same with ideal clocks before the tree, so it
says little there. After routing, WNS and TNS are sign-off's setup in func at SS and hold is sign-off's worst hold of
both modes at every corner. DRC is the router's marker count. A dash marks a figure that the run did not reach.

=================== ================================ ================== ======== ======== ========= ======== ======== ========== ===============
Run                 Netlist                          Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC      Area (um2) Record
=================== ================================ ================== ======== ======== ========= ======== ======== ========== ===============
synth-16            LANES 16, 86,971 cells           synthesis          -        -        -         -        -        -          01_synth_lanes
synth-8             LANES 8, 62,799 cells            synthesis          -        -        -         -        -        9,739      01_synth_lanes
place-1             LANES 8, 62,799 cells            detailed placement -7.1     -28.9    +30.4     0.099    -        10,413     02_place_first
place-2             LANES 8, 62,927 cells            detailed placement -27.7    -142.1   +30.2     0.099    -        10,536     03_place_timing
place-3             LANES 8, 62,705 cells            detailed placement -4.7     -5.6     +30.5     0.099    -        10,378     03_place_timing
place-4             LANES 8, 63,131 cells            detailed placement -4.8     -4.8     +29.9     0.099    -        10,428     03_place_timing
route-1             LANES 8, 63,131 cells            sign-off           +8.1     0        -5.9      0        1        11,131     04_route_first
route-2 (freeze)    LANES 8, 63,165 cells            sign-off           +21.6    0        +5.5      0        0        11,157     05_route_freeze
eco-1               route-2 database                 ECO detailed route -        -        -         -        969,431  -          06_eco_first
timing-1            route-2 database                 flow timing only   +21.6    0        +5.5      -        -        -          08_timing_correlation
grid-1              route-2 netlist, new macro grid  global route       +23.0    0        -         5        -        -          09_grid_density
grid-ir             route-2 routing, new macro grid  sign-off ir only   -        -        -         -        -        -          09_grid_density
synth-3             freeze RTL, 59,582 cells         synthesis          -        -        -         -        -        -          10_synthesis_gates
place-5             gated RTL, 58,897 cells          global placement   +48.7    0        +21.6     -        -        -          10_synthesis_gates
route-3 (signoff)   gated RTL, 58,897 cells          sign-off           +36.8    0        +8.7      0        0        11,199     11_signoff_clean
eco-2               route-3 database, 1 buffer       ECO detailed route -        -        -         -        2        -          07_eco_stage
eco-3               route-3 database, 27 cells       ECO detailed route -        -        -         -        46       -          07_eco_stage
route-4 (ECO)       route-3 database, 2 buffers      sign-off           +34.7    0        +10.3     0        0        11,199     12_eco_signoff
eco-4               route-3 database, 32 cells       ECO detailed route -        -        -         -        0        -          12_eco_signoff
route-5 (views)     gated RTL, 58,897 cells          ECO route, views   -        -        -         -        0        -          13_handoff_views
release-1 (v1.0)    gated RTL, 58,897 cells          sign-off, release  +34.7    0        +10.3     0        0        11,199     14_release_1_0
eco1-touched        ECO 1 on release-1, 56 cells     touched-net route  -        -        -         -        0 (15)   -          15_eco1
eco1 (v1.1)         ECO 1 on release-1, 56 cells     sign-off (open)    +34.7    0        +10.5     0        0        11,198     15_eco1
s1100-a0            1.0 RTL at 909 ps, 58,897 cells  global route       +5.4     0        +9.5      0        -        10,278     17_speed_attempts
s1100-a1            EDGE_RESETS, 58,703 cells        global route       -10.0    -10.0    +7.9      0        -        10,264     17_speed_attempts
s1100-a2            EDGE_RESETS, 58,703 cells        global route       -3.4     -3.4     +13.2     0        -        10,264     17_speed_attempts
s1100-a3            EDGE_RESETS, 58,703 cells        global route       +6.2     0        +9.8      0        -        10,264     17_speed_attempts
s1100-a4            EDGE_RESETS, 58,703 cells        global route       +4.9     0        +11.4     0        -        10,264     17_speed_attempts
s1100-a4 (route)    EDGE_RESETS, 58,703 cells        sign-off           +17.8    0        +10.7     0        0        11,271     18_speed_signoff
s1100-clean         EDGE_RESETS, 58,703 cells        sign-off           +17.8    0        +10.7     0        0        11,271     19_speed_clean
release-1 rerun     gated RTL, 58,897 cells          sign-off           +34.7    0        +10.3     0        0        11,199     19_speed_clean
lp-a1               LP_GATES, 496e1ec                global route       +4.8     0        +9.1      0        -        -          21_lp_attempts
lp-a2               LP_GATES, 57,875 cells           global route       +9.2     0        +12.4     0        -        10,137     21_lp_attempts
lp-a2 (route)       LP_GATES, 57,875 cells           sign-off (fail)    +34.2    0        +10.3     0        0        -          21_lp_attempts
lp-a3               LP_GATES, 57,875 cells           global route       +10.4    0        -2.2      0        -        10,137     21_lp_attempts
lp-a3 (route)       LP_GATES, 57,875 cells           sign-off           +39.5    0        +10.6     0        0        -          21_lp_attempts
lp-a3 (port ECO)    lp-a3's detailed route           sign-off           +35.5    0        +11.5     0        0        -          21_lp_attempts
release-1 rerun 2   gated RTL, 58,897 cells          sign-off           +34.7    0        +10.3     0        0        11,199     21_lp_attempts
lp-1.3.1            LP_GATES, 57,875 cells           global route       +6.3     0        +12.2     0        -        -          24_release_1_3_1
lp-1.3.1 (route)    LP_GATES, 57,875 cells           sign-off           +32.2    0        +12.8     0        0        -          24_release_1_3_1
compact-a1          LP_GATES, 57,875 cells           global route       +4.1     0        +14.1     0        -        10,123     23_compact_attempts
compact-a2          LP_GATES, 57,875 cells           global route       +12.9    0        +14.2     0        -        10,127     23_compact_attempts
lp-1.5              LP_GATES, mended RTL, 58,744     global route       +11.4    0        +13.5     0        -        -          25_release_1_5
lp-1.5 (route)      LP_GATES, mended RTL, 58,744     sign-off           +25.7    0        +8.4      0        0        11,305     25_release_1_5
lp-1.6              LP_GATES, eb6dccf, 58,655        global route       +9.6     0        +14.1     0        -        -          26_release_1_6
lp-1.6 (route)      LP_GATES, eb6dccf, 58,655        sign-off           +31.3    0        +10.1     0        0        11,341     26_release_1_6
lp-1.7              LP_GATES, d7b1729, 58,071        global route       +9.6     0        +14.9     0        -        -          27_release_1_7
lp-1.7 (route)      LP_GATES, d7b1729, 58,071        sign-off           +29.4    0        +9.4      0        0        11,290     27_release_1_7
=================== ================================ ================== ======== ======== ========= ======== ======== ========== ===============

Area is cells and macros, from Yosys after synthesis, from ``report_design_area`` after placement and from sign-off
(cells without fill and taps, plus macros) after routing. The netlists
differ because the RTL was still being tuned between runs.

route-5 is the flow of caf906e from an empty build on a slower machine, whose database gave the views of the
release candidate. Its ECO made the same two-buffer repair as route-4, and its LEF and late models equal route-4's,
but sign-off did not run on it.

release-1 is the release run of commit a32d75b (tag ``v1.0``): one unbroken ``make signoff`` from an empty build,
then ``signoff run --release``. It repeated route-5's flow exactly and gave route-4's figures.

eco-2 and eco-3 routed only the nets that the ECO repair touched, around the kept wires of all others: eco-2 ended
with 2 markers after every round, eco-3 was stopped at 46. route-4 and eco-4 route every net again on its guides
after the repair.

eco1-touched is round 7 of the fourth attempt at routing only the touched nets: the router ended with no marker,
and sign-off's routing check found the 15 corner spacing markers in brackets. eco1 is ECO 1 as ``make eco1`` builds
it, every net routed again on its guides; its sign-off is open only on the ECO's own bound on rerouted nets.

s1100-clean is ``make signoff-1100`` of commit e5a8d86 from an empty build, one unbroken run; its final DEF is a4's.
release-1 rerun is release 1.0's ``make signoff`` of the same commit from an empty build; its final DEF is that of
the clean build of 3a95fd7 (run record 15).

The s1100 rows are the 1.1 GHz grade at 909 ps. Their WNS, TNS and hold are those after the repair on global routes;
the WNS after the placement repairs, which the routing gate also judges, was -0.6, +13.9, +6.7, +11.5 and +18.0 ps
(run record 17). Their area is from global placement.

The lp rows are the power revision at 1.0 ns. lp-a1's WNS is the placed figure (it was not repaired on global
routes); lp-a2's placed WNS was +16.7 ps. lp-a2 (route) failed sign-off on clock slew at TT, and on ``rebuilt`` before its views existed, with 41.76 mW on
the workload run (run record 21). lp-a3's placed WNS was +21.1 ps, and its hold on global routes is a scan input path at FF that the ECO
stage repaired. lp-a3 (route) was signed off with 41.75 mW, and its views missed our Liberty check on two outputs. lp-a3 (port ECO) is the same database with the ECO stage run again, its new step moving those two outputs' buffers beside their pins; it is release 1.3, signed off with 41.75 mW. release-1 rerun 2 is release 1.0's ``make signoff`` of commit 0e22e30, after the
last RTL change, from an empty build; its final DEF is the release's.

The compact rows are the compact derivative in its own outline (die 161.136 x 108.810 um), run on four threads. Their
WNS, TNS and hold are those after the repair on global routes, and their area is from global placement. The WNS
after the placement repairs was +1.6 ps in a1 and +21.7 ps in a2 (run record 23).

lp-1.3.1 is the revision with its port buffers held FIRM from detailed placement on, built stage by stage from an
empty build at commit dc35624 with its placed WNS +24.3 ps; lp-1.3.1 (route) is its sign-off with ``--record``, the
candidate of release 1.3.1 (run record 24).

lp-1.5 is the revision on the RTL with the four mends of commit d5ec527 (a disagreeing charged flag, the common
hold-off, the three-entry skid buffer and the configuration after a core reset), built from an empty build in a
clean clone of that commit. Its WNS on global routes is after the repair there (-21.8 ps before it); lp-1.5 (route)
is its sign-off with ``--record``, release 1.5 (run record 25).

lp-1.6 is the revision on the RTL of commit eb6dccf (the hold-off period after a cut or a gate drop), built from an
empty build in a clean clone of that commit. Its WNS on global routes is after the repair there (-20.8 ps before
it); lp-1.6 (route) is its sign-off with ``--record``, release 1.6 (run record 26).

lp-1.7 is the revision on the RTL of commit d7b1729 (the hold-off for every event before its pass, and slot reuse
after a drop), built from an empty build in a clean clone of that commit. Its WNS on global routes is after the
repair there (-20.3 ps before it); lp-1.7 (route) is its sign-off with ``--record``, release 1.7 (run record 27).
