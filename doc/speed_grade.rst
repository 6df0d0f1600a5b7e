Sawfly-MET 1.1 GHz grade
========================

The 1.1 GHz grade (``sawfly_met_1100``) is release 1.0's block with ``clk_core`` at 909 ps in func. It drops into
the same slot of the chip floorplan: outline, keep-out, macro places, pins and power grid are 1.0's, and the port
budgets are unchanged in time (links 450 ps, MET 550 ps, ring 4 ns). Each ASIC still sees one event every 450 ns,
so the block's cycle counts stay as they are and it gains 45 cycles of margin per event at the system level. The
crossing and reset bound is one core period, 909 ps.

What differs from 1.0
---------------------

=================================== ==============================================================================
Item                                1.1 GHz grade
=================================== ==============================================================================
Design file                         ``design_1100.json``: define ``SAWFLY_EDGE_RESETS``, ``clk_core`` 0.909 ns
Constraints                         ``constraints/1100/``, written from 1.0's by ``make constraints-1100``
RTL                                 ``EDGE_RESETS`` = 1: ready and valid outputs gated by their own synchronizers
Flow variant and build              ``1100``, ``build/flow/1100``; scripts in ``flow/1100/`` replace 1.0's stages
Sign-off                            ``signoff/sawfly_met_1100.toml`` with the locked ``sawfly_met_1100.limits.toml``
=================================== ==============================================================================

The grade replaces three stage scripts and keeps every other one:

- ``cts.tcl`` delays the large gated clock branches that the tree builder leaves early, and holds every clock
  driver in place after the tree.
- ``repair_func.tcl`` repairs setup to 20 ps and keeps that margin through the hold repair.
- ``route_repair.tcl`` keeps the 15 ps setup margin through its hold repair.

Where the picoseconds go
------------------------

We timed release 1.0's routed database with the grade's constraints (run record "Release 1.0 timed at 909 ps"). It
reads -56.3 ps, exactly 1.0's +34.7 ps less the 91 ps taken from the period, with 493 failing endpoints. The worst
path of every group spends its time alike:

================================== ================================================================
Term                               Picoseconds on a worst path
================================== ================================================================
Clock to output of the launch flop 70 to 90
Logic, 17 to 25 levels             720 to 800
Wire delay                         7 to 30
Setup of the capture flop          20 to 33
Uncertainty                        30
Skew, as timed with derates        28 to 63 against the path, after 0 to 35 of reconvergence credit
================================== ================================================================

The logic and the flop timing fill the period on their own, so skew decides which paths fail. Two causes add up.
The lanes' main clock gates and the CORDIC stage gates reach their flops 9 to 53 ps before the free-running flops,
and the clock branches split at the port, so a path between branches gets no credit for the 5% derates on about
300 ps of latency. Threshold voltage still has room in the link receivers and from ``u_collect`` into ``u_stats``;
the lanes and the CORDIC already run mostly SLVT on their worst paths.

The ports miss only where the reset gates them. ``met_valid`` reads -12.4 ps and ``link3_ready`` +9.2 ps from
``u_core_reset.u_stage2``, which gates outputs on both edges of the die. Link inputs keep at least +26 ps and
``met_data`` +132 ps.

Plan
----

- Ports: ``EDGE_RESETS`` gives each link receiver and the MET sums a reset synchronizer of their own beside their
  pins. The outputs behave as with one synchronizer (specification, "Clocks, resets and crossings"), and the
  default keeps 1.0's netlist.
- Skew: the early gated branches get a delay buffer ahead of their gate, and the clock drivers stay where the tree
  put them, so that later legalization does not move arrivals after the repair has timed them.
- Repair: setup is repaired to a margin at placement and on global routes, and the hold repair may not spend it.
- An attempt is routed only with WNS at SS of at least +15 ps after the placement repairs and at least 0 after the
  repair on global routes, because extraction costs 8 to 15 ps against the placement estimate (floorplan,
  "Repair margins") and the ECO stage repairs only hold, slew and capacitance.

Run record "The 1.1 GHz grade at placement and global route" gives each attempt against these gates.

Result
------

Attempt a4 met both gates, routed with no marker, and needed no ECO repair. Sign-off gives +17.8 ps of setup at SS,
+10.7 ps of hold at FF and 48.4 ps of clock skew, and the ports keep at least +57.7 ps (run record "Sign-off of the
1.1 GHz grade").
