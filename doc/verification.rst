Sawfly-MET verification
=======================

The top-level testbench, ``sawfly_met_tb`` in tb/sawfly_met_tb.sv, drives the four links and the configuration ring of
one ``sawfly_met`` instance with its default parameters, and checks every MET word, every ring byte and every status
register it reads. It was written from the specification and the interface note, not from the RTL. Every expected
MET word comes from the reference model through the case files in tests/cases/, which model/gen_cases.py writes with
fixed seeds. The bench itself only compares.

Testbench
---------

``clk_core`` takes its period from ``+period_ns`` (1 ns in sign-off). ``clk_ring`` runs at 10 ns with its first edge
at 3.3 ns, or at 6.15 ns with ``+seed=2``, so its edges never meet the core's.

* Link drivers. Each link has a queue of words, each word with a number of idle cycles before it and an earliest
  cycle for first words. A word stays valid until it is taken. While a link is idle its data carries a first bit,
  an event number and every flag, so that a port that reads data without valid is caught. A driver can replace one
  word of an event, or fill every empty slot with a candidate whose charged flag disagrees with its slot. Such a
  candidate counts as an empty slot, so the case file's word for the unchanged event is still the model's word.
* Wait limits. A word may carry a limit on the cycles it stays offered before it is taken. The bench sets one only
  where the specification leaves the block no reason to wait: a first word offered after the hold-off has run out
  (4 cycles), and the words of an event that a link drops at the start gate (16 cycles).
* MET checker. MET words are matched to the offered events in order and by the event number in bits 31:28. An event
  marked as lost (cut short, dropped at the start gate, or in flight at a core reset) must give no word. Each word
  must equal the model's word for a configuration that the ring held from 200 ns before the event's first taken
  word to 60 ns after its last, and never one older than the configuration the previous event used. After a core
  reset the window starts at the release, because the core loads the ring's registers before it takes a word.
  While the ring is in reset no configuration can reach the core, so that stretch matches none.
* Ring driver and monitor. Bytes are driven on the falling edge of ``clk_ring``. Every byte on ``ring_out`` is
  compared with the byte that entered one cycle before, except the data bytes of a read from this node, which are
  captured as the read value.
* Status checks. A read during traffic must return a value that its counter held in the 200 ns before byte 1 of the
  read. At quiet times, 200 ns after the last change, all four counters must equal the bench's own count. After a
  reset a read may return the old value (the count from before a core reset, zero after a ring reset) until it first
  returns the new one, and never after that.
* Reset checks. From the edge on which ``rst_core_n`` falls until two edges after it rises, no link handshake may
  complete and ``met_valid`` must be low. ``ring_out_valid`` must be low from the edge on which ``rst_ring_n`` falls
  and must follow ``ring_in_valid`` again only for bytes taken three edges after it rises.
* Reset to ready. The bench measures the time from every rise of ``rst_core_n`` to the first rise of any ready.
  ``core_reset`` prints the largest and the smallest on lines that start with ``NOTE``. Releases while
  ``rst_ring_n`` is low wait for the ring and are reported on their own line. The bench reports this time and does
  not bound it.
* Hold-off check. In every run, and never across a core reset, the bench counts the words that each link takes as
  the port does and follows the hold-off periods of the interface note (section "Hold-off and throughput"). Each
  link may take one first word at a first-word position in a period, periods must begin at least 450 cycles apart,
  and a link's next first word must come more than 411 cycles after the last word of its previous whole event.
  A link that waited at the start gate with the first word of the whole event that begins a period is held by that
  period. Links held by the same period that offer the first word of the same event must take it in the same cycle.
  First words that cut an event short take no part, because they do not wait for the hold-off. A link that waits
  at the gate from before a period with an event that is then dropped or cut short is not counted in that period,
  although the interface counts it, so the check is looser than the interface there.
* Word timing. In ``workload`` and ``system_rate``, where every word is offered as soon as it may be taken, the
  interval between first words must be exactly 450 cycles. With the first word taken at cycle t, every link must
  take word k at t + k, and every ready must be low from t + 32 to t + 449.

A mismatch prints ``BENCH FAIL`` with the time, the event and the expected and seen values. The run stops after
24 mismatches, or at a 60 us watchdog, and ends with ``$error``. A run that passes ends with ``BENCH PASS``.

Case files
----------

================= ====== ============== ==========================================================================
File              Events Configurations Content
================= ====== ============== ==========================================================================
traffic.hex       24     8              jets of leading-vertex charged candidates with pileup and neutrals,
                                        numbers 0xF6 to 0x0D across the wrap at 256
edges.hex         10     3              the edge cases of the ``edges`` run
saturation.hex    12     1              the saturation cases and the summing order
================= ====== ============== ==========================================================================

The eight traffic configurations take two values for each register (median 20.0 or 15.0, RMS 2.0 or 5.0, floor 0.25
or 3.0). A write changes one register, so every configuration the ring holds during a run has expected words. The
generator keeps only traffic events whose MET word changes with the fallback median, and it asserts that each edge
case still shows what its title says.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Run
     - Stimulus and checks
     - Findings
   * - ``workload``
     - Twelve traffic events back to back with the links always valid, and status reads during traffic. Prints
       ``FIGURE event_interval_cycles``, the largest interval between MET words from the third word on.
     - R9, R11
   * - ``system_rate``, seeds 1 and 2
     - Six events, one every 450 cycles. Prints ``FIGURE latency_cycles``, the worst number of cycles from an event's
       first taken word to ``met_valid``.
     - R1, R9, R11
   * - ``core_reset``
     - Two writes, then ``rst_core_n`` alone 15 cycles into an event. One more write, then a second reset three
       cycles before a MET word is due. The links stay valid through each reset. The configuration is read back and
       later events are checked with it. LINK_ERRORS must count one for each link that was inside an event. Then
       both resets with the core released 1.5 us before the ring: no word may be taken in that time, and later events
       must use the reset values. Last, sixteen quiet core resets stepped by 4.3 ns across the status handshake, so
       that some fall while a request is pending and some while the ring still sees a request that has fallen. Most
       last 1 to 3 cycles, and every fourth lasts through a status read. Before each, stray words set LINK_ERRORS,
       which is read in the first ring cycle after the release and 200 ns later. Then thirteen core resets around
       three writes that set a configuration with another median, each with an event offered at the fall. The
       resets last from 1.7 ns to 697 ns and rise from 0.4 ns to 460 ns after the node takes byte 5 of the last
       write, so some writes come before the fall and some inside the reset. Each event must use the new
       configuration. Last, twelve pulses that span two or three rising edges of ``clk_core``, released at phases
       spread over the ``clk_ring`` period, and one more event.
     - R4, R5, R10, R13
   * - ``ring_reset``
     - Two writes, then ``rst_ring_n`` alone during traffic, cutting one write packet and swallowing a whole one, and
       a read in the first cycle allowed after the reset. Three writes and a second reset follow. Later events must
       use the reset values, and events in flight their own. Last, sixteen ring resets of 1 to 3 ring cycles, stepped
       by 4.3 ns across the status handshake, each with LINK_ERRORS read in the first cycle allowed after it and
       200 ns later.
     - R4, R5
   * - ``config_traffic``
     - Twelve events back to back while pairs of writes 70 ns apart and status reads repeat. Each MET word is checked
       under the window rule above, and at least eight events must run with a written configuration. Then
       FALLBACK_MEDIAN, FALLBACK_RMS and RMS_FLOOR are each written alone, with no other write after it. After 300 ns
       of a quiet ring, one event follows each write, the first case event from 12 on whose MET word differs
       between the configurations before and after it (case events 12, 16 and 17). Each must use the new
       configuration.
     - R3, R6
   * - ``edges``
     - Empty event, every slot full, pT 0 and 65535, regions with 0, 1, 2, 3 and 6 charged pileup candidates, equal
       alphas, a neutral at the median, neighbours at d = 520, 521, 522, 529, 530, 8402, 8405 and 8464, both ways
       across the phi seam, eta at -1024 and 1023, a neutral with alpha 0, the smallest and the largest alpha, weight
       table indices 136 to 255. Repeated with RMS and floor 0 (``rms_eff`` = 1) and with median 0. Under the
       default configuration, candidates whose charged flag disagrees with the slot: pT 1000 with the flag set in
       neutral slot 10 of region 2 of the empty event, pT 1000 with the flag clear in charged slot 5 of region 0,
       30 eta units from a charged neighbour, and two events with such a candidate in every empty slot. Each must
       give the model's word for the event without them.
     - R2, R12
   * - ``saturation``
     - Every sum saturated, a sum that saturates and comes back below the clip, negative saturation, magnitude
       clipped without a saturated sum, magnitude just below the clip, a balanced event at full pT. For each region
       from 1 to 6, an event whose MET word changes if slots s and s ^ 1, s ^ 2 or s ^ 4 of that region are summed in
       the other order. SATURATED_EVENTS is checked.
     -
   * - ``framing``
     - Stray words after reset and between events, events cut short at word 20 and at word 31, an event repeated on
       one link and on two, an event missing on link 0, on link 2 and on link 3 (across the wrap from 0xFF to 0x00),
       and a link two events ahead. Then, from a quiet start, link 0 misses an event while link 1 pauses for 100
       cycles inside it, and links 2 and 3 must drop it at once. Last, from an idle block, four cases: link 0 cuts
       an event short after six words, link 3 offers an event before the others' and drops it at the start gate,
       every link pauses for 600 cycles after word 9 and then cuts that event with the next, and every link cuts an
       event after six words while link 1 pauses for 700 cycles before the last word of the event that cut it. Each
       is followed by eight events in step and without gaps, which must give their MET words within 500 cycles and
       be taken in one cycle on all four links. In the last case the check starts at the first of them that is taken
       in step. LINK_ERRORS (20), DROPPED_EVENTS (27) and the events that give MET words are checked.
     - R10
   * - ``stalls``
     - Eight events queued at once, so that four or more always wait at the ports. Each link starts an event up to 11
       cycles after the others, and valid drops within events for up to 40 cycles. Link 0 pauses for 150 cycles
       inside region 0 of an event that reuses a slot, while the other links finish it. After a quiet time, link 0
       offers its first word 24 cycles after the others, and every first word must be taken at once. Then link 0
       pauses for 150 cycles after its first word in slots 1, 2 and 3 while the lanes are idle. Last, from an idle
       block, four events that are late or paused at the ports, each followed by eight events in step and without
       gaps: links 1 to 3 start 100 cycles after link 0, every link pauses 100 cycles after word 9, links 1 and 3
       start 500 and 660 cycles after links 0 and 2, and link 0 pauses 500 cycles after word 20. Each of the eight
       must give its MET word at most 500 cycles after its first word, and all four links must take its first word
       in the same cycle.
     - R9
   * - ``slots``
     - An event whose end link 3 delays by 150 cycles holds slot 0, and three events cut short at their first word
       each take and free slot 1, which the next event then takes. Every full event must give its own MET word and
       the cut events none. Then four groups of an event cut short on link 1 at word 20, after region 0 is written,
       and three whole events, the last of them offered 600 cycles late. The cut events fall in slots 3, 2, 1 and 0,
       and the pass pointer waits at each freed slot with the lanes idle until the first whole event takes it and
       preloads its own probes, since the links that sent all 32 words wait for their next period. Last, from an idle block, a whole event, three events of one word each cut
       short by the next, and a whole event, which must give its MET word within 500 cycles. LINK_ERRORS (28) and
       DROPPED_EVENTS (10) are checked.
     - R10
   * - ``ring_protocol``
     - Every register after reset, reads and writes for three other nodes, writes of all ones to addresses 0 to 15, a
       read one idle cycle after a write, packets cut after 1 to 5 bytes, a twelve-byte write and a nine-byte read,
       then two events and the status registers.
     - R6

The R7 and R8 findings are covered by the floorplan check, not by the bench.

Choices where the documents are silent
--------------------------------------

* The window bounds 525, 526, 8403 and 8404 are not sums of two squares, so no pair of candidates reaches them. The
  bench uses the nearest distances on both sides. A change of the RTL bounds anywhere from 523 to 529, or from 8403
  to 8404, is invisible at the ports.
* Complete events alone never hold all four event slots, because of the 450-cycle hold-off. We read "four events
  waiting" as four or more events queued at the ports (``stalls``). Since a dropped event's slot is given back at
  once, the start gate never finds its next slot taken, and its slot-full path cannot be reached (see "Mutants and
  coverage").
* The specification gives no cycle count for the start gate. The bench allows a dropped word 16 cycles, far below
  the hold-off that a gate waiting for the next first words would show.
* An event's first pass cannot be seen at the ports. The hold-off check takes the event's last taken word as the
  earliest cycle at which the pass can start, so the next first words must come more than 411 cycles after it.
* The latency limit of 500 cycles is checked for the events in step that follow a late or paused event in
  ``stalls``, for those that follow cuts, pauses and a drop at the start gate in ``framing``, and for the event
  after the chain of one-word events in ``slots``. Elsewhere the bench reports the latency as a figure.
* An event cut short on all four links counts once in DROPPED_EVENTS and four times in LINK_ERRORS.
* The specification forbids a ring packet within three ``clk_ring`` cycles after ``rst_ring_n`` rises. The first
  packet after a ring reset starts exactly then, with its first byte taken on the fourth edge.
* The core can learn the reset values only from the transfer after ``rst_ring_n`` rises, so in the bench's timeline
  the reset values start at the rise. Until then an event may still use the configuration from before the reset.
* Stray words count in LINK_ERRORS only after an event that ended normally on that link. Words that follow a drop
  at the start gate belong to that drop and are not counted.
* The summing order inside regions 0 and 7 cannot show at the ports. Eight full-pT candidates stay below the clip,
  and after region 7 no region is left to bring a clipped sum back below the magnitude clip.
* R6 (a torn status read) needs a carry across a byte boundary between data bytes. Our runs count fewer than 256
  events, so the status checks show only that each value read is one the counter held.

Mutants and coverage
--------------------

Every mutant that survives the sign-off draw gets a run that catches it, unless its change cannot reach the ports.
The draw of the freeze run caught 29 of 30 and 19 of 20 and left
two survivors. With the runs above, the sign-off mutants check draws the same mutants and catches 30 of 30 and 19 of
20, with the ring mutant below as the one survivor. On the RTL with the register files' clock gates the draw
changed, and the run of ``make signoff`` at commit 50ab580 caught 29 of 30 and 19 of 20. Its two survivors are the
ring mutant and the clock gate mutant below, and neither can reach the ports. On the RTL of commit d5ec527 the draw
changed again. ``make function`` and ``make function-lp`` (with ``LP_GATES``) each caught 28 of 30
and 19 of 20. Besides the ring mutant they leave the slot mutant below, and the clock gate mutant (``make
function``) or the link-error counter's gate mutant (``make function-lp``). None of them can reach the ports.
On the RTL of commit d7b1729, which gives a dropped event's slot back at once, ``make function`` and ``make
function-lp`` each catch 28 of 30 and 18 of 20. They leave the slot flag mutant and the gate mutant as before, and
the two mutants of the start gate's slot check, which that RTL makes unreachable (below).

* ``event_control``, ``taken_q[1]`` stuck at 1 where the pass pointer tests its slot, is caught by ``slots``. An
  event cut short after its region 0 is written leaves ``region0_q`` set for its slot, and the pass pointer waits
  at the freed slot for about 418 cycles with the lanes idle, until the links that sent all 32 words take the next
  event's first words in their next period. The mutant treats slot 1 as taken and issues a preload from the dropped
  event's bank. Its preload flag stays set when the next event takes the slot, so that event never preloads its own
  probes, and its first pass runs with the dropped event's region 0. In the group whose cut event falls in slot 1
  the MET word is ``32be0080`` where the model gives ``354300ab`` (``3279006a`` at 16 lanes).

* ``event_control``, ``~taken_q[next_slot_q]`` stuck at 1 in ``slot_free``, and ``next_slot_q[0]`` stuck at 1 in
  its select, cannot reach the ports, because the start gate never finds its next slot, or the slot after it,
  taken. The gate starts a whole event E only once every link has taken the period's first word, and
  ``first_allowed`` then stays low until E's first pass has started and 411 more cycles have passed. A first word
  that a link takes inside E cuts E, which is then dropped. The next event that is not dropped therefore starts more
  than 411 cycles after E's pass, by which time the event before E has sent its MET word, since its vectoring was
  issued before E's pass could start. At most two events that are not dropped hold slots at a time, and a cut event
  holds the slot after them only until its release sets ``next_slot_q`` back. A scratch copy of the bench that
  checked this in every cycle never fired in the twelve runs at 8 and 16 lanes, and saw at most two slots held.

* ``ring_node``, ``!status_ack_q`` stuck at 1 in the status capture, cannot reach the ports, and no run catches it.
  The ring copies ``status_data`` when it sees the request (``status_req_sync``) with ``status_ack_q`` low, a
  capture, and then raises ``status_ack_q``. The mutant also copies on every later edge at which it still sees the
  request. These extra copies store the value already held if the core does not reload its holding register
  between a capture C and any later ring edge E with ``status_ack_q`` and the synchronized request high from C to
  E. The core reloads it only at a load, a core edge S at which its request is low, its synchronized acknowledge is
  low and 64 cycles have passed since its reset. With the ring period R = 10 ns and the core period T = 1 ns, we
  show that no load lies in (C, E]:

  1. Each synchronizer is two flops, so outside a reset of its own domain it shows the other side as sampled two
     edges before. The 64-cycle wait keeps loads out of the first two core cycles after a core reset. A ring reset
     in the two ring cycles before a capture holds the synchronized request low at the capture, and one between C
     and E clears ``status_ack_q``.
  2. ``status_ack_q`` is high from C to E, so a load in (C, E] must have sampled it before C, and S < C + 2T.
  3. The ring saw the request high at C, sampled at C - 2R. A load needs the request low, so the request fell at a
     core edge F with C - 2R < F < S.
  4. If the core was reset between F and S, the wait gives S > F + 64T > C + 44 ns, against step 2.
  5. Otherwise the core saw the acknowledge high at F, so ``status_ack_q`` was high at F - 2T and low just before
     C. It fell at a ring edge D with C - 2R <= D < C, because 2T < R. A ring reset at D is excluded by step 1, so
     the ring saw the request low, sampled at D - 2R. The request was low at D - 2R and high at C - 2R, so it rose
     at an earlier load S' after D - 2R. ``status_ack_q`` was high from its own capture C' (at most F - 2T, so
     C' <= D - R) until D, and S' saw it low, so S' < C' + 2T. The ring saw the request high at C', sampled at
     C' - 2R < S'. Steps 3 to 5 therefore apply again to S' and C', with C' <= C - 2R.
  6. Each repeat goes back at least two ring cycles, and the first load after a core reset ends in step 4. So no
     such load exists.

  The sketch needs only 62T > 2R and 2T < R, which the functional clocks meet with a wide margin. Even where an
  extra copy could differ, it would hold a count that the core loaded later than the real copy, which the rule for
  status reads allows. ``core_reset`` and ``ring_reset`` work the cases at the ports, with resets stepped across
  the handshake and status reads in the first ring cycle after each, and they pass with the mutant as without it.
  We ran both against a copy of the RTL with a check on the invariant above (not kept in the repository). Their
  resets fall while a request is pending, before and after the ring has seen it, and after it has fallen while the
  ring still sees it, and the check never fires. With the 64-cycle wait removed from that copy it fires twice in
  ``core_reset``, so the sweep reaches the case that step 4 excludes.

* ``event_control``, the value after ``taken_q[s] <= 1'b0`` for a dropped event stuck at 0 in the logic of
  ``complete_q``, cannot reach the ports. The mutant clears ``complete_q[s]`` when a cut event releases its slot.
  The flag is cleared when the slot is taken at the start gate and set only by the done pulse of an event that was
  not cut, which takes the other branch, so it is already low whenever that branch runs.

* With ``LP_GATES``, ``error_step_q[0]`` stuck at 1 in the enable of the LINK_ERRORS counter's clock gate cannot
  reach the ports. The gate then opens on every edge, but the counter adds ``error_step_q``, which is zero on every
  edge that the real enable leaves closed, so the count is the same.

* The clock gate of a register-file port with its enable stuck at 1 (in that draw ``u_ingest.bank_wen_q[4]`` at
  pin ``ENA`` of ``g_bank[4].u_bank.u_write_gate.u_icg``) cannot reach the ports, and no run catches it. The gate
  then passes every clock edge to the macro's write clock, but the macro writes only when its own ``wen_in`` is
  high, and that pin still carries ``bank_wen_q[4]``. Every write and every read of the bank is the same as without
  the mutant, so only the macro's clock-pin power changes. The bench sees the design at its ports only, because the
  same runs drive the synthesized and routed netlists, so it cannot count the macro's clock edges. The power check
  of sign-off on the workload is where such a gate shows.

Mutants from outside the sign-off draw:

* ``ring_node``, ``address_q >= ADDRESS_MEDIAN`` in ``config_written`` changed to ``>``, is caught by
  ``config_traffic``. A write of FALLBACK_MEDIAN alone then starts no transfer to the core, and the event after it
  runs with the old median: case event 12 gives ``21bf0046`` where the model gives ``21a40034``. ``core_reset`` and
  ``ring_reset`` pass with it, because a write to another register or a reset follows every median write there and
  brings the median with it. The same line with ``address_q <= ADDRESS_FLOOR`` changed to ``<`` is caught by
  ``config_traffic``, ``core_reset`` and ``ring_reset``. We ran both against copies of the RTL at 8 lanes.

Coverage points that no run reaches, with the reason:

* ``reset_sync``, the ``test_mode`` arm. The bench holds ``test_mode`` low.
* ``cordic``, the wrap of an angle below -720. Only a vector with X < 0 and Y < 0 starts the vectoring pass at
  z = -184320, and the wrap needs z below -184448 at its end. Over every such vector with X and Y from -2000 to -1,
  and a million random ones of the full range, the model ends no lower than -184338.
* ``neighbor_gather``, the waiting preload and waiting pass (``preload_wait_q``, ``event_wait_q``). Event control
  issues a preload or a pass only when the gather is idle and not in the cycle after the other, so neither waits.
* ``ring_node``, the ``else`` arms of the hold and settle states of the configuration transfer, and the
  ``default`` state. The ring enters the hold state only after the last acknowledge has fallen, its request stays
  low from then on, and the core raises the acknowledge only while it sees the request. The state register takes no
  other codes.

Running
-------

``make -f tb/tb.mk tb`` builds the bench with Verilator in build/tb/ and runs every run. It
first checks that the case files match the generator (``make -f tb/tb.mk tb-cases``). The target ``latency-lanes``
builds the bench against copies of rtl/ with the default ``LANES`` set to 8 and to 16 and prints the ``system_rate``
latency of each. The sign-off command allows twelve runs and the bench has twelve, so a new case joins the run whose
subject it shares.
tb/kit_cells.svh holds behavioural models of the two kit cells in the RTL for these local builds. The sign-off
bench uses its own cell models.
