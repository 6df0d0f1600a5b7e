Sawfly-MET design review
========================

The first architecture of Sawfly-MET was reviewed from the requirements and the plan alone, before any design work.
Each finding was shown with a worked failing case, and the plan was changed to the fix given. These are R1 to R8.

R9 to R13 came up later, while the specification was written, and each changed the architecture again. We worked
each case through the design as it stood before its fix, using the figures of the specification. The column "Held"
says whether the case fails there. The fix of every row is in the specification.

R14 to R16 come from a review of the clock gates on the register files (specification, "Clock gating"), made from
the specification and the change before the RTL was written. The reviewer timed what-if edits of the freeze
database in OpenROAD with sign-off's parasitics, and estimated the power from sign-off's power report of that run.
The cases that held are listed in R16. Figures on the macros rest on their typical-only Liberty model and are
estimates.

Tests named ``+test=NAME`` are runs of the top-level testbench. Model tests are functions in model/test_model.py.
The floorplan check is scripts/check_floorplan.py, and the other checks named are those of the ``signoff`` command.
This table says which check covers each finding. Whether the check passes is recorded by the run itself.

S1 to S3 come from the review of the 1.1 GHz grade's plan against its budgets and the 1.0 records. S4 is one fresh
review of the change that S1 asked for (``EDGE_RESETS``), made apart from its design, from the specification and
the change alone. It worked the reset cases through the change and probed them by simulation.

P1 to P3 come from the review of the power revision's plan (``sawfly_met_lp``, release 1.3) against its power goal,
before its RTL was written. P4 is one fresh review of the revision's RTL change (``LP_GATES``), made apart from its
design, from the specification and the change alone. It worked the cases through the RTL, ran the bench at
``LP_GATES`` = 1, ``make status-reset-check`` with its fault, an equivalence of each changed module at
``LP_GATES`` = 0 against release 1.0, and a copy with four gate enables tied high.

C4 and C5 come from the review of the plans of release 1.3.1 and of the compact derivative (release 1.4), made from
the requirements, the plan, the locked limits and the block's floorplan and run records. Its findings C1 to C3 concern
the derivative alone and join the table with it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 5 26 24

   * - ID
     - Failing case
     - Severity
     - Held
     - Fix
     - Covered by
   * - R1
     - With ``LANES`` = 8 and the sub-passes in region order, region 7's charged sub-pass ends at cycle 396 and its
       median is ready at 444, after its neutral sub-pass. The MET word comes at 501. Every ``LANES`` from 8 to 15
       behaves the same.
     - high
     - yes
     - Sub-pass order C0 C1 N0 C2 N1 ... C7 N6 N7, charged entries weighted without waiting for the median, and
       statistics that accept a region every 24 cycles. The MET word then comes within 500 cycles at both lane
       counts (specification, section "Latency").
     - ``+test=system_rate`` (``FIGURE latency_cycles``, limit 500), built at ``LANES`` = 8 and 16 by the
       ``latency-lanes`` make target
   * - R2
     - One neighbour of 2 GeV (8 counts) at deta 0 and dphi 57 (d = 3249) gives 2 log2 P - log2 d = -5.67, which
       unsigned 6.10 cannot hold. A probe with no neighbour has no alpha. A dphi of -715 against 715 is 1430 unless
       wrapped.
     - high
     - yes
     - Alpha is log2 of 2^16 times the sum, from 2.81 to 43.54 (2873 to 44580), in a 44-bit accumulator. Alpha 0 is
       kept for an empty sum. dphi is taken modulo 1440, and the window is 526 <= d <= 8403 on the integer d.
     - model tests ``test_alpha_range_ends``, ``test_empty_sum``, ``test_window_bounds``, ``test_phi_seam``.
       ``+test=edges`` with neighbours at d = 522, 529, 8402 and 8405 and across the seam between regions 7 and 0
   * - R3
     - Two ring writes 70 ns apart flip an update toggle twice, so both are lost. A write within the 1 ns crossing
       bound before the core's copy edge tears the copy. With events overlapping, a copy at the next event's start
       changes the previous event's median, RMS and floor, and an event number taken at ingest puts event N+1's
       number in event N's MET word.
     - high
     - yes
     - Four-phase request and acknowledge, with the ring holding the values until acknowledged. Each event slot has
       its own configuration snapshot, taken at the event's first pass, and its own event number, taken from the
       first words at the start gate.
     - ``+test=config_traffic`` (writes 70 ns apart during back-to-back traffic, each MET word checked with its own
       configuration and number, then each register written alone and the next event checked with the new
       configuration), ``signoff`` crossings check
   * - R4
     - Two writes leave the ring's toggle at 0. After ``rst_core_n`` alone the core holds the defaults and never
       reloads, while ring reads return the written values. Three writes give the other outcome.
     - high
     - yes
     - The core requests a transfer when it leaves its reset, and the ring starts one when it leaves its own.
     - ``+test=core_reset`` and ``+test=ring_reset``, each after an even and an odd number of writes, with the next
       events checked against the registers read back
   * - R5
     - ``rst_core_n`` falls between edges E0 and E1. A two-flop synchronous reset acts at E3, and the registered
       ready completes handshakes at E1 to E3 that are then wiped. ``met_valid`` and ``ring_out_valid`` can pulse
       likewise. A clock gate closed by control that the reset clears keeps its unit out of reset.
     - high
     - yes
     - ``reset_sync`` asserts asynchronously and releases after two edges. The synchronized reset forces the ready
       and valid outputs low after their registers and forces every clock gate open. No ring packet may start within
       three ring cycles after ``rst_ring_n`` rises.
     - ``+test=core_reset`` and ``+test=ring_reset`` (no handshake from the falling edge, an access in the first
       cycle after each reset), ``signoff`` gatesim check from random starts
   * - R6
     - The event counter goes from 0x00FFFFFF to 0x01000000 between data bytes 2 and 3 of a read, and the reader
       gets 0x0100FFFF.
     - medium
     - yes
     - The addressed register is copied into a read buffer when the address byte arrives.
     - ``+test=config_traffic`` (status reads during traffic, each value one that the counter held)
   * - R7
     - The outline is sized from a netlist of ``DFFHQNx1`` (0.2916 um2). Swapping 5,000 to 8,000 flops to
       ``SDFHx1`` (0.3645 um2) adds 365 to 583 um2 to a core of about 14,800 um2, so placement starts near 57 to 60%
       instead of 54%.
     - medium
     - yes
     - The outline is sized with every flop at its scan flop's area.
     - floorplan check (utilization after the scan swap)
   * - R8
     - On a 150 by 100 um core the keep-out spans x 44 to 56 um. The bank rows end at x 51.44 um, so the keep-out
       sits in the gather zone, where a broadcast head at mid-height cannot be placed.
     - medium
     - yes
     - The gather and the broadcast head are placed west of the keep-out. The lane columns start beside it and pass
       it on the skipped rows.
     - floorplan check (nothing placed in the keep-out, no metal in it, column sites skip its rows), layout picture
       in the README
   * - R9
     - Events offered back to back (one every 32 cycles) queue in the four bank slots. At 16 lanes an event 64
       cycles behind the first of such a run waits for two alpha passes and gives its MET word 644 cycles after its
       first word on the plan's first-cut budget (653 on the specification's).
     - high
     - yes
     - Port hold-off. The first word of an event is accepted no sooner than 450 cycles after the previous event's
       first word on any link, so the lanes of two events never overlap and the throughput is one event in 450
       cycles.
     - ``+test=workload`` (``FIGURE event_interval_cycles``), ``+test=system_rate`` (``FIGURE latency_cycles``),
       ``+test=stalls`` (four events offered waiting), ``+test=framing`` and ``+test=slots`` (in-step events after
       cuts, pauses and a chain of cut events)
   * - R10
     - A core reset ends after link 0 has delivered the first word of event N, which the reset lost, but before
       links 1 to 3 have. Link 0 then drops the rest of N and offers N+1 while links 1 to 3 offer N. A gate that
       sees only the first-word bit joins them, and every later event is made of two crossings.
     - high
     - yes
     - The event number, the same on all four links, is carried in link word bits 49:42. At the start gate a link
       whose number is behind drops its event, which realigns the links.
     - ``+test=framing`` (links with mismatched event numbers), ``+test=core_reset`` (reset in mid-traffic)
   * - R11
     - Without a hold-off the next event's passes start while the previous event is still weighted. Its rotations
       and the previous event's vectoring operation then meet at the one CORDIC input and in the one pair of sums.
     - high
     - yes
     - The first pass of an event waits until the previous event's vectoring operation has entered the CORDIC. With
       the hold-off this never binds. At 8 lanes the previous event's last projection is summed at cycle 474, and
       the next event's first broadcast comes at 489 or later.
     - ``+test=workload`` and ``+test=system_rate`` (every MET word checked against the model), both ``LANES``
       through the ``latency-lanes`` make target, and two RTL assertions checked in every bench run: the CORDIC's
       rotation and vectoring inputs are never valid together (rtl/cordic.sv), and no projection reaches the sums
       in the cycle that clears them (rtl/met_sum.sv)
   * - R12
     - Alpha 0 stands for a probe with no neighbour in reach, and the first architecture left its place in the
       median, RMS and weight open. Counted as a value, two isolated pileup candidates and one at 20.0 give median 0
       and RMS 11.55, and a pileup-like neutral at 15.0 then weighs 206 (0.80) instead of 0.
     - high
     - yes
     - Alpha 0 is left out of the region statistics, and a neutral with alpha 0 weighs 0.
     - model tests ``test_region_stats``, ``test_region_stats_membership``, ``test_weight_edges``.
       ``+test=edges`` (regions with no and one charged pileup candidate, a neutral with alpha 0)
   * - R13
     - After ``rst_core_n`` alone, a first word taken at once reaches its snapshot by about cycle 38. The
       configuration transfer (two ring edges to synchronize and one to answer, about 40 ns) comes later, so the
       event runs with the reset values while the ring holds others.
     - medium
     - yes
     - Every link ready is held low after a core reset until the configuration transfer has been captured.
     - ``+test=core_reset`` (a link word offered in the first cycle after the reset, the next event checked against
       the registers read back)
   * - R14
     - The tree script takes each macro's ``rclk`` and ``wclk`` off their net and hangs both on one ungated
       ``BUFx12``. With the gates in the netlist this cuts every macro off its gates, shorts the two clock pins and
       leaves all 18 gates driving nothing. Simulation of the RTL still passes, and the power saving is lost.
     - high
     - yes
     - flow/cts.tcl no longer moves the macro clock pins. It stops if a macro clock pin is not driven by a clock
       gate, and the floorplan check requires each macro clock pin to be the only load of a gate whose enable comes
       from the same port's enable.
     - floorplan check on the placed and the final database, with a planted fault (a macro clock pin moved to
       ``clk_core``) in tests/cases/floorplan_faults.tcl; sign-off power on the routed database
   * - R15
     - An ``ICGx1`` driving a 25 fF macro clock pin takes 158 ps at SS with a 235 ps slew, beyond the range of the
       macro's Liberty. The macro pins then arrive 109 to 132 ps later at SS. The queue's read data to
       ``u_weight.deviation_q[15]`` misses setup by 47 ps, and 318 of 1,278 macro input pins miss hold at SS (603 at
       FF), because every flow stage keeps ``ICG*`` out of repair.
     - high
     - yes
     - The tree script sizes the gates of the macro clock pins to ``ICGx5`` before the tree is built, which drives
       the pin with about 45 ps of slew at the typical corner, and the tree builder balances these gates with the
       other gated branches.
     - clock report of the tree stage (macro pin latency against the register mean), sign-off clocks, slack and
       electrical in both modes at SS and FF
   * - R16
     - Cases that held. Enable setup at the gate: worst +456 ps at SS on the queue's decoded ``q_ren``, worst hold
       +88 ps at FF. Read data between reads: the gather masks each bank's data with the previous cycle's read
       selects and ``weight`` uses ``q_rdata`` only after a read, so gated and ungated macros give the same data.
       Reset: every enable is a synchronously reset register or decoded from such registers, so an asynchronous
       reset cannot cut a clock pulse. Shift: ``scan_en`` opens both gates, as the clocks ran before, and the
       macros' outputs reach only flop D pins, which shift ignores. Power: the nine macros' clock-pin power falls
       from 48.4 mW to about 4.3 mW at the workload's access rates (estimate).
     - none
     - no
     - none
     - bench ``+test=core_reset`` and every run, four-state reset check, gate-level simulation, scan flush, sign-off
       power and IR drop
   * - S1
     - At 0.909 ns the latest ``met_valid`` and ``link*_ready`` outputs miss their unchanged 550 ps and 450 ps budgets
       once derated (about -15 to -25 ps and 0 to -5 ps estimated from the 1.0 model). Both start at
       ``u_core_reset.u_stage2``, one register that gates outputs on the west and the east edge.
     - high
     - yes
     - With ``EDGE_RESETS`` each link receiver and the MET sums gate their output with a reset synchronizer of their
       own beside their pins (specification, "Clocks, resets and crossings"). The budgets stay as locked.
     - run record "Release 1.0 timed at 909 ps" (``met_valid`` -12.4 ps, ``link3_ready`` +9.2 ps from
       ``u_core_reset.u_stage2`` on the 1.0 database); sign-off's port budgets on the grade's database
   * - S2
     - The 1.0 database reads about -56 ps at 0.909 ns. A gate of "placed WNS within 5% of the period" would accept
       -45 ps, extraction then costs 8 to 15 ps, and the ECO stage repairs hold, slew and capacitance only.
     - high
     - yes
     - An attempt is routed only with WNS at SS of at least +15 ps after the placement repairs and at least 0 after
       the repair on global routes. The ECO stage is not counted on for setup.
     - the run table's placed and global-route WNS of every attempt (runs/runs.rst, run record "The 1.1 GHz grade
       at placement and global route")
   * - S3
     - The supply pins are 1.0's M9 straps (18 VDD and 17 VSS shapes), so any change on M9 fails the drop-in and
       the chip's straps no longer land on the block's.
     - low
     - no
     - The grid is 1.0's; metal added for IR goes below M9.
     - ``make dropin-check`` (the grade's LEF against ``views/sawfly_met.lef``, every pin shape; ``make
       dropin-test`` shows it failing on a moved pin); sign-off's IR drop on the grade's database
   * - S4
     - Reset cases through ``EDGE_RESETS``: assertion in traffic, release clear of an edge and near it with each
       synchronizer resolving one edge early or late, ``test_mode``, ``scan_en`` and a ring reset alone. All held:
       ``ready_q`` and ``met_valid_q`` load no earlier than the third edge after ``rst_core_n`` rises, after every
       copy has released. Three low findings: the specification's bound was worded wrongly, four documents still
       gave 1.0's synchronizer counts, and the default build leaves two inputs of ``link_rx`` and ``met_sum``
       unread (Verilator lint only).
     - low
     - no
     - The specification gives the bound as above and the counts of both settings. The unread inputs stay, since
       no project check reads lint warnings.
     - ``make edge-reset-check`` (the 1.0 gating and ``EDGE_RESETS`` side by side through 64 core resets with
       every pattern of late copies, ending with a held copy that must show) and ``make edge-reset-test``; the
       bench on both settings (``make function``, ``make function-1100``); ``make xcheck-rtl-1100``
   * - P1
     - The gating that the plan lists, at 0.8 to 1 fJ a flop-cycle with a share of the tree, gives 2.7 to 2.9 mW
       (estimate), short of the 3.8 mW that the goal asks.
     - high
     - yes
     - A reading of 1.0's power by group and unit comes first, and the budget follows it, with the clock tree as a
       second lever. The reading gives 2.11 fJ a gated flop-cycle and a 2.0 mW tree lever on 1.0's placement, and
       the measured enables give 2,019 flop-cycles a cycle: a budget of 5.7 mW.
     - run record 20 (``make power-read``, ``make gate-duty``, the tree builds); sign-off's ``power_mw`` on 1.0
       (46.84 mW) and on the revision against its goal of 43.0 mW (``make signoff-lp``: 41.75 mW on attempt a3 with
       the port ECO, commit 1b545e4, run record 21)
   * - P2
     - A gate forced open in a core reset, with the hold multiplexer removed, lets ``status_hold_q`` change while the
       ring samples it, so a status read returns counts that the core never held.
     - medium
     - yes
     - ``status_hold_q``, ``cfg_hold_q`` and the configuration copy stay as in 1.0, and a gate is forced open in
       reset only where every register behind it has a reset value.
     - the fresh review (P4); ``make status-reset-check`` (the core alone reset at every edge from a status request
       until after its acknowledge, three lengths, at both settings, every capture checked against the counts held
       at the request) and ``make status-reset-test`` (the check fails on a ``status_hold_q`` that loads in reset)
   * - P3
     - Gated registers that feed only register-file inputs give stuck-open mutants that no port shows, and the
       locked testbench cannot be given a better test.
     - low
     - yes
     - Those registers stay as in 1.0, decided by the rule before any mutant was drawn. Sign-off's mutants check
       runs on the revision's RTL.
     - sign-off's mutants check on ``sawfly_met_lp`` (``make function-lp``): 29 of 30 caught and 19 of 20 in
       control. One survivor is a new gate's enable (``error_step_q[0]`` stuck at 1 in the link-error counter's
       gate enable), which only clocks a counter that adds zero; the other (``status_ack_q`` in ``ring_node``) is
       in logic the revision does not change.
   * - P4
     - Fresh review of ``LP_GATES``: no wrong output. L1 (medium): ingest's first stage feeds only the write
       registers and ``bank_wen_q`` through ``stage1_valid_q``, so its stuck-open gate is the P3 case one stage
       earlier. L2 (low): stuck-open enables of the weight pipeline and the collector's delay and serializer gates
       show at no port. L3 (low): the probe-table entry and sum enables come from registers behind other gates.
       L4 (medium): new gated branches capture on 1.0's worst path groups. L5 (low): two flop counts and the role of
       ``write_alpha_q`` were misstated in the specification.
     - medium
     - no
     - L1 and L2 stay, since the plan lists ingest's stages among the candidates, and are judged by the mutants
       check. L3: ``delay_buffer_q`` and ``delay_index_q`` move to the free clock, and the specification states
       why the sum enable holds. L4: the tree stage delays every early gate of 16 flops or more. L5: corrected.
       Apart from the review, synthesis showed that the first version at ``LP_GATES`` = 0 changed 1.0's netlist
       (equivalent, but mapped differently), which is fixed.
     - sign-off's mutants check on ``sawfly_met_lp``; the placement and global-route gates of the revision's
       attempts (runs/runs.rst); synthesis of the default, the grade and ECO 1 against their releases' netlists
   * - C4
     - ``repair_shift`` runs ``detailed_placement``, ``improve_placement`` and ``optimize_mirroring`` on every
       movable cell, and in the revision it moved 957 of 1,039 clock drivers. A port buffer held in ``detail_place``
       alone would meet the same pull there, and the ECO stage's port guard would then stop the build hours in.
     - medium
     - no
     - The buffers that ``buffer_ports`` makes are set FIRM in the revision's detailed placement stage
       (flow/lp/detail_place.tcl), before ``improve_placement``, and stay FIRM to the final database, since no later
       stage frees a FIRM cell. Their distance to the pin (15 um) and their FIRM status are checked after
       ``detail_place``, ``repair_shift``, the ECO and in the final database.
     - ``make flow-ports`` (flow/check_ports.tcl) in ``make signoff-lp``, with its fault case (a buffer moved 30 um,
       one freed, one cut from its port); the ECO port step moving nothing; the Liberty port check of the views
       (run record 24)
   * - C5
     - Release 1.3.1 takes the design file, variant, make target, views folder and record rows of 1.3, so
       ``make signoff-lp`` on main no longer rebuilds 1.3's database. The shared ECO stage changed for releases 1.0
       and 1.2, whose ECO stage had not run since the port step was added.
     - low
     - yes
     - 1.3.1 replaces 1.3 in the revision's variant, and 1.3 is built from its tag ``v1.3``. Releases 1.0, 1.1, 1.2
       and 1.3.1 stay buildable from main. 1.0 and 1.2 are signed off again after the last change to the ECO stage,
       with their final DEFs compared.
     - ``make signoff`` and ``make signoff-1100`` from empty builds after the ECO stage change, with the final DEFs'
       sha256 (run record 24); doc/releases.rst, "Release 1.3.1"
