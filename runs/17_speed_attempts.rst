The 1.1 GHz grade at placement and global route
===============================================

Each attempt runs the grade's flow (``make grade-1100``, variant ``1100``, eight threads) from the stage that it
changes to global routing and its repair, and is judged there, as the design review (S2) asks: an attempt is routed
only with WNS at SS of at least +15 ps after the placement repairs (the ``repair_shift`` database, placement
estimate) and at least 0 after the repair on global routes (``route_repair``, guide estimate). Figures are func at SS
with derates and propagated clocks from ``make grade-1100 TARGET="flow-timing-repair flow-timing-route"``; hold is
the worst of both modes at FF.

======= ============================================= ========== ============ ===== ========
Attempt Change                                        Placed WNS Global route Hold  Overflow
======= ============================================= ========== ============ ===== ========
a0      1.0's RTL and flow, 909 ps constraints        -0.6       +5.4         +9.5  0
a1      EDGE_RESETS, hold repair keeps 20 ps of setup +13.9      -10.0        +7.9  0
a2      a1 with a setup margin of 25 ps               +6.7       -3.4         +13.2 0
a3      a1 and the early gated branches delayed       +11.5      +6.2         +9.8  0
a4      a3 and the clock drivers held after the tree  +18.0      +4.9         +11.4 0
======= ============================================= ========== ============ ===== ========

All figures are in ps.

a0: the hold repair spends setup
--------------------------------

With the 1.0 flow unchanged, the functional repair reached its margin (``final | ... 15.010``) and the hold repair
that follows inserted 8,135 buffers and took the link receivers' entry registers back to 0 ps::

    Startpoint: g_link[0].u_link_rx.count_q[1]_reg
    Endpoint: g_link[0].u_link_rx.entry1_q[15]_reg
         1    0.6   10.8   29.4 1175.9 v hold5104/Y (BUFx2_ASAP7_75t_R)
                                  -0.6   slack (VIOLATED)

``repair_timing -hold`` keeps setup only above zero unless it is given a setup margin. The grade's copies of the
repair scripts (flow/1100/repair_func.tcl, flow/1100/route_repair.tcl) pass the setup margin to the hold repair.

a1 and a2: the margin is lost after the repair
----------------------------------------------

In a1 the hold repair then needed 1,881 buffers instead of 8,135, and the functional repair left +20.0 ps, but the
database after the shift repair read +13.9, and the global-route repair, which reached +14.8 on its own, ended at
-10.0 on one lane path after its legalization. Raising the placement margin to 25 ps (a2) made it worse: +6.7 ps
placed and -3.4 after global route. The margin was not what limited.

a3: skew
--------

Every path near the limit in a1 ran between clock branches, for example ``g_lane[2].u_lane.term_q[13]`` to
``sum_q[42]`` at -10.0 ps with the capture clock 56.6 ps ahead of the launch clock. Grouping the flops by the clock
gate above them on a1's placement showed the large gated branches early:

=========================================== ======= ======================
Branch                                      Flops   Mean arrival (ps)
=========================================== ======= ======================
free-running flops                          4,298   308.9
lanes' main clock gates (``u_clock_gate``)  1,304   278.8 (256 to 300 each)
CORDIC stage gates                          1,089   283.0 (272 to 297 each)
the other lane gates and ``u_stats``        1,456   307.7 to 312.2
=========================================== ======= ======================

flow/1100/cts.tcl puts a BUFx4 ahead of the CLK pin of each gate of 100 flops or more whose branch is over 15 ps
early, and measures again, up to three rounds. Ten buffers took the register skew from 74 to 39 ps::

    CLOCKSKEW 10 delay buffers ahead of clock gates
    CLOCKTREE clk_core sinks 8156 latency min 287.6 mean 306.8 max 326.7 skew 39.1 ps (slow corner)

Global route now passed (+6.2 ps), but the placed WNS was +11.5 ps.

a4: clock drivers held
----------------------

The functional repair of a3 left +20.0 ps, and the shift repair took the worst path (``u_stats.rms_out_q[1]`` to
``u_weight.rms_cross_q[14]``) to +11.5 ps without changing a cell on it. The data path was 780 ps in both databases.
The launch clock had moved from 312.8 to 300.4 ps and the capture clock by 20.9 ps. The shift repair buffers
``scan_en`` (492 buffers) and legalizes, and it had moved 957 of the 1,039 clock drivers by up to 3 um. The tree
stage now sets every clock driver FIRM, so later legalization places cells around them. Placed WNS rose to +18.0 ps,
the first attempt that meets the routing gate at placement.

On global routes the repair reached +15.0 ps with 223 hold buffers, and after its legalization and the incremental
route the database read +4.9 ps, hold +11.4 ps at FF, with no overflow::

    TIMING repair_shift func SS setup_wns_ps 18.0 setup_tns_ps 0.0 hold_wns_ps 39.5 hold_tns_ps 0.0
    TIMING route_repair func SS setup_wns_ps 4.9 setup_tns_ps 0.0 hold_wns_ps 42.0 hold_tns_ps 0.0
    TIMING route_repair shift FF setup_wns_ps 799.4 setup_tns_ps 0.0 hold_wns_ps 11.4 hold_tns_ps 0.0

a4 meets both gates and goes on to detailed routing.

Detailed route
--------------

The first detailed route of a4 was killed by the kernel for memory 56 minutes in, while the ECO 1 route and two
sign-off runs shared the machine. The second ran alone with the ECO 1 sign-off and ended with no marker after 48
minutes. The flow's own timing of ``detail_route.odb`` with the platform's extraction (flow/report_timing.tcl, one
corner a session)::

    TIMING detail_route func SS setup_wns_ps 17.8 setup_tns_ps 0.0 hold_wns_ps 41.1 hold_tns_ps 0.0
    TIMING detail_route func FF setup_wns_ps 176.0 setup_tns_ps 0.0 hold_wns_ps 12.4 hold_tns_ps 0.0
    TIMING detail_route shift FF setup_wns_ps 804.5 setup_tns_ps 0.0 hold_wns_ps 10.7 hold_tns_ps 0.0

Setup gained 12.9 ps over the guide estimate, within the 8 to 15 ps that the floorplan note gives for extraction
against the placement estimate, here in the other direction.

Not checked
-----------

- Each attempt was run from the stage that it changed on the build of the one before, not from an empty build. The
  stages are repeatable on eight threads, so a clean run should give the same figures, but none was made.
- a2 and a4 ran in a second build folder whose placement was copied from a1's. The copies lost their dates, so
  make redid the stages from the floorplan, and the results before the tree equal a1's, as they must.
- The SLVT share and cell count of the attempts were not read before routing.
