First ECO on the routed database
================================

The ECO stage (``flow/eco_hold.tcl``, ``flow/eco.tcl``, ``make flow-eco FLOW_VARIANT=freeze``) was written to repair
hold in sessions with the fast corner alone and to clear the last router markers on the routed database of the
variant ``freeze``, writing to ``build/flow/freeze_eco``. It did not finish, and its result was not used. The freeze
database already meets hold at FF (+5.5 ps in both modes) and has no router markers, so nothing in the README rests
on this run.

What ran
--------

* Timing the freeze ``final.odb`` with the FF corner alone and OpenRCX extraction read func hold at -14.5 ps worst
  (-82.6 ps TNS), where sign-off reads +5.5 ps. The cause of the 20 ps difference was not found. The resizer inserted
  nothing on the extracted parasitics, so the script repairs on global-route estimates with a 10 ps margin, which
  added 515 buffers (513 in func, 2 in shift) against misses that sign-off does not show.
* Detailed placement after the repair moved cells by up to 4.4 um, so 2,618 nets were touched. The column check on
  the repaired database still passed (1,600 registers, 0.000 um), because the column registers are fixed.
* The detailed route on the routed database failed twice. With the old guides on every net, iteration 0 reached
  600,913 markers at 30% and 969,469 at 60%. With the guides cleared on the nets that keep their wires, the markers
  were the same (969,431 at 60%). Both runs were stopped at about 22 GB. The count is close to the number of vias on
  the kept nets, which suggests that the router flags every via it keeps, but this was not checked.

Next
----

The hold ECO is not needed on the freeze database. The slew miss at FF (one pin at 320.3 ps against 320 ps) needs
only a resize of one driver, which an ECO without detailed placement and with the touched nets alone re-routed would
serve. The router's behaviour on kept wires must be understood first, or the ECO falls back on a full detailed route
of about an hour.
