The power revision at placement and global route
================================================

Each attempt runs the revision's flow (``make lp``, variant ``lp``, eight threads) from synthesis to the repair on
global routes and is judged there on timing and power. It is routed only with WNS at SS of at least +15 ps after the
placement repairs (``repair_shift``, placement estimate) and at least 0 after the repair on global routes
(``route_repair``, guide estimate), as release 1.0's repair margins ask, and with a power estimate that meets
43.0 mW with room for extraction. Timing is func at SS with derates and propagated clocks from
``make lp TARGET="flow-timing-repair flow-timing-route"``; hold is the worst of both modes at FF. Power is
``make power-estimate`` (run record 20), whose reading of release 1.0's own global-route database was 0.40 mW above
sign-off's 46.84 mW.

======= ============================================== ========== ============ ===== ======== =========
Attempt Change                                         Placed WNS Global route Hold  Overflow Power
                                                       (ps)       (ps)         (ps)           (mW)
======= ============================================== ========== ============ ===== ======== =========
a1      ``LP_GATES`` (496e1ec), 30-sink leaf clusters, +4.8       -            +9.1  0        42.04
        1.0's repair scripts
a2      a1876f0: default netlist fixed, delay line     +16.7      +9.2         +12.4 0        42.22
        selects on the free clock; early gates of 16
        flops or more delayed; hold repair keeps 20 ps
        of setup
a3      7a07a7c: leaves over 80 um split in two,       +21.1      +10.4        -2.2  0        42.20
        register-file gates beside their pins
======= ============================================== ========== ============ ===== ======== =========

a1's power is read on its ``global_route.odb`` before the repair on global routes, a2's on ``route_repair.odb``.

a1: a hold buffer on the worst path
-----------------------------------

The tree stage of the 1.1 GHz grade, with leaf clusters of up to 30 sinks within 80 um, built 748 ``BUFx12`` clock
buffers and 29 delay buffers for the 8,168 sinks, and the skew at SS rose to 121 ps (1.0: 82 ps). Grouping the sinks
by the clock gate above them showed small gated branches far from the free flops (313 to 348 ps): ingest's
first-stage gates at 257 to 285 ps, one status counter's gate at 375 ps. The delay buffers went only ahead of gates
of 100 flops or more. The functional repair reached +15.2 ps, and the hold repair after it then inserted 9,869
buffers with no setup margin. One of them sat at the D pin of the worst path, inside a link receiver::

    Startpoint: g_link[0].u_link_rx.entry0_q[41]_reg
    Endpoint: g_link[0].u_link_rx.entry0_q[10]_reg
       331.5   clock network delay (propagated)          launch
      26.2 1266.7 ^ hold4386/Y (BUFx2_ASAP7_75t_R)
       297.4   clock network delay (propagated)          capture
                               4.8   slack (MET)

The power estimate at global route was 42.04 mW, against 1.0's 47.24 mW read the same way, a saving of 5.2 mW. The
clock network read 4.16 mW and the registers 5.76 mW (1.0 at sign-off: 6.76 and 8.08 mW).

a2: the delay buffers reach the small gates
-------------------------------------------

Three changes, each from a1's reading:

- flow/lp/repair_func.tcl and flow/lp/route_repair.tcl are the 1.1 GHz grade's copies, whose hold repair keeps the
  setup margin, and whose placement repair has a margin of 20 ps.
- flow/lp/cts.tcl delays every gate of 16 flops or more whose branch is over 15 ps early, not only those of 100.
  34 delay buffers went in, and the skew at SS fell to 86 ps::

      CLOCKSKEW 34 delay buffers ahead of clock gates
      CLOCKTREE clk_core sinks 8168 latency min 289.3 mean 334.6 max 375.3 skew 86.1 ps (slow corner)

- The RTL of a1876f0, whose default synthesizes to 1.0's netlist and whose collector keeps the delay line's buffer
  and index on the free clock.

a2 meets both timing gates with no overflow, and its estimate is 42.22 mW with 9,883 hold buffers from the
functional repair::

    TIMING repair_shift func SS setup_wns_ps 16.7 setup_tns_ps 0.0 hold_wns_ps 27.1 hold_tns_ps 0.0
    TIMING route_repair func SS setup_wns_ps 9.2 setup_tns_ps 0.0 hold_wns_ps 39.0 hold_tns_ps 0.0
    TIMING route_repair shift FF setup_wns_ps 892.0 setup_tns_ps 0.0 hold_wns_ps 12.4 hold_tns_ps 0.0

    GROUP clock network           2.059      2.165    0.004    4.228
    GROUP registers               5.314      0.455    0.023    5.792
    GROUP combinational           1.951      2.164    0.089    4.204
    GROUP total                  13.659      4.784    1.276   42.219

With 1.0's 0.40 mW of estimate over sign-off at this stage, a2 should read about 41.8 mW at sign-off, 1.2 mW under
the goal. a2 went on to detailed routing.

a2 routed and signed off
------------------------

a2's detailed route ended with no marker after 52 minutes, and the ECO stage added 14 hold cells on 28 nets and
routed every net again. The flow's own timing of the final database (one corner a session)::

    TIMING final func SS setup_wns_ps 34.2 setup_tns_ps 0.0 hold_wns_ps 39.5 hold_tns_ps 0.0
    TIMING final func FF setup_wns_ps 253.2 setup_tns_ps 0.0 hold_wns_ps 10.3 hold_tns_ps 0.0

``signoff run signoff/sawfly_met_lp.toml --record`` on that database ended in a failure on one check, ``clocks``,
besides ``rebuilt``, which had no views yet because ``make views-refresh`` copies only views whose checks passed::

    FAIL  clocks  slew/func/TT 66.768 ps (at most 60), u_broadcast.dist_q[89]_reg/CLK; 13 of 8461 pins over
    SIGNOFF FAIL sawfly_met_lp (not signed off): 27 passed; failed: clocks, rebuilt

The power goal is met with 1.24 mW to spare, 5.08 mW below release 1.0 on the same workload run:

=========================== ============ ========== ==========
Sign-off figure             Release 1.0  a2         Difference
=========================== ============ ========== ==========
``power_mw``                46.84        41.76      -5.08
``clock_power_mw``          6.76         3.98       -2.78
``sequential_power_mw``     8.08         5.74       -2.33
``combinational_power_mw``  3.98         4.01       +0.03
``macro_power_mw``          28.03        28.03      0
``ir_drop_pct``             0.58         0.72       +0.14
``setup_slack_func_SS_ns``  0.0347       0.0342
``hold_slack_ns``           0.0103       0.0103
``clock_skew_ns``           0.078        0.057
``placed_cells``            67,551       68,238
=========================== ============ ========== ==========

The estimate at global route (42.22 mW, about 41.8 mW after 1.0's offset) was within 0.1 mW. Every other check
passed, among them power, IR, DRC, LVS, equivalence, gate-level simulation, crossings and every slack. Our own
checks on the same database: columns (1,577 registers at 0.000 um in all four stages), floorplan, scan flush (nine
chains, 2,073 cycles), four-state reset on RTL, synthesized and final netlists, SLVT share 10.9% (7,467 of 68,238),
the drop-in check of the LEF against 1.0's (341 pins, 374 shapes) and the hand-off SDC check all passed.

Two things fail:

- Clock slew. All 13 pins hang on one leaf net, ``clknet_leaf_50_clk_core_regs``, whose 30 sinks run from
  ``u_broadcast.dist_q[89:95]`` to lane stage registers. The tree stage's clusters of up to 30 sinks within 80 um
  allowed it; on 1.0's placement the estimate had read 56.6 ps worst, and we had counted on the routed slew being
  about 15 ps lower, as it was for 1.0's tree. A cluster diameter of 60 um gave the same tree power on 1.0's
  placement (4.77 mW) with the estimate 2 ps higher at 58.4 ps, and splitting the one leaf is a smaller change. The
  next attempt takes one of these, read at the tree stage with the routed slew in mind. It was not run before this
  record, since a new tree means a new route and sign-off.
- The Liberty check of the timing models. ``met_valid``'s clock-to-output is 4.34 ps (SS) and 4.51 ps (FF)
  earlier in the models than in flat timing at its 15.8 fF load, against our 3.0 ps tolerance. Every other arc is
  within it. The views were copied by hand into ``views/lp/`` so that ``rebuilt`` can judge them, and the miss is
  the pending row ``views_lp_liberty_ports``.

A clean build of the same commit (0e22e30) was started beside it. Its stages up to the repair on global routes gave
the same repair and tree figures as a2 (``final | ... 22.907``, 9,883 hold buffers, skew 86.1 ps), and its detailed
route ended with no marker. It was stopped in its ECO stage once a2's sign-off had failed, since its database would
fail the same check.

a3: the long leaf split
-----------------------

a2's routed database was read at TT, leaf by leaf, before the change. Only one leaf was over the limit: 
``clknet_leaf_50_clk_core_regs``, 30 sinks over 71.0 x 28.6 um, at 66.8 ps (69.8 ps on the tree stage's
placement estimate). The next leaf read 42.8 ps. The read clock of bank 4 reached 59.1 ps, because global placement
had left its clock gate 42.7 um from the register file's clock pin, against 1 to 14 um for the other banks. Between
the tree stage's estimate and the routed extraction the leaves moved by +1 ps on average and by +15.7 ps at the worst.

Two changes in flow/lp/cts.tcl (commit 7a07a7c), each aimed at one of those nets:

- A register-file clock gate more than 20 um from its clock pin moves beside the pin before the tree is built.
  Bank 4's read gate moved 41.5 um and its write gate 22.3 um.
- After the tree, a leaf whose sinks span more than 80 um (half perimeter) is split across its longer side, and
  each half gets its own ``BUFx12`` at its centre, driven from the same parent. The one such leaf was split::

      CLOCKLEAF clknet_leaf_50_clk_core_regs split, 30 sinks over 71.0 by 28.6 um
      CLOCKTREE clk_core sinks 8168 latency min 283.3 mean 331.6 max 375.7 skew 92.4 ps (slow corner)

The repair stages were unchanged. a3 met both gates with no overflow, and its estimate was 42.20 mW::

    TIMING repair_shift func SS setup_wns_ps 21.1 setup_tns_ps 0.0 hold_wns_ps 27.1 hold_tns_ps 0.0
    TIMING route_repair func SS setup_wns_ps 10.4 setup_tns_ps 0.0 hold_wns_ps 36.1 hold_tns_ps 0.0
    TIMING route_repair shift FF setup_wns_ps 891.8 setup_tns_ps 0.0 hold_wns_ps -2.2 hold_tns_ps -2.3

    GROUP clock network           2.027      2.157    0.004    4.189
    GROUP total                  13.639      4.785    1.276   42.200

The shift hold miss at FF is a path from ``scan_in[3]`` into a scan input, which the ECO stage repairs on the
extraction; after detailed routing it read +5.1 ps before that repair. The estimate's clock slew on global routes
put one gated leaf of lane 7 (``clknet_4_14__leaf_g_lane[7].u_lane.gclk``, 11 sinks, its buffer 41 um from them) at
60.0 ps, although the placement estimate had it under 48 ps. The guides put that net on M2 and M3.

Since the routed slew was then in doubt, the ECO stage gained a clock step (flow/eco_clock.tcl), set for this
variant only by ``ECO_CLOCK_SLEW`` = 55 ps: on the routed extraction at TT, the buffer of every leaf over 55 ps
moves to the centre of its loads before the hold repair. Tried on a3's global-route database with the estimate in
place of the extraction, it moved that one buffer 41.2 um and took the leaf under 48 ps (worst leaf 50.7 ps). On
the routed database it found no leaf over 55 ps and moved nothing; the worst register clock pin read 48.2 ps at TT
(``g_lane[7].u_lane.term_q[24]``), so the estimate on global routes had been 12 ps pessimistic there. Release 1.0
does not set the target, and the step then writes its input unchanged (byte for byte on a3's database).

The run started from an empty build on the committed scripts (7a07a7c), and every stage up to the repair on global
routes repeated the figures of the same scripts' first run. The detailed route started while the power estimate was
still being simulated, and would have been stopped had the estimate missed the goal. It ended with no marker in
98 minutes. The ECO stage added 3 hold cells in func and 2 in shift (hold before the repair +7.1 and +5.1 ps, after
it +10.0 ps in each mode on the old wires) and routed every net again.

The flow's own timing of a3's final database (one corner a session)::

    TIMING final func SS setup_wns_ps 39.5 setup_tns_ps 0.0 hold_wns_ps 31.0 hold_tns_ps 0.0
    TIMING final func FF setup_wns_ps 249.4 setup_tns_ps 0.0 hold_wns_ps 10.6 hold_tns_ps 0.0
    TIMING final shift FF setup_wns_ps 897.1 setup_tns_ps 0.0 hold_wns_ps 10.6 hold_tns_ps 0.0

Our own checks on it passed: columns (1,577 registers at 0.000 um after detailed placement, the placement repairs,
the ECO and the final stage), floorplan, scan flush (nine chains, 2,073 cycles), four-state reset on RTL,
synthesized and final netlists, SLVT share 10.9% (7,489 of 68,737), the drop-in check of the LEF against 1.0's
(341 pins, 374 shapes), the LEF pin check and the hand-off SDC check. The Liberty check of the timing models failed
on two outputs, as a2's did on one::

    LIBERTY PORTS FAIL sawfly_met_ss: ... 110 clock-to-output, worst -3.48 ps (met_valid rise), tolerance 3.0 ps
    LIBERTY PORTS FAIL sawfly_met_ff: ... 110 clock-to-output, worst -3.11 ps (scan_out[8] fall), tolerance 3.0 ps

Both outputs have their port buffer far from the pin: 52 um for ``met_valid`` and 48 um for ``scan_out[8]``, where
every other output's buffer is within 15 um. A timing model lumps the wire behind the buffer into the load, and flat
timing gives that wire's delay. The views were copied by hand into ``views/lp/`` (pending row
``views_lp_liberty_ports``); placing the port buffers beside their pins is the change that this reading calls for,
and it was not made, since it means a new placement and route.

a3 signed off
-------------

``signoff run signoff/sawfly_met_lp.toml --record`` on a3's database failed only on the three pending rows under
which nothing failed any more, the clock slew at TT in both modes and the missing record::

    FAIL  clocks  16 of 18 items passed
            fail pending/slew/func/TT: nothing fails under the pending row sawfly_met_lp:clocks:slew/func/TT: remove the row
    SIGNOFF FAIL sawfly_met_lp (not signed off): 28 passed; failed: clocks, record

With the rows removed and the figures recorded (commit 29b38eb), ``make signoff-lp`` in the same build
rebuilt the views, judged them against the committed ones, ran sign-off against the recorded figures and then our
own checks and the drop-in check::

    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS sawfly_met_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Our own checks passed on the same database: columns in all four stages, floorplan, the flow's timing (+39.5 ps
setup at SS, +10.6 ps hold at FF), scan flush, four-state reset, SLVT share and the drop-in check. The views rebuilt
in it passed the LEF pin check and the hand-off SDC check (worst difference 0.50 ps against 2.0 ps), and gave the
same Liberty misses as above, so ``make views`` failed and ``make signoff-lp`` ended with status 1 on that one check::

    make[2]: *** [flow/views.mk:107: views-check] Error 1
    DROPIN PASS: build/views/lp/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef
    make: *** [flow/lp.mk:28: signoff-lp] Error 1

The worst register clock pin is 47.0 ps at TT (limit 60), against a2's 66.8 ps. The power goal is met with 1.25 mW
to spare, 5.09 mW below release 1.0 on the same workload run:

=========================== ============ ========== ========== ==========
Sign-off figure             Release 1.0  a2         a3         a3 - 1.0
=========================== ============ ========== ========== ==========
``power_mw``                46.84        41.76      41.75      -5.09
``clock_power_mw``          6.76         3.98       3.95       -2.81
``sequential_power_mw``     8.08         5.74       5.75       -2.33
``combinational_power_mw``  3.98         4.01       4.03       +0.05
``macro_power_mw``          28.03        28.03      28.03      0
``ir_drop_pct``             0.58         0.72       0.93       +0.35
``setup_slack_func_SS_ns``  0.0347       0.0342     0.0395
``hold_slack_ns``           0.0103       0.0103     0.0106
``clock_skew_ns``           0.078        0.057      0.068
``clock_slew_ps`` (TT)                   66.8       47.0
``placed_cells``            67,551       68,238     68,737
=========================== ============ ========== ========== ==========

The estimate on global routes (42.20 mW) was 0.45 mW above sign-off, against 0.40 mW for release 1.0 and about
0.46 mW for a2. Power and IR drop rest on the register files' typical-only view and are estimates in that sense.

a3 with its output buffers beside their pins
--------------------------------------------

The Liberty miss above comes from two port buffers that ``improve_placement`` in the detailed placement stage drew
towards their registers: at the end of the resize stage each port buffer stands at its pin, and after detailed
placement ``met_valid``'s stood 53.7 um away and ``scan_out[8]``'s 48.6 um, where legalization alone moves no cell
more than 7.0 um. Two fixes were read:

- At placement: a copy of the detailed placement stage for the revision, holding the port buffers FIRM through
  ``improve_placement``. Run once by hand on a3's ``resize.odb``, it left all 269 buffers that ``buffer_ports``
  made within 6.4 um of their pins. Its first form held every buffer on a port's net and failed its own 15 um guard
  on a synthesis buffer of ``ring_in_data[1]`` at 34.7 um, which ``buffer_ports`` had not made. It was not taken,
  because a change at placement means a new tree, repairs, detailed route and ECO, about four and a half hours on
  this machine before sign-off.
- On the routed database: a step of the ECO stage, ``flow/eco_ports.tcl`` (commit 471e26a). With
  ``ECO_PORT_BUFFER_UM`` set (15 um in ``flow/lp.mk``) it moves each output port buffer farther than that from its
  pin to the pin, holds every other cell, legalizes, and gives the nets on both sides new guides; the ECO's hold
  repair and its route of every net follow, as before. Unset, it writes its input byte for byte (seen on a3's
  database), so release 1.0's ECO stage keeps its database, though its signature changes. With a 0.5 um limit it
  failed the stage on ``link0_ready``, whose buffer could come no nearer than 10.1 um. This one was taken.

``make lp TARGET=flow-route`` reran only a3's ECO and final stages, from a3's detailed route::

    ECO clock: 0 clock nets over 55 ps at TT
    ECO ports: 55 output port buffers, 2 farther than 15 um from their pins
    ECO ports: met_valid buffer output3242 moved from 51.7 to 5.4 um of its pin
    ECO ports: scan_out[8] buffer output3260 moved from 47.1 to 2.1 um of its pin
    ECO func: 3 cells added, 6 nets touched
    ECO shift: 2 cells added, 4 nets touched
    ECO route ends with no marker
    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing

The farthest output buffer is now 14.9 um from its pin (``link0_ready``, instance origin to pin). ``make lp
TARGET=views`` then passed every view check, and ``make views-refresh`` copied the views (commit 1b545e4)::

    LEF PINS PASS: 341 pins (33 east, 2 inside, 38 north, 4 south, 264 west), M1 to M8 closed, keep-out closed on M1 to M9
    LIBERTY PORTS PASS sawfly_met_ss: 428 setup, worst +0.00 ps (ring_in_data[4] rise), 426 hold, worst -0.00 ps (link0_data[40] fall), 110 clock-to-output, worst -1.38 ps (met_data[31] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff: 428 setup, worst +0.00 ps (ring_in_data[2] fall), 426 hold, worst +0.00 ps (link0_data[0] fall), 110 clock-to-output, worst -1.28 ps (met_data[31] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ss_early: ... 110 earliest clock-to-output, worst -1.38 ps (met_data[31] rise), tolerance 3.0 ps
    LIBERTY PORTS PASS sawfly_met_ff_early: ... 110 earliest clock-to-output, worst -1.29 ps (met_data[31] rise), tolerance 3.0 ps
    VIEW SDC PASS view_func_ss: 339 ports, 1040 slacks timed, worst difference -1.30 ps (link0_data[11] rise max), tolerance 2.0 ps

``make lp TARGET=views-check-test`` on these views failed each check on its damaged copy, as it does on release
1.0's: the LEF with a dropped pin, a wrong layer and a wrong edge, the SS model offered as the FF view, the late FF
model offered as the early one, the SS model with the reset release 5 ps later, the hand-off SDC whose budgets
count from the clock port, and the floorplan with the keep-out moved.

``signoff run signoff/sawfly_met_lp.toml --record`` on the database passed and wrote the figures that moved (commit
1b545e4)::

    SIGNOFF PASS sawfly_met_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

With those figures committed, ``make signoff-lp FLOW_THREADS=8`` in the same build (1 h 06 min beside another
detailed route; the views rebuilt, sign-off judged against the recorded figures, our own checks, the drop-in
check) ended with status 0, read from the make process's exit, since the shell that was to print it was stopped by
mistake::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    TIMING final func SS setup_wns_ps 35.5 setup_tns_ps 0.0 hold_wns_ps 31.2 hold_tns_ps 0.0
    TIMING final func FF setup_wns_ps 236.2 setup_tns_ps 0.0 hold_wns_ps 11.5 hold_tns_ps 0.0
    TIMING final shift FF setup_wns_ps 895.2 setup_tns_ps 0.0 hold_wns_ps 11.5 hold_tns_ps 0.0
    SCAN FLUSH PASS: chains of 1019 1019 1022 1019 1019 1020 1019 1020 300 flops in final, 2073 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 7489 of 68737 standard cells (10.9%) are SLVT in final, limit 32%
    DROPIN PASS: build/views/lp/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef

The column check passed on the detailed placement, the placement repairs, the ECO and the final database (1,577
registers at 0.000 um), the floorplan check on the final database, the four-state reset check on the RTL and the
synthesized netlist too, and the Liberty, LEF and hand-off SDC checks as above. The layout picture
doc/layout_lp.png was drawn again from this database.

The ECO route moved the setup margin down by 4.0 ps; the power and the clock figures barely moved:

=========================== ============ ========== ===================
Sign-off figure             Release 1.0  a3         a3, port ECO
=========================== ============ ========== ===================
``power_mw``                46.84        41.75      41.75
``clock_power_mw``          6.76         3.95       3.95
``sequential_power_mw``     8.08         5.75       5.75
``combinational_power_mw``  3.98         4.03       4.03
``macro_power_mw``          28.03        28.03      28.03
``ir_drop_pct``             0.58         0.93       0.94
``setup_slack_func_SS_ns``  0.0347       0.0395     0.0355
``hold_slack_ns``           0.0103       0.0106     0.0115
``clock_skew_ns``           0.078        0.068      0.067
``port_skew_ns``            0.0308       0.0382     0.0383
``clock_slew_ps`` (TT)                   47.0       48.5
``placed_cells``            67,551       68,737     68,737
``wire_length_um``                       269,190    269,207
=========================== ============ ========== ===================

Power and IR drop rest on the register files' typical-only view and are estimates in that sense.

Release 1.0 after the last RTL change
-------------------------------------

``make signoff`` of commit 0e22e30 from an empty build in a clean clone (stages, then the detailed route under the
lock that keeps the routers apart, then ``make signoff``; 2 h 24 min, detailed route 43 minutes) ended with status
0::

    SIGNOFF PASS sawfly_met: 30 passed; not applicable: frozen, antenna, levels, faults

Every one of our own checks passed, and the final DEF is the file of the earlier clean builds (sha256
ef085b90...). Synthesis of the grade (``make grade-1100 TARGET=flow-synth``) and of ECO 1's patched copy
(``make eco1-synth``) gave the netlists of release 1.2 and release 1.1, apart from source attributes.

Not checked
-----------

- a1 and a2 ran in the working build from synthesis. a2's stages ran twice, because a timing report run with four
  threads had rewritten the stage signatures, and the second pass gave the same repair, tree and global-route
  figures.
- a3 ran from an empty ``build/`` stage by stage (``make lp TARGET=...``), the detailed route and ECO under a
  second ``make`` after the ECO's clock step was added, and ``make signoff-lp`` last, in the same build. The release
  database is that build's detailed route with the ECO and final stages run again after the port step was added
  (``make lp TARGET=flow-route``), then views, the recorded sign-off and ``make signoff-lp``. It was not one
  uninterrupted ``make signoff-lp`` in a fresh clone.
- A fresh clone of commit 471e26a with an empty ``build/`` and an empty ``HOME`` ran ``make signoff-lp
  FLOW_THREADS=8`` until its ECO stage had begun, and was then stopped, for lack of time to run its ECO route,
  views and sign-off. Its detailed route waited for the working build's ECO route through a
  wrapper around ``openroad`` outside the repository, so that two routers never ran at once. Every database it wrote,
  from the floorplan to the detailed route, is byte for byte the working build's (sha256 of each ``.odb``; the
  detailed route ``3761f6e1...``), and its synthesized netlist is the working one once the checkout path that it
  records is replaced. Its ECO stage, final database, views and sign-off were not reached.
- The port step is an ECO on the routed database. The placement stage that lets ``improve_placement`` draw port
  buffers away is unchanged, and the change at placement that would avoid it was run only on a3's ``resize.odb``
  and not committed.
- The hold repair of the ECO stage times the two moved buffers on the wires they had before the move; the ECO
  route and sign-off's extraction time them on their new wires (hold +11.5 ps at FF).
- Release 1.0's ECO stage was not run again after the port step was added. With ``ECO_PORT_BUFFER_UM`` unset the
  step writes its input byte for byte (seen on a3's database), but the stage's signature changed, so a 1.0 build
  reruns its ECO stage.
- ECO_CLOCK_SLEW's buffer move was tried only on a3's global-route database with the estimate in place of the
  extraction. On a routed database it has not moved a buffer, and the hold repair after such a move would time the
  moved buffer on its old wires.
- The SLVT share and the cell count were not read before routing. Synthesis gave 57,875 cells (1.0: 58,897),
  since the removed hold multiplexers go with the gated sums and probe-table entries, and the design area at global
  placement was 10,137 um2 (52% of the core) against 10,224 um2 for 1.0.
