ECO 1: alpha window dR^2 < 0.09
===============================

ECO 1 narrows the alpha window to ``526 <= d <= 4727`` (doc/eco1.rst) on the routed database of release 1.0
(``build/flow/base/final.odb`` of run record "Release 1.0"). This record gives the edit, the fourth attempt at
routing the touched nets alone, and the ECO as built and signed off. Every run used 8 threads unless its line
says otherwise.

The patched copy
----------------

The copy of the tree synthesises to 59,309 cells (58,897 for release 1.0). ``eco/eco1_cone.py`` finds 19 gates in
the cone of each lane's ``log_d_live_q`` register (20 in lane 4), of which 11 are not buffers. In the ECO's own
configuration the copy passed ``lock``, ``design`` and ``bench`` (16 of 16 items), ``coverage`` (3 of 3),
``mutants`` (the same two survivors as release 1.0) and ``faults``: with the old bound planted in the copy, 11 of
the 12 bench runs fail, ``edges`` among them::

    MET word 42632704 for event 44 (case event 4), expected one of 425e2555 (configuration 0 at position 1)

The edit
--------

``eco/eco1_edit.tcl`` on the 1.0 database, from ``build/flow/eco1/logs/eco1_edit.log``::

    ECO1 lane 0: old cone 13 gates, 12 of its own, 4 kept, 8 removed, 7 added at (41.958, 32.4)
    ECO1 lane 2: old cone 15 gates, 11 of its own, 4 kept, 7 removed, 7 added at (52.434, 24.57)
    ECO1 63 gates removed, 56 added, 185 nets touched
    ECO1 248 fillers of the start database removed or changed

In every lane the four gates of the lower bound and the near flag (an OR3, an AND5, an AO21 and an inverter) have
the same function of the same registers in both netlists and are kept. Legalization moved only the 56 new gates,
by 1.2 um at most, and no start cell. On placement estimates the paths through the touched nets had at least
176.2 ps of setup slack at SS, and 18.2 ps of hold at FF on a scan path from ``g_lane[7].u_lane.distance_q[10]_reg``
that the ECO only loads further.

Route of the touched nets alone: the fourth attempt
---------------------------------------------------

The three earlier attempts (run record "ECO stage on the routed database") kept every other net as a routed net
without guides, and the router still computed pin access for its pins and could not move its wires. This attempt
holds them another way. The edited database goes out as DEF, and a scratch session reads it, turns every kept net
into a special net with its wire copied into special wires of the same shapes (68,081 nets), and routes the
touched nets alone. The router then takes the kept wires as fixed metal and computes pin access only for the 4,786
pins of the routed nets. Each round that ends with markers names the kept nets in them, which the next round routes
as well. A round with no router marker is spliced into the edited DEF, and the result is checked with the router's
own ``check_drc`` in a window around each lane's new gates (5 um on every side) against the same windows of the
1.0 database. A check of the whole block at once was killed at 46 GB.

========= ============ ============================== ============================================================
Round     Routed nets  Router markers, pass by pass   Window check of the spliced database (markers not in 1.0)
========= ============ ============================== ============================================================
1         185          352, 41, 39, 24, 24, 19, 19,   not spliced
                       19 (10 min)
2         190          363, 45, 20, 0 (4 min)         65, all corner spacing
3         251          329, 33, 15, 1, 1, 0           38, 33 of them corner spacing
4         281          351, 25, 10, 0 (6 threads)     26, all corner spacing
5         306          365, 31, 14, 0 (6 threads)     25
6         322          434, 46, 24, 7, 2, 2, 1, 1, 1  not spliced
7         323          397, 25, 24, 10, 6, 6, 0       12, 9 of them corner spacing
8         332          431, 24, 18, 9, 5, 5, 0        27, 11 of them corner spacing
========= ============ ============================== ============================================================

Rounds 1 and 2 ran in the route stage of commit 8dca005, rounds 3 to 8 by hand with the same scripts (4 to 8 on 6
threads). ``make eco1-route-touched`` as committed runs four such rounds and has not been run whole. Sign-off judged the spliced database of round 7, the best of the window checks
(``signoff run --only routing,antenna,drc,lvs,frozen,goals`` on a copy of the ECO configuration)::

    PASS  frozen       7 of 7 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 368 s
    FAIL  drc          3 of 5 items passed, 678 s
            fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (23.27, 46.81) ...
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (68.10, 30.84) ...
    FAIL  routing      5 of 7 items passed, 878 s
            fail rules/Corner_Spacing/M2: 9 ... _000238_ and _000248_ at 25.695 45.225 um and 6 more
            fail rules/Corner_Spacing/M3: 6 ... _000253_ and _000264_ at 52.155 24.711 um ...
            fail nets_rerouted: 339 (at most 240)

The 19 markers of round 1 sit at five OA211x2 cells of lanes 2, 4, 5 and 6 that the ECO did not touch. Their pin C
is on a distance register net that the ECO loads and rerouted, and their pin B, 0.05 um away, on a kept net whose
M2 landing blocks the new access::

    ECO1 marker: Metal Spacing on M2 at (87.0980, 23.0940) - (87.1150, 23.1120), nets _000285_ _036260_
        _000285_  touched, _081646_/C at (87.13, 23.09)
        _036260_  kept,    _081646_/B at (87.08, 23.07), from _081645_/Y

With those five kept nets routed again, round 2 ended with no router marker. The window check of the spliced
database then found corner spacing markers on M2 and M3, first between a routed net and a kept one (``_036915_``
and ``net2565`` at (38.165, 31.716) um, for example), later also between two routed nets (``_000238_`` and
``_000248_`` in round 7). The router reported none of them in its own passes, and sign-off's routing check and the
kit's deck both confirm them on round 7 (rule M2.S.6 and M3.S.6, corner-to-corner spacing of 20 nm). Each round
routes the nets that the check names, and the misses move to their neighbours, so the count does not converge: 65,
38, 26, 25, 12 and 27 over the spliced rounds. The window check covers 5 um around the new gates, not the whole
length of the rerouted nets, and on the 1.0 database itself it finds 20 markers in the same windows that sign-off
does not, which it therefore leaves out.

The best figure of the attempt is round 7: no router marker with 323 nets routed, and 15 corner spacing markers in
sign-off's routing check (8 in its deck's windows). The pending row ``eco:touched_route`` keeps it. We have not
found why the router passes these corners here while its full routes of the block end clean at sign-off.
``make eco1-route-touched`` keeps the attempt as a target of its own, and ``make eco1`` routes every net again on
its guides.

The ECO as built and signed off
-------------------------------

``make eco1`` in a clean clone of commit 7744612, with ``build/flow/base`` a copy of the 1.0 build of run record
"Release 1.0" and nothing else in ``build/``, ran 102.3 minutes: synthesis of the copy 4.4, the edit 2.2, the route
of every net on its guides 92.3 (21.0 GiB peak, no marker at the end), the GDS and the timing check of the touched
logic. ``make eco1-views`` took 22.9 minutes. The clone was then moved to commit 9d186c2 (documents, the ECO check
targets and a fix of the timing check's print, none of them an input of the build) for sign-off and our own
checks.

``signoff run signoff/sawfly_met_eco1.toml --record``, lines as printed::

    PASS  frozen       7 of 7 items passed, 300 s
            note: placement: frozen.except allows 63 changes
    PASS  routing      6 of 6 items passed, 760 s
    PASS  drc          3 of 3 items passed, 778 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 27725 (at most 240) [open: ...]
    PASS  faults       1 of 1 items passed, 106 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sawfly_met_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

``cells_added=56 cells_removed=63 cells_resized=0 cells_moved=0``. The bound on rerouted nets is the ECO's own
estimate for a route of its touched nets. The route of every net on its guides changed the wire of 27,725 nets, so
the goal stays open with the touched-net route.

Our own checks on the ECO database (``make eco1-checks``)::

    ECO1 TIMING func FF hold: touched logic 16.9 ps (margin 10.0), whole block 10.5 ps
    ECO1 TIMING func SS setup: touched logic 175.4 ps (margin 0.0), whole block 34.7 ps
    ECO1 TIMING shift FF hold: touched logic 16.9 ps (margin 10.0), whole block 10.5 ps
    ECO1 TIMING shift SS setup: touched logic 9175.4 ps (margin 0.0), whole block 794.3 ps
    ECO1 TIMING TEST PASS: the check failed with a hold margin of 100 ps
    FLOORPLAN PASS build/flow/eco1/final.odb
    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing
    SCAN FLUSH PASS: chains of 1016 1017 1016 1019 1017 1016 1017 1017 300 flops in final, 2067 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in rtl, ring read bytes 01 00 53 46 4d 31
    XCHECK PASS: no control output unknown after its reset in 1_synth, ring read bytes 01 00 53 46 4d 31

The four-state reset check of the final netlist and the SLVT share were still running when the machine that ran
them was shut down. Their lines were not seen and their log was lost with the machine, so ``make eco1-checks`` has
not been seen to end, and those two checks of the ECO database stay open. The lost log was
``eco1_checks.log`` in the build cache of that machine. Every line above was read from it before the shutdown.

The touched logic met both margins, so the ECO needed no hold or setup repair. The first run of the timing check
printed its touched-logic slack scaled twice (16.9 ps as 1.69e13 ps), so it could not have failed; 9d186c2 fixed
the print and added the test above, and the figures are from the fixed check on the same database.

===================== ================= ================= =====================================
Figure                Release 1.0       ECO 1             Source
===================== ================= ================= =====================================
Setup, func SS        +34.7 ps          +34.7 ps          sign-off slack
Hold, func FF         +11.8 ps          +10.5 ps          sign-off slack
Hold, shift FF        +10.3 ps          +10.5 ps          sign-off slack
Placed cells          67,551            67,544            sign-off placement
Synthesised cells     58,897            59,309            sign-off size
Wire length           273,662 um        273,670 um        sign-off routing
Power (estimate)      46.8 mW           46.8 mW           sign-off power
===================== ================= ================= =====================================

The views of the ECO database passed their checks (LEF pins, the four Liberty models within 1.63 ps of flat
timing, the view SDC within 0.40 ps of ``constraints/``). Its LEF and SDC equal those of release 1.0, and its
Liberty models differ in their timing figures only.

Release 1.0 still signs off: ``make signoff`` in the release clone moved to commit 92bb7ce resumed on its build (no
flow stage redone, 45.8 minutes of views, sign-off and checks) and ended ``SIGNOFF PASS sawfly_met: 30 passed`` with
``record`` judged (17 of 17), and every one of our own checks passed.

Not run: ``make eco1-route-touched`` as a whole (its rounds ran as described above), ``make views-check-test`` on
the ECO views, and ``signoff --release`` on the ECO, which would fail on the open goal.

Rebuild and the two open checks
-------------------------------

The next machine again started with an empty cache. In a clean clone of commit 3a95fd7, ``make signoff`` rebuilt
release 1.0 (2 h 34 min, ``SIGNOFF PASS sawfly_met: 30 passed`` with ``record`` judged). On that build ``make
eco1`` took 54 minutes and ``make eco1-signoff`` 36 minutes, one after the other. Sign-off of the rebuilt ECO
database, lines as printed::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 240 s
    PASS  routing      6 of 6 items passed, 763 s
    PASS  drc          3 of 3 items passed, 747 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 27725 (at most 240) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sawfly_met_eco1 (not signed off): 31 passed; open: goals; not applicable: antenna, levels

The DEF of the database signed off at 9d186c2 was lost with its machine, so the two could not be compared file to
file. This one gives every one of the 17 figures that the earlier run wrote to ``runs/signoff.csv``, and the views
written from it equal the committed ``views/eco1/`` (``rebuilt``), so we take it to be the same database. Its final
DEF has the sha256 ``25377c00108a818586908af9afb9c2cbc325ba40358fecba1a51f1a26dc3ad3d``.

``make eco1-checks`` on it, every line of its verdicts as printed::

    ECO1 TIMING func FF hold: touched logic 16.9 ps (margin 10.0), whole block 10.5 ps
    ECO1 TIMING func SS setup: touched logic 175.4 ps (margin 0.0), whole block 34.7 ps
    ECO1 TIMING shift FF hold: touched logic 16.9 ps (margin 10.0), whole block 10.5 ps
    ECO1 TIMING shift SS setup: touched logic 9175.4 ps (margin 0.0), whole block 794.3 ps
    ECO1 TIMING TEST PASS: the check failed with a hold margin of 100 ps
    FLOORPLAN PASS build/flow/eco1/final.odb
    COLUMNS 1577 registers checked, worst 0.000 um from its site, 0 beyond 1 um or missing
    SCAN FLUSH PASS: chains of 1016 1017 1016 1019 1017 1016 1017 1017 300 flops in final, 2067 cycles, every bit as predicted
    XCHECK PASS: no control output unknown after its reset in rtl, ring read bytes 01 00 53 46 4d 31
    XCHECK PASS: no control output unknown after its reset in 1_synth, ring read bytes 01 00 53 46 4d 31
    XCHECK PASS: no control output unknown after its reset in final, ring read bytes 01 00 53 46 4d 31
    SLVT SHARE PASS: 6527 of 67544 standard cells (9.7%) are SLVT in final, limit 32%

The make target ended with status 0. Both checks that had not been seen to end, the four-state reset check of the
final netlist and the SLVT share, now passed. ECO 1 stays open only on its bound on rerouted nets.
