Sawfly-MET releases
===================

Release 1.0 is the block ``sawfly_met`` at 1.0 GHz, commit a32d75b. The RTL in the tree carries the mends of
releases 1.5, 1.6 and 1.7 for every setting. Releases 1.0 to 1.6 are built from their tags. ``make signoff`` and ``make
signoff-1100`` build release 1.0's setting and the 1.1 GHz grade on the current RTL, which has not been laid out in
those settings. Each later release has its own make targets, sign-off configuration, views folder and rows in
``runs/signoff.csv``. The README gives release 1.0's targets and results and the table of releases.

Release 1.1: ECO 1
------------------

ECO 1 narrows the window in which an alpha lane counts a charged neighbour from dR^2 < 0.16 to dR^2 < 0.09 on the
routed 1.0 database. The lane's compare becomes ``526 <= d <= 4727`` in (pi/720)^2 units, and doc/eco1.rst
describes the change and how it is built.

* The RTL, model, specification text and bench cases of the change are one patch, ``eco/eco1.patch``, which make
  applies to a copy of the tree in ``build/eco1/tree``.
* ``make eco1`` works on the routed 1.0 database. A script finds each lane's window compare by name, removes 63
  gates, adds 56 and keeps the four old gates of each lane that the new compare shares. The ECO is then routed as
  the 1.0 ECO stage routes, every net again on its guides.
* ``make eco1-signoff`` builds the views of the ECO database, runs ``signoff/sawfly_met_eco1.toml`` and then our own
  checks. The views are kept in ``views/eco1/``, and ``make eco1-views-refresh`` copies them there once their checks
  have passed.

Release 1.1 is commit 43b7c82 (tag ``v1.1``), and it is not signed off. Its sign-off is open on the ECO's own bound
on rerouted nets, and every one of our own checks of its database has passed.

``make eco1`` from a clean clone of commit 7744612, with the 1.0 build of run record 14 ("Release 1.0") in
``build/flow/base``, took 102 minutes, 92 of them the route, with a peak of 21 GiB. Sign-off of that database at
commit 9d186c2 ended ``SIGNOFF OPEN sawfly_met_eco1: 30 passed; open: goals``. The bound on rerouted nets is missed
because every net was routed again (27,725 nets changed their wire, against a bound of 240). Every other check of
sign-off passed. Routing the touched nets alone was tried a fourth way and still leaves corner spacing markers
(run record 15, "ECO 1: alpha window dR^2 < 0.09", in ``runs/15_eco1.rst``). The same sign-off of release 1.0 at
commit 92bb7ce passed again with ``SIGNOFF PASS sawfly_met: 30 passed``.

The ECO database was rebuilt from a clean clone of commit 3a95fd7 by ``make signoff`` (release 1.0), then
``make eco1`` (54 minutes) and ``make eco1-signoff`` (36 minutes). Its sign-off gave ``SIGNOFF OPEN
sawfly_met_eco1: 31 passed; open: goals``, with ``record`` judged and equal on all 17 figures. ``make eco1-checks``
ended with every check passed, the four-state reset check of the final netlist and the SLVT share among them (same
run record, section "Rebuild and the two open checks"). The figures below are those of both runs.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Window compare
     - ``526 <= d <= 4727``, nearest distances 4724 in and 4729 out
     - bench ``edges`` with d = 4724, 4729, 4761, 6001, 8402
     - sign-off bench, 16 of 16 items
   * - Old bound planted in the patched copy
     - the bench fails
     - the bench fails (11 of its 12 runs, ``edges`` among them)
     - sign-off faults, 1 of 1 items
   * - Coverage and mutants on the patched RTL
     - 90% each, 85% and 70%
     - 99.2% and 98.3%, 29 of 30 and 19 of 20
     - sign-off coverage, mutants
   * - Equivalence with the patched synthesis, RTL match
     - pass
     - pass
     - sign-off equiv, rtl
   * - Frozen ports, pins, pin order, outline, clock tree and placement
     - unchanged but the 63 removed gates
     - pass
     - sign-off frozen
   * - Start cells moved
     - 0
     - 0
     - sign-off goals
   * - Cells added, removed
     - at most 64 and 96
     - 56 and 63
     - sign-off goals
   * - Nets rerouted
     - at most 240
     - 27,725 (every net routed again)
     - sign-off goals, **open**
   * - Touched nets routed alone
     - no marker
     - 15 corner spacing markers in the best of eight rounds
     - run record 15, **open**
   * - Touched logic, hold at FF and setup at SS
     - 10 ps and 0 ps
     - +16.9 ps, +175.4 ps (func)
     - ``make eco1-timing``
   * - Setup, func at SS
     - no negative slack
     - +34.7 ps (release 1.0: +34.7)
     - sign-off slack
   * - Hold, both modes at FF
     - no negative slack
     - +10.5 ps (release 1.0: +10.3)
     - sign-off slack
   * - Router markers, DRC, LVS
     - clean
     - 0, no new-rule marker, LVS clean
     - sign-off routing, drc, lvs
   * - Cells
     -
     - 67,544 placed (release 1.0: 67,551), 59,309 synthesized
     - sign-off placement, size
   * - Power, IR drop
     - 3% per rail
     - 46.8 mW, VDD 0.58%
     - sign-off power, ir
   * - Column placement
     - every scripted register within 1 um
     - 1,577 registers, 0.000 um
     - ``make eco1-checks``
   * - Floorplan, scan flush, four-state reset
     - pass
     - floorplan pass, scan flush pass (9 chains, 2,067 cycles), reset check pass on the RTL, the synthesized and
       the final netlist
     - ``make eco1-checks``
   * - SLVT share
     - at most 32%
     - 6,527 of 67,544 cells, 9.7%
     - ``make eco1-checks``
   * - Hand-off views
     - rebuilt from the ECO database
     - LEF and SDC equal to 1.0's, Liberty within 1.63 ps of flat timing
     - ``make eco1-views``, sign-off rebuilt

Power, IR drop and every timing figure that involves the register files rest on their typical-only timing view and
are estimates.

The open goal stands in ``signoff/pending`` as ``sawfly_met_eco1:goals:nets_rerouted``. Three runs on the ECO
database have not been made:

* ``make eco1-route-touched`` has not been run whole.
* ``make views-check-test`` has not been run on the ECO views.
* ``signoff run --release`` has not been run on the ECO configuration, where it would fail on the open goal.

Release 1.2: 1.1 GHz grade
--------------------------

The grade, ``sawfly_met_1100``, is the same block with ``clk_core`` at 909 ps in func, for the same slot of the
chip floorplan. Everything else of 1.0 keeps its time: the ring and shift clocks, the uncertainties, and the port
budgets of 450 ps, 550 ps and 4 ns. Outline, keep-out, macros, pins and power grid are 1.0's, so that the part drops
into the same slot. doc/speed_grade.rst gives the plan and where the picoseconds go, and the layout picture is
doc/layout_1100.png.

* ``design_1100.json`` selects ``EDGE_RESETS``, which gives the ready and valid outputs reset synchronizers of their
  own at their pins.
* The constraints are written from 1.0's into ``constraints/1100/`` by ``make constraints-1100``, and CI checks
  them.
* The flow variant ``1100`` replaces three stage scripts with the copies in ``flow/1100/``.
* The sign-off configuration is ``signoff/sawfly_met_1100.toml``, with the locked
  ``signoff/sawfly_met_1100.limits.toml``. ``make signoff-1100`` builds and judges the grade, and
  ``make grade-1100 TARGET=name`` runs any flow target for it.

The figures come from ``make signoff-1100`` of commit e5a8d86, run once from a clean clone with ``build/`` empty, on
eight flow threads and without a resume (run record 19, "The 1.1 GHz grade from a clean checkout", in
``runs/19_speed_clean.rst``). It took 1 h 33 min on the 15-core machine of run records 16 to 19 and ended with status
0 and ``SIGNOFF PASS sawfly_met_1100: 30 passed``, with ``lock``, ``rebuilt`` and ``record`` judged. Every one of
our own checks passed on the same database, the LEF, Liberty and SDC checks of the views among them.
``signoff run signoff/sawfly_met_1100.toml --release`` on that database passed too, and ``make views-check-test``
saw each view check fail on its damaged copy of the grade's views.

The final DEF is the file that attempt a4 gave by resuming the flow (run records "The 1.1 GHz grade at placement and
global route" and "Sign-off of the 1.1 GHz grade", 17 and 18), with the sha256
``748ad6212eec1bbc88bdd71c0056470e606353f536f626527c821eeb9729fb77``. Its views equal those committed in
``views/1100/`` byte for byte. Release 1.2 is this grade at commit 0e4294e (tag ``v1.2``), and the commits from
e5a8d86 to 0e4294e change only documents and records.

.. list-table::
   :header-rows: 1
   :widths: 22 18 38 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup, func at SS, 909 ps with 30 ps uncertainty
     - no negative slack
     - +17.8 ps (release 1.0's database at 909 ps: -56.3 ps)
     - sign-off slack, run record 16
   * - Setup, shift at SS
     - no negative slack
     - +698.4 ps
     - sign-off slack
   * - Hold, both modes at FF
     - no negative slack
     - +10.7 ps (shift), +12.4 ps (func)
     - sign-off slack
   * - Routing gate (review S2)
     - +15 ps placed and 0 on global routes
     - +18.0 and +4.9 ps (a4), after four attempts that missed
     - run record 17
   * - Ports ``met_valid``, ``link*_ready``
     - 550 ps and 450 ps
     - +57.7 ps and +195.1 ps, each from its own synchronizer
     - sign-off, ``make speed-read``
   * - Crossing and reset bound
     - 909 ps
     - pass
     - sign-off constrained, exceptions
   * - Event interval, latency
     - 450 and 500 cycles
     - 450 and 491
     - sign-off bench
   * - Coverage, mutants on the grade's RTL
     - 90% each, 85% and 70%
     - 99.7% and 99.2%, 29 of 30 and 19 of 20
     - sign-off coverage, mutants
   * - Reset behaviour with ``EDGE_RESETS``
     - as with one synchronizer
     - equal to the 1.0 gating through 64 core resets with late copies, four-state check passes on RTL,
       synthesized and final netlists
     - ``make edge-reset-check``, ``make xcheck``
   * - Clock skew, port skew
     - sign-off's clocks check
     - 48.4 ps (1.0: 78.0), 30.0 ps
     - sign-off clocks
   * - Outline, drop-in pins
     - 1.0's die, pins equal to ``views/sawfly_met.lef``
     - 174.960 x 117.990 um, 341 pins and 374 shapes equal
     - sign-off goals, ``make dropin-check``
   * - IR drop, 2.75 mW a register file
     - 3% per rail
     - 1.05% (7.37 mV) at 51.4 mW
     - sign-off ir
   * - SLVT share
     - at most 32%
     - 9.4% (6,452 of 68,512 cells)
     - ``make slvt-share``
   * - Column placement, floorplan, scan flush
     - as 1.0
     - pass, 9 chains, 2,065 cycles
     - ``make signoff-1100``
   * - DRC, LVS, router markers
     - clean
     - no new-rule marker, LVS clean, 0
     - sign-off drc, lvs, routing
   * - Hand-off views
     - checks of 1.0's views
     - LEF pins pass (341), Liberty ports within 2.34 ps at SS and FF, late and early (tolerance 3 ps), hand-off SDC
       within 0.39 ps (2 ps)
     - ``make views`` in ``make signoff-1100``, faults in ``make views-check-test``

Power, IR drop and timing that involves the register files rest on their typical-only view and are estimates.

Attempt a2 (a larger repair margin) made timing worse and is kept in the run table as a miss. The detailed routes
of release 1.0 and of the grade each peak near 20 GiB. Two at once, beside two sign-offs, were killed once for lack
of memory (run record 18), and the clean runs of run record 19 kept them apart.

Release 1.0 at the grade's commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 still builds and signs off beside the grade. ``make signoff`` of commit e5a8d86 from a clean clone with
``build/`` empty ended ``SIGNOFF PASS sawfly_met: 30 passed`` with ``lock``, ``rebuilt`` and ``record`` judged, its
figures equal to those of ``runs/signoff.csv``, and every one of our own checks passed (run record 19). The run
waited 39 minutes at global route for the grade's detailed route and took 2 h 54 min in all on the 15-core machine
of run records 16 to 19. Its final DEF has the sha256
``ef085b90cbb69d4830ec0a94035105d5b09f1b3dad242c588eb0d96b91505b43``, the same file as the clean build of commit
3a95fd7, and its views equal those of ``views/``. The ``EDGE_RESETS`` commits leave release 1.0's synthesized
netlist unchanged apart from the source paths in its attributes.

CI wall time
~~~~~~~~~~~~

During the grade's work CI began to run its source and flow groups side by side, with 14 threads for the flow
steps. Its wall time was taken from ``.ci/run`` with an empty ``HOME`` on clean clones of commit 5c6d93c, both
started at the same moment on the 15-core machine of run records 16 to 18 beside an ECO route, a sign-off and a
flow attempt.

.. list-table::
   :header-rows: 1
   :widths: 40 15 30 15

   * - Arrangement
     - Source steps
     - Flow steps (global placement)
     - Total
   * - one after the other, 8 flow threads (as before)
     - 549 s
     - 1,171 s (702 s)
     - 1,725 s
   * - side by side, 14 flow threads
     - 549 s
     - 1,274 s (660 s)
     - 1,279 s

The gain comes from running the groups side by side. Under this load the extra threads bought little in global
placement. The last CI run on the CI machine before the change took 1,843 s (commit e1ce273), with fewer source
steps. Both loaded figures are over the 20-minute aim. On the idle machine of run record 19, ``.ci/run`` with an
empty ``HOME`` on a clean clone of commit 0e4294e took 725 s, side by side with 14 flow threads (global placement
and its checks 721 s). On the machine of attempt a3's build, which ran the flow's stages about half as fast,
``.ci/run`` on a clean clone of commit 4b0886b with an empty ``HOME`` and nothing else running took 1,886 s (the flow
group 1,877 s), over the aim. On the same machine, on a clean clone of commit 6b39bb3 with an empty ``HOME`` and nothing else
running, it passed in 1,870 s: the source group ended after about 940 s, and the flow group took 1,862 s, of which
synthesis took 510 s and global placement 977 s at 14 threads beside the other groups. The same global placement
took about 4 minutes at 8 threads in a run with one other job on the machine, so the 14 flow threads beside the
source and revision groups may oversubscribe this machine; that was not tried.

Release 1.3: power revision
---------------------------

The power revision, ``sawfly_met_lp``, is the 1.0 GHz part with the same clock, function, outline, keep-out, macro
places, pins and power grid, so that it drops into release 1.0's slot, and a goal of at most 43.0 mW on sign-off's
workload run (1.0: 46.84 mW). It is release 1.3, tag ``v1.3``: SIGNOFF PASS at commit 1b545e4, where ``make signoff-lp`` passed every one of our own
checks too. The tag stood at 29b38eb until then, whose views missed our Liberty check on two outputs.

* ``design_lp.json`` sets ``LP_GATES``, which adds 34 clock gates on registers that idle most of each event
  (specification, "Clock gating"). With the default of 0 the RTL synthesizes to release 1.0's netlist.
* The flow variant ``lp`` replaces the tree stage and the two repair stages with the copies in ``flow/lp/``: leaf
  clusters of up to 30 sinks within 80 um, a delay buffer ahead of every early gate of 16 flops or more, clock
  drivers held after the tree, and hold repairs that keep the setup margin.
* The sign-off configuration is ``signoff/sawfly_met_lp.toml`` with the locked ``signoff/sawfly_met_lp.limits.toml``.
  ``make signoff-lp`` builds and judges it and runs the drop-in check, ``make lp TARGET=name`` runs any flow target,
  and ``make function-lp`` runs sign-off's source checks, which CI runs too.
* ``make power-read`` splits a routed database's power by group, unit and clock driver, and ``make power-estimate``
  reads any database from the tree on with a simulation of the workload run. ``make gate-duty`` measures each new
  gate's enable on the workload run.

Run record 20 reads release 1.0's power and gives the budget: 4.2 mW from the gating (2,019 flop-cycles a cycle at
2.11 fJ each) and 1.5 mW from the clock tree. Run record 21 gives the three attempts. a1 missed the placement gate.
a2 met both gates and was routed, and failed sign-off's clock slew at TT on one leaf of 30 sinks over 71 um
(66.8 ps). a3 splits every leaf over 80 um and puts the register-file clock gates beside their pins. Its ECO stage
also reads the routed clock slew at TT and would move the buffer of any leaf over 55 ps to its loads; on a3 it
found none. a3 was signed off at commit 29b38eb, but our Liberty check of its views missed on two outputs, whose port
buffers detailed placement had drawn about 50 um from their pins. A new step of the ECO stage
(``ECO_PORT_BUFFER_UM``, 15 um for the revision) moves such a buffer beside its pin, and the ECO stage run again on
a3's detailed route gave the release database. Sign-off of that database, commit 1b545e4 (a3 signed off at 29b38eb
in brackets where it differs):

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target
     - Limit
     - Measured (a3 with the port ECO)
     - Run
   * - Power, workload run
     - at most 43.0 mW
     - 41.75 mW (clock network 3.95, registers 5.75, logic 4.03, register files 28.03; estimate)
     - sign-off power
   * - Setup, func at SS
     - no negative slack
     - +35.5 ps (+39.5)
     - sign-off slack
   * - Hold, both modes at FF
     - no negative slack, 10 ps hand-off margin
     - +11.5 ps (+10.6)
     - sign-off slack
   * - Clock slew at the register pins, TT
     - at most 60 ps
     - 48.5 ps (47.0; a2: 66.8 ps)
     - sign-off clocks
   * - Clock skew, port skew
     - sign-off's clocks check
     - 67.2 ps (68.0; 1.0: 78.0), 38.3 ps (38.2)
     - sign-off clocks
   * - IR drop, 2.5 mW a register file
     - 3% per rail
     - 0.94% (0.93; estimate)
     - sign-off ir
   * - Event interval, latency, bench on RTL and netlists
     - 450 and 500 cycles
     - 450 and 491, all runs pass
     - sign-off bench, gatesim
   * - Coverage, mutants on the revision's RTL
     - 90% each, 85% and 70%
     - pass; 29 of 30 and 19 of 20 caught
     - sign-off coverage, mutants
   * - Status transfer through a core reset (review P2)
     - every capture equals the counts held at the request
     - 1,598 transfers, 150 core resets, no wrong capture, at both settings
     - ``make status-reset-check``
   * - Outline, drop-in pins
     - 1.0's die, pins equal to ``views/sawfly_met.lef``
     - 174.960 x 117.990 um, 341 pins and 374 shapes equal
     - sign-off goals, ``make dropin-check``
   * - SLVT share
     - at most 32%
     - 10.9% (7,489 of 68,737 cells)
     - ``make slvt-share``
   * - Column placement, floorplan, scan flush, four-state reset
     - as 1.0
     - pass; 1,577 registers at 0.000 um, 9 chains, 2,073 cycles
     - the checks of ``make signoff-lp``
   * - Hand-off views
     - checks of 1.0's views
     - LEF pins, Liberty ports (worst 1.38 ps against 3.0 ps; a3: 3.48 ps) and hand-off SDC (worst 1.30 ps against
       2.0 ps) pass; each check fails on its damaged copy in ``make views-check-test``
     - ``make views``, ``make views-refresh``

The views in ``views/lp/`` were copied by ``make views-refresh`` from this database, and sign-off's ``rebuilt``
check compares them with each new build. The layout picture of the release database is doc/layout_lp.png. Run record
21 has the port step, the checks and the figures, "a3 with its output buffers beside their pins".

Release 1.3.1: port buffers held at placement
---------------------------------------------

Release 1.3.1 replaces 1.3 in the revision's variant (``make signoff-lp``, ``views/lp/``, the ``sawfly_met_lp`` rows
of ``runs/signoff.csv``). Its RTL, constraints, outline and pins are those of 1.3. The flow differs in two places:

* The revision's detailed placement stage (flow/lp/detail_place.tcl) sets FIRM every buffer that ``buffer_ports``
  made, before ``improve_placement``, and no later stage frees them. ``make flow-ports`` checks each of the 269
  against 15 um from its pin, and its FIRM status, after detailed placement, the shift repair, the ECO and in the
  final database, and fails on a copy with a moved, a freed and a cut buffer. The ECO stage's port step stays as a
  guard and moved nothing.
* In every variant, the ECO stage times a cell that its clock or port step moved on an estimate of its new wires
  (flow/eco_estimate.tcl) before the hold repair. Releases 1.0 and 1.2 move nothing there, so the change reaches
  them only through the stage's signature.

Release 1.3's own database is built from its tag: ``git checkout v1.3`` and ``make signoff-lp`` there. The
candidate is commit 82e0bbf, whose views and sign-off figures come from a working build of the flow of commit
dc35624 (run record 24):

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target
     - Limit
     - Measured (release 1.3 in brackets)
     - Run
   * - Power, workload run
     - at most 43.0 mW
     - 41.69 mW (41.75); clock network 3.90, registers 5.74, logic 4.02, register files 28.03; estimate
     - sign-off power
   * - Setup, func at SS
     - no negative slack
     - +32.2 ps (+35.5)
     - sign-off slack
   * - Hold, both modes at FF
     - no negative slack, 10 ps hand-off margin
     - +12.8 ps (+11.5)
     - sign-off slack
   * - Clock slew at the register pins, TT
     - at most 60 ps
     - 49.7 ps (48.5)
     - sign-off clocks
   * - Clock skew, port skew
     - sign-off's clocks check
     - 65.0 ps (67.2), 39.3 ps (38.3)
     - sign-off clocks
   * - IR drop, 2.5 mW a register file
     - 3% per rail
     - 0.70% (0.94; estimate)
     - sign-off ir
   * - Port buffers
     - within 15 um of the pin, held
     - 269, worst 6.4 um after every placement step (1.3: 53.7 um before its ECO)
     - ``make flow-ports``
   * - Hand-off views
     - checks of 1.0's views
     - LEF pins unchanged, Liberty ports worst 0.86 ps against 3.0 ps (1.38), hand-off SDC worst 1.27 ps against
       2.0 ps (1.30)
     - ``make views``, ``make views-refresh``
   * - Placed cells
     - (estimate 49,000 at ``LANES`` = 8)
     - 68,152 (68,737)
     - sign-off placement

Releases 1.0 and 1.2 were built again from empty builds at commit 0f76bc2, after the ECO stage change, and both
passed sign-off with their releases' final DEFs (sha256 ``ef085b90...`` and ``748ad621...``, run record 24). The
candidate's IR drop peaks under a cluster of clock drivers in the south bank channel, and the unbroken run from a
fresh clone that names the release commit is still to come.

Release 1.5: RTL mends on the power revision
--------------------------------------------

Release 1.5 is the power revision (``make signoff-lp``, ``views/lp/``, the ``sawfly_met_lp`` rows of
``runs/signoff.csv``) on the RTL of commit d5ec527, which mends four faults (run record 25):

* A candidate whose charged flag disagrees with its slot is an empty slot, as "Sawfly-MET interface" (section
  "Link word") states. Before, it was weighted by its flag.
* One hold-off serves the four links (interface, "Hold-off and throughput"). Before, an event skewed or paused at
  the ports delayed the events after it past 500 cycles, and links whose first words came far apart stayed apart.
* The transfer that opens the readies after a core reset carries every write that reached the node before the
  release. Before, a write made during a core reset could miss the first event after it.
* Links in step take an event's 32 words in 32 consecutive cycles. Before, every ready fell for one cycle after the
  second word.

Its constraints, outline, pins and flow are those of 1.3.1. Releases 1.0, 1.1, 1.2, 1.3 and the 1.3.1 candidate
carry all four faults, and their tags and databases are unchanged. ECO 1's patch and
scripts (``eco/``) apply up to commit d5ec527 and ran last at commit b4cb9de. They are outside CI, because the
layout does not carry ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target
     - Limit
     - Measured (1.3.1 candidate in brackets)
     - Run
   * - Power, workload run
     - at most 43.0 mW
     - 41.80 mW (41.69); clock network 3.99, registers 5.97, logic 3.87, register files 27.97; estimate
     - sign-off power
   * - Setup, func at SS
     - no negative slack
     - +25.7 ps (+32.2)
     - sign-off slack
   * - Hold, both modes at FF
     - no negative slack, 10 ps hand-off margin
     - +8.4 ps (+12.8), missing the hand-off margin by 1.6 ps
     - sign-off slack
   * - Clock slew at the register pins, TT
     - at most 60 ps
     - 49.8 ps (49.7)
     - sign-off clocks
   * - Clock skew, port skew
     - sign-off's clocks check
     - 55.5 ps (65.0), 30.2 ps (39.3)
     - sign-off clocks
   * - IR drop, 2.5 mW a register file
     - 3% per rail
     - 0.59% (0.70); estimate
     - sign-off ir
   * - Latency, in-step events
     - at most 500 cycles
     - 491 at ``LANES`` = 8, also after skewed or paused events (``stalls``)
     - sign-off bench
   * - Port buffers
     - within 15 um of the pin, held
     - 268, worst 6.4 um
     - ``make flow-ports``
   * - Hand-off views
     - checks of 1.0's views
     - LEF pins unchanged, Liberty ports worst 0.94 ps against 3.0 ps, hand-off SDC worst 0.60 ps against 2.0 ps
     - ``make views``, ``make views-refresh``
   * - Placed cells
     - (estimate 49,000 at ``LANES`` = 8)
     - 68,878 (68,152)
     - sign-off placement

The Liberty models keep their pins and arcs, so a top that used 1.3's views needs no change of its netlist. The
ready timing at the ports differs as the interface states: words taken at t to t + 31, the first ready after a core
reset within 170 ns, and the next first words of a skewed or paused event's successor held back by the skew or pause.

Release 1.6: hold-off period after a framing fault
--------------------------------------------------

Release 1.6 is the power revision on the RTL of commit eb6dccf, which mends one more fault of the hold-off (run
record 26). After a cut or a drop at the start gate, a link that was within an event when a hold-off period began
took the next event's first word at once, while the other links waited for the next period, and every later event
missed the 500-cycle latency. A first word that the start gate takes or drops during the hold-off now counts as the
link's first word of the period (interface, "Hold-off and throughput").

Releases 1.0 to 1.5 carry this fault. Its constraints, outline, pins and flow are those of 1.5. It was built from
an empty build in a clean clone of eb6dccf, and ``make signoff-lp`` in that build at the release commit e7c809e
ended with status 0 (``SIGNOFF PASS sawfly_met_lp: 30 passed``, run record 26).

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target
     - Limit
     - Measured (1.5 in brackets)
     - Run
   * - Power, workload run
     - at most 43.0 mW
     - 41.91 mW (41.80); clock network 4.03, registers 5.98, logic 3.93, register files 27.97; estimate
     - sign-off power
   * - Setup, func at SS
     - no negative slack
     - +31.3 ps (+25.7)
     - sign-off slack
   * - Hold, both modes at FF
     - no negative slack, 10 ps hand-off margin
     - +10.1 ps (+8.4)
     - sign-off slack
   * - Clock slew at the register pins, TT
     - at most 60 ps
     - 48.1 ps (49.8)
     - sign-off clocks
   * - Clock skew, port skew
     - sign-off's clocks check
     - 57.1 ps (55.5), 33.5 ps (30.2)
     - sign-off clocks
   * - IR drop, 2.5 mW a register file
     - 3% per rail
     - 0.71% (0.59); estimate
     - sign-off ir
   * - Latency, in-step events
     - at most 500 cycles
     - 491 at ``LANES`` = 8, also after a cut and after a drop at the start gate (``framing``)
     - sign-off bench
   * - Port buffers
     - within 15 um of the pin, held
     - 266 (268), worst 6.4 um
     - ``make flow-ports``
   * - Hand-off views
     - checks of 1.0's views
     - LEF pins unchanged, Liberty ports worst 0.98 ps against 3.0 ps, hand-off SDC worst 0.49 ps against 2.0 ps
     - ``make views``, ``make views-refresh``
   * - Placed cells
     - (estimate 49,000 at ``LANES`` = 8)
     - 69,369 (68,878)
     - sign-off placement

The Liberty models keep their pins and arcs, so a top that used the views of 1.5 needs no change of its netlist.
ECO 1's patch and scripts (``eco/``) still apply up to commit d5ec527 and ran last at commit b4cb9de, outside CI
and the build.

Release 1.7: hold-off for every event before its pass, and slot reuse
---------------------------------------------------------------------

Release 1.7 is the power revision on the RTL of commit d7b1729, which mends two more faults (run record 27). The
hold-off waited only for the event whose first word started the period, and the pass or drop of any event ended
that wait. After an event whose first words all cut the one before, or a pause inside such an event, the links took
the next event's first words before the lanes were free, and in-step events gave their MET words 900 to 926 cycles
after their first words. The hold-off now waits for every event that all four links hold, at the start gate or in
a slot, until its first pass (interface, "Hold-off and throughput"). Slots were taken strictly in order, so an event
after three cut events waited 529 cycles for an older event's slot. A dropped event's slot is now taken again by the
next event (specification, "Event slots and ingest").

Releases 1.0 to 1.6 carry both faults. In releases 1.0 to 1.3.1 the first is part of the skew fault that release 1.5
mends. Its constraints, outline, pins and flow are those of 1.6. It was built from an empty build in a clean clone of
d7b1729, in 2 h 17 min to the GDS and 14 min for the views, and signed off with ``--record`` after the clone was
brought to 13e1fe6, whose later commits change only the bench and documents. ``make signoff-lp`` in that build at
the release commit 120c527 (tag ``v1.7``) ended with status 0 (``SIGNOFF PASS sawfly_met_lp: 30 passed``), and
``signoff run --release`` passed after it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target
     - Limit
     - Measured (1.6 in brackets)
     - Run
   * - Power, workload run
     - at most 43.0 mW
     - 41.85 mW (41.91); clock network 4.02, registers 5.98, logic 3.89, register files 27.97; estimate
     - sign-off power
   * - Setup, func at SS
     - no negative slack
     - +29.4 ps (+31.3)
     - sign-off slack
   * - Hold, both modes at FF
     - no negative slack, 10 ps hand-off margin
     - +9.4 ps (+10.1), under the margin
     - sign-off slack
   * - Clock slew at the register pins, TT
     - at most 60 ps
     - 48.7 ps (48.1)
     - sign-off clocks
   * - Clock skew, port skew in func at SS
     - sign-off's clocks check
     - 66.6 ps (57.1), 25.7 ps
     - sign-off clocks
   * - IR drop, 2.5 mW a register file
     - 3% per rail
     - 0.63% (0.71); estimate
     - sign-off ir
   * - Latency, in-step events
     - at most 500 cycles
     - 491 at ``LANES`` = 8, also after an all-cut event and a pause inside it (``framing``), and 497 for the
       event after a chain of one-word cut events (``slots``)
     - sign-off bench
   * - Port buffers
     - within 15 um of the pin, held
     - 267 (266), worst 6.4 um
     - ``make flow-ports``
   * - Hand-off views
     - checks of 1.0's views
     - LEF pins unchanged, Liberty ports worst 0.94 ps against 3.0 ps, hand-off SDC worst 0.41 ps against 2.0 ps
     - ``make views``, ``make views-refresh``
   * - Placed cells
     - (estimate 49,000 at ``LANES`` = 8)
     - 68,877 (69,369)
     - sign-off placement

The worst hold path runs from ``u_ingest.bank_wen_q[1]`` to the write enable of register file 1 at FF. The ECO
stage repaired it to +12.3 ps on its own extraction, and the route of every net on its guides that follows left
+9.4 ps. It rests on the register files' typical-only view, and it is an open item of the README. The Liberty models
keep their pins and arcs, so a top that used the views of 1.6 needs no change of its netlist.

