Sawfly-MET specification
========================

Sawfly-MET computes the pileup-weighted missing transverse energy (MET) of one bunch crossing every 450 core cycles.
Four regional links deliver up to 128 particle candidates in eight phi regions. Every candidate gets a local pileup
measure, alpha, from its leading-vertex charged neighbours. The neutral candidates are weighted by how far their alpha
lies above the charged pileup alphas of their region. The weighted transverse momenta are projected by a pipelined
CORDIC, summed, and a final CORDIC vectoring pass gives the magnitude and angle of the missing energy on a 32-bit valid
bus. Configuration and status travel on a daisy-chained register ring clocked at 100 MHz.

The block is one flat level, ``sawfly_met``, hardened in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C),
with nine 64 x 64 register-file macros. Port-level behaviour is given in doc/interface.rst, and the floorplan, pin
plan, power grid and clock plan in doc/floorplan.rst.

Parameters
----------

=========== ======= ====================================================================
Name        Default Meaning
=========== ======= ====================================================================
LANES       8       alpha lanes, 8 to 16
RING_NODE   7'h01   node number of this block on the configuration ring
EDGE_RESETS 0       1 gives the ready and valid outputs reset synchronizers at their pins
LP_GATES    0       1 adds the clock gates of power revision 1.3 ("Clock gating")
=========== ======= ====================================================================

``LANES`` moves the size most. The first synthesis in ASAP7 gave 86,971 cells at 16 lanes and 62,799 at 8 lanes,
so we set 8, the count nearest the 49,000 placed cells first estimated. The block's size is therefore the one
measured at 8 lanes: 58,897 cells after synthesis with the register-file clock gates, and the placed count of the
sign-off run in the README. An alpha pass over one region needs ``ceil(16/LANES)`` sub-passes of 24 broadcast
cycles, so the alpha pass of an event takes 192 cycles at 16 lanes and 384 cycles at 8 to 15 lanes. Below 16 lanes
only eight lanes carry probes, because each sub-pass holds the eight charged or the eight neutral candidates of one
region.

Data formats
------------

All quantities are integers. pT is unsigned 16-bit in 0.25 GeV counts. eta and phi are signed 11-bit in units of
pi/720 rad, and phi covers -720 to 719. Logarithms and alpha are unsigned fixed point with 10 fraction bits (written
5.10 or 6.10). Products are rounded half-up and sums saturate.

Link word
~~~~~~~~~

Each link delivers exactly 32 words per event, one candidate a word. Link k carries region 2k in words 0 to 15 and
region 2k+1 in words 16 to 31. Within a region, words 0 to 7 are the charged slots and words 8 to 15 the neutral
slots.

====== ==========================================================================
Bits   Field
====== ==========================================================================
15:0   pT
26:16  eta
37:27  phi
38     charged
39     pileup (charged candidate from a pileup vertex)
40     occupied slot
41     first word of the event on this link
49:42  event number, valid in the first word, the same on all four links
63:50  zero, ignored
====== ==========================================================================

The event number is the regional layer's bunch-crossing count modulo 256. We added it because a link word marks only
the first word of an event, so a reset or framing fault on one link can otherwise leave the four links one event
apart with no visible error (see "Link alignment").

A candidate takes part only if its slot is occupied. The charged flag must agree with the slot (set in slots 0 to 7,
clear in slots 8 to 15). Ingest clears the occupied bit of a candidate whose flag disagrees, so such a candidate is
ignored, because the back end weights the charged slots without waiting for the region's statistics. The pileup flag
has a meaning only for charged candidates and is ignored on neutral ones.

A candidate is a *neighbour* (it contributes to the alpha of others) if it is occupied, charged, not pileup and has pT
above zero. It is a *charged pileup* candidate for the region statistics if it is occupied, charged and pileup, and its
alpha is not zero. Both kinds sit in slots 0 to 7 only.

Bank word
~~~~~~~~~

A bank word holds link word bits 40:0 in bits 40:0 and log2 pT (unsigned 5.10, see "log2") in bits 55:41. Bits 63:56
are written as zero.

Queue word
~~~~~~~~~~

====== ==============================================
Bits   Field
====== ==============================================
15:0   pT
26:16  phi
42:27  alpha (unsigned 6.10)
43     charged
44     pileup
45     occupied
63:46  zero
====== ==============================================

MET word
~~~~~~~~

====== ===========================================================================
Bits   Field
====== ===========================================================================
15:0   magnitude, 0.25 GeV counts, saturating at 65535
26:16  angle, signed, pi/720 rad, -720 to 719
27     saturation (see "MET sums")
31:28  low four bits of the event number
====== ===========================================================================

Arithmetic
----------

These definitions are bit-exact. The model (model/sawfly_model.py) implements each of them (LOG2 as ``log2_fixed`` and
EXP2 as ``exp2_fixed``), and the RTL must give the same integers. ``>>`` is an arithmetic shift (floor division by a power of two).

log2
~~~~

For an integer x of at least 1, let e be the position of its leading one (``e = floor(log2 x)``) and f the ten bits
below the leading one, truncated: ``f = ((x << 10) >> e) & 1023``. Then::

    LOG2(x) = 1024*e + f + LOG_CORRECTION[f >> 4]

    LOG_CORRECTION[i] = floor(1024 * (log2(1 + m) - m) + 0.5),  m = (i + 0.5) / 64,  i = 0..63

The correction is a 64-entry table of values from 2 to 88. LOG2 is used in three places: log2 pT at ingest (x = pT,
and log2 pT is stored as 0 for pT = 0), log2 d in the lanes, and alpha from the lane sum. For a 16-bit x the result
fits 15 bits, and for a 44-bit x it fits 16 bits.

antilog
~~~~~~~

For an unsigned 6.10 value t, with ``ti = t >> 10`` and ``tf = t & 1023``::

    EXP2(t) = ((1024 + tf - EXP_CORRECTION[tf >> 4]) << ti) >> 10

    EXP_CORRECTION[i] = floor(1024 * (1 + m - 2**m) + 0.5),  m = (i + 0.5) / 64,  i = 0..63

The mantissa is 11 bits and the result an unsigned integer below 2^40.

Alpha
~~~~~

A probe p (every candidate of the region, charged or neutral) and a neighbour n of the window give::

    deta = eta_n - eta_p                                  (-2047 to 2047)
    dphi = ((phi_n - phi_p + 720) mod 1440) - 720         (-720 to 719)
    d    = deta*deta + dphi*dphi

The neighbour contributes when it is a neighbour as defined above and ``526 <= d <= 8403``. These bounds are
0.01 < dR^2 < 0.16 in (pi/720)^2 units. The test is on the integer d, never on its logarithm. Because 92^2 > 8403, a
lane may clip the magnitudes of deta and dphi at 92 before squaring. The probe itself never contributes, since its d is 0. A
contributing neighbour adds::

    t    = 2*LOGPT_n - LOG2(d) + 16384                    (always between 2900 and 40000)
    term = EXP2(t)

where LOGPT_n is the neighbour's stored log2 pT. The offset 16384 is the factor 2^16 that stands in for the
conversion to rad^2. The lane sums its terms in a 44-bit accumulator, which cannot overflow (the largest term is below 2^39, and 24 of them
stay below 2^44).
Then::

    alpha = LOG2(sum)  if sum > 0,  else 0

Alpha 0 is reserved for an empty sum. A nonzero sum gives alpha from 2873 (2.81, one neighbour of pT 1 at d = 8402) to
44580 (43.54, 24 neighbours of the largest pT at d = 529).

The bounds 525, 526, 8403 and 8404 are not sums of two squares, so no pair of candidates sits exactly there. The
nearest distances that occur are 522 (outside), 529 (inside), 8402 (inside) and 8405 (outside), and the tests use
them.

Region statistics
~~~~~~~~~~~~~~~~~

For region r, let v_1..v_n be the alphas of its charged pileup candidates (occupied, charged, pileup and alpha not
zero), at most eight. With the event's configuration snapshot (fallback median M_cfg, fallback RMS S_cfg and RMS floor
F_cfg, each unsigned 6.10)::

    if n < 2:   median = M_cfg,  rms = S_cfg
    else:
        s = v sorted ascending
        median = s[(n-1)/2]                          for odd n
        median = (s[n/2-1] + s[n/2] + 1) >> 1        for even n
        S      = sum of (v_i - median)^2
        var    = (S + (n >> 1)) / n                  (integer division)
        rms    = isqrt(var)                          (floor of the square root)
    rms_eff = max(rms, F_cfg, 1)

Alpha 0 is left out of the statistics because it means that the candidate has no leading-vertex neighbour in reach.
Counting it would pull the median to zero and keep pileup-like neutrals.

Weight
~~~~~~

Each occupied candidate gets a 9-bit weight w from 0 to 256 (256 is 1.0):

* a charged candidate that is not pileup: 256
* a charged pileup candidate: 0
* a neutral candidate (charged flag clear) with alpha 0: 0
* any other neutral candidate::

      dev = alpha - median                          (signed)
      w   = 0                                       if dev <= 0
      w   = WEIGHT[min(255, (16*dev*dev) / (rms_eff*rms_eff))]   otherwise (integer division)

  ``WEIGHT[i] = floor(256 * F(i/16) + 0.5)`` for i = 0..255, where F is the chi-square cumulative distribution for one
  degree of freedom, ``F(x) = erf(sqrt(x/2))``. WEIGHT[0] is 0 and WEIGHT[255] is 256.

An unoccupied slot has weight 0. The weighted pT is ``wpt = (pt*w + 128) >> 8``.

The table index is sixteen times the signed chi-square, ``(alpha - median)^2 / rms^2`` with the sign of
``alpha - median``, clamped at 255. A negative chi-square gives weight 0.

CORDIC
~~~~~~

One pipelined CORDIC serves both the projection of every candidate (rotation mode) and the final MET (vectoring mode).
Its angle z is kept in units of pi/184320 rad (phi times 256), and x and y are signed 23-bit::

    ATAN[i] = floor(atan(2**-i) * 184320/pi + 0.5),  i = 0..11
            = 46080 27203 14373 7296 3662 1833 917 458 229 115 57 29

Rotation (projection of wpt at phi)::

    x = wpt << 2,  y = 0,  z = phi << 8
    if z >  92160:  x = -x,  z = z - 184320
    if z < -92160:  x = -x,  z = z + 184320
    for i in 0..11:
        if z >= 0:  x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:       x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    px = (x * 9949 + 32768) >> 16
    py = (y * 9949 + 32768) >> 16

Vectoring (magnitude and angle of X, Y, signed 21-bit)::

    x = X,  y = Y,  z = 0
    if X < 0:  x = -X,  y = -Y,  z = 184320 if Y >= 0 else -184320
    for i in 0..11:
        if y < 0:   x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:       x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    magnitude = min(65535, (x * 9949 + 8192) >> 14)
    angle     = (z + 128) >> 8,  wrapped into -720..719 by adding or subtracting 1440
    angle     = 0 when X = 0 and Y = 0

The constant 9949/16384 is the inverse of the twelve-stage CORDIC gain, 1.646760, and is applied by shift-and-add
(``9949 = 2^13 + 2^11 - 2^8 - 2^5 - 2^2 + 1``), as the reference method does (Reconfigurable VLSI Architecture for FFT
Processor, section 3.1). Rotation carries two guard bits, so its output is shifted by 16 and the vectoring output by 14.

MET sums
~~~~~~~~

For each event the projections are summed into signed 20-bit sums Sx and Sy that saturate at -524288 and 524287 after
every addition. The order of addition is fixed, because saturation makes it matter: regions 0 to 7, and within a region
slots 0 to 15 (charged slots first). Every slot is added, unoccupied ones with weight 0. The MET vector is then
``X = -Sx``, ``Y = -Sy`` (21-bit), and its vectoring result fills the MET word. The saturation bit is set if an
addition to Sx or Sy was clipped (its exact result lay outside -524288 to 524287), or the magnitude was clipped (above
65535).

Units and pipeline
------------------

Data flows from the links on the west edge to the MET port on the east edge. Every unit below is a module of the same
name in rtl/.

================ ========================================================================================
Unit             Function
================ ========================================================================================
link_rx (4)      three-entry skid buffer, registered ready, framing, port hold-off
ingest           start gate and alignment, log2 pT, bank writes of link k into banks 2k and 2k+1
event_control    event slots, hold-off timer, pass sequence, snapshots, slot release, status counters
config_shadow    core copy of the ring configuration, status copy to the ring (both handshakes, core side)
neighbor_gather  bank reads for the window and the probes, 8:1 read multiplexers
broadcast        head register and one distribution stage for the neighbour and probe buses
alpha_lane       probe and shadow probe, distance, log2 d, term, antilog, single-cycle accumulate
alpha_collect    serializes the lane sums, shared LOG2 to alpha, probe table, queue writes
region_stats     median and RMS of up to eight charged pileup alphas, one region every 24 cycles
weight           queue read sequence, chi-square index, weight table, pT times weight
cordic           quadrant pre-rotation, 12 micro-rotations, gain removal, both modes
met_sum          saturating sums, vectoring request, MET word
ring_node        ring pipeline, registers, read buffer, both handshakes on the ring side
================ ========================================================================================

Wrappers: ``sram_64x64_1r1w`` (around ``fakeregfile_64x64``), ``clock_gate`` (around ``ICGx1_ASAP7_75t_L``),
``reset_sync`` (two ``DFFASRHQNx1_ASAP7_75t_L``) and ``bit_sync`` (two-flop synchronizer). The weight table is the
generated module ``weight_table`` (rtl/weight_table.sv, made by model/gen_weight_table.py).

Memories
~~~~~~~~

Bank r (r = 0..7) holds region r of four events. Its address is ``{slot[1:0], candidate[3:0]}``. The queue holds four
regions of 16 entries at address ``{region[1:0], candidate[3:0]}``, region taken modulo 4. Both have one write port and
one registered read port. Read data appear after the read clock edge that samples the address and enable, so a bank
read issued in cycle c is registered by its consumer at the end of cycle c+1. Our control never reads a word in the
cycle in which it is written, so read-during-write is left undefined.

Event slots and ingest
~~~~~~~~~~~~~~~~~~~~~~

Each link_rx checks framing at the head of its skid buffer. It gives the word with its index in the event (0 for a
first word, then 1 to 31). While a link expects a first word it drops words whose first bit is clear. A first word that
arrives before index 31 ends the event on that link early (the event is *cut short*) and starts the next one.

The start gate in ``ingest`` opens when all four links present a first word and a slot is free. If the four event
numbers agree, the four first words are written in one cycle and the event takes the slot. Otherwise links drop
their events by the rule of the interface note (section "Event start and alignment"), and the gate waits again. The
gate's decision is registered, so the first words wait one cycle at the head of their skid buffers. The third
entry of each buffer holds the word that arrives meanwhile, so links in step take the words of an event at t to
t + 31, and word k leaves the buffer at t + k + 2. After the start every link writes its own words as they arrive,
word w into bank ``2k + w/16`` at candidate ``w mod 16``. An event is complete when all four links have written
word 31. An event that was cut short on any link is dropped when all four links are done with it: its slot is
released without a MET word.

The slot's event number is written at the start gate. The slot is released when its MET word leaves, or when it is
dropped. Each event takes the slot after the previous event's, so slots are taken in order 0, 1, 2, 3, 0, and so
on, except after a drop. The event that ingest drops is always the newest, so its release sets the next slot back to
it, and the gate can take it again in the cycle of the release. The slots from the pass pointer up to the next slot
then always hold events that wait for their first pass, and an event never waits at the gate for an older event's
slot while another slot is free. When the pointer's own slot is released, the pointer stays and clears its preload,
so the event that takes the slot again preloads its own probes.

Port hold-off
~~~~~~~~~~~~~

One hold-off in ``event_control`` serves the four links. It starts when the first word of an event is accepted in
the place of a first word on any link (the earliest link), and first words that lagging links accept for the same
event do not restart it. A first word that cuts an event is accepted at once and starts no hold-off. Each link_rx
counts the words it accepts at the port and accepts one first word in each hold-off period. It records that it has
(``first_taken_q``) when it accepts a first word in the place of a first word, and also when the start gate pops
or drops a first word of the link while ``first_allowed`` is low. The second case covers a link that was within the
event when the period began, because it had cut the event or had waited at the gate through a drop. The pop and the
fall of ``first_allowed`` both come two cycles after the port accepts a first word, so the gate never pops the
period's event from a waiting link before the record can see the hold-off. Once the record is set, the link's
``ready`` stays low in the place of a first word (after the 32nd word of an event, and after reset) until
``first_allowed`` rises, which clears every record and needs all of:

* 450 cycles since the first word on the earliest link,
* ``pass_wait_q`` is clear, which the first word that starts the hold-off sets and the next first pass
  (``event_go``) or drop clears, by ingest or at the start gate (``gate_drop``),
* not all four link_rx hold a first word in their skid buffers (``first_held``), no event is starting at the gate
  (``event_start``), and no slot holds an event that has not started its first pass (``taken_q`` and ``started_q``),
* 411 cycles since the latest ``event_go``, which is 450 less the 39 cycles from first word to first pass at 16 lanes.

The third condition covers every event from the cycle all four links hold its first word to its first pass, however
its first words were taken, so an event whose first words all cut the event before holds the next period as well.
The heads keep the first words until the gate acts, ``event_start`` follows in the next cycle and ``taken_q`` in the
one after, so the condition has no gap. It waits only for events that every link holds, so it never holds a link
that has still to take the event's first word. ``pass_wait_q`` covers the period's own event before that, while
lagging links take it.

``first_allowed`` is common to the links, so links whose next events wait take their first words in the same cycle.
An event in step and without gaps starts its first pass no later than cycle 39 (see "Latency"), so the last
condition never outlasts the first and such events start exactly 450 cycles apart. A skew or a pause delays the
event's first pass by as many cycles, and the last condition delays the next event's first words by as many. The
next event's first words then come at least 411 cycles after this event's first pass, so the lanes never carry a
delay from one event into the next.

Without a hold-off, events offered back to back would queue in the banks, and an event that found the lanes busy
would miss the 500-cycle latency (an event 64 cycles behind at 16 lanes would see 644 cycles). With it, the lanes of
two events never overlap at any ``LANES``, and the throughput is exactly one event in 450 cycles.

Pass sequence
~~~~~~~~~~~~~

At 16 lanes, each region r = 0..7 takes one pass of 24 broadcast cycles, with the 16 candidates of region r as probes.
At 8 to 15 lanes each region has a charged sub-pass C_r (probes are candidates 0 to 7) and a neutral sub-pass N_r
(candidates 8 to 15), run in the order::

    C0 C1 N0 C2 N1 C3 N2 C4 N3 C5 N4 C6 N5 C7 N6 N7

so that the median and RMS of a region are ready before its neutral alphas. In every (sub-)pass of region r the window
is broadcast in the order: charged slots 0 to 7 of region r-1, then of region r, then of region r+1, regions taken
modulo 8.

The probes of the first pass are preloaded once region 0 of the event is written (link 0 has written word 15) and the
lanes have no pass pending. The first pass starts when the event is complete, its preload is done, and the previous
event's vectoring operation has entered the CORDIC (or no event is in flight). This last condition keeps two events out
of the shared CORDIC and sums. At the first pass the event's configuration snapshot is taken from the core copy. If a
configuration transfer is captured in the same cycle, the snapshot takes the values from before it.

Bank read schedule
~~~~~~~~~~~~~~~~~~

Each bank has one read port. In a pass of region r, window cycle i (0 to 23) reads bank ``(r - 1 + i/8) mod 8`` at
candidate ``i mod 8`` of the event's slot. The probes of the next pass come from bank r' (r' = r+1 at 16 lanes, or the region of the next sub-pass)
and are read in the window cycles in which bank r' is not read by the window. The window reads any one bank in eight
consecutive cycles, so 16 cycles are free for probe reads, which is exactly enough at 16 lanes and twice enough below.

=================== ============================= ===========================================
LANES               probe reads for the next pass window cycles used for probe reads
=================== ============================= ===========================================
16                  16 of bank r+1                0 to 15 (the window reads bank r+1 in 16 to 23)
8 to 15, next C_r'  8 of bank r'                  the first 8 cycles free of window reads of r'
8 to 15, next N_r'  8 of bank r'                  the first 8 cycles free of window reads of r'
=================== ============================= ===========================================

No bank is read twice in one cycle for any ``LANES`` from 8 to 16, because the window reads one bank per cycle and the
probe reads go only to cycles in which the window reads another bank. The preload of the first pass reads bank 0 alone.

Lanes
~~~~~

The broadcast head register and one distribution stage (one register copy per group of four lanes) deliver one
neighbour per cycle to every lane, with markers for the first and the last neighbour of a pass. A second bus, through
the same two stages, loads the next probes into the lanes' shadow registers. Each lane then pipelines the distance,
LOG2 d, the term and EXP2, and accumulates one term per cycle in a 44-bit single-cycle loop. The current probe takes the
shadow probe when the first neighbour of a pass reaches the distance stage. The lane's sum is presented for one cycle
with the last neighbour of the pass, and every lane presents it in the same cycle.

``alpha_collect`` takes the lane sums in that cycle, converts one per cycle through one shared LOG2, and writes the
queue. It keeps a table of the probes' pT, phi and flags, loaded from the probe bus, so that the queue word needs no
further bank read. It streams every alpha, with its region, candidate and flags, to ``region_stats``.

Statistics, weighting and sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``region_stats`` collects the charged pileup alphas of a region as they stream past and delivers the region's median
and ``rms_eff`` within 32 cycles of the region's last charged alpha. It accepts a new region every 24 cycles.

``weight`` reads the queue in the fixed summing order: for region r, candidates 0 to 7 once they are written, then
candidates 8 to 15 once they are written and the statistics of region r are ready. It computes each weight, the weighted
pT, and issues one rotation per cycle to the CORDIC. ``met_sum`` adds the projections and, after the last one of the
event, issues the vectoring operation, whose result becomes the MET word.

Every operation in the back end carries the event's slot number (the tag). The tag selects the event's configuration
snapshot in ``region_stats`` and the event number in ``met_sum``.

Clock gating
~~~~~~~~~~~~

Each lane, each group of CORDIC stages and the statistics unit has a ``clock_gate``. Its enable is computed from
ungated control (the pass markers, the valid bits entering the stage group, a pending region) and is forced high while
the unit's reset is asserted, so that gated registers are reset too. ``SE`` is tied to ``scan_en``.

Each register file has two more gates inside ``sram_64x64_1r1w``: the read clock is gated by the read enable and the
write clock by the write enable, the same signals that drive the macro's ``ren_in`` and ``wen_in``. Both enables are
registers except the queue's read enable, which ``weight`` decodes in the cycle of the read. The macro's Liberty
charges clock-pin power on every edge, so an ungated register file draws it in every cycle although a bank is
written in 16 and read in 64 of every 450 cycles. The macro has no reset, so these gates are not forced open
during reset. A read port that is not enabled keeps its last read data, gated or not, and no reader relies on data
from a cycle without a read. ``SE`` is tied to ``scan_en`` as for the other gates, so both macro clocks run during
shift, as they did before gating. The gates are clock-tree sinks, and each macro clock pin is the only load of its gate.
The flow sizes these gates to ``ICGx5`` before the tree is built, because an ``ICGx1`` gives the 25 fF pin a slew
beyond the range of the macro's Liberty (review row R15).

Power revision 1.3 sets ``LP_GATES`` (define ``SAWFLY_LP_GATES``) and adds the gates in the table below. With the
default of 0 the logic is that of release 1.0. Each new gate sits in the unit whose registers it clocks, takes its
enable from registered control of that unit or of the stage before it, and has ``SE`` tied to ``scan_en``. A gate is
forced open during reset only when every register behind it has a reset value. The others stay closed in reset,
because no register behind them has a value that reset defines.

Pipeline gates (``weight``, the collector's probe delay line and serializer, ingest's first stage) open while an entry
is in any stage that feeds a register behind them. The data registers still load every cycle in which their entry
moves, so they stay aligned with their valid bits, and in the other cycles they hold instead of taking values that
nothing reads. Where a gate opens exactly when its registers load (the probe table entries and the MET sums) the hold
multiplexer is removed and the registers load on every gated edge. Elsewhere the registers keep their own enables.
The snapshot gates open once the preload of their slot has finished, a state that ``go_start`` requires, because
``go_start`` itself is too deep to reach the gate's enable in time.

These registers stay on the free clock:

- synchronizers and reset synchronizers
- port registers: everything in ``link_rx``, ``met_data_q`` and ``met_valid_q``
- registers that launch or capture a crossing: ``status_hold_q``, the ring's ``cfg_hold_q`` and the configuration
  copy in ``config_shadow``
- registers that drive only register-file inputs sampled under the macro's own enable: ingest's ``write_data_q`` and
  ``write_address_q``, the collector's ``write_data_q`` and ``write_addr_q``, and the gather's read addresses
- the collector's ``write_alpha_q``, which feeds the queue and ``region_stats`` and stays with the queue's registers
- the collector's ``delay_buffer_q`` and ``delay_index_q``, because they select the probe-table entry gates

A gate on a register that feeds only macro pins would change those pins only between accesses, which no port shows.

=================== ====================================== ========================================= ======= =======
Unit                Gate                                   Enable                                    Flops   Reset
=================== ====================================== ========================================= ======= =======
``u_weight``        ``g_gates.u_pipe_gate``                ``read_valid_q`` or                       801     closed
                                                           ``stage_valid_q[8:1]``
``u_weight``        ``g_gates.u_stats_gate``               ``st_valid``, ``load_square_q`` or        214     closed
                                                           ``load_triple_q``
``u_collect``       ``g_entry[e].g_gated.u_entry_gate``,   ``delay_valid_q[4]``, with buffer and     30 each closed
                    one per entry                          index of stage 4 equal to e
``u_collect``       ``g_gates.u_delay_gate``               ``coll_pr_valid`` or                      150     closed
                                                           ``delay_valid_q[3:0]``
``u_collect``       ``g_gates.u_serial_gate``              ``step_valid``, ``pick_valid_q`` or       157     closed
                                                           ``log_valid_q``
``u_ingest``        ``g_stage1[k].g_gated.u_stage1_gate``  ``head_valid[k]``                         63 each closed
                    for k = 0 to 3
``u_event_control`` ``g_snap_gates.g_slot[s].u_snap_gate`` ``preload_issued_q`` and                  48 each closed
                    for s = 0 to 3                         ``preload_seen_busy_q``, with
                                                           ``go_pointer_q`` equal to s
``u_event_control`` ``g_number_gate.u_number_gate``        ``event_start``                           32      closed
``u_event_control`` ``g_count_gates.g_counter[c]``         the counter's step is not zero            32 each open
                    ``.u_count_gate`` for c = 0 to 3       (``sent_step_q``, ``saturated_step_q``,
                                                           ``error_step_q``, ``dropped_step_q``)
``u_met_sum``       ``g_sum_gate.u_sum_gate``              ``issue_q`` or ``projection``             43      open
=================== ====================================== ========================================= ======= =======

Flop counts are RTL bits. Synthesis removes a few constant bits, so ``weight`` has about 760 flops behind its
pipeline gate in the netlist. The pipeline gate of ``weight`` covers the decode, square, dividend, division, table and
product stages, and its stats gate the median, rms^2 and 3 rms^2 registers. The collector's delay gate covers
``delay_word_q`` alone, and its serializer gate the ``pick_*`` and ``log_*`` data registers and the ``write_*``
registers that feed ``region_stats``.

The enables of the probe-table entries and of the MET sums come from registers behind other gates
(``delay_valid_q`` selects an entry with ``delay_buffer_q`` and ``delay_index_q`` on the free clock, and
``projection`` depends on the CORDIC's gated ``out_mode``). Both are correct, since those registers load in every
cycle in which their valid bit rises, and the valid bits are cleared by reset.

Latency
~~~~~~~

Latency runs from the first accepted word of an event to ``met_valid``, and the interface note gives the limit of
500 cycles and how it is counted (section "Latency"). The table gives the clock edge of each step for an event whose
links deliver every word in step and without gaps, counted from the edge that accepts its first words (t = 0). We
measured it on the RTL in the testbench run ``system_rate`` at both lane counts. Every event of a back-to-back
stream gives the same figures, because the hold-off keeps the lanes of two events apart.

============================================ ========== ==========
Step (edge after the first accepted word)    16 lanes   8 lanes
============================================ ========== ==========
first words accepted at the ports            0          0
first words leave the skid buffers           2          2
region 0 written                             19         19
32nd words accepted at the ports             31         31
last words leave the skid buffers            33         33
last bank write of the event                 35         35
first pass starts (``event_go``)             39         36
first broadcast                              42         39
last broadcast                               233        422
last lane sum                                241        430
last neutral alpha of region 7 written       259        440
median and RMS of region 7                   288        421
last weighted pT enters the CORDIC           306        459
last projection summed                       321        474
MET word                                     338        491
============================================ ========== ==========

At 8 lanes the margin is 9 cycles. A stage added for timing below 16 lanes must be paid for elsewhere: the weight
unit may take at most 10 cycles from queue read to CORDIC input, the CORDIC at most 16 cycles in either mode, and
``alpha_collect`` at most 4 cycles from a serialized lane sum to its queue write.

Clocks, resets and crossings
----------------------------

``clk_core`` clocks everything except ``ring_node`` and the ring side of the two handshakes, which run on ``clk_ring``
(100 MHz, asynchronous). Each reset port has its ``reset_sync``, which asserts asynchronously and releases after two
edges of its clock. With ``test_mode`` high the synchronizer is bypassed and the port drives the reset directly. All
other logic uses the synchronized reset synchronously.

The 1.1 GHz grade sets ``EDGE_RESETS`` (define ``SAWFLY_EDGE_RESETS``). Each ``link_rx`` and ``met_sum`` then gates
its ``link*_ready`` or ``met_valid`` with a ``reset_sync`` of its own, ``u_port_reset``, fed by ``rst_core_n``, so
that no output path starts at ``u_core_reset`` on the far side of the die. The registers behind the gates
(``ready_q``, ``met_valid_q``) are reset by ``core_rst_n`` and load no earlier than the third clock edge after
``rst_core_n`` rises, or the fourth when ``u_core_reset`` resolves the release late, while each copy ends its reset
after the second or third edge. The outputs therefore behave as with one synchronizer, whichever edge each
synchronizer resolves to, and ``link*_ready`` also waits for the configuration transfer. The default keeps the
single synchronizer of release 1.0.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

From the edge on which ``rst_core_n`` falls, ``link*_ready`` and ``met_valid`` are forced low after their registers, so
no link word is accepted and no MET word is sent. Every event in flight is lost without a MET word: skid buffers, slots,
lanes, queue contents and sums are cleared, and the status counters return to zero. The core copy of the configuration
returns to the register defaults.

When the reset ends, the core requests a configuration transfer (``cfg_want``) and keeps every ``link*_ready`` low
until it has taken one. Without this, a first word accepted at once would reach its snapshot at its first pass (see
"Latency"), before the ring could send its registers, and the event would run with the defaults.

The ring loads its holding register two ``clk_ring`` cycles before it raises ``cfg_req``, so a request that the core
sees soon after its reset may carry the registers from before a write. The core therefore acknowledges without taking
every request that it sees before it has seen ``cfg_req`` low once 63 cycles have passed since its reset synchronizer
released. Such a request loads no copy, does not set ``config_valid`` and leaves ``cfg_want`` high, so the ring sends its
registers again in a new transfer. A request taken later rose at the ring at least 60 ns after the release, and its
holding register was loaded at least 40 ns after it. The transfer that opens the readies therefore carries every
write whose byte 5 the node took before ``rst_core_n`` rose, however short the reset. The interface note gives the
bound on the time to the first ready (section "Resets"). The links then resume at their next first words, and the
start gate realigns them by event number.

Reset of the ring alone
~~~~~~~~~~~~~~~~~~~~~~~

From the edge on which ``rst_ring_n`` falls, ``ring_out_valid`` is forced low, and the node ignores ``ring_in``. A packet
in flight is lost, the configuration registers return to their defaults and the status copies to zero. When the reset
ends the ring starts a configuration transfer, so the core copy takes the defaults too. Events already past their first
pass keep their snapshots. The core is not otherwise disturbed. A ring packet must not start within three ``clk_ring``
cycles after ``rst_ring_n`` rises.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring node copies its three configuration registers into a holding register and raises ``cfg_req``. The core
synchronizes ``cfg_req``, captures the holding register into its copy and raises ``cfg_ack``. The ring synchronizes the
acknowledge, lowers ``cfg_req``, and waits for ``cfg_ack`` to fall before the next transfer (four-phase handshake). The
holding register does not change while ``cfg_req`` or the synchronized ``cfg_ack`` is high, so the copy is never torn.
The ring starts a transfer when a configuration register has been written since the last transfer began, when the core
asks for one (``cfg_want``, high from the core's reset until it takes a transfer), and when the ring leaves its
reset. A write that arrives during a transfer is sent by the next one, so no update is lost. After a core reset the
core acknowledges the first requests without taking them (see "Reset of the core alone").

Status transfer
~~~~~~~~~~~~~~~

The core repeats a second four-phase handshake without pause: it copies its four 32-bit status counters into a holding
register, raises ``status_req``, and waits for ``status_ack`` to rise and fall. The ring captures the holding register
into its status copies once its synchronizer passes the request, on the third ``clk_ring`` edge after the request
rises. A round trip takes six ring cycles (eight if the ring's synchronizers resolve late), and the held data are up
to three ring cycles old (four) when captured. This gives the age bound of a status read in the interface note
(section "Registers").
After a core reset the core waits 64 cycles before its first status request, so that a request raised before the
reset is never answered with data reloaded after it. After a ring reset the first capture answers the request that
the core raised before or during the reset, so the status copies are fresh again only from the second capture.

Crossing signals
~~~~~~~~~~~~~~~~

=============== =========== =========== ============================================
Signal          From        To          Synchronized by
=============== =========== =========== ============================================
cfg_req         clk_ring    clk_core    bit_sync in config_shadow
cfg_data[47:0]  clk_ring    clk_core    held while cfg_req is high (qualified)
cfg_ack         clk_core    clk_ring    bit_sync in ring_node
cfg_want        clk_core    clk_ring    bit_sync in ring_node
status_req      clk_core    clk_ring    bit_sync in ring_node
status_data     clk_core    clk_ring    held while status_req is high (qualified)
status_ack      clk_ring    clk_core    bit_sync in config_shadow
=============== =========== =========== ============================================

Each crossing path is bounded to one core period with ``set_max_delay -ignore_clock_latency`` and has a false path for
hold. The ring holds the data at least two ring cycles before the request can be seen in the core.

Configuration ring
------------------

The ring is a chain of register nodes on ``clk_ring``. This node registers ``ring_in_valid`` and ``ring_in_data`` and
presents them on ``ring_out_valid`` and ``ring_out_data`` one cycle later. A packet is six consecutive valid bytes
followed by at least one idle cycle:

====== =================================================================
Byte   Content
====== =================================================================
0      header: bit 7 is 1 for a write and 0 for a read, bits 6:0 the node
1      register address
2 to 5 data, most significant byte first
====== =================================================================

A packet addressed to another node passes unchanged. For a write to this node, the register is written when byte 5
arrives, with all four bytes at once. For a read from this node, the addressed register is copied into the read buffer
when byte 1 arrives, and bytes 2 to 5 leave with the buffer's bytes in place of the incoming ones. A packet cut short
(valid falls before byte 5) is forwarded as far as it went and writes nothing. Valid bytes beyond the sixth are
forwarded unchanged and ignored. The byte count restarts after every idle cycle.

======= ================= ====== ============ =================================================
Address Register          Access Reset value  Content
======= ================= ====== ============ =================================================
0x00    ID                RO     0x53464D31   block identifier
0x01    FALLBACK_MEDIAN   RW     0x00005000   bits 15:0, alpha 6.10 (20.0)
0x02    FALLBACK_RMS      RW     0x00000800   bits 15:0, alpha 6.10 (2.0)
0x03    RMS_FLOOR         RW     0x00000100   bits 15:0, alpha 6.10 (0.25)
0x08    EVENT_COUNT       RO     0            MET words sent
0x09    LINK_ERRORS       RO     0            framing faults
0x0A    DROPPED_EVENTS    RO     0            events dropped without a MET word
0x0B    SATURATED_EVENTS  RO     0            MET words with the saturation bit
======= ================= ====== ============ =================================================

Bits 31:16 of the RW registers read as zero and are ignored on write. Other addresses read as zero and ignore writes.
The status counters are 32-bit and wrap. LINK_ERRORS counts, for each link, every start of a run of dropped words while
the link expects a first word, and every event cut short. DROPPED_EVENTS counts every event dropped because it was cut
short, and every event that a link drops at the start gate.

Scan
----

Nine chains are stitched after placement: chains 0 to 7 hold the ``clk_core`` flops and chain 8 the ``clk_ring``
flops. ``scan_in[8:0]`` and ``scan_out[8:0]`` stand in the RTL, with ``scan_out`` tied low until stitching.
``scan_en`` drives every clock gate's ``SE``. ``test_mode`` bypasses the reset synchronizers. The reset synchronizer
flops stay out of the chains, and no chain ends on a synchronizer's first stage.

Register names kept for the flow
--------------------------------

The column placement and the constraints find registers by these names: lanes ``g_lane[N].u_lane`` with
``probe_eta_q``, ``probe_phi_q`` and ``acc_q``; ``u_broadcast`` with ``head_q`` and ``dist_q``; ``u_cordic`` with
``g_stage[N]`` holding ``x_q``, ``y_q`` and ``z_q``; ``u_ring`` for the ring node; ``bit_sync`` instances with
``stage1_q`` and ``stage2_q``; ``u_core_reset`` and ``u_ring_reset``.

RTL freeze
----------

The RTL is frozen at commit 3aff112 with ``LANES`` = 8. Later RTL changes need a reason from a report, a review or a
failing test. One change has been made since: the clock gates of the register files (see "Clock gating"),
because the freeze run's power report put 48 of its 92 mW in the macros' clock pins and its IR drop missed the limit.
It was reviewed before it was written (review rows R14 to R16). The outline, measured on the placed design, is fixed with it: die 174.960 x 117.990 um (20,643.5 um2),
core 170.640 x 113.670 um, keep-out x 52.320 to 64.320 um and y 52.995 to 64.995 um.
