First route
===========

The first run from the detailed placement to GDS and a whole sign-off run. The netlist is the synthesis of the RTL as
it stood at commit b146984 (63,131 cells, 8,445 flops, 37 clock gates), in ``build/flow/base`` on 8 threads. The
stages after detailed placement are new: clock trees, repair in both modes, global route, repair on the global
routes, detailed route, fill and GDS. The routed database and the GDS took 1 h 45 min from the placed database,
of which detailed routing took 58 minutes (21 GB peak).

Scan enable unbuffered until shift mode
---------------------------------------

The first shift repair, on a copy of the placed database, found every scan flop failing setup::

    [INFO RSZ-0094] Found 8478 endpoints with setup violations.
         0* | ... | -24186.230 | ... | 8478 | u_cordic.gain_y_carry_q\[2\]_reg/SE

``scan_en`` is held at 0 in func, and every repair before the clock tree reads the func constraints, so the net
reached all 8,478 ``SE`` pins with no buffer. The shift stage now runs ``repair_design`` first, which built a tree of
319 buffers, and setup in shift then had 748 ps to spare.

The same run showed that ``scan_en``, timed against both clocks, met the one-period crossing bound from the ring
clock to the core flops (-4.66 ns after buffering). Two false paths through the port were added to the shift
constraints for this run. Sign-off matched them to no path and reported the crossing as unbounded (below). A
``set_max_delay`` of one shift period from the port passed those checks but broke the limit of 1 ns on any maximum
delay. After the run the crossing bounds in ``constraints/common.sdc`` were changed to name the registers of each
domain (``all_registers -clock``) instead of the clocks, and the shift false paths were removed, so ``scan_en`` is
timed against each clock by its 4 ns budget alone. ``signoff run --only constrained,exceptions,sdc`` on this
database then passed every item::

    PASS  sdc          23 of 23 items passed, 496 s
    figures: timed_endpoints=43652 exceptions=11 excepted_endpoints=9235 max_delays_ns=1

(the two other checks failed only on their pending rows, which are now removed).

Hold at the fast corner
-----------------------

Hold was repaired with both corners loaded in one session, with a 15 ps margin, and that session reported every
endpoint at +15 ps. Timing the same database with the fast corner alone (``make flow-timing-repair``) read::

    TIMING repair_shift func FF setup_wns_ps 226.9 setup_tns_ps 0.0 hold_wns_ps -25.2 hold_tns_ps -176.9

The worst paths end on the register files' inputs. Their clock pins are the latest ``clk_core`` sinks (215 ps at FF
against 159 ps at the flop that launches), because each macro's two clock pins load 50 fF on one buffer, and the
macro's hold time is 50 ps at every corner. A second repair on the global routes added 1,339 hold buffers and left
-1.4 ps at the link inputs. Sign-off, with its own extraction, ends at -5.2 ps.

Results
-------

================== ================ ================== ================= ================= ==========================
Stage              func SS setup    func FF hold       shift SS setup    shift FF hold     Parasitics
================== ================ ================== ================= ================= ==========================
detail_place       +49.7            +30.6 (SS)         -                 -                 placement, ideal clocks
repair_shift       +4.7 / 0         -25.2 / -176.9     +752.6            -25.2 / -176.9    placement
route_repair       -3.7 / -19.8     -1.4 / -11.9       +741.1            -3.6 / -19.9      global routes
final (sign-off)   +8.1             -5.2 / -46.8       +757.8            -5.9 / -63.6      sign-off extraction
================== ================ ================== ================= ================= ==========================

WNS and TNS in ps, each mode and corner timed in a session of its own. Hold at SS was +15.9 ps in func and +12.8 ps
in shift at sign-off. The flow's own timing of the final database (``make flow-timing-final``, OpenRCX with the
platform's rules) reads func SS setup at +113.9 ps, about 100 ps better than sign-off, so its figures after routing
are not used here.

Clock trees, at the slow corner with placement parasitics after the tree:

========== ======= ============= =========== ============= ===========
Clock      Sinks   Earliest (ps) Mean (ps)   Latest (ps)   Skew (ps)
========== ======= ============= =========== ============= ===========
clk_core   8,150   273.9         309.9       360.8         86.8
clk_ring   304     176.5         178.3       179.4         2.9
========== ======= ============= =========== ============= ===========

Sign-off reads a mean ``clk_core`` arrival of 266 ps at SS and 163 ps at FF, 86 ps of skew, 50.5 ps of skew at the
port registers and a clock slew of 31 ps, and its clocks check passes.

Other figures of the final database:

* Global route: no overflow; M2 35.9% and M3 29.3% used.
* Detailed route: 20,351 markers after the first pass, 2,003 after the second, then one marker that the router
  kept through 56 passes (M3 spacing between ``net2457`` and the keep-out's routing blockage, at 56.997, 52.987 um).
* 69,189 placed cells (9,024 um2), 57.8% utilization with taps and macros, 274 mm of signal wire, 626,045 vias.
* 5,598 hold buffers, 465 clock buffers, 20 delay buffers and 645 dummy loads from the tree builder.
* Column check: 1,600 registers within 0.000 um of their sites after detailed placement, after repair and on the
  final database. Floorplan check passes on the final database.
* Sign-off: 91.7 mW at the workload (72.1 mW of it in the register files), 3.36% drop on VDD.
* The project's own checks on the final database, from ``make scan-flush xcheck slvt-share``::

    SCAN FLUSH PASS: chains of 1017 1017 1017 1017 1019 1017 1017 1018 302 flops in final, 2067 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 8277 of 69189 standard cells (12.0%) are SLVT in final, limit 32%

Sign-off run
------------

``signoff run signoff/sawfly_met.toml --out build/signoff/full``::

    OPEN  slack        40 of 42 items passed, 273 s
            fail hold/func/FF: -0.005197 ns (at least 0), link1_data[18] to g_link[1].u_link_rx.entry0_q[18]_reg/D; 31 of 17526 endpoints miss
            fail hold/shift/FF: -0.005878 ns (at least 0), scan_in[1] to u_ingest.bank_wen_q[3]_reg/SI; 37 of 26013 endpoints miss
    OPEN  ir           1 of 2 items passed, 838 s
            fail drop/VDD: 3.3557 % (at most 3), 23.5 mV at g_bank[0].u_bank.u_macro (12.388, 101.712)
    OPEN  routing      5 of 6 items passed, 876 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: net2457 and obstruction: ... at 56.997 52.987 um
    FAIL  gatesim      22 of 24 items passed, 641 s
            fail synth/test=slots: fails from seed1, seed2, seed3, ones: BENCH FAIL at 1194.500 ns (cycle 1194)
    OPEN  rtl          4 of 6 items passed, 751 s
            fail registers: 2313 of 8343 registers' next states differ from the RTL
            fail macros: 46 of 1296 macro inputs differ from the RTL
    OPEN  exceptions   2 of 3 items passed, 822 s
            fail paths: 2 of 13 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:34, ...:35
    OPEN  constrained  18 of 19 items passed, 822 s
            fail crossings/shift: clk_core to clk_ring: no bound on the paths to _107682_/SE, ... and 8174 more
    OPEN  structure    5 of 6 items passed, 77 s
            fail unread_input: 56 unread inputs not listed under [[allow]] what = "unread_input"
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sawfly_met (not signed off): 7 passed; ...

Setup passes in both modes at every corner (func SS +8.1 ps, on lane 5's ``stage_first_q[4]`` into lane 7's
accumulator, the register that synthesis shares between lanes). DRC passes (28,859 markers in rules that stock blocks
break too), and so do LVS, the clocks, electrical rules, the grid, placement, macros, power and the goals (latency
491 cycles, one event in 450). Every other pending row from placement no longer fails, and each made its check fail
with "remove the row"; those rows are gone from ``signoff/pending``.

* ``test=slots`` was added to the bench with the ``event_control`` fix of commit 3aff112, after this netlist was
  synthesized, so both netlists fail it. The next synthesis takes the fix.
* The ``rtl`` check pairs registers by name. Synthesis left 300 flops unnamed (``_107654_`` and on) and 372 RTL
  registers without a partner, and the RTL changed after synthesis, so most of the 2,313 are pairing misses rather
  than logic differences. The equivalence of the synthesized and final netlists passes.
* The 56 unread inputs are bits 63:50 of the link words, which the interface ignores. They are now listed under
  ``[[allow]]`` with that reason, and ``--only structure`` on this database passes.
* The record error asks for a run with ``--record``. ``make signoff`` now passes it.

What was not run or not checked
-------------------------------

* The constraints as changed after this run (register-named crossing bounds) have been checked by sign-off on this
  database only with ``--only constrained,exceptions,sdc``. Slack was not timed again with them, and the flow was not
  rerun with them.
* The router's one marker was not repaired. Rerouting ``net2457`` alone and streaming again is the next step.
* The register files' clock was not changed (one buffer for each pin, fed one level higher), and hold was not
  repaired in a session with the fast corner alone.
* ``make signoff`` as a whole was not run from a clean checkout. Its parts ran one at a time as listed here.
