Timing at placement
===================

Three placements of successive netlists, each synthesized from the RTL as it stood, judged setup in func at SS after
detailed placement with ``make flow-place``. The clocks are ideal, and the scan flops, clock gates, 5% derates and
30 ps uncertainty are in. The target at this stage is a WNS no worse than -50 ps.

============================== ========== ========== ========= ========== ==========
Netlist                        WNS (ps)   TNS (ps)   Failing   SLVT cells Cells
============================== ========== ========== ========= ========== ==========
62,927 cells (place-2)         -27.7      -142.1     21        9.0%       63,614
62,705 cells (place-3)         -4.7       -5.6       2         12.0%      61,287
63,131 cells (place-4)         -4.8       -4.8       1         12.9%      61,664
============================== ========== ========== ========= ========== ==========

Worst paths
-----------

place-2 (``build/flow/base``)::

    -27.7  u_weight.ticket_q[102]_reg/QN      u_weight.remainder_q[1][70]_reg/D
    -25.0  u_stats.deviation_q[5]_reg/QN      u_stats.low_square_q[14]_reg/D
     -2.5  g_lane[5].u_lane.stage_first_q[4]_reg/QN   g_lane[7].u_lane.acc_q[36]_reg/D
     -2.2  u_cordic.gain_x_carry_q[3]_reg/QN  u_cordic.out_px[16]_reg/D

* The weighting's radix-4 division step: a ticket bit picks the divisor, fans out through four buffers, and feeds
  three 70-bit trial subtractions, the digit choice and the remainder mux, 31 cells deep and all SLVT.
* Region statistics square the low byte of a deviation (``low * low``) in one cycle.
* The lanes' accumulate loop. Synthesis merged the equal ``stage_first_q`` pipelines of the lanes that share one
  distribution copy, so lane 5's register clears the accumulators of lanes 6 and 7 as well, across 12 um.
* The CORDIC gain removal's final carry-save add into ``out_px``.

The RTL of the weighting and the CORDIC changed before place-3, and these paths then had 56 ps or more to spare.

place-3 and place-4 (``build/flow/ci``)::

    -4.7  u_core_reset.u_stage2/QN   link0_ready     (place-3)
    -1.0  u_core_reset.u_stage2/QN   met_valid       (place-3)
    -4.8  u_core_reset.u_stage2/QN   met_valid       (place-4)
    65.7  u_cordic.g_stage[7].y_q[22]_reg/QN   u_cordic.g_stage[8].y_q[18]_reg/D   (place-4)
    74.7  u_weight.remainder_q[1][14]_reg/QN   u_weight.remainder_q[1][49]_reg/D   (place-4)

* The synchronized core reset forces ``link*_ready`` and ``met_valid`` low after their registers. The path runs
  from the second synchronizer stage through the ``test_mode`` bypass (an AO21 that drives the whole reset tree, with
  a 173 ps slew) to the gating AND and the port, against the 450 and 550 ps output budgets. A dedicated copy of the
  synchronized reset for the output gating would take the tree off this path.
* The next worst is a CORDIC vectoring stage: the sign of y picks the direction of every add in the next stage
  (fanout 20) ahead of the 23-bit add, with 66 ps to spare.

Port buffers doubled
--------------------

In place-3 every output carried two port buffers in series (``output996`` then ``output3555`` on ``link0_ready``),
about 40 ps on each port path. ``buffer_ports`` ran both before global placement and again in the resize stage, which
was added so that the scan outputs get a buffer once stitched, and it does not see the buffer already there. It now
runs only in the resize stage. place-4 has one buffer on each port.

What was not run
----------------

No clock tree, hold repair, routing, parasitic extraction or fast-corner analysis has been run. The hold figures
(+30 ps) are with ideal clocks. repair_timing ran once, before legalization, and found no violation in place-4, so the
-4.8 ps there comes from legalization.
