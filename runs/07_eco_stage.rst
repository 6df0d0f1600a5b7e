ECO stage on the routed database
================================

The ECO stage repairs hold, slew and capacitance at FF on the routed database, one mode a session, and routes
again only the nets that it changed. The first attempt ("First ECO on the routed database") stopped in detailed
routing at 969,431 markers. This record gives the cause, the stage as it now stands (``flow/eco.mk``,
``flow/eco_extract.tcl``, ``flow/eco_hold.tcl``, ``flow/eco.tcl``) and its run on copies of the freeze database in
the flow variant ``ecodev_1``. Every run here used 4 threads or fewer.

Cause of the markers
--------------------

The hold sessions of the first attempt extracted the database with OpenRCX in the same session and then wrote it.
OpenRCX orders the wire of every net before it extracts. The router writes one path for each segment and via,
while the ordered wire is one connected path with junctions and pin references::

    detail_route.odb  _000000_  13 entries: PATH M2 (40149 32895) (40455 32895), PATH M2 ..., PATH M1 ... VIA12, ...
    after extraction  _000000_   3 entries: PATH M1 (40455 32895) ITERM VIA12 (40149 32895) VIA23 (40149 34137) ...

The detailed router reads the ordered form as other shapes. ``drt::check_drc`` on one 12 x 12 um box (x 10 to
22 um, y 75 to 87 um) shows it without any routing:

=========================================================== =======
Database in the session                                     Markers
=========================================================== =======
freeze ``detail_route.odb`` as written                      0
the same, after ``extract_parasitics`` in the session       12,485
the first attempt's ``eco_shift.odb``                       12,075
=========================================================== =======

The markers after extraction are shorts against the M2 rails (2,995), rect-only (5,546), minimum area (2,435),
metal spacing (590) and end-of-line rules, on nets that the repair never touched. Routed in full, the first
attempt's database gave the first run's figures again and then lost the connections of thousands of nets::

    Completing 30% with 600913 violations.
    Completing 60% with 969469 violations.
    Completing 100% with 1535807 violations.
    Error: _033021_ 27 pin not visited #guides = 189

The guides were not the cause (the first attempt had the same count with and without them), nor were filler
removal or the incremental global route: the freeze ``final.odb`` with its fillers removed and an incremental global
route behaved like a fresh route (63 markers at 30% of the first pass, as on ``detail_route.odb``). The 20 ps gap
in hold that the first attempt could not place comes from the same in-session extraction, which does not annotate
the timer ("Timing correlation with sign-off"). Read back from its SPEF, the extraction gives func hold at FF of
+5.52 ps on sign-off's worst path and 320.29 ps at ``_068647_/B``, both as in sign-off.

Fix
---

* Extraction runs in a session of its own (``flow/eco_extract.tcl``) that writes a SPEF and never the database.
  Each repair session reads that SPEF.
* The router routes every net that has guides again from scratch, kept wires or not. With the old guides on every
  net, track assignment took all 262,447 vertical and 180,315 horizontal guide wires. ``flow/eco.tcl`` therefore
  clears the guides of the nets that keep their wires and puts them back after the route. A route with no guides
  at all stops (``[ERROR DRT-0626] Guide loading failed``), so a mode with nothing to repair routes nothing and
  writes its database unchanged.
* Kept clock nets with their non-default rule (85 nets, the roots of the clock tree) read as metal spacing markers
  against the M1 and M2 rails: 177 of the 233 markers after the first pass, stuck at 177 through three passes. The
  rails and the clock wires are those that sign-off passed, holding these nets to the default spacing. The kept
  nets are now routed with the default rule and get their own rule back afterwards.
* Kept nets without guides cannot be moved. The route has two passes; the nets at the markers left after them get
  their guides and rules back, lose their wires and are routed again, in at most two rounds. A marker left after
  that fails the stage.
* Hold, slew and capacitance are judged at FF alone, one mode a session, on the extracted parasitics. Only new and
  resized cells move in detailed placement, all others are locked around it.

No-change pass
--------------

The pass asked for first (the routed database loaded, fillers removed, an incremental global route, a detailed
route and fill) cannot keep wires, because every routed net still has its guides and is routed again. On the freeze
``final.odb`` it ran like a fresh route (18 GB, 63 markers at 30% of the first pass) and was stopped. With the
guides of the kept nets cleared and nothing else changed the router stops with DRT-0626. Rerouting every 500th
signal net (133 nets, 971 guides) with all others kept exercised the router on the kept wires: the first pass ended
at 323 markers instead of the earlier 1.5 million, but that run had the kept clock rules in place and was stopped
in the second pass. The stage's own no-change case is a mode with nothing to repair, which writes its input again
without a route (below).

ECO on the freeze database
--------------------------

The flow variant ``ecodev_1`` holds copies of the freeze database. Its ``func`` session read sign-off's slack
(hold +5.52 ps at FF) and buffered the one net near the slew limit::

    ECO func: 19 loads of net3192 within 10% of the slew limit buffered at 70.02947368421052 66.16421052631578
    ECO func: 1 cells added, 2 nets touched

The route of those two nets, with 67,712 kept nets and the rules of 85 kept clock nets taken off, went::

    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 1.
    ECO marker round 1: 2 nets routed again
    [INFO DRT-0199]   Number of violations = 45.

That route was still running when this record was written, after about an hour on four threads, so the ``shift``
session, the final database and its sign-off were not reached. The markers of the earlier tries of this route sat at
kept nets beside the rails (177 metal spacing markers on M1 and M2 between clock nets with their non-default rule
and the supply rails), which sign-off's DRC does not report on the same wires. Whether the marker rounds end at zero
is not yet known.

On the database of the clean sign-off run (run record "Sign-off from a clean checkout") both modes found nothing to
repair, the stage wrote its input again without a route, and the column check passed after it.

============================== ========================= ===============================
Figure                         First ECO (06)            This stage
============================== ========================= ===============================
Router markers, first pass     600,913 at 30%            60 (freeze copy, 2 nets routed)
Hold at FF in the ECO session  -14.49 ps (own RCX)       +5.52 ps, equal to sign-off
Nets routed again              every net                 only touched and marker nets
Nothing to repair              full route                no route, input written again
============================== ========================= ===============================

Not done: a clean end of the route with a real repair, the ``shift`` session after it, and sign-off of an ECO
result. The slew miss that the stage was first written for is gone from the new netlist, because the merged lane
register that drove net3192 is now kept apart in synthesis.
