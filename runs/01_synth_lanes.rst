First synthesis and the lane count
==================================

The first synthesis of the complete RTL ran through ``make flow-synth`` (ORFS synthesis with ``flow/synth.tcl``,
CORNER WC, LVT first, ``DFFHQx4`` barred) at the RTL default of 16 lanes, and again with ``LANES=8`` on make's
command line (flow variant ``lanes8``). From ``synth_counts.txt``::

    LANES 16   cells 86971   cells_SL 11352 13.1%   flops 11006   clock_gates 69   macros 9
    LANES 8    cells 62799   cells_SL  8852 14.1%   flops  8276   clock_gates 37   macros 9

At 8 lanes the netlist is 9,739 um2 with the macros. 16 lanes came out 78% over the planned 49,000 cells and 8 lanes
28% over, so ``LANES`` = 8 became the RTL default. Both counts are under the ceiling of 98,000 cells in the limits file.

Nothing was placed in this run, so there are no timing, overflow or DRC figures.
