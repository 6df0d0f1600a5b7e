Sawfly-MET integration notes
============================

Sawfly-MET is delivered as one flat hard block, ``sawfly_met``, for the top of the trigger ASIC. These notes list what
the chip integrator receives and what the top level must provide. Port behaviour is in doc/interface.rst, the
floorplan in doc/floorplan.rst.

Views
-----

``make signoff`` rebuilds every view from a clean checkout. None of them is committed.

=================== ===================================== ==============================================================
View                Where ``make`` writes it              Notes
=================== ===================================== ==============================================================
GDS                 build/flow/base/final.gds             the register-file macros have no layout and stay empty cells
DEF and database    build/flow/base/final.def, final.odb  routed, filled
Netlist             written by sign-off from final.odb    scan flops stitched into nine chains
Parasitics          written by sign-off (SPEF per corner)
SDC                 constraints/func.sdc, shift.sdc       ps and fF, port budgets against the mean clock arrival
=================== ===================================== ==============================================================

The LEF abstract and the SS and FF Liberty timing models are not built yet. They will be written from the signed-off
database, one corner per OpenROAD session, from an SDC without ``set_driving_cell``, so that the fast view does not
take the slow clock-to-output and the drive of the clock port is not counted into every arc.

What the top must provide
-------------------------

* ``clk_core`` at 1.0 GHz and ``clk_ring`` at 100 MHz, asynchronous to each other, both on the south edge. In scan
  shift both run at 100 MHz.
* ``rst_core_n`` and ``rst_ring_n``, asynchronous and active low, one per clock domain. Each may be asserted alone.
  No ring packet may start within three ``clk_ring`` cycles after ``rst_ring_n`` rises.
* Link inputs from the regional layer on the west edge, arriving within 450 ps of the mean clock arrival, and the
  ready outputs taken within 450 ps. The four first words of an event must carry the same event number in bits 49:42.
* The MET bus on the east edge is registered and leaves within 550 ps of the mean clock arrival, with 10 fF allowed
  for the route across the die.
* The configuration ring on the north edge, 4 ns each way at 100 MHz, and the node number ``RING_NODE`` (7'h01
  unless the top sets the parameter before synthesis).
* ``test_mode`` held at 0 in functional operation. ``scan_en`` at 0 in functional operation.
* Power on the M9 block pins (VDD and VSS). Each register file is taken at 2.5 mW for power and IR drop. The
  static drop limit of 3% per rail is for the block alone, so a top that adds its own drop must share the budget.

Keep-out
--------

The 12 x 12 um area centred at (58.32, 59.00) um from the die origin is empty on every layer, the power grid
included. It is reserved for the die's thermal sensor and process monitor, which the top places there.

Limits of this hand-off
-----------------------

The block is not signed off. Every open check, with its figure, is in signoff/pending, and the README lists what is
closed. The register files have a typical timing view only, so their timing is derated by 10% and every figure that
rests on it is an estimate.
