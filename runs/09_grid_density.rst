Power grid over the register files, and placement density
=========================================================

Two changes to the stages before routing, made on the RTL-freeze netlist (the ``freeze`` variant's synthesis of
3aff112, without the register-file clock gates). The power grid was judged on the routed database of the ``freeze``
run with the new grid drawn over its placement, and the placement density at global placement in the variants
``griddev`` and ``griddev_2``, each carried on to detailed placement.

Static IR drop
--------------

The ``freeze`` sign-off missed the drop limit at the north-west bank::

    OPEN  ir           1 of 2 items passed, 540 s
            fail drop/VDD: 3.356 % (at most 3), 23.5 mV at g_bank[0].u_bank.u_macro (12.388, 101.712)

The nine register files carried 72.1 of the 91.7 mW, 8.0 mW each, and the core grid gave each of them one strap of
each net on M5 and one on M7. So a macro's M4 rails reached up to 5 um out to their only M5 tap, and that strap
carried the whole macro's current to M6. We ran ``analyze_power_grid`` ourselves with sign-off's resistances, feeds
and instance power, and it gave the same 3.36%. With one layer at a time made almost free of resistance, the drop
fell to 1.96% (M4 and V4), 1.80% (M5 and V5), 2.04% (M6 and V6) and 2.93% (M7 and V7). The drop was therefore in the
straps over the macro and not in the mesh above.

``flow/pdn.tcl`` now gives each register file a grid of its own over its outline: M5 straps every 2.16 um, M6 every
5.4 um and M7 every 5.4 um, joined to the core's M8 mesh. The section "Power grid" of the floorplan derives the
budget for each layer. We drew candidate grids on the same placement and estimated VDD before gating:

=============================================== =========
Straps over each macro (pitch of each net, um)  VDD drop
=============================================== =========
core grid only (``freeze``)                     3.36%
M5 1.08, M6 2.7, M7 2.7, 2 um halo              1.08%
M5 1.08, M6 2.7, M7 2.7, no halo                1.08%
M5 2.16, M6 2.7, M7 2.7, no halo                1.08%
M5 1.08, M6 5.4, M7 5.4, no halo                1.11%
M5 2.16, M6 5.4, M7 5.4, no halo (kept)         1.20%
M5 1.08 and M6 2.7 only, 2 um halo              PSM-0069
=============================================== =========

We kept the sparsest grid, which meets the budget with room to spare and takes the fewest tracks. Without M7 straps
of its own, the macro grid's M6 was cut off from the core's M7 and the solver stopped on an open net. No halo keeps
the dense straps out of the pin channels.

``signoff run --only ir`` on that database (variant ``griddev_ir``)::

    FAIL  ir           2 of 3 items passed, 380 s
            fail pending/*: nothing fails under the pending row sawfly_met:ir: remove the row
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 17 pin shapes on M9

Its logs give 1.20% (8.37 mV) on VDD at ``u_queue.u_macro`` and 1.32% (9.27 mV) on VSS at ``clkbuf_macro_8``, in the
west channel beside bank 7, at the same 91.7 mW. Only the pending row failed. With the register-file clocks gated
(3.1 mW a bank and 4.2 mW for the queue, estimated from the Liberty clock energy and the enables' duty), our estimate
gives 1.35% with the old grid and 1.07% with the new one.

On a database that is placed but not routed (``griddev`` after global placement), the check cannot run::

    OPEN  ir           0 of 1 items passed, 144 s
            error run: extraction found no routed net; see .../signoff_placed/parasitics/SS.log

Placement density
-----------------

The target density was a fixed 0.65. ``flow/global_place.tcl`` now measures the movable cells' share of the free core
(47%) and adds 0.18 for the pin-density inflation, the later repair and tree, and room for the cells to gather along
the data flow. That gives 0.65 with this netlist. We also placed with only 0.12 added (0.59), which filled much of the
empty north-east and south-east corners.

Global routing on the global placement (``global_route -allow_congestion``, one thread), with the new grid::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5              661005         19348            2.93%             0 /  0 /  0
    M7              490892          1605            0.33%             0 /  0 /  0
    Total          3800853        411560           10.83%             2 /  1 /  5

Against the old grid, the new one takes 1.0% of the M5 resource and 1.8% of M7, where the signals use 3% and 0.4%.

Results
-------

The old-grid column is the ``freeze`` variant's ``global_place.odb`` and ``detail_place.odb``, which were rebuilt with
the present stage scripts after that run. Setup is func at SS with ideal clocks. Density bins are 2.7 um square,
2,752 of them.

============================================ ================ ================= =================
Figure                                       Old grid, 0.65   New grid, 0.65    New grid, 0.59
============================================ ================ ================= =================
IR drop VDD, sign-off, 91.7 mW               3.36% (23.5 mV)  1.20% (8.4 mV)    -
IR drop VSS, sign-off, 91.7 mW               2.94% (20.6 mV)  1.32% (9.3 mV)    -
IR drop VDD, estimate with gated clocks      1.35%            1.07%             -
Worst setup, placement estimate (ps)         +69.9            +67.7             +64.6
Worst setup, global-route estimate (ps)      +20.7            +23.0             +21.9
Wire length after global placement (um)      197,663          197,323           209,873
Global-route wire length (um)                316,416          316,106           332,779
Global-route overflow                        11               5                 20
Placer's first routability overflow (tiles)  22.4 (445)       25.5 (513)        28.5 (478)
Bins over 80% full                           59               58                39
Bins under 20% full                          817              819               642
Wire length after detailed placement (um)    215,222          217,559           228,457
Largest legalization move (um)               8.9              8.8               7.2
============================================ ================ ================= =================

The lower target spread the cells as intended, but cost 6% of wire and gave neither slack nor overflow in return.
The densest bins lie between the CORDIC columns, whose fixed registers fill more than half of each row there, and the
lower target thinned them by a third. The delivered setting is the middle column.

On both detailed placements the column check found every register on its site (0.000 um), and the constraints
check passed in func and shift. The floorplan check passed but for its macro clock rule, which needs the gated
register files that this netlist lacks.

Not checked
-----------

* No database was routed with the new grid from the start. The IR figures come from the ``freeze`` routing with the
  grid drawn over it, whose signal wires on M5 to M7 may cross the new straps. DRC, LVS and the routing check were not
  run on it.
* The new vias over the macros (V4 and V5 at the denser M5 pitch, V6 and V7 of the macro's M7) have not been through
  DRC. They have the shapes and cut pitches of the core grid's vias, which passed in the ``freeze`` run.
* The gated netlist (f9482e4) was not placed here, and its power is an estimate, not sign-off's workload figure.
* Sign-off feeds the grid at the full M9 pins. The drop in M9 and the bumps at the chip level is not included.
* The VSS figure is set by the west channel beside bank 7, not by a macro. That spot was left as it is.
* Neither density was carried past detailed placement.
