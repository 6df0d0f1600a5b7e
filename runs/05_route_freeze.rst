Route at RTL freeze
===================

The second route, from the RTL at commit 3aff112, which fixed ``event_control`` after the bench run ``slots`` had
found an event started twice. It was built as the flow variant ``freeze`` (``make flow-route FLOW_VARIANT=freeze
FLOW_THREADS=6``) while the first route was still in detailed routing, with the flow's stages as they stood then.
Two files changed after this run: ``flow/cts.tcl`` (a report folder made before it is written, and a later clean-up
that gave the same tree on a scratch placement) and ``constraints/common.sdc`` (the crossing bounds name each
domain's registers instead of the clocks). Sign-off reads the committed SDC, so its timing of this database uses the
new bounds, but the flow's own repair used the old ones.

Synthesis gave 63,165 cells and 8,449 flops (16.3% SLVT before placement). The outline is the one of the first route,
170.640 x 113.670 um of core, because the flops' scan area moved by 5 um2 only. Detailed routing took 62 minutes on
six threads, with other runs on the machine, and ended clean::

    [INFO DRT-0199]   Number of violations = 20116.
    [INFO DRT-0199]   Number of violations = 2026.
    [INFO DRT-0199]   Number of violations = 1318.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/sawfly_met.toml -D variant=freeze`` took about ten minutes::

    FAIL  electrical   11 of 13 items passed, 187 s
            fail slew/func/FF: 1 pins over; worst _068647_/B 0.3203 ns (at most 0.32)
    OPEN  ir           1 of 2 items passed, 540 s
            fail drop/VDD: 3.356 % (at most 3), 23.5 mV at g_bank[0].u_bank.u_macro (12.388, 101.712)
    SIGNOFF FAIL sawfly_met (not signed off): 22 passed; failed: gatesim, rtl, routing, slack, electrical, record; open: ir

gatesim, rtl, routing and slack failed only on their pending rows, which the first route had needed and this one did
not, and record on those rows and on a figure recorded from the first route. The rows were removed, the slew miss was
listed, and the run was repeated with ``--record`` (runs/signoff.csv)::

    SIGNOFF OPEN sawfly_met (not signed off): 26 passed; open: ir, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The project's own checks on the same final database all passed: the scan flush (chains of 1017 to 1019 flops on
``clk_core`` and 302 on ``clk_ring``, every bit as predicted), the four-state reset check, the column check after
detailed placement, after repair and on the final database (0.000 um), and the floorplan check.

======================= ================ =================
Figure                  First route      This route
======================= ================ =================
RTL                     569da98          3aff112
Setup, func SS (ps)     +8.1             +21.6
Setup, shift SS (ps)    +757.8           +717.2
Hold, FF (ps)           -5.2 / -5.9      +5.5 (both modes)
Router markers          1                0
Placed cells            69,189           69,677
Utilization             57.8%            58.0%
Power (mW)              91.7             91.7
IR drop, VDD            3.36%            3.36%
Clock skew (ps)         86               76.5
Clock latency, SS (ps)  266              266
======================= ================ =================

Hold met at FF this time without any change to the repair, so the first route's -5 ps was within the run-to-run
spread of a repair that is done with both corners in one session. That repair reads FF hold 10 to 25 ps better than
sign-off, and the margin of 15 ps covers it only by chance. The ECO stage repairs hold in an FF-only session.

Still open
----------

* IR drop of 3.36% against 3% on VDD, at the north-west bank. The register files carry 72.1 of the 91.7 mW (their
  Liberty clock power and the 2.5 mW each of the limits), and the grid feeds them from the M9 pins only.
* One pin 0.3 ps over the 320 ps slew limit at FF.
* The run was not made by ``make signoff`` from a clean checkout, and the stage scripts changed after it as noted above.
* After these checks a make target started by mistake rebuilt the variant's stages from global placement to the
  repair on the global routes with the current scripts, and it was stopped in detailed routing. The synthesized
  netlist, ``detail_route.odb`` and the final database, DEF and GDS that sign-off read are the originals, but the
  intermediate databases now in ``build/flow/freeze`` are not the ones this record describes.
