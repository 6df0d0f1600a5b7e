Sawfly-MET floorplan
====================

Data flows west to east across the block. The four links enter at the west edge, where ingest writes the eight
region banks. The banks stand in two rows along the north and south edges of the western third, with the neighbour
gather and the broadcast head between them. The eight alpha lanes fill the middle of the die, each one a column of
registers fed by the broadcast bus, which runs east-west. East of the lanes are the queue macro, the collector,
region statistics and weighting, then the thirteen CORDIC stage columns, ``met_sum`` and the MET pins at the east
edge. The ring node sits near the ring pins on the north edge.

The outline was derived from the netlist of RTL freeze and is fixed since. Other figures are those of the run named
beside them.

Outline
-------

The core is sized for 54% utilization of cells and macros, with every flop counted at the area of the scan flop that
replaces it (``SDFHx1``, 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``), because the scan swap comes after the
outline is drawn. The reset synchronizer flops (four, or fourteen with ``EDGE_RESETS``) have no scan twin and keep
their own area.

* Cells and macros with scan flops: 10,462 um2, of which the nine macros are 2,107 um2 (8.36 x 28 um each) and the
  8,441 swapped flops 3,077 um2.
* Core area for 54%: 10,462 / 0.54 = 19,373 um2.
* Height for a 1.5:1 rectangle: sqrt(19,373 / 1.5) = 113.65 um, rounded to 421 rows of 0.27 um = 113.67 um.
* Width: 1.5 x 113.67 = 170.51 um, rounded to a multiple of 0.432 um (sites and the M1, M3 and M5 tracks) =
  170.640 um.
* The core is 170.640 x 113.670 um (19,397 um2, aspect 1.501) and starts at 53.9% utilization.
* The die adds a margin of 2.16 um (8 rows) on every side for the pins, so it is 174.960 x 117.990 um.

After the swap, taps, tie cells, port buffers and placement repair, cells, taps and macros fill 53.8% of the core.
Global placement removes about as much buffering as the later steps add.

``flow/floorplan.tcl`` now draws this core whatever the netlist, and stops if a netlist would start above 55%. The
netlist of the register-file clock gates, synthesized without the blanket keep on register nets, has 58,897 cells
and 10,273.5 um2 with scan flops, so it starts at 53.0% of the same core.

Keep-out
--------

The 12 x 12 um keep-out for the die's thermal sensor and process monitor is centred a third of the die width from
the west edge at mid-height, at (58.320, 58.995) um, so it spans x 52.320 to 64.320 um and y 52.995 to 64.995 um. It
is a hard placement blockage and a routing obstruction on M1 to M9, and the power grid is drawn around it. The 45
rows that cross it are split at its edges, so that tapcell closes each half with an end cap.

The bank rows end at x 49.724 um, 2.60 um west of the keep-out, and lie 22.8 um above and below it (north row from
y 87.792 um, south row up to y 30.168 um). The keep-out therefore sits in the open middle of the western third, just
east of the banks, where the gather and the broadcast head would otherwise go. The head column stands 3 um west of
it, and the first lane column starts 3 um east of it. The lane columns and the bus rows pass it above and below,
because every column skips its rows.

Macros
------

Macros are placed by query: the eight instances under ``g_bank[r]`` and the one under ``u_queue``. Their origins lie
on the 0.054 um site grid in x and on the 0.048 um M4 track grid in y, so that every pin of the macro (all on M4, on
one vertical edge) lands on a track. Only R0, MY, MX and R180 are used, which keep the pins on a vertical edge.

====== ====== ================= ================ ======================================
Macro  Orient x (um)            y (um)           Pins face
====== ====== ================= ================ ======================================
bank 0 R0     8.208 - 16.568    87.792 - 115.792 west channel, 6.05 um to the core edge
bank 1 MY     16.578 - 24.938   87.792 - 115.792 shared channel, 8.06 um
bank 2 R0     32.994 - 41.354   87.792 - 115.792 shared channel, 8.06 um
bank 3 MY     41.364 - 49.724   87.792 - 115.792 open area west of the keep-out
bank 7 MX     8.208 - 16.568    2.168 - 30.168   west channel, 6.05 um
bank 6 R180   16.578 - 24.938   2.168 - 30.168   shared channel, 8.06 um
bank 5 MX     32.994 - 41.354   2.168 - 30.168   shared channel, 8.06 um
bank 4 R180   41.364 - 49.724   2.168 - 30.168   open area west of the keep-out
queue  R0     112.320 - 120.680 45.024 - 73.024  west, towards the lanes and collector
====== ====== ================= ================ ======================================

Banks 0 to 3 run west to east along the north edge and banks 7 to 4 along the south edge, so the three banks that
the gather reads for one region (r-1, r and r+1) are always neighbours, the 7 to 0 wrap included. Link k writes
banks 2k and 2k+1, so links 0 and 1 serve the north row and links 2 and 3 the south row, matching the pin order.

Each row is two back-to-back pairs. A macro is 155 sites wide (8.37 um), so the backs of a pair are 0.01 um apart.
The west channel (112 sites, 6.05 um) serves the pins of one macro. The channel between the pairs (149 sites,
8.06 um) serves the pins of two macros, about 260 signal and clock pins and 144 tie cells, and has about 500
vertical tracks on M3, M5 and M7 for them. Rows are cut 0.5 um clear of every macro. The north row is rounded down
to the track grid and ends 0.038 um below the core edge.

The queue sits east of the eight lane columns (48 um east of the keep-out) at mid-height, with its pins facing west
to the collector that writes it and to the weighting that reads it.

Column placement
----------------

The lane probe and accumulator registers, the broadcast head and distribution registers and the CORDIC stage
registers are placed by ``flow/place_columns.tcl`` before global placement, then fixed. A column is one register
wide and its registers stand on consecutive rows, bit 0 to the south. Every column uses the same row slots, so slot
k is on the same row in every column:

* Slots 0 to 67 carry the 68-bit lane bus and end on row 187 (y 52.65 um), the last row below the keep-out.
* The 45 rows that the keep-out crosses are skipped by every column.
* Slots from 68 start on row 233 (y 65.07 um), the first row above it.

========================== =========================================== =====================================
Column                     Registers and slots                         x (um)
========================== =========================================== =====================================
broadcast head             ``head_q`` bit k in slot k (0 to 113)       49.302, 3 um west of the keep-out
distribution, lanes 0 to 3 ``dist_q`` bit k in slot k (0 to 67)        75.654, between lanes 1 and 2
distribution, lanes 4 to 7 ``dist_q`` bit k in slot k - 68 (68 to 135) 100.332, between lanes 5 and 6
lane n (0 to 7)            ``probe_eta_q`` bit k in slot 17 + k        67.338 + 6 n, the first 3 um east of
                           ``probe_phi_q`` bit k in slot 28 + k        the keep-out
                           ``acc_q`` bit k in slot 68 + k
CORDIC stage s (0 to 12)   ``x_q`` bit k in slot 2 k                   166.806 - 2.4 (12 - s), the last 6 um
                           ``y_q`` bit k in slot 2 k + 1               from the east edge of the core
                           ``z_q`` bit k in slot 46 + k
========================== =========================================== =====================================

The probe eta and phi registers stand on the rows of the neighbour eta (bus bits 17 to 27) and phi (bits 28 to 38)
that they are subtracted from, so each bit of the difference is formed on its own bus row. CORDIC x and y alternate,
because each rotation adds a shifted y to x and a shifted x to y. A column that would overlap a tap cell moves east
or west by whole sites as one piece. With this netlist two columns moved, the first distribution copy (0.67 um west)
and CORDIC stage 3 (0.38 um west).

``flow/place_columns.tcl`` writes every register's site to ``columns.tsv`` in the build folder, and
``flow/check_columns.tcl`` measures each register against it after detailed placement. The check fails when a
register is missing or lies more than 1 um from its site, and is run again after every later step that can move
cells.

Placement density
-----------------

Global placement spreads the movable cells up to a target density, the largest share of any bin that they may fill.
``flow/global_place.tcl`` measures the cells' share of the free core on the database and adds to it what the later
steps need, so that the target follows the netlist:

* The movable cells take 7,800 um2 of the 16,474 um2 that the macros, taps, column registers and the keep-out leave
  free, or 47%.
* The placer inflates cells by their pin density, here by 709 um2, or 4 points.
* Stitching, port buffers, repair, the clock tree and hold buffers add about 5 points of the free area after
  placement. Cells, taps and macros filled 53.9% of the core at the floorplan of the ``freeze`` run and 58.0% once
  routed.
* The remaining 9 points let cells gather along the data flow, around the column registers, the bus rows and the
  pins, rather than spread evenly.

The target is therefore the measured share plus 0.18, or 0.65 with this netlist. The north-east and south-east
corners then stay partly empty, since no logic connects there: the MET pins and the CORDIC columns sit at
mid-height. A target of 0.59, which keeps only 3 points for this, filled much of the corners but lengthened the wire
by 6% at global placement, and neither setup slack nor global-route overflow improved. The densest bins are between
the CORDIC columns, where the fixed stage registers (1.35 um wide every 2.4 um) take more than half of every row
from y 34 to 51 um.

Pin plan
--------

Pins are on M4 on the west and east edges and on M5 on the north and south edges, two tracks apart within a bus, in
bit order.

================================================ ===== ======================================================
Ports                                            Edge  Position (um along the edge)
================================================ ===== ======================================================
``link0_ready``, ``link0_valid``, ``link0_data`` west  top quarter, 90.5 to 116.0
``link1_*``                                      west  61.0 to 86.5
``link2_*``                                      west  31.5 to 57.0
``link3_*``                                      west  bottom quarter, 2.0 to 27.5
``met_valid``, ``met_data``                      east  mid-height, 51.0 to 67.0
``ring_in_*``, ``ring_out_*``, chain 8 scan      north 105.5 to 111.5 (0.62 of the width), over the ring node
``scan_in[k]``, ``scan_out[k]``, k = 0 to 7      north centre of the k-th eighth of the width, within 1 um
``scan_en``, ``test_mode``                       north middle, 86.5 to 88.5
``rst_core_n``, ``clk_core``                     south middle, 86.5 to 88.5
``clk_ring``, ``rst_ring_n``                     south under the ring pins, 107.5 to 109.5
================================================ ===== ======================================================

Power grid
----------

The supplies are VDD and VSS, one domain, fed from block pins on M9. M8 and M9 carry nothing but power, and signals
use M1 to M7. The core grid covers the whole core:

===== ========== ========== ========== ==================================================
Layer Direction  Width (um) Pitch (um) Notes
===== ========== ========== ========== ==================================================
M1    horizontal 0.018      0.54       rails along the rows
M2    horizontal 0.018      0.54       rails along the rows
M5    vertical   0.12       5.4        straps as the platform draws them
M6    horizontal 0.288      5.4        straps as the platform draws them
M7    vertical   0.544      10.8       mesh
M8    horizontal 1.6        10.8       mesh
M9    vertical   1.6        10.8       mesh and block pins
===== ========== ========== ========== ==================================================

Over every register file the core straps on M5, M6 and M7 give way to a denser grid of the macro's own. pdngen draws
it over the outline of each instance of the macro's master, wherever ``flow/macros.tcl`` has placed it, with no halo,
so the pin channels keep the core grid. Its M5 straps pick up the macro's M4 rails, and its M7 straps land on the
core's M8 mesh.

===== ========== ========== ========== ============================================
Layer Direction  Width (um) Pitch (um) Straps of each net over one macro
===== ========== ========== ========== ============================================
M5    vertical   0.12       2.16       4, crossing all 18 M4 rails of the net
M6    horizontal 0.288      5.4        6, each 6.8 um long
M7    vertical   0.544      5.4        2
===== ========== ========== ========== ============================================

Each pitch holds one VDD and one VSS strap. The M6 to M7 vias are drawn at a cut pitch of 0.078 um and the M8 to M9
vias at 0.114 um, because pdngen's own pitch breaks the cut spacing rules there. Every grid shape stops at the
keep-out.

Supply current
~~~~~~~~~~~~~~

Static IR drop is judged at the workload's power at the typical corner (0.7 V), with 2.5 mW added to every register
file, against 3% (21 mV) on each rail. We size the grid for 2.7% (18.9 mV), which leaves a margin for the placement
and the power of the final run. The register-file figures below rest on the macro's typical-only Liberty model and
are estimates.

* The Liberty model charges 1.345 pJ for each edge on each of the two clock pins, so a register file with both
  clocks running every cycle draws 5.38 mW. With 0.13 mW of leakage and the 2.5 mW of the limits, that is 8.0 mW, or
  11.4 mA on 234 um2.
* With each clock gated by its access enable, a bank is written in 16 and read in 64 of every 450 cycles, which
  leaves 0.48 mW of clock power and 3.1 mW (4.4 mA) in all. The queue is written and read 128 times each per event,
  4.2 mW (5.9 mA).
* The logic draws 19.6 mW on the remaining 17,100 um2. It is densest in the western third between the bank rows,
  where the gather and the broadcast head sit, at 1.75 uW/um2 (2.5 uA/um2). The lanes draw 1.2 uW/um2.
* A bank therefore draws 49 uA/um2 before gating and 19 uA/um2 after, 20 and 8 times the densest logic. In one
  10.8 um cell of the M7 to M9 mesh the logic draws 0.29 mA, while a bank, which spans about two such cells, draws
  5.7 mA in each.

The grid is sized for the current before gating, which is the worst case.

Drop budget
~~~~~~~~~~~

A bank's current leaves through its own M4 rails and then the straps above it, while the logic's leaves through the
M1 and M2 rails and the via stack up to M5. Sign-off feeds the grid at the M9 pins along their whole length, so M9
takes no drop in this budget. On the chip the drop in M9 and the bumps comes on top, and belongs to the level above.

We estimate each layer's drop with the sheet and cut resistances that sign-off uses (M1 1.268, M2 0.832, M4 0.487,
M5 0.463, M6 0.380, M7 and M8 0.401 ohm per square; 17.2 ohm a cut for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and
V7, 6.3 for V8). A strap that collects a current I evenly along a length L between two feeds drops I R / 8, where R
is the resistance of that length. A via array drops its current times the cut resistance over the number of cuts.

========================== ============ ====================================================== =============
Layers                     Allowed (mV) Straps and the current they carry                      Estimate (mV)
========================== ============ ====================================================== =============
M1, M2, V1 to V4 (logic)   1.5          rails tapped by M5 every 5.4 um, 1.35 uA/um on a rail  0.5
M4 rails and V4 (macro)    2.5          a tap every 2.16 um on each rail, 144 cuts             1.3
M5 and V5                  4.0          4 straps, 0.55 mA between two M6 straps, 72 cuts       3.3
M6 and V6                  3.0          6 straps, 1.5 mA between the two M7 straps             1.6
M7 and V7                  3.5          2 straps, 2.2 mA between two M8 straps                 2.3
M8 and V8                  2.0          at most 5.4 um from an M9 strap, 0.95 mA each way      1.4
M9                         0            fed along its length                                   0
Bank, in all               15.0                                                                9.9
========================== ============ ====================================================== =============

A bank's layers add up to 15.0 mV, which leaves 3.9 mV of the 18.9 mV for the placement and the error of the
estimate. The logic takes its 1.5 mV on M1 and M2, and its own current, a twentieth of a bank's for the same area,
adds about 1 mV on the straps above. With gating, a bank's 4.4 mA drops about 3.8 mV on its path.

With the core grid alone, a bank had one strap of each net on M5 and one on M7. Its M4 rails then reached 5 um out to
the single M5 tap, which drops 5 mV alone, and the lone M5 strap carried the whole 11.4 mA to M6.

We checked the estimate with OpenROAD's ``analyze_power_grid``, fed and loaded as sign-off does (the same sheet
resistances, the M9 pins as feeds and the instance power of the workload run). On the routed database of the
``freeze`` run it gives sign-off's own 3.36% on VDD. With this grid drawn on the same placement, sign-off's ``ir``
check gives 1.20% (8.4 mV) on VDD and 1.32% (9.3 mV) on VSS at the 91.7 mW of that run, before gating. The worst VDD
point is then the queue, with the banks 0.5 mV behind it, and the worst VSS point a clock buffer in the west channel
beside bank 7, whose rows end 0.5 um short of the macro and reach M5 only at the core's edge. These runs are recorded
in "Power grid over the register files, and placement density" among the run records.

Clock plan
----------

``clk_core`` enters at the middle of the south edge, and ``clk_ring`` enters the south edge below the ring node.
``flow/cts.tcl`` builds one tree for each clock, of ``BUFx12_ASAP7_75t_L`` alone. The clock wire is estimated on
M5 (19 ohm/um), where the trunks run, because the kit's default clock estimate (51 ohm/um) would size the tree for
wires that are not there.

The tree builder takes the 37 clock gates as sinks of a top tree and builds a subtree below each gate. It then adds
delay buffers above the free register tree until that tree's insertion delay matches the gated branches, level by
level (``-balance_levels``). In this build it added 21 of them.

Each register file's read and write clock comes from its own clock gate, and the macro pin is the gate's only load.
The builder balances these 18 gates with the other gated branches. Before the tree is built they are sized from
``ICGx1`` to ``ICGx5``, because the pin loads 25 fF and an ``ICGx1`` would give it about 180 ps of slew at the
typical corner (review row R15). The builder adds no dummy loads (``-dont_use_dummy_load``): on the freeze
placement its 646 dummy loads left the skew at the register and macro pins at 95.7 ps, against 93.0 ps without them.

After the tree the flow sets ``::clock_tree_built`` and reads the constraints again, so that the port budgets count
from the propagated mean arrival at the registers. Latencies at the register and macro clock pins after the tree, at
the slow corner with placement parasitics:

========== ======= =============== ================ =============== ==========
Clock      Sinks   Earliest (ps)   Mean (ps)        Latest (ps)     Skew (ps)
========== ======= =============== ================ =============== ==========
clk_core   8,150   273.9           309.9            360.8           86.8
clk_ring   304     176.5           178.3            179.4           2.9
========== ======= =============== ================ =============== ==========

These figures are from the freeze run, before the register-file gates. There the latest ``clk_core`` sinks were the
register files, about 50 ps after the mean, each pair of macro pins on one ``BUFx12``. The earliest sinks are the
lane registers behind their clock gates.

``clk_ring`` clocks only the ring node. The two clocks are asynchronous, and every path between their registers is
bounded to one core period by ``set_max_delay -ignore_clock_latency``.

Scan chains
-----------

Every ``DFFHQNx<n>`` is swapped for ``SDFHx<n>`` of the same threshold voltage by ``flow/scan.tcl``, which keeps the
register name and connects ``SE`` to ``scan_en``. The chains are stitched by ``flow/stitch.tcl`` after global
placement:

* Chains 0 to 7 take equal eighths of the ``clk_core`` flops, sorted west to east. Each runs down the west half of
  its strip and back up the east half in bands ten rows high, so it starts and ends at the north edge beside its
  pins.
* Chain 8 holds the ``clk_ring`` flops of the ring node.
* A synchronizer's first stage is always followed by its second stage, so no chain ends on a first stage.
* The ``reset_sync`` flops (``DFFASRHQNx1``) are in no chain: four in release 1.0, fourteen with ``EDGE_RESETS``.

With this netlist chains 0 to 7 hold 1,017 or 1,018 flops each, and chain 8 holds 302. ``SDFH`` has only an inverted output,
so the data inverts at every flop. ``scan_chains.txt`` in the build folder lists every chain in order for the shift
simulation and the pattern generator.

Flow stages and checks
----------------------

Each stage reads the database of the one before and writes its own under ``build/flow/<variant>/``, so a stage can
be run again alone with ``make flow-stage-NAME``:

=============== =============================================================================
Stage           Work
=============== =============================================================================
floorplan       outline from the netlist, rows, tracks, keep-out, row splits, tie cells
macros          banks and queue by query
pins            pins by side
taps            taps and end caps, rows cut around macros
pdn             power grid
scan            scan swap
place_columns   column registers placed and fixed
global_place    timing- and routability-driven global placement
stitch          nine scan chains by clock domain and location
resize          port buffers, electrical repair, setup repair
detail_place    legalization, improvement and mirroring
cts             register-file gates sized, clock trees, legalization
repair_func     func at SS and FF: electrical repair, setup, hold, with the margins below
repair_shift    shift: ``scan_en`` tree, setup, hold, legalization
global_route    global route on M2 to M7, antenna check
route_repair    setup and hold repair on the global routes, incremental route
detail_route    detailed route on M2 to M7
eco             FF hold, slew and capacitance per mode; every net routed again on its guides
final           fill in every row, final database, DEF and netlist
=============== =============================================================================

Repair margins
--------------

The repair stages time both corners in one session on estimated parasitics, while sign-off times one corner a
session on extracted ones. We measured the gap endpoint by endpoint on the routed database of the freeze run (run
record "Timing correlation with sign-off"), and the repair aims at the margins below.

* Hold at FF: endpoints that the placement estimate puts 10 to 25 ps from a miss read up to 14.1 ps worse once
  extracted. With both corners in one session, FF hold reads up to 3.3 ps better than with FF alone, because the
  FF view of the RVT XOR, XNOR and HA cells has arcs that the SS view lacks.
* Setup at SS: extraction read 7.8 ps worse than the estimate at the median and 15.1 ps at the upper quartile. The
  tail beyond, up to 95 ps, came from one net of 102 loads.
* Slew: on ordinary nets the routed slew was at most 1.55 times the estimate. A net of 48 loads or more has hundreds
  of vias at 17.2 ohm each, which the estimate leaves out, and there it reached 2.9 times. FF pin capacitances are
  about 15% above SS.

================== ====== =================================================================
Setting            Value  Derivation
================== ====== =================================================================
Hold margin        20 ps  14.1 ps spread plus 3.3 ps for both corners (15 ps on global routes)
Setup margin       15 ps  upper quartile of the setup spread
Slew margin        35%    Liberty's 320 ps divided by 1.55
Capacitance margin 20%    FF loads 15% above SS, which the resize stage alone loads
Fanout limit       40     every net routed above 200 ps of slew had 48 loads or more
================== ====== =================================================================

The ECO stage on the routed database reads the extraction that sign-off reads, equal to sign-off at every endpoint
(run record "Timing correlation with sign-off"), so it needs no allowance for a spread. Its hold margin of 10 ps at
FF in each mode is what the block hands off: timing of the block flat inside a top, with the top's own clock tree and
parasitics, can read a path inside the block a few ps worse than the block alone. Its slew and capacitance margins
are 10% of the Liberty limits.

The fanout limit is set in the repair sessions only, not in the SDC, and the shift repair leaves it out. The repair
on the global routes keeps a hold margin of 15 ps, because at 20 ps this OpenROAD's hold repair there inserted
nothing. Figures at the register-file pins rest on their typical-only timing model and are estimates.

Build and checks
----------------

``make flow-route`` runs every stage and streams ``final.gds`` from the final DEF with KLayout, the platform's layer
map and the kit's cell GDS, keeping the cells as instances. The register files have no layout in the kit, so their
cells stay empty. ``make flow-timing-repair``, ``flow-timing-route`` and ``flow-timing-final`` time both modes at SS
and FF, one corner a session as sign-off does, on placement, global-route and extracted parasitics. ``make
flow-picture`` renders ``doc/layout.png`` from the final DEF.

``scripts/check_floorplan.py`` holds the placed database and the flow settings to the targets above: the outline
and utilization, the keep-out (blockage, obstructions, no cell, row or supply shape in it), pin sides, macro
orientation, grid, channels and overlap, supply connections, the routing layers and the chains (each flop once, one
clock per chain, ``SE`` on ``scan_en``, no chain ending on a first stage). ``flow/check_constraints.tcl`` reads each
mode's constraints on the placed database and fails on a name that matches nothing, an unconstrained endpoint or a
supply net that ``check_power_grid`` rejects. ``tests/cases/floorplan_faults.tcl`` plants one fault of each kind in
the placed database, including a column register moved 2 um, and ``tests/cases/constraints_faults.sdc`` is a set of
constraints with a missing name and unconstrained outputs. ``make flow-check-test`` requires each check to fail on
them with the expected message.

``make ci-flow`` runs synthesis, every stage through detailed placement, these checks and their fault tests, and
``signoff run --early`` on the placed database. It took 18 minutes on 8 threads, of which synthesis took 4 and
global placement 9.

``make signoff`` rebuilds everything from synthesis to GDS and then runs ``signoff run`` on the whole design, the
column check on the detailed placement, on the repaired database and on the final one, the floorplan check on the
final database (fill cells aside), the timing of both modes at both corners, the layout picture and the scan flush,
four-state and SLVT share checks on the final database. It runs every part even when an earlier one fails, so that
one pass lists every miss. It takes about three hours on 8 threads and runs outside CI.
