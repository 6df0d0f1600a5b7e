Sawfly-MET integration notes
============================

Sawfly-MET is delivered as one flat hard block, ``sawfly_met``, for the top of the trigger ASIC. It is 174.960 x
117.990 um in ASAP7, with its origin at the lower left corner, and runs its core at 1.0 GHz (SS, 0.63 V, 100 C).
These notes give the integrator what the views themselves do not say. How the ports behave is specified in
"Sawfly-MET interface", and the floorplan is described in "Sawfly-MET floorplan".

The block is signed off: ``make signoff`` from a clean checkout, resumed at commit 7961fe0, ended SIGNOFF PASS,
and the project's own checks passed on the same database. Every figure below names the run that produced it.

Views
-----

``make views`` writes every view from the routed database of a flow variant into ``build/views/<variant>/``. The LEF
abstract, the four timing models and the SDC are also kept in the repository under ``views/``, and sign-off fails
when they differ from the ones just built from the database that it judges.

================ ==================================== ==========================================================
View             Files                                Content
================ ==================================== ==========================================================
GDS              ``gds/sawfly_met.gds``               final layout with fill, as sign-off reads it (the register
                                                      files are empty cells, because the kit has no layout for
                                                      them)
LEF              ``lef/sawfly_met.lef``               outline, every pin as routed, obstructions
Netlist          ``netlist/sawfly_met.v``             final Verilog with the scan chains, without fill and taps
Netlist for LVS  ``netlist/sawfly_met_pg.v``          the same with ``VDD`` and ``VSS`` on every cell
SPEF             ``spef/sawfly_met_ss.spef``          parasitics extracted with the platform's rules
                 ``spef/sawfly_met_ff.spef``
Liberty, late    ``liberty/sawfly_met_ss.lib``        timing models in mode ``func``, one corner each, with the
                 ``liberty/sawfly_met_ff.lib``        latest clock-to-output of each output
Liberty, early   ``liberty/sawfly_met_ss_early.lib``  the same with the earliest clock-to-output, for hold
                 ``liberty/sawfly_met_ff_early.lib``
SDC              ``sdc/func.sdc``                     constraints of both modes in ps and fF, with the port
                 ``sdc/shift.sdc``                    budgets
                 ``sdc/common.sdc``
Placement script ``placement/``                       column placement script, what it reads, and the floorplan
================ ==================================== ==========================================================

ASAP7 ships one set of extraction rules, so the two SPEF files hold the same parasitics.

Timing at the top
-----------------

A top that times the block from its models reads, at each corner, the late model for the latest delays and the
early model for the earliest. In OpenSTA this is

.. code-block:: tcl

   read_liberty -corner ff -max sawfly_met_ff.lib
   read_liberty -corner ff -min sawfly_met_ff_early.lib

The clock must be propagated at the top, because with an ideal clock OpenSTA leaves out the block's clock
insertion arcs. The two models differ only in their clock-to-output arcs. Setup and hold arcs of the inputs and the clock insertion
arcs are the same in both. A top that reads the late model alone checks hold on the block's outputs too late by the
spread between the latest and the earliest path to each output (see "Clock-to-output spread" below).

The SDC in ``views/sdc/`` stands alone: ``func.sdc`` and ``shift.sdc`` each read ``common.sdc`` beside them and
nothing else. It is the integrator's copy of ``constraints/`` and differs from it in two places. The clocks are
always propagated, and each clock's port budgets count from the clock pin of one named register. ``constraints/``
count them instead from the register that sign-off's procedure ``at_mean_arrival`` picks as nearest the mean
arrival when the SDC is read, one corner at a time, so the pick can differ between SS and FF. ``flow/views_sdc.tcl``
reads ``constraints/func.sdc`` on the routed database once at SS and once at FF and lists every register's early and
late arrival, and ``scripts/write_view_sdc.py`` names the register whose arrivals lie nearest those of the two
picks. The SDC states that distance in a comment (1.21 ps for ``clk_core`` and 0.17 ps for ``clk_ring`` in run
record "Hand-off views for release 1.0"). Sign-off itself reads ``constraints/``.

Clock-to-output spread
^^^^^^^^^^^^^^^^^^^^^^

The spread is the latest minus the earliest arrival at an output after the launching clock edge, nominal, with the
output at its SDC load, the larger of the two edges. It was measured on the routed database of run record "Hand-off
views for release 1.0", whose late models and LEF equal the committed ones.

======================= ============= ============= ==========================================================
Output                  FF (ps)       SS (ps)       Paths
======================= ============= ============= ==========================================================
``link0_ready``         102.3         201.8         the output is its register ANDed with the synchronized
``link1_ready``         124.8         230.8         core reset; the latest path starts at the reset
``link2_ready``         138.0         242.6         synchronizer's second stage (``u_core_reset.u_stage2``),
``link3_ready``         133.9         238.5         the earliest at the output's own register
``met_valid``           40.6          83.8          as ``link*_ready``
``met_data[31:0]``      8.4 to 9.1    16.7 to 17.5  one register each; its clock arrives 5.7 ps apart early and
                                                    late (``met_data[1]`` at FF), and the data path adds the rest
``ring_out_valid``      64.4          123.5         as ``link*_ready``, with the ring reset
                                                    (``u_ring_reset.u_stage2``)
``ring_out_data[7:0]``  6.7 to 6.9    13.2 to 13.6  one register each
``scan_out[8:0]``       7.2 to 10.6   12.7 to 18.8  one register each
======================= ============= ============= ==========================================================

Every output spreads by more than the 3 ps tolerance of the Liberty check, so the early models are needed at both
corners. ``make views`` writes the figure of every output and edge to ``build/views/<variant>/check/ports_*.tsv``
(rows ``output`` and ``early``).

To time the block alone, as sign-off does, read ``netlist/sawfly_met.v``, the SPEF of the corner and
``sdc/func.sdc`` or ``sdc/shift.sdc``. ``make views`` does exactly that for both modes at both corners and compares
every port's worst setup and hold slack with those of ``constraints/`` on the routed database (see "Rebuilding the
views").

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, 0.096 um apart within a
group and in bit order. Positions are pin centres in um along the edge, from the lower left corner.

================================================ ===== ===== ==================== =====================================
Ports                                            Edge  Layer Position (um)        Notes
================================================ ===== ===== ==================== =====================================
``link0_ready``, ``link0_valid``, ``link0_data`` west  M4    y 97.020 to 103.260  ready first, then valid, data bit 0 up
``link1_*``                                      west  M4    y 61.020 to 67.260   same order
``link2_*``                                      west  M4    y 50.748 to 56.988   same order
``link3_*``                                      west  M4    y 21.180 to 27.420   same order
``met_valid``, ``met_data``                      east  M4    y 60.540 to 63.612   valid first, then data bit 0 up
``ring_in_*``, ``ring_out_*``                    north M5    x 105.756 to 107.388 in valid, in data, out valid, out data
``scan_in[8]``, ``scan_out[8]``                  north M5    x 107.484, 107.580   ring chain, beside the ring pins
``scan_in[k]``, ``scan_out[k]``, k = 0 to 7      north M5    see below            ``scan_out[k]`` 0.096 um east of
                                                                                  ``scan_in[k]``
``scan_en``, ``test_mode``                       north M5    x 87.420, 87.516
``rst_core_n``, ``clk_core``                     south M5    x 87.516, 87.612
``clk_ring``, ``rst_ring_n``                     south M5    x 107.484, 107.580
``VDD``, ``VSS``                                 area  M9    see Supplies
================================================ ===== ===== ==================== =====================================

``scan_in[0]`` to ``scan_in[7]`` stand at x = 11.772, 33.660, 55.548, 77.436, 97.500, 119.388, 141.276 and 163.164
um, each above the eighth of the width whose flops its chain holds. Bits 63:50 of every link word are not read, so
``link*_data[63:50]`` have pins but no load beyond the pin.

The links follow the valid/ready handshake of "Sawfly-MET interface", section "Links", and the four first words of
an event must carry the same event number in bits 49:42. The MET bus has no back-pressure, so the receiver must take
every word.

Clocks
------

Both clocks come from the top. They are asynchronous to each other, and the block generates no clock of its own.
Clock gates inside the block open while ``scan_en`` is high.

========== ============ =========== ================================================================================
Clock      Func         Shift       Reaches
========== ============ =========== ================================================================================
clk_core   1.0 GHz      100 MHz     every register except the ring node, and the nine register files
clk_ring   100 MHz      100 MHz     the ring node and the ring side of the two configuration and status handshakes
========== ============ =========== ================================================================================

The timing models give each clock's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
its pin, and the figures are in the section below. A top that balances its own registers against the block must use
the latency of the views from the routed database, not that of an earlier stage.

Port budgets
------------

Budgets count from the mean arrival of the clock at the block's own registers, as the SDC states them with
``at_mean_arrival``. An input budget is the latest arrival after that edge, and an output budget is the time that
the top needs after the block's output (the output delay). Minimum delays are 0 in every case.

=============================== ======== ================================= ======================================
Ports                           Clock    Func                              Shift (100 MHz)
=============================== ======== ================================= ======================================
``link*_valid``, ``link*_data`` clk_core input delay 450 ps                input delay 4 ns
``link*_ready``                 clk_core output delay 450 ps               output delay 4 ns
``met_valid``, ``met_data``     clk_core output delay 550 ps, 10 fF        output delay 4 ns
``ring_in_*``                   clk_ring input delay 4 ns                  input delay 4 ns
``ring_out_*``                  clk_ring output delay 4 ns                 output delay 4 ns
``scan_in``, ``scan_out``       both     not timed (``scan_in`` held at    4 ns in and out, chain 8 on
                                         0, ``scan_out`` a false path)     ``clk_ring``
``scan_en``                     both     held at 0                         input delay 4 ns against each clock
``test_mode``                            held at 0                         held at 0
``rst_core_n``, ``rst_ring_n``           asynchronous, bounded to 1 ns     asynchronous, bounded to 1 ns
=============================== ======== ================================= ======================================

Every input is taken to be driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded by 5 fF, except the MET bus
(10 fF). Setup uncertainty is 30 ps on ``clk_core`` and 300 ps on ``clk_ring``, hold uncertainty 8 ps on both, and
cell and net delays are derated by 5% early and late (10% on the register files).

The timing models are nominal. ``write_timing_model`` leaves out the derates, the clock uncertainty and the drive of
the inputs, so the top applies its own. The setup and hold arcs are measured from the clock pin, with the block's
clock insertion inside them. The clock-to-output arcs are tables of the output load and hold the latest arrival only,
so the FF model gives the latest clock-to-output at FF and no earlier one. The reset ports carry one setup arc each,
for their rising edge. The SDC bounds them by a 1 ns ``set_max_delay`` instead, which a model cannot state, so the
top must keep that bound itself.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through two flops of its own clock.
Either reset may be applied alone, and no order of release is required. With both applied, the block comes out of
reset with the register defaults. If ``rst_core_n`` is released first, every ``link*_ready`` stays low until the ring
is out of reset and has sent its configuration to the core.

================== ============================================== ==============================================
Seen at the ports  ``rst_core_n`` alone                           ``rst_ring_n`` alone
================== ============================================== ==============================================
``link*_ready``    low from the falling edge, and after the       not affected
                   release until a configuration transfer has
                   been taken (bounded in "Sawfly-MET
                   interface", section "Resets")
``met_valid``      low from the falling edge, and events in       not affected
                   flight are lost without a MET word
``ring_out_valid`` not affected                                   low from the falling edge, ``ring_in`` is
                                                                  ignored and a packet in flight is lost
ring registers     not affected                                   back to their reset values
================== ============================================== ==============================================

The top must keep these rules:

* No ring packet may start within three ``clk_ring`` cycles after ``rst_ring_n`` rises.
* ``test_mode`` must stay low in functional use, because it bypasses every reset synchronizer.
* With ``test_mode`` high each reset must span at least two rising edges of its own clock.
* After power-up, ``clk_ring`` must give at least two rising edges while ``rst_ring_n`` is low before ``rst_core_n``
  rises. Otherwise the ring's transfer request is undefined, and a core released first can run an event with a
  configuration that nobody wrote.

Link words offered during a core reset or before the transfer after it are not taken. The full behaviour, and the
bound on the first ready after a core reset, are specified in "Sawfly-MET interface", section "Resets".

Ring and scan
-------------

The block is one node of the configuration ring. ``ring_in_valid`` and ``ring_in_data[7:0]`` come from the previous
node and ``ring_out_valid`` and ``ring_out_data[7:0]`` go to the next, one ``clk_ring`` cycle later. The block answers
node number 7'h01 (RTL parameter ``RING_NODE``, set before synthesis).

The nine scan chains start and end on the north edge. Every scan flop is an ``SDFH``, which has only an inverted
output, so whether a chain's output is inverted depends on its stitching and is given below. In shift mode
``scan_en`` is high, both clocks run at 100 MHz and ``test_mode`` is low. The lengths were measured by the scan flush
on the final netlist of the run of ``make signoff`` at 7961fe0.

===== ========== ======= ==================
Chain Clock      Flops   Output
===== ========== ======= ==================
0     clk_core   1,016   not inverted
1     clk_core   1,017   inverted
2     clk_core   1,016   not inverted
3     clk_core   1,019   inverted
4     clk_core   1,017   inverted
5     clk_core   1,016   not inverted
6     clk_core   1,017   inverted
7     clk_core   1,017   inverted
8     clk_ring   300     not inverted
===== ========== ======= ==================

The reset synchronizer flops are in no chain (four in release 1.0, fourteen in the 1.1 GHz grade).

Supplies
--------

``VDD`` and ``VSS`` form one supply domain and are reached only through the block pins on M9. The pins are the
vertical straps of the block's mesh, 1.6 um wide at a pitch of 10.8 um for each net. ``VSS`` straps start at x =
5.36 um and ``VDD`` straps at x = 8.76 um, 16 of each. They run from y = 2.151 um to 115.839 um (``VSS``) and
116.360 um (``VDD``). The three straps that cross the keep-out (``VDD`` at 51.96 and 62.76 um, ``VSS`` at 59.36 um)
are cut 1 um short of it on both sides, so ``VDD`` has 18 pin shapes and ``VSS`` 17. The top's M9 straps must land on
these pins. M8 is the block's own mesh under them.

The static IR-drop limit of 3% is the block's alone. A top that adds its own drop in M9 and the bumps must share that
budget with the block.

Keep-out
--------

The keep-out is 12 x 12 um, at x 52.320 to 64.320 um and y 52.995 to 64.995 um, centred a third of the width from the
west edge at mid-height. Nothing of the block lies inside it on any layer (no cell, row, wire, via or grid shape), as
the floorplan check confirms on the final database. It is reserved for the die's thermal sensor and process monitor,
and nothing else may sit in it. The LEF closes it on every layer, as it closes the rest of the block on M1 to M8, so
that no top-level wire crosses it. The integrator lifts that obstruction for the sensor and the monitor and their own
wiring only.

Figures of ``make signoff`` at 7961fe0
--------------------------------------

The figures in this section come from the run of ``make signoff`` resumed at commit 7961fe0 in a clean checkout (run
record "ECO with a real repair, signed off"), whose database is that of the ECO at d735d36. That run wrote the views
of the flow variant ``base`` and signed off its routed database. The port figures below are the flat timing that
``flow/views_ports.tcl`` writes to ``build/views/base/check/ports_*.tsv``, rounded to the ps. Power, IR drop and every timing figure that involves the register files rest on their typical-only Liberty
model and are estimates. Static IR drop is now within the 3% limit on both rails (0.58% on ``VDD``).

========================================== ==================== ======================================================
Figure                                     Value                Source
========================================== ==================== ======================================================
Power, workload run, TT                    46.8 mW (estimate)   sign-off ``power``; 28.0 mW of it is the register
                                                                files, with 2.5 mW each added as the limits require
Static IR drop, VDD                        0.58%, 4.05 mV       sign-off ``ir``, at the queue; within the 3% limit
                                           (estimate)
Static IR drop, VSS                        0.52%, 3.64 mV       sign-off ``ir``, at the queue
                                           (estimate)
Mean ``clk_core`` arrival, SS and FF       261 ps, 159 ps       sign-off ``clocks``
Mean ``clk_ring`` arrival, SS and FF       137 ps, 88 ps        sign-off ``clocks``
``clk_core`` insertion in the models       192 to 312 ps (SS),  ``clock_tree_path`` arcs
                                           119 to 193 ps (FF)
``clk_ring`` insertion in the models       111 to 141 ps (SS),  ``clock_tree_path`` arcs
                                           73 to 96 ps (FF)
========================================== ==================== ======================================================

Port timing in the models, nominal, with each output loaded by its SDC load and its own pin capacitance (5 fF, 10 fF
on the MET bus). A negative setup lets the data arrive after the clock edge at the pin.

======================= ==================== ==================== ====================== ======================
Ports                   Setup, SS (ps)       Hold, SS (ps)        Setup, FF (ps)         Hold, FF (ps)
======================= ==================== ==================== ====================== ======================
link inputs             -112 to 103          73 to 147            -85 to 19              79 to 108
ring inputs             270 to 477           -34 to 30            109 to 232             5 to 39
======================= ==================== ==================== ====================== ======================

======================= ============================== ==============================
Ports                   Clock to output, SS (ps)       Clock to output, FF (ps)
======================= ============================== ==============================
``link*_ready``         593 to 648                     343 to 370
``met_*``               390 to 573                     228 to 327
``ring_out_*``          249 to 358                     147 to 203
======================= ============================== ==============================

Rebuilding the views
--------------------

The views are written from a routed database, so the flow must have reached GDS first:

.. code-block:: sh

   make flow-route FLOW_VARIANT=base
   make views FLOW_VARIANT=base FLOW_THREADS=8

``make views`` runs one OpenROAD session for the LEF, the netlists and the floorplan of the column script, then one
session a corner that extracts the SPEF and writes the late timing model from it, from a copy of the func
constraints without ``set_driving_cell``. The same session times the latest and earliest path to every output at
each load of the model's tables, and ``scripts/write_early_model.py`` writes the early model by lowering each
clock-to-output table of the late model by that spread. Two more sessions, one a corner, and a script write the
SDC. It then checks its own output:

* ``scripts/check_lef_pins.py`` reads the LEF back into the routed database and requires every pin with the same
  direction, use, layer, edge and shapes as routed, supply pins on M9 only, M1 to M8 closed over the block and the
  keep-out closed on every layer.
* ``flow/views_ports.tcl`` times the flat routed design at each corner with its SPEF and without derates, as the
  models are written, and ``scripts/check_liberty_ports.py`` requires every setup, hold and clock-to-output arc of
  that corner's late model to agree with the latest arrival within 3 ps, and those of the early model with the
  earliest. Setup and hold agree exactly. A clock-to-output of a model is up to 2 ps early, because the model lumps
  the wire from the output buffer to the pin into the load. The reset ports are listed but not compared.
* ``flow/views_sdc_ports.tcl`` times every port at SS and FF in both modes, once with ``constraints/`` on the routed
  database and once with the hand-off SDC on ``netlist/sawfly_met.v``, both with the SPEF of the corner, derates
  and uncertainty, one corner a session as sign-off times the block. ``scripts/check_view_sdc.py`` requires the
  worst setup and hold slack of every port and edge to agree within 2 ps.
* The column script is run on the netlist for LVS and the floorplan, as an integrator would run it, and must give
  every register the site that the flow gave it.

``make views-check-test`` shows each check failing on a damaged copy: a LEF with one pin removed, one on the wrong
layer and one on the wrong edge, the SS model offered as the FF view, the late FF model offered as the early one, a
hand-off SDC whose core budgets count from the clock port instead of the reference register, and a floorplan with
the keep-out moved. ``make views-refresh`` copies the LEF, the four models
and the SDC of a variant over the ones kept under ``views/``.

The column script ``placement/place_columns.tcl`` reads ``load.tcl`` beside it and a database ``scan.odb``, which
``placement/views_placement.tcl`` builds from a netlist and ``placement/floorplan.def`` (outline, rows, pins,
keep-out, macros). It restores the taps and end caps with the flow's own ``tapcell`` settings, because the netlists
leave them out. Both scripts read the environment variables ``FLOW_DIR`` (the folder of the scripts), ``FLOW_BUILD``
(the output folder), ``FLOW_THREADS`` and ``FLOW_HOME``, and ``views_placement.tcl`` also reads
``PLACEMENT_NETLIST`` and ``PLACEMENT_FLOORPLAN``. ``place_columns.tcl`` writes each register's site to
``columns.tsv`` in the output folder.

Limits of this hand-off
-----------------------

* The register files have a typical timing view only, which stands in at SS and FF. Every arc through them is an
  estimate.
* Each model holds one clock-to-output per output and edge, the latest (late model) or the earliest (early model)
  at its corner, at the port's own output buffer. The early tables are the late ones lowered by the spread measured
  at each load, so the slope with load is that of the latest path.
* We have not timed a top with these views, nor run LVS of the block inside a top.
