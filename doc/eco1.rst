Sawfly-MET ECO 1: alpha window dR^2 < 0.09
==========================================

ECO 1 narrows the window in which an alpha lane counts a charged neighbour. The outer bound goes from dR^2 < 0.16 to
dR^2 < 0.09 (R = 0.3). The lower bound, the ``near`` pre-filter, the log2 step and everything else stay as they are
in release 1.0.

The change
----------

In (pi/720)^2 units, 0.09 is 4727.24, so the lane's compare becomes ``526 <= d <= 4727`` on the integer squared
distance (it was ``526 <= d <= 8403``). Neither 4727 nor 4728 is a sum of two squares, so no pair of candidates sits
on the bound. The nearest distances that occur are 4724 inside and 4729 outside, and the bench uses both. The patched
specification states the window once, in its section "Alpha".

Only the compare that drives ``log_d_live_q`` changes. The log2 step still decodes a leading one up to bit 13, which
a distance inside the new window no longer reaches, and its logic is kept as it is, so that the ECO touches no other
cone.

How the ECO is built
--------------------

ECO 1 lives in ``eco/`` and is built by ``make eco1`` from the routed database of release 1.0's setting,
``build/flow/base/final.odb``, which ``make signoff`` leaves in the build folder or rebuilds. Which RTL that database
is built on, and the commits at which ECO 1 runs, are in doc/releases.rst.

* ``eco/eco1.patch`` holds the RTL change, the model, the specification's window text, the case generator and its
  hex files, and a bench option for the case folder. ``make eco1-tree`` lays a copy of the checkout in
  ``build/eco1/tree`` and applies the patch there. ``make eco1-tree-test`` runs the copy's model tests and checks
  its generated files.
* The copy is synthesised as the checkout is. ``eco/eco1_cone.py`` reads the fan-in cone of each lane's
  ``log_d_live_q`` register from that netlist, back to the registers that it reads.
* ``eco/eco1_edit.tcl`` works on the 1.0 database. For each lane it finds the window net and its register by name
  under ``g_lane[i].u_lane``, traces the old cone back to the registers, and keeps the gates that feed nothing else.
  A gate of the new cone with the same function of the same registers as an old gate is that old gate. The other
  old gates are removed and the other new gates are created, named ``eco1_lane<i>_window_<n>``, and placed where the
  removed gates stood. Every start cell is locked during the legalization, so only new gates move, then the rows
  are filled again. The nets whose pins changed lose their wires and get guides from an incremental global route.
* The ECO is routed as the ECO stage of release 1.0 routes (``flow/eco.tcl``). Every unchanged cell stays where it
  is and every net is routed again on its guides, the touched ones on the new guides of the edit.
  ``eco/eco1_finish.tcl`` then writes the ECO database, its DEF and its netlist.
* ``make eco1-route-touched`` is the route of the touched nets alone, which does not yet reach a clean database
  (run record "ECO 1: alpha window dR^2 < 0.09"). ``eco/eco1_route.tcl`` reads the edited database's DEF and makes
  every kept net special, with its wire copied into special wires of the same shapes, so that the router takes the
  kept wires as fixed metal and computes no pin access for their pins. A round that ends with markers names the
  kept nets in them for the next round. ``eco/eco1_splice.py`` puts the routed nets of a round without router
  markers into the edited DEF, and ``eco/eco1_check.tcl`` runs the router's own check in a window around each
  lane's new gates, against the same windows of the 1.0 database. Corner spacing to a kept wire is not seen by the
  router while that wire is special, and the check finds it.
* ``eco/eco1_timing.tcl`` times every path through a touched net on the extracted ECO database, one mode and corner
  a session, against the margins of the ECO stage in "Sawfly-MET floorplan", section "Repair margins": hold at
  least 10 ps at FF, and no negative setup slack at SS.

The ECO database is the flow variant ``eco1`` (``build/flow/eco1``). ``make eco1-views`` runs the view targets with
``FLOW_VARIANT=eco1`` and writes the hand-off views into ``build/views/eco1``, kept under ``views/eco1/``. The flow's
own check and timing targets are not run with that variant, because their rules would rebuild the variant from
synthesis. ``make eco1-checks`` runs the same scripts on the ECO database instead.

Sign-off
--------

``signoff/sawfly_met_eco1.toml`` includes the same locked limits as release 1.0 and judges the patched copy:
``bench``, ``coverage``, ``mutants``, ``gatesim``, ``rtl`` and ``equiv`` read its RTL, bench and cases, and
``files.synth`` is its synthesised netlist. The bench runs from the project root, so each run names the copy's case
folder with ``+cases``. A fault plants the old bound in the copy's RTL and must fail the bench.

Its ``[frozen]`` table starts from the 1.0 database and keeps ports, pins, pin order, outline, clock tree and
placement, except the old compare gates that the ECO removes, which it lists by name. Goals bound the ECO's own
figures: no start cell moved, and cells added, cells removed and nets rerouted within the change's size.

``make eco1-signoff`` builds the views, runs this configuration and then our own checks on the ECO database: the
column check, the floorplan check, the flow's timing, scan flush, the four-state reset check on the copy's RTL, its
synthesised netlist and the final netlist, and the SLVT share.
