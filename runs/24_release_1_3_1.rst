Release 1.3.1: port buffers held at placement
=============================================

Release 1.3 moved two output port buffers back beside their pins in the ECO stage, after ``improve_placement`` in
the detailed placement stage had drawn them 52 and 48 um towards their registers. Release 1.3.1 removes the cause.
The revision's detailed placement stage (flow/lp/detail_place.tcl) legalizes, then sets FIRM every buffer that
``buffer_ports`` made in the resize stage, before ``improve_placement``. No later stage frees a FIRM cell, so the
tree, both repair stages, the repair on global routes and the ECO leave them where they are, as the tree stage holds
the clock drivers. The buffers are found by name (``input<N>``, ``output<N>``) and by their pin on the port's net,
so a synthesis buffer on a port's net stays movable.

Our own check (flow/check_ports.tcl, ``make flow-ports`` inside ``make signoff-lp``) measures each of the 269
buffers against 15 um from its pin and requires it to be FIRM, on the detailed placement, the shift repair, the ECO
and the final database. The repairs put hold buffers between 204 input ports and their buffers, so the check finds
each buffer's port through any chain of buffers on its port side. On a copy of the detailed placement with three
planted faults it failed as it must::

    PORTS ring_in_data[0] buffer input3196 is PLACED, not FIRM
    PORTS met_valid buffer output3242 is 33.0 um from its pin
    PORTS input3042 reaches no port
    PORTS 269 port buffers checked, worst 33.0 um from its pin (met_valid output3242), 3 beyond 15 um or not held

The ECO stage gained a second change, for every variant. The clock step and the port step move cells on the routed
database, and the hold repair after them read the extraction taken before the moves. Now the nets that either step
lists are estimated on the new placement (flow/eco_estimate.tcl), and both hold sessions read that estimate in
place of those nets' extraction and report the worst hold on both. With no move the estimate file is empty and the
sessions read the extraction alone, as before.

Build
-----

The working build ran from an empty ``build/`` at commit dc35624, stage by stage on 8 threads, with the detailed
route and the ECO route of this build and of the release 1.0 and 1.2 rebuilds (below) scheduled one router at a
time::

    PORTS 269 port buffers held in place
    CLOCKTREE clk_core sinks 8168 latency min 284.3 mean 308.6 max 352.7 skew 68.4 ps (slow corner)
    ECO clock: 0 clock nets over 55 ps at TT
    ECO ports: 55 output port buffers, 0 farther than 15 um from their pins
    ECO ports: 0 output port buffers moved
    ECO estimate: no cell moved, the hold repair reads the extraction alone
    ECO func: 1 cells added, 2 nets touched
    ECO shift: 1 cells added, 2 nets touched

The port step of the ECO stage moved nothing. It stays as a guard that fails the stage when a buffer cannot be
brought within its limit.

================================================ ================ ================
Gate                                             a3 (release 1.3) 1.3.1
================================================ ================ ================
WNS at SS after placement                        +21.1 ps         +24.3 ps
WNS after the repair on global routes            +10.4 ps         +6.3 ps
Hold at FF on global routes                      -2.2 ps          +12.2 ps
Overflow                                         0                0
Power estimate on global routes                  42.20 mW         42.16 mW
Farthest port buffer after detailed placement    53.7 um          6.4 um
================================================ ================ ================

Moved cells timed on their new wires
------------------------------------

Nothing moves in the release build, so the estimate was shown on a copy of its detailed route with the clock step's
target lowered from 55 to 45 ps, and the port step off. The step moved three leaf buffers (the lane 7 gated leaf
40.7 um, two free leaves under 1 um), and the hold sessions read five estimated nets::

    ECO func: worst hold +7.2 ps with the moved cells on their old wires
    ECO func: worst hold +7.2 ps with the moved cells on the estimate of their new wires

The worst hold is a register-file input elsewhere, so it did not move. At the registers of the moved leaves, read
in a separate session on the same files, the latest clock arrival fell by 5.6 to 6.7 ps and the worst hold of the
captured paths changed by +0.8 to +5.0 ps:

============================================ ====================== ======================
Leaf (func, FF)                              Old wires              Estimate of new wires
============================================ ====================== ======================
``clknet_4_14__leaf_g_lane[7].u_lane.gclk``  185.1 ps, hold 19.2 ps 179.0 ps, hold 24.2 ps
``clknet_leaf_49_clk_core_regs``             192.5 ps, hold 16.3 ps 185.8 ps, hold 17.1 ps
``clknet_leaf_48_clk_core_regs``             197.4 ps, hold 16.4 ps 191.8 ps, hold 18.7 ps
============================================ ====================== ======================

The functional repair inserted the same two hold buffers with either timing. The trial database was not routed.

Sign-off
--------

``signoff run signoff/sawfly_met_lp.toml --record`` on the working build passed and wrote the figures that moved
(commit 82e0bbf, with the views that ``make views-refresh`` copied)::

    SIGNOFF PASS sawfly_met_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================== =========== =========== ===========
Sign-off figure             Release 1.0 Release 1.3 1.3.1
=========================== =========== =========== ===========
``power_mw``                46.84       41.75       41.69
``clock_power_mw``          6.76        3.95        3.90
``sequential_power_mw``     8.08        5.75        5.74
``combinational_power_mw``  3.98        4.03        4.02
``setup_slack_func_SS_ns``  0.0347      0.0355      0.0322
``hold_slack_ns``           0.0103      0.0115      0.0128
``clock_skew_ns``           0.078       0.067       0.065
``port_skew_ns``            0.0308      0.0383      0.0393
``clock_slew_ps`` (TT)                  48.5        49.7
``ir_drop_pct``             0.58        0.94        0.70
``placed_cells``            67,551      68,737      68,152
``wire_length_um``                      269,207     270,821
=========================== =========== =========== ===========

Power and IR drop rest on the register files' typical-only view and are estimates in that sense. The views pass
every check: LEF pins as 1.3 (341 pins), Liberty ports worst 0.86 ps at SS and 0.85 ps at FF against 3.0 ps
(``met_data[19]`` clock-to-output), hand-off SDC worst 1.27 ps against 2.0 ps.

With those figures committed, ``make signoff-lp FLOW_THREADS=8`` in the same build (views rebuilt, sign-off judged
against the committed views and figures, our own checks, the drop-in check) ended with status 0::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    PORTS 269 port buffers checked, worst 6.4 um from its pin (scan_out[0] output3252), 0 beyond 15 um or not held
    TIMING final func SS setup_wns_ps 32.2 setup_tns_ps 0.0 hold_wns_ps 30.0 hold_tns_ps 0.0
    TIMING final func FF setup_wns_ps 250.0 setup_tns_ps 0.0 hold_wns_ps 12.8 hold_tns_ps 0.0
    SCAN FLUSH PASS: chains of 1019 1019 1022 1019 1019 1020 1019 1020 300 flops in final, 2073 cycles, every bit as predicted
    SLVT SHARE PASS: 7485 of 68152 standard cells (11.0%) are SLVT in final, limit 32%
    DROPIN PASS: build/views/lp/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef

The port check passed on all four databases and failed on its fault copy, the column check passed on the detailed
placement, the shift repair, the ECO and the final database (1,577 registers at 0.000 um), and the floorplan check
and the four-state reset check (RTL, synthesized and final netlists) passed. doc/layout_lp.png was drawn again from
this database.

``signoff run signoff/sawfly_met_lp.toml --release`` on the same database then passed::

    SIGNOFF PASS sawfly_met_lp: 30 passed; not applicable: frozen, antenna, levels, faults

A ``make flow-ports`` call made by hand without the variant's settings rewrote the ECO stage's signature and its
intermediate databases (clock and port steps passing through) before it was stopped; the ECO route and the final
database were not touched. The signatures were written back to the variant's, and the ECO repair sessions were run
again with its settings, which printed the lines above once more (1 cell in each mode). The ECO route's input of the
first run was therefore not kept on disk.

Releases 1.0 and 1.2 after the ECO stage change
-----------------------------------------------

Both were built from empty builds in clean clones of commit 0f76bc2, the last change to a flow input that they read
(the ECO stage's estimate step and hold sessions), with ``make`` stage by stage up to the repair on global routes,
then the detailed route, the ECO repair and the ECO route, each route alone on the machine, then ``make signoff`` or
``make signoff-1100``. The ECO stage of both ran its new estimate step with no move::

    ECO estimate: no cell moved, the hold repair reads the extraction alone

Release 1.2's ECO added nothing (``ECO nothing to route``), and ``make signoff-1100`` ended with status 0::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sawfly_met_1100: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SCAN FLUSH PASS: chains of 1016 1017 1016 1018 1018 1016 1017 1017 300 flops in final, 2065 cycles, every bit as predicted
    DROPIN PASS: build/views/1100/lef/sawfly_met.lef has the outline and the 341 pins (374 shapes) of views/sawfly_met.lef

Its final DEF is the release's file, sha256 ``748ad6212eec1bbc88bdd71c0056470e606353f536f626527c821eeb9729fb77``.
``lock`` had nothing to compare there, because the clone had no locked folder beside it; ``signoff run
signoff/sawfly_met_1100.toml`` on the same database with the locked folder in place passed with it judged::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS sawfly_met_1100: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0's ECO repaired 1 endpoint in each mode, as at its release, and routed every net again with no marker.
``make signoff`` then passed with ``lock``, ``rebuilt`` and ``record`` judged, the locked folder in place::

    SIGNOFF PASS sawfly_met: 30 passed; not applicable: frozen, antenna, levels, faults

Its final DEF is the release's file, sha256 ``ef085b90cbb69d4830ec0a94035105d5b09f1b3dad242c588eb0d96b91505b43``.

IR drop
-------

Sign-off's drop rose from 0.58% in release 1.0 to 0.93% in attempt a3 and reads 0.70% in 1.3.1, while the power fell
by 5 mW. ``python3 scripts/ir_read.py`` on the sign-off runs of release 1.0's rebuild and of 1.3.1 shows where:

======================================== ============================== ==============================
Reading                                  Release 1.0 (rebuild)          1.3.1
======================================== ============================== ==============================
Worst node, VDD                          4.05 mV at the queue macro     4.62 mV at ``clkbuf_leaf_22``
                                         (116.5, 58.9 um)               (26.0, 13.2 um)
Worst node, VSS                          3.64 mV at the queue macro     4.92 mV at ``clkbuf_leaf_62``
                                         (116.5, 58.9 um)               (26.0, 15.1 um)
Queue macro bin, VDD                     4.05 mV                        4.04 mV
Cells in x 24 to 34, y 8 to 22 um        1,549, 227.9 uW                1,403, 212.7 uW
======================================== ============================== ==============================

The queue macro's own drop did not change. The new worst spot is the 8 um channel between banks 6 and 5 on the south
edge, at its west side beside bank 6 (x 24.9 um), and the cells there draw less than in 1.0. What changed is where
the clock drivers stand. In 1.0 the seven BUFx12 leaf drivers in that box are spread over x 27 to 32 um and y 11 to
20 um, each under 2.4 mV but one (3.62 mV). In 1.3.1 three BUFx12 drivers of the revision's tree (two leaf drivers
of 17.2 and 11.8 uW and a delay buffer of 7.2 uW) stand within 2.7 um of each other at x 26.0 um, against the
macro, whose rails feed that row end from one side only. The drop is a cluster of large clock drivers, not the grid
or the total power. a3's database was not rebuilt, so its 0.93% was not read the same way; its tree came from the
same stage, and a cluster of the same kind is the likely cause, which is inferred, not measured. The fix would keep
large clock drivers apart (placement padding on BUFx12 clock cells in the revision's tree stage) and is not made
here, because it changes the candidate's placement and needs a new build (see below).

CI
--

The sign-off command runs its bench and mutant simulations in parallel on every core it sees. At commit f044b88 (flow
steps at 8 threads, Verilator builds at 4 and 3) a sampler of the run queue read up to 45 runnable threads on 15
cores while ``function`` and ``function-lp`` ran beside the flow, so the groups are now held by ``taskset`` to cores
0 to 7 (flow), 8 to 11 (sources) and 12 to 14 (revision), commit be0a887.

===================================================== ===================== =======================
``.ci/run``, empty ``HOME``, clean clone              Machine               Wall time
===================================================== ===================== =======================
f044b88, threads set, cores not held                  idle                  819 s
be0a887, cores held by group                          beside two flows      815 s
7e9fac7, cores held by group                          idle                  865 s
===================================================== ===================== =======================

The second run had beside it the revision's working build (from synthesis to the shift repair at 8 threads) and,
from its fourth minute, the derivative's first attempt (synthesis and global placement at 4 threads). The flow group
sets the time (815 s and 812 s). CI's global placement at 8 threads is the file that ``make signoff``
builds: the ``global_place.odb`` of the CI run beside the flow and of release 1.0's rebuild (below) have the same
sha256, and all 60,194 instances stand in the same place, as do the 60,176 of the stitched databases of the idle CI
run and the rebuild. On the idle machine the held cores took 865 s (flow group 861 s: synthesis 193 s, global placement 459 s), and the run queue held at most 16 runnable tasks, the sampler's own among them. The global placement of that run is again the rebuild's file (same sha256).

Not checked
-----------

- The candidate is a working build, not the unbroken ``make signoff-lp`` from a fresh clone of the release commit that
  the release asks for, so no tag ``v1.3.1`` was set. Its detailed route and ECO route were run under a schedule that
  kept one router on the machine at a time.
- The IR fix at the clock-driver cluster is not made.
- CI with the held cores was timed on the idle machine and beside two flows, not beside exactly one
  place-and-route run.
- The ECO estimate was shown on a trial database with a lowered clock target and was not routed; the ECO hold repair
  inserted the same cells with either timing there.
