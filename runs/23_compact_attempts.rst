Compact derivative at placement and global route
================================================

Each attempt runs the derivative's flow (``make compact``, variant ``compact``, four threads) through the
placement repairs and then the global route and the repair on global routes. It is judged as the power revision's
attempts are: WNS at SS of at least +15 ps after the placement repairs (``repair_shift``, placement estimate), no
overflow and WNS of at least 0 after the repair on global routes (``route_repair``, guide estimate), and a power
estimate under 43.0 mW. Timing is func at SS with derates and propagated clocks from ``make compact
TARGET="flow-timing-repair flow-timing-route"``, and hold is the worst of both modes at FF. Power is ``make
power-estimate`` on ``route_repair.odb``, whose reading of release 1.0's own global-route database was 0.40 mW above
sign-off (run record "Release 1.0 power by group, unit and clock driver"), so 43.0 mW at sign-off corresponds to
about 43.4 mW here. Neither attempt was routed in detail.

======= ================================= ========== ============ ===== ======== =========== =========
Attempt Change                            Placed WNS Global route Hold  Overflow Utilization Power
                                          (ps)       WNS (ps)     (ps)           (%)         (mW)
======= ================================= ========== ============ ===== ======== =========== =========
a1      compact outline, release 1.0's    +1.6       +4.1         +14.1 0        68.7        42.02
        pitches, density target 0.73
a2      density target 0.66 (no room for  +21.7      +12.9        +14.2 0        68.5        42.03
        crowding)
======= ================================= ========== ============ ===== ======== =========== =========

Hold and utilization are read on ``route_repair.odb``. Utilization is cells, taps and macros with scan flops over
the core, as the floorplan check reports it. For comparison, the revision's working build of 1.3.1 in release 1.0's
outline reads +24.3 ps at the same point of the placement repairs (the slack script below, one corner).

a1: the link receivers after the shift repair
---------------------------------------------

a1 ran from synthesis. Synthesis gave 57,875 cells, the revision's count, and the floorplan stage started at 62.1%::

    OUTLINE cells 10180.9 um2 (8457 flops at 0.3645 um2) core 156.816 x 104.490 um die 161.136 x 108.810 um utilization 62.1%
    COLUMNS placed 1577 registers in 24 columns, 5 moved clear of fixed cells
    DENSITY movable 7529 um2 free 13479 um2 target 0.73
    CLOCKTREE clk_core sinks 8168 latency min 273.7 mean 300.9 max 341.5 skew 67.7 ps (slow corner)

The functional repair inserted 9,505 hold buffers and the shift repair 53. After the placement repairs only twelve
endpoints were within 20 ps of a setup miss at SS, eleven of them in the link receivers and the worst in link 0::

    TIMING repair_shift func SS setup_wns_ps 1.6 setup_tns_ps 0.0 hold_wns_ps 31.8 hold_tns_ps 0.0

    Startpoint: g_link[0].u_link_rx.count_q[0]_reg
    Endpoint: g_link[0].u_link_rx.entry0_q[24]_reg
                          302.1  302.1   clock network delay (propagated)
        40   31.4  174.5   90.5  844.5 ^ fanout3182/Y (BUFx2_ASAP7_75t_SL)
        40   31.0  191.8  102.9 1136.4 ^ fanout3164/Y (BUFx2_ASAP7_75t_L)
         1    1.6   18.3   36.0 1240.6 ^ hold4443/Y (BUFx2_ASAP7_75t_R)
                          266.3 1266.3   clock network delay (propagated)
                                  1.6   slack (MET)

Links 1 to 3 read +31.5 to +34.6 ps. The same path read +23.0 ps on ``repair_func.odb``, so the shift repair's
legalization, which places the functional repair's hold buffers and then improves the placement, cost it 21.4 ps.
That legalization moved cells much further than in the revision, and most of all in the western third, which the
budget had marked as the band that grows most (run record "Compact derivative area budget"). Cells moved between
``repair_func.odb`` and ``repair_shift.odb``, by band (the revision's bands are those of release 1.0's outline):

===================== ============== ============== ============== ==================
Band                  1.3.1 (um)     a1 (um)        a2 (um)        a1, cells over 2 um
===================== ============== ============== ============== ==================
West                  17,779         22,394         17,998         2,984 (a2 1,959)
Lanes                 6,466          8,144          7,758          528 (a2 543)
East                  4,702          5,212          5,515          254 (a2 294)
===================== ============== ============== ============== ==================

The legalizer's own totals were 18,757 um in a1 (largest move 12.9 um), 11,136 um in the revision and 12,122 um in
a2. The placement picture of a1 (cell area per 1.08 um bin) showed the bins beside the west bank channels and the
link pins full, while a patch west of the keep-out at mid-height and the north-east and south-east corners stayed
empty. The target of 0.73 let global placement crowd the western bins, and the hold buffers of the bank pins and
the link receivers then had no room there.

a1 went on to the global route for its congestion reading. It had no overflow, and the repair on global routes
took setup to +4.1 ps, which would not have passed the placement gate in any case.

a2: no room for crowding
------------------------

The only change is the density target in flow/compact/global_place.tcl, which keeps release 1.0's allowance for
the placer's pin-density adjustment and the later cells (19% of the movable area) and drops the 7 points in which
cells may crowd. The stages ran again from global placement::

    DENSITY movable 7529 um2 free 13479 um2 target 0.66
    CLOCKTREE clk_core sinks 8168 latency min 270.4 mean 305.0 max 340.1 skew 69.7 ps (slow corner)
    TIMING repair_shift func SS setup_wns_ps 21.7 setup_tns_ps 0.0 hold_wns_ps 40.2 hold_tns_ps 0.0
    TIMING repair_shift func FF setup_wns_ps 215.6 setup_tns_ps 0.0 hold_wns_ps 12.2 hold_tns_ps 0.0
    TIMING route_repair func SS setup_wns_ps 12.9 setup_tns_ps 0.0 hold_wns_ps 42.6 hold_tns_ps 0.0
    TIMING route_repair func FF setup_wns_ps 228.0 setup_tns_ps 0.0 hold_wns_ps 14.2 hold_tns_ps 0.0
    TIMING route_repair shift FF setup_wns_ps 891.1 setup_tns_ps 0.0 hold_wns_ps 14.2 hold_tns_ps 0.0

The functional repair inserted 9,282 hold buffers, the shift repair 43 and the repair on global routes 231. The
link receivers now read +32.5 to +47.2 ps after the placement repairs, and the worst path runs from the broadcast
distribution register ``u_broadcast.dist_q[3]`` into a lane (+21.7 ps). After the repair on global routes the
worst paths are a lane's accumulate (``g_lane[0].u_lane.stage_first_q[4]`` to ``sum_q[42]``, +12.9 ps) and a link
receiver (+13.0 ps). The western band's legalization moves fell to the revision's figure, and the placement picture
shows the south-east corner filled and the north-east corner partly so.

a2 meets both timing gates and has no overflow, so it is the candidate for a detailed route.

Global route
------------

Both attempts routed without overflow after a few of the router's extra iterations (three in a1, four in a2), as
the revision's global route also needs. The layer usage of a2 against the revision's working build:

===== ============== ============== ==============
Layer 1.3.1 (%)      a1 (%)         a2 (%)
===== ============== ============== ==============
M2    35.4           39.9           42.1
M3    29.4           33.2           34.5
M4    12.9           15.8           15.5
M5    5.7            7.4            6.9
M6    4.7            6.4            6.5
M7    0.7            0.8            0.7
===== ============== ============== ==============

The wire length was 348,837 um in a1 and 355,913 um in a2, against 360,886 um in the revision. We read the
congestion by routing each ``route_repair.odb`` again in a scratch session with 55% of every layer's tracks removed
instead of the flow's 25% (``set_global_routing_layer_adjustment M2-M7 0.55``). Both still routed with no overflow,
a1 at 55.8% on M2 and 51.9% on M3 and a2 at 59.0% and 53.2%, so the compact outline keeps a wide routing margin, and
the placement's timing and the hold buffers, not the wires, are what the smaller die costs. The OpenROAD heat map
could not be written without the GUI (``GUI-0072 "Routing Congestion" is not populated with data``), so the picture
that we read is the placement one above.

Power
-----

The estimate on a2's ``route_repair.odb`` reads 42.03 mW, about 41.6 mW after release 1.0's offset, 1.4 mW under
the goal. a1 read 42.02 mW. The revision's a3 read 42.20 mW the same way and 41.75 mW at sign-off::

    ACTIVITY 230247 of 231734 pins annotated (99.36%), clk_core 2e+09 toggles/s
    GROUP clock network           1.946      2.103    0.004    4.053
    GROUP registers               5.306      0.464    0.023    5.793
    GROUP combinational           1.942      2.157    0.089    4.188
    GROUP total                  13.529      4.724    1.276   42.029
    SLEW register 8461 clock pins, max 54.3 ps at u_weight.deviation_q[11]_reg/CLK, mean 21.3 ps, 0 over 60 ps

The smaller die saves little power, because the clock network and the wires are only slightly shorter. The worst
register clock pin reads 54.3 ps at TT on the guides, under sign-off's 60 ps, where the revision's a3 read up to
60.0 ps on its guides and 48.2 ps routed. The register files' power rests on their typical-only view and is an
estimate.

Checks
------

- ``make compact-check`` on each attempt's stitched placement: both modes' constraints clean, the floorplan check
  with the derivative's figures (61.8%, die 17,533.2 um2) and both column checks passed.
- ``make compact-check-test``, on each attempt's stitched placement: the floorplan check failed on the utilization
  setting, the outline, the keep-out and the pin edge, and the derivative's column check failed on the head column
  over bank 4::

      FLOORPLAN FAIL settings: compact/floorplan.tcl sets utilization to 0.54, target 0.62
      FLOORPLAN FAIL outline: die area 20643.5 um2, at most 17547.0
      FLOORPLAN FAIL keep-out: no routing obstruction on M1 M2 M3 M4 M5 M6 M7 M8 M9
      FLOORPLAN FAIL pins: link0_ready is not on the west edge
      COLUMNS u_broadcast.head_q[0]_reg at (44.712, 29.970) um is over g_bank[4].u_bank.u_macro or its row cut
      COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing, 3 over a macro or off the rows

- ``signoff run signoff/sawfly_met_compact.toml --early`` on each attempt's stitched placement (``make
  compact-early`` for a2) gave ``SIGNOFF PARTIAL`` with sdc, constrained, exceptions and the tap rule passed. Its
  lock check was not applicable, because the clone that ran it has no locked copy beside it.
- The floorplan check on release 1.0's placed database from a CI run gave the same output, byte for byte, before and
  after the variant figures were added, with ``FLOW_VARIANT`` unset and set to ``lp``, and ``make flow-check-test``
  on that database passed with the same fault messages as the CI run.
- On both attempts' ``repair_shift.odb`` and ``route_repair.odb`` the derivative's column check found the 1,577
  column registers on their sites and clear of every macro, the port buffers were within 5.5 um of their pins, and
  the floorplan check passed (a2 68.3% and 68.5%, cap 71%).

Not checked
-----------

- No detailed route, ECO, views or sign-off. The IR drop on the smaller grid, the routed clock slew and the
  extraction's setup margin are unread.
- a2 reused a1's synthesis and floorplan stages, and ran from global placement on. Neither attempt ran from an
  empty build in one ``make`` call.
- The revision's figures in this record come from its working build of 1.3.1 read while that build was running,
  not from the release database.
- The slack and legalization readings, the placement picture and the congestion run are scratch scripts on these
  databases and are not in the repository.
