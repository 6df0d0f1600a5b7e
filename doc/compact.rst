Sawfly-MET compact derivative floorplan
=======================================

The compact derivative ``sawfly_met_compact`` is the 1.0 GHz part of release 1.3.1 in a die of at most
17,547 um2, 85% of release 1.0's. Its RTL (``LP_GATES``), constraints, modes, port budgets and cycle goals are those
of the power revision, and so is its flow from the clock tree on. The data still flows west to east. The links enter
at the west edge, where ingest writes the eight region banks in two rows along the north and south edges of the
western third. The eight lane columns fill the middle, and the queue, collector, region statistics, weighting, the
thirteen CORDIC columns and ``met_sum`` follow towards the MET pins on the east edge.

The derivative has its own abstract. Every pin keeps its edge and its bit order, and each pin group keeps its place
as a fraction of its edge, so the integrator's wiring keeps its topology. The figures below are those of the
derivative's floorplan stages on 1.3's netlist (57,875 cells). The area budget behind them is the run record
"Compact derivative area budget".

Outline
-------

The die area is the outline's own goal, so we take the largest core that the goal allows, with release 1.0's pin
margin of 2.16 um (8 rows) on every side:

* A core of aspect 1.5 on whole rows of 0.27 um and on the 0.432 um grid of sites and the M1, M3 and M5 tracks
  with a die within 17,547 um2 has at most 387 rows, or 104.490 um.
* Its width is 1.5 x 104.490 = 156.735 um, rounded to 363 steps of 0.432 um = 156.816 um (aspect 1.501).
* The die is then 161.136 x 108.810 um, or 17,533.2 um2. One row more (388 rows and 157.248 um) gives
  17,623 um2.
* The core is 16,385.7 um2, 2,904 sites wide.

With every flop at the area of its scan flop (``SDFHx1``, 0.3645 um2), 1.3's netlist has 10,180.9 um2 of cells and
macros, so it starts at 62.1% of the core. ``flow/compact/floorplan.tcl`` draws this core whatever the netlist, and
stops if the netlist would start above 63% or if the die would exceed 17,547 um2.

The derivative's start near 62% is by intent. Release 1.0's outline rule of 54% stays with release 1.0 and with
every variant in its outline, and ``scripts/check_floorplan.py`` holds each to its own figures:

======================================== ================== ========================
Figure                                   Release 1.0        Compact derivative
======================================== ================== ========================
Core (um)                                170.640 x 113.670  156.816 x 104.490
Die (um)                                 174.960 x 117.990  161.136 x 108.810
Die area (um2)                           20,643.5           17,533.2, at most 17,547
Starting utilization (floorplan setting) 54%                62%
Cap before the clock tree                60%                63%
Cap from the clock tree on               60%                71%
======================================== ================== ========================

The caps come from the budget. At global placement 1.3's netlist fills 61.8% of the compact core with taps and
scan flops, and the floorplan stage already stops a netlist that starts above 63%. From detailed placement to the
shift repair 1.3 grows by 1,043 um2, mostly hold buffers, which is 6.4 points of the compact core, and the repair on
global routes and the ECO add about half a point more. The routed database is therefore expected near 69%, and the
cap from the clock tree on leaves 2 points above that, as release 1.0's cap leaves about 2 points above its routed
58.0%. The check applies it to any database with a clock buffer.

Keep-out
--------

The keep-out is centred a third of the die width from the west edge at mid-height, at (53.712, 54.405) um, so it
spans x 47.712 to 59.712 um and y 48.405 to 60.405 um. It crosses rows 171 to 215 (45 rows), which are split at its
edges as in release 1.0. It is a hard placement blockage and a routing obstruction on M1 to M9, and the power grid
stops at it.

The keep-out now overlaps the bank rows in x by 2.0 um (they end at x 49.724 um), and lies 18.2 um above the south
row and 18.2 um below the north row. The neighbour gather sits west of it between the bank rows, as before.

Macros
------

The banks keep release 1.0's places relative to the west, north and south core edges, found by query and placed by
``flow/compact/macros.tcl`` on the 0.054 um site grid in x and the 0.048 um M4 track grid in y. The west channel,
the channel between the pairs and the orientations are those of release 1.0, so the pin channels keep their width.

====== ====== ================= ================ ======================================
Macro  Orient x (um)            y (um)           Pins face
====== ====== ================= ================ ======================================
bank 0 R0     8.208 - 16.568    78.624 - 106.624 west channel, 6.05 um to the core edge
bank 1 MY     16.578 - 24.938   78.624 - 106.624 shared channel, 8.06 um
bank 2 R0     32.994 - 41.354   78.624 - 106.624 shared channel, 8.06 um
bank 3 MY     41.364 - 49.724   78.624 - 106.624 open area north of the keep-out
bank 7 MX     8.208 - 16.568    2.168 - 30.168   west channel, 6.05 um
bank 6 R180   16.578 - 24.938   2.168 - 30.168   shared channel, 8.06 um
bank 5 MX     32.994 - 41.354   2.168 - 30.168   shared channel, 8.06 um
bank 4 R180   41.364 - 49.724   2.168 - 30.168   open area south of the keep-out
queue  R0     107.730 - 116.090 40.416 - 68.416  west, towards the lanes and collector
====== ====== ================= ================ ======================================

The queue stands eight lane pitches (48 um) east of the keep-out at mid-height, 3 um east of lane 7, with its pins
facing west to the collector that writes it and to the weighting that reads it. It is 4.6 um further west than in
release 1.0, because the keep-out is. The logic east of it has 42.9 um to the east core edge and takes the
north-east and south-east corners, which release 1.0 left partly empty.

Column placement
----------------

``flow/compact/place_columns.tcl`` places the column registers as release 1.0 does: bit 0 to the south, slot k on
the same row in every column, the keep-out's 45 rows skipped by every column.

* Slots 0 to 67 carry the 68-bit lane bus on rows 103 to 170 (y 29.97 to 48.33 um), the last row below the
  keep-out.
* Slots from 68 start on row 216 (y 60.48 um), the first row above it. The highest slot in use is 111, on row 259.

Rows 103 to 105 reach below the 0.5 um row cut over the south bank row, which ends at y 30.668 um. Release 1.0's
place for the broadcast head, 3 um west of the keep-out, is then over bank 4 for bits 0 to 2. Bank rows placed again
would move eight macros and both pin channels for the sake of one column, so the head stands east of the bank rows
instead, 1 um east of their row cut and inside the keep-out's x range, and passes the keep-out above and below as
the lanes do. It stands 12.0 um west of the first lane, against 18.0 um in release 1.0.

The script counts every macro with its 0.5 um halo, every fixed cell and every site off a row as blocked, and moves
a blocked column east or west by whole sites as one piece.

========================== =========================================== =====================================
Column                     Registers and slots                         x (um)
========================== =========================================== =====================================
broadcast head             ``head_q`` bit k in slot k                  50.706, 1 um east of the bank rows'
                                                                       cut, less 0.54 um clear of an end cap
distribution, lanes 0 to 3 ``dist_q`` bit k in slot k (0 to 67)        71.712, between lanes 1 and 2
distribution, lanes 4 to 7 ``dist_q`` bit k in slot k - 68 (68 to 135) 95.742, between lanes 5 and 6
lane n (0 to 7)            ``probe_eta_q`` bit k in slot 17 + k        62.694 + 6 n, the first 3 um east of
                           ``probe_phi_q`` bit k in slot 28 + k        the keep-out
                           ``acc_q`` bit k in slot 68 + k
CORDIC stage s (0 to 12)   ``x_q`` bit k in slot 2 k                   152.982 - 2.4 (12 - s), the last 6 um
                           ``y_q`` bit k in slot 2 k + 1               from the east edge of the core
                           ``z_q`` bit k in slot 46 + k
========================== =========================================== =====================================

Five columns moved clear of taps or end caps: the head (0.54 um west), CORDIC stages 0 (0.43 um west), 1 (0.43 um
east), 7 (0.70 um east) and 11 (0.05 um west).

``flow/compact/check_columns.tcl`` measures every column register against its site, as release 1.0's column check
does, and also fails a register that is not wholly on a row or that overlaps a macro or its row cut.

Placement density
-----------------

``flow/compact/global_place.tcl`` derives the target from the database as release 1.0's script does, with its
allowance for later cells scaled to the compact core:

* The movable cells take 7,529 um2 of the 13,479 um2 that the macros, taps, column registers and the keep-out leave
  free, or 55.9%.
* Release 1.0 allowed 9 points of its free area for the placer's pin-density adjustment and for the cells that
  stitching, repair and the clock tree add. That is 19% of its movable area, and these cells scale with the logic,
  so we add 19% of the movable area, or 10.6 points here.
* Release 1.0 also left 9 points in which cells may gather along the data flow. The compact core has no room for
  them: the hold buffers of the functional repair fill it in the western third, where the bank pins and link
  receivers need most of them.

The target is therefore 1.19 times the measured share, or 0.66 with this netlist, against 0.65 in release 1.0. The
first attempt kept 7 of the 9 points (0.73), and the shift repair's legalization then moved 2,984 cells of the
western third more than 2 um and cost the worst link receiver path 21 ps. The run record "Compact derivative at
placement and global route" has both attempts.

Pin plan
--------

Pins are on M4 on the west and east edges and on M5 on the north and south edges, two tracks apart within a group,
in bit order. ``flow/compact/pins.tcl`` gives each group release 1.0's region as a fraction of the edge, so the
regions scale by 0.9222 on the west and east edges and by 0.9210 on the north and south edges. Within its region a
group is placed by ``place_pins``, which leaves it up to 5.0 um from release 1.0's place scaled to the new edge
(``link1``, west) and within 2.4 um on the other edges.

================================================ ===== =============================== =====================
Ports                                            Edge  Region                          Placed (um)
================================================ ===== =============================== =====================
``link0_ready``, ``link0_valid``, ``link0_data`` west  top quarter, 1.845 um in from     88.00 to 94.24
                                                       each end
``link1_*``                                      west  second quarter                  60.83 to 67.07
``link2_*``                                      west  third quarter                   46.24 to 52.48
``link3_*``                                      west  bottom quarter                  19.07 to 25.31
``met_valid``, ``met_data``                      east  mid-height, 7.38 um each way    53.44 to 56.51
``ring_in_*``, ``ring_out_*``, chain 8 scan      north 0.62 of the width, 2.76 um      98.84 to 100.67
                                                       each way
``scan_in[k]``, ``scan_out[k]``, k = 0 to 7      north centre of the k-th eighth,      within 0.92 um
                                                       0.92 um each way
``scan_en``, ``test_mode``                       north middle, 0.92 um each way        80.41 to 80.51
``rst_core_n``, ``clk_core``                     south middle, 0.92 um each way        80.51 to 80.60
``clk_ring``, ``rst_ring_n``                     south under the ring pins             99.04 to 99.13
================================================ ===== =============================== =====================

The west edge carries the 264 link pins. Each link has 23.5 um of edge for its 66 pins, which take 6.34 um at two
M4 tracks (0.096 um), an average of 0.356 um a pin if they were spread.

Power grid
----------

The grid is release 1.0's, drawn by the same ``flow/pdn.tcl`` on the smaller core: rails on M1 and M2, straps on
M5 and M6, the M7 to M9 mesh at 10.8 um, the denser register-file grid over every macro, and block pins on the M9
straps. M8 and M9 carry nothing but power, and every grid shape stops at the keep-out. The compact core holds 14
VDD and 15 VSS straps on M9. The keep-out splits one VDD and two VSS straps, so the abstract has 15 VDD and 17 VSS
supply pin shapes. IR drop has to be read again on this grid by sign-off, since the logic stands closer together.

Flow and checks
---------------

The derivative is the flow variant ``compact`` (``flow/compact.mk``). It takes its own floorplan, macro, pin,
column and global placement scripts from ``flow/compact/``, and release 1.3.1's detailed placement (port buffers
held), clock tree, functional repair and repair on global routes from ``flow/lp/``, with ``ECO_CLOCK_SLEW`` of
55 ps and port buffers held within 15 um. Taps, the power grid, scan, stitching, resizing, the shift repair and the
routing stages are the common scripts. The build folder is ``build/flow/compact``.

================================ ==================================================================================
Target                           Work
================================ ==================================================================================
``make compact TARGET=name``     any flow target for the derivative, for example ``flow-timing-repair``
``make flow-compact``            every stage to ``final.gds``
``make compact-check``           constraints in both modes, the floorplan check with the derivative's figures and
                                 both column checks on the stitched placement
``make compact-check-test``      the floorplan and column checks on a database with planted faults
``make compact-early``           ``signoff run --early`` on the stitched placement
``make compact-columns``         the derivative's column check after each stage that legalizes
``make signoff-compact``         ``make signoff`` with the derivative's settings, then its column checks
================================ ==================================================================================

``scripts/check_floorplan.py`` takes the derivative's figures when it is given ``--variant compact`` or runs with
``FLOW_VARIANT=compact``, as every make target of the variant does. It then reads the variant's own stage scripts
for the settings, and also holds the die to 17,547 um2. ``tests/cases/compact_floorplan_faults.tcl`` plants four
faults in the stitched placement (release 1.0's die, the keep-out moved 5 um east, ``link0_ready`` on the south
edge and the broadcast head 3 um west of the keep-out with its sites), and ``make compact-check-test`` also gives
the floorplan check a flow whose floorplan sets release 1.0's 54%. Each check must fail with the expected message.
