Timing correlation with sign-off
================================

The flow's own timing of the routed database of the variant ``freeze`` disagreed with sign-off on the same database.
At FF in func, ``flow/report_timing.tcl`` (as run by ``make flow-timing-final``) read hold at -14.5 ps where sign-off
read +5.5 ps, and at SS it read setup at +79.3 ps where sign-off read +21.6 ps. The ECO stage had read the same -14.5
ps in its own FF session (record "First ECO on the routed database"). We traced one hold and one setup path item
by item on a copy of ``final.odb`` (byte for byte the database that sign-off read) against the reports, scripts and
SPEF that the recorded sign-off run left, and then measured how far the repair stages' own view of timing and slew
lies from sign-off.

Cause
-----

``extract_parasitics`` fills the database with the extracted network, but it does not annotate the timer. The flow's
report therefore timed the routed block with pin capacitances alone. On the traced hold path the clock port's net
read 2.2 fF in the flow against 7.8 fF at sign-off, and the 51 fF load of the register file's clock buffer read
50 fF, which is the macro's pin capacitance alone::

    flow     2    2.2132    8.0642    1.6540    1.6540 ^ clk_core (in)
    sign-off 2    7.8053    0.0161    0.0105    0.0105 ^ clk_core (in)

Sign-off extracts with the same rules file and the same via resistances (the platform's ``setRC.tcl`` sets V1 to V8
to the values of sign-off's cut table), writes a SPEF and reads it. With that SPEF read into the flow's own session,
the flow read sign-off's figures.

A second, smaller difference remained. The SDC picks the port reference register (``at_mean_arrival``) from the
timing as it stands when the SDC is read. The flow read the SDC before any parasitics, so it picked another register
than sign-off, and the worst FF setup, which is a port path, read 213.4 ps against 216.7 ps. Sign-off reads its SPEF
before the SDC and again after it.

Fix
---

``flow/report_timing.tcl`` now writes the extracted network to a SPEF, reads it before the constraints and once more
after them, and deletes it. For the estimated stages it estimates before and after the constraints in the same way.
It also no longer sets its own thread count, so that the two threads given on the command line hold, and it writes
the slew, capacitance and fanout check of each mode and corner to ``reports/STAGE_MODE_CORNER_electrical.rpt``.

Every endpoint of both modes at both corners now matches sign-off to 0.001 ps (17,586 setup and 17,580 hold endpoints
in func, 26,086 and 26,080 in shift):

=========================== ============ ============ ============
Figure (ps)                 Flow before  Flow after   Sign-off
=========================== ============ ============ ============
Setup, func SS              +79.3        +21.6        +21.6
Hold, func SS               +4.5         +29.3        +29.3
Setup, func FF              +300.9       +216.7       +216.7
Hold, func FF               -14.5        +5.5         +5.5
Setup, shift SS             not run      +717.2       +717.2
Hold, shift FF              not run      +5.5         +5.5
Worst slew, FF (limit 320)  not run      320.3        320.3
=========================== ============ ============ ============

Items of the traced paths
-------------------------

Settings, as read from sign-off's scripts and command lines (``timing/MODE/CORNER/sta.tcl``, ``parasitics/SS.tcl``)
and from the flow's:

========================= ======================================= =======================================
Item                      Flow (report_timing.tcl)                Sign-off
========================= ======================================= =======================================
Corner per session        one (SS or FF)                          one (SS, TT or FF)
Liberty                   LVT, RVT, SLVT of the corner, register  the same files, but its copy of SEQ drops
                          file typical view                       the ``when`` of the ICG's clock arc
RC                        ``rcx_patterns.rules``, corner 0         the same rules, corner 0, one SPEF for all
Via resistance            V1 to V3 17.2, V4 and V5 11.8,          the same, and V9 (grid only) 6.3 ohm
                          V6 and V7 8.2, V8 6.3 ohm
Parasitics in the timer   none before, SPEF after                 SPEF, read before and after the SDC
Derates                   SDC: 5% cells and nets, 10% macro       the same SDC
Analysis, CRPR            on-chip variation, CRPR on              the same
Uncertainty               SDC: 30 ps setup, 8 ps hold             the same SDC
Recovery, removal, gating on (the timer's default)                on
========================= ======================================= =======================================

Hold in func at FF, ``u_ingest.write_address_q[18]_reg`` to ``g_bank[7].u_bank.u_macro/waddr_in[0]`` (sign-off's
worst). The repair column is the view of a repair stage: both corners in one session, placement estimates.

========================== =========== =========== =========== ===========
Item (ps)                  Flow before Repair view Flow after  Sign-off
========================== =========== =========== =========== ===========
Launch clock latency       115.8       159.3       158.5       158.5
Clock to QN                29.2        30.5        30.6        30.6
Data path after QN         81.6        97.4        92.2        92.2
Slew at ``waddr_in[0]``    20.6        51.0        40.3        40.3
Data arrival               226.6       287.2       281.2       281.2
Capture latency (``wclk``) 143.5       211.1       232.4       232.4
Uncertainty                8.0         8.0         8.0         8.0
CRPR                       -10.5       -14.6       -14.7       -14.7
Library hold               50.0        50.0        50.0        50.0
Slack                      +35.6       +32.6       +5.5        +5.5
========================== =========== =========== =========== ===========

Setup in func at SS, ``g_lane[3].u_lane.stage_first_q[4]_reg`` to ``g_lane[3].u_lane.acc_q[36]_reg/D`` (sign-off's
worst register path). The repair view takes another route between the same registers.

========================== =========== =========== =========== ===========
Item (ps)                  Flow before Repair view Flow after  Sign-off
========================== =========== =========== =========== ===========
Launch clock latency       219.9       289.2       277.1       277.1
Clock to QN                57.8        60.2        59.0        59.0
Data path after QN         697.7       775.7       827.7       827.7
Data arrival               975.4       1125.2      1163.8      1163.8
Capture latency            179.5       239.6       235.0       235.0
Uncertainty                30.0        30.0        30.0        30.0
CRPR                       0.0         0.0         0.0         0.0
Library setup              19.4        19.4        19.6        19.6
Slack                      +155.8      +66.0       +21.6       +21.6
========================== =========== =========== =========== ===========

In the repair view the hold path is 27 ps better than at sign-off, and 21 ps of that is the capture clock. The
register file's own clock buffer (``clkbuf_macro_8``) with its input wire read 48 ps there against 70 ps extracted,
because the clock wire is estimated on M5 and this net is routed below it. At sign-off the worst route of the setup
path passes ``net3192`` (below), where ``place3190`` takes 172 ps behind a 283 ps input slew, and the repair view
reports another route as the worst.

Spread of the repair's view
---------------------------

The repair stages time both corners in one session on estimated parasitics. Both effects were measured on the same
final database, endpoint by endpoint against sign-off (flow minus sign-off, positive where the repair is optimistic).

* Both corners in one session, with sign-off's SPEF read for each: SS within 0.3 ps. FF hold up to +3.3 ps on
  endpoints within 40 ps of a miss (+5.8 ps on any). The FF view of the RVT SIMPLE cells is a later release whose
  XOR, XNOR and HA cells have non-unate arcs that the SS view lacks (STA-1111 on 28 arcs), and the slow corner, read
  first, sets the arcs.
* Placement estimates, hold at FF, 11,896 endpoints within 40 ps of a miss: median +0.3, 99th percentile +14.2,
  maximum +32.4 ps. On the endpoints that the estimate puts 10 to 25 ps from a miss, where the repair leaves them,
  the largest is +14.1 ps (+12.4 ps at the register-file inputs).
* Placement estimates, setup at SS, 486 endpoints within 100 ps: +2.1, +7.8 and +15.1 ps at the quartiles, and
  +43.7 to +95.5 ps above the 90th percentile. All 50 endpoints of that tail start at
  ``g_lane[3].u_lane.stage_first_q[4]_reg``, whose buffer drives ``net3192``.
* Global-route estimates were also tried, from a fresh global route of the final database, but that route lacked
  wires to many pins (EST-0026), so its spread is not used.

Slew at FF
----------

``_068647_/B`` is a load of ``net3192``, which ``place3193`` (``BUFx24_ASAP7_75t_SL``) drives from the west edge of
the keep-out to 102 loads spread over 38 um along its north edge. The net carries
``g_lane[3].u_lane.stage_first_q[4]_reg``, which lanes 0 to 3 share since synthesis merged their equal registers.
The limit is Liberty's 320 ps, and the SDC sets none. The far pins' slew is set by the wire, not the driver, and the
FF pin capacitances are higher (89.8 fF on the net at FF, 78.5 fF at SS), so the net is slower at FF (320.3 ps) than
at SS (289.7 ps). The net has about 390 vias, and at 17.2 ohm each they come to 6.7 of its 10.7 kohm. The placement
estimate has no vias, so it read 108 ps at that pin at SS and 110 ps at FF, about a third of the extracted slew. On
the 5,883 pins above 150 ps in both views at SS, the extracted slew was 1.03 times the estimate at the median and
1.55 times at most. Every net whose extracted FF slew passed 200 ps had 48 loads or more (102, 87, 60, 58, 55, 54
and 48). The repairs after the clock tree had both corners loaded, so the fast corner was seen, but on an estimate
a third of the routed slew.

The flow's report of the same check (``report_check_types -max_slew -max_capacitance -max_fanout``, one corner a
session) reads sign-off's figures: slew 320.3 ps at FF and 289.7 ps at SS, both on ``_068647_/B``, and at most
14.6 fF against 23.0 fF (``_087237_/Y``) at FF. The fanout report is empty, because neither the SDC nor Liberty sets
a fanout limit. Held to the margins below, the database has 212 pins above 208 ps at FF, all on the seven nets of 48
loads or more, and 345 at SS on 15 nets, 13 of which have 41 loads or more. No pin comes within 20% of its
capacitance limit.

Repair margins
--------------

Set in ``flow/repair_func.tcl``, ``flow/repair_shift.tcl`` and ``flow/route_repair.tcl``, and the electrical part
in ``flow/resize.tcl``:

* Hold margin 20 ps: the 14.1 ps seen where the repair leaves endpoints, plus 3.3 ps for both corners in one session.
  The repair on the global routes keeps 15 ps (below).
* Setup margin 15 ps: the upper quartile of the spread. The tail above it comes from the high-fanout nets, which the
  fanout limit splits.
* Slew margin 35% and capacitance margin 20%: 1/1.55 of the limit for the estimate, and the FF loads are 15% above SS
  (``resize.tcl`` loads SS alone).
* A fanout limit of 40 in the repair sessions alone (not in the SDC).

A trial of the new ``flow/repair_func.tcl`` on the ``cts.odb`` now in ``build/flow/freeze`` (rebuilt after that
run, as the record "Route at RTL freeze" notes) split 122 nets with 241 buffers. Setup then read -283 ps, and
``repair_timing`` brought it to +15.1 ps with 54 resized cells, 4 new buffers and 2 removed. No net of more than 40
loads was left. Hold repair to 20 ps inserted 8,179 buffers (+5.6% of cell area), against 4,756 at 15 ps in the log
of that rebuild. The shift repair on its result built the scan enable tree of 497 buffers (751 with the fanout
limit, which ``repair_shift.tcl`` therefore leaves out) and inserted 52 hold buffers.

The repair on global routes was tried on the ``global_route.odb`` of the same rebuild. With a hold margin of 20 ps it
found 4,472 endpoints and inserted nothing, without a message, both with and without the fanout limit::

    [INFO RSZ-0046] Found 4472 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -25.323 | -174.148 | g_bank[7].u_bank.u_macro/ren_in
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

At 18 ps, and at 20 ps with ``-max_buffer_percent 50``, it did the same. At 15 ps it inserted 1,122 hold buffers
and reached +15.0 ps, so ``route_repair.tcl`` keeps 15 ps. Its fanout
split took 173 buffers in 127 nets, and setup came back to +15.2 ps.

Not checked
-----------

* The new margins have not been through a route. Whether they keep every pin clear of the slew limit and every hold
  endpoint positive at sign-off rests on the spreads above, which were measured on one database.
* The spread at global route was not measured (above), so ``route_repair.tcl`` uses the placement margins but for
  hold. Why its hold repair stops at 20 ps was not found.
* ``flow/eco_hold.tcl`` has the same fault. It calls ``extract_parasitics`` and times with pin capacitances alone,
  which is where the first ECO read -14.5 ps.
* The flow's own report has no check that every net is annotated.
