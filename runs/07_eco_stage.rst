ECO stage on the routed database
================================

The ECO stage repairs hold, slew and capacitance at FF on the routed database, one mode a session. The first
attempt ("First ECO on the routed database") stopped in detailed routing at 969,431 markers. This record gives the
cause, three attempts to route only the nets that the repair changed (on copies of the freeze database in the flow
variant ``ecodev_1`` and on the signed-off database), why they missed, and the stage as it now stands
(``flow/eco.mk``, ``flow/eco_extract.tcl``, ``flow/eco_hold.tcl``, ``flow/eco.tcl``). Runs on the freeze copies used 4
threads or fewer; thread counts of the others are given with them.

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
the timer ("Timing correlation with sign-off"). Read back from its SPEF, before and after the SDC, the extraction
gives func hold at FF of +5.52 ps on sign-off's worst path, setup at FF of +216.67 ps and 320.29 ps at
``_068647_/B``, all three as in sign-off.

What else the route needed
--------------------------

With the extraction out of the way, three more things stood between the kept wires and a clean route of the touched
nets alone.

* The router routes every net that has guides again from scratch, kept wires or not. With the old guides on every
  net, track assignment took all 262,447 vertical and 180,315 horizontal guide wires, and the route was a full
  one. The nets that keep their wires therefore lose their guides for the route and get them back afterwards. A
  route with no guides at all stops (``[ERROR DRT-0626] Guide loading failed``), so a mode with nothing to repair
  routes nothing and writes its database unchanged.
* Kept clock nets with their non-default rule (85 nets, the tree's roots and trunks) read as metal spacing markers
  against the M1 and M2 rails: 177 of the 233 markers after the first pass, and still 177 after the third. These
  are the wires that sign-off passed, holding such nets to the default spacing. Kept nets are now routed with the
  default rule and get their own back afterwards; the first pass then ended at 60 markers and the second at 1.
* A kept net without guides cannot be moved, so a marker between a new wire and a kept one stays. The last marker
  was a short on M2 just above the keep-out, between the rerouted ``net3192`` and ``g_lane[0].u_lane.acc_q[1]``,
  whose pins sit side by side there::

      violation type: Short
        srcs: net:net3192 net:g_lane\[0\].u_lane.acc_q\[1\]
        bbox = (54.9220, 65.4120) - (54.9590, 65.4300) on Layer M2

  With both nets given their guides back and routed again, the short stayed through 16 passes. The new guides of
  ``net3192`` held it to M1 and M2 at x 54.15 to 55.29 um, y 64.98 to 65.55 um, where its old wire had used M3 and
  M4. The router also keeps the iteration limit of its first call for later calls in the same session, so the first
  marker rounds had stopped after two passes (1, then 8 and 11 markers).

Routing only the touched nets: three attempts
---------------------------------------------

The issue asked for the touched nets alone to be routed again. Three attempts on two databases missed it, each with
markers that no further pass removed. All three kept the wires of every other net, cleared their guides and took
the non-default rules off the kept clock nets, as above.

1. Freeze copy (``ecodev_1``, 4 threads), one slew buffer, 2 touched nets. Two passes: 60, then 1 marker (the
   ``net3192`` short above). A round with both nets at the marker given their guides back: the same short through
   16 passes.
2. Signed-off database of run record "Sign-off from a clean checkout" (8 threads), one hold buffer from a hold
   margin of 10 ps (``hold12599``), 2 touched nets. Each pin of a touched net got guides on M2 to M7 in a box 1 um
   wider than the pin ("open guides"), and each router call stated its own iteration limit. The first call stopped
   half way through its first pass on a pin of a net that the repair had not touched::

       [ERROR DRT-1231] Pin g_lane\[0\].u_lane.stage_first_q\[3\]_reg/SE does not have access point

   With that net (``net12118``, a scan-enable branch) routed again as well, the passes read 10, 2, 2 and 2
   markers: a short on M3 and a cut spacing on V3 at (26.424, 51.833) um between the new net ``_004262_`` and the
   kept ``net4227``. ``hold12599`` sits in the row below ``u_ingest.bank_wen_q[4]_reg``, whose QN it takes, and
   right under the M3 trunk of ``net4227``, which runs from ``hold4239`` at y 54.5 um down to the register-file
   address pins at y 13.5 um. A round with both nets routed again ended at 2 markers (14, 3, 3, 2, 2, 2), a round
   with the 85 kept signal nets whose guides pass within 1 um as well ended at 2 (354 to 2), and 44 passes of the
   router's search over every net, with the kept wires as its start and every guide and rule back, read 2 in each
   pass.
3. Copy of the same database (6 threads) with a hold margin of 15 ps: 27 cells added, 54 touched nets. The same
   DRT-1231, then 105, 52, 51 and 46 markers; a round over 34 marker nets ended at 46, a round over 1,321 nets
   (marker nets and neighbours) went from 2,476 to 46. The run was stopped there.

The same pin stopped the router in attempts 2 and 3, with different repairs, and the one new cell of attempt 2 is
25 um away from it. We read both misses as the router computing pin access with the kept wires in place, which the
detailed route stage never does from an unrouted database; the router's source was not read to confirm it. In
attempt 2 even the search over every net did not move ``net4227`` off ``hold12599``. The stage therefore no longer
routes the touched nets alone.

The stage as it stands
----------------------

* One extraction of ``detail_route.odb`` in a session of its own (``flow/eco_extract.tcl``) serves both modes.
* The func repair and then the shift repair, each at FF on that extraction (``flow/eco_hold.tcl``), hold margin
  10 ps (``doc/floorplan.rst``, "Repair margins"), slew and capacitance within 10% of their limits. Unchanged cells
  are locked around legalization, so only new and resized cells move. The shift session reads the nets changed
  by the func repair without parasitics (STA-1651 warnings), as pins only.
* One detailed route (``flow/eco.tcl``): with nothing touched in either mode the database is written again as it
  was; otherwise every signal net loses its wire and is routed again on its guides, the touched nets on the new
  guides of the repair sessions' incremental global route. A marker at the end fails the stage.
* The column check follows, in ``make signoff`` also on the final database.

No-change pass
--------------

The pass asked for first (the routed database loaded, fillers removed, an incremental global route, a detailed route
and fill) cannot keep wires, because every routed net still has its guides and is routed again. On the freeze
``final.odb`` it ran like a fresh route (18 GB, 63 markers at 30% of the first pass) and was stopped. With the
guides of the kept nets cleared and nothing else changed, the router stops with DRT-0626. Rerouting every 500th
signal net (133 nets, 971 guides) with all others kept exercised the router on the kept wires before the rule and
round changes above: the first pass ended at 323 markers instead of 1.5 million, and the run was stopped in the
second. The stage's own no-change case is a mode with nothing to repair, which writes its input again without a
route.

The stage's run with a real repair, its route to zero markers and the sign-off of its result are in the run record
"ECO with a real repair, signed off".
