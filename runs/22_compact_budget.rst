Compact derivative area budget
==============================

The compact derivative must fit release 1.3.1's netlist into a die of at most 17,547 um2, 85% of release 1.0's.
Before its first placement we read where 1.3 puts its area and what its repairs add, and compare each region with
what the compact outline gives it. The readings come from the revision's working build of 1.3.1
(``build/flow/lp``, netlist of 57,875 cells): ``detail_place.odb`` for the cells as placed, ``repair_func.odb`` and
``repair_shift.odb`` for the hold buffers. The compact figures come from the derivative's own floorplan and global
placement on the same netlist. The reading scripts were scratch scripts on those databases and are not in the
repository.

Outline
-------

The die area limits the outline, so we take the largest 1.5:1 core that it allows with release 1.0's pin margin of
2.16 um, on whole rows (0.27 um) and on the 0.432 um grid:

============================= =================== ===================
Figure                        Release 1.0         Compact
============================= =================== ===================
Core (um)                     170.640 x 113.670   156.816 x 104.490
Rows, sites                   421, 3,160          387, 2,904
Die (um)                      174.960 x 117.990   161.136 x 108.810
Die area (um2)                20,643.5            17,533.2
Keep-out (um)                 52.320 - 64.320 x   47.712 - 59.712 x
                              52.995 - 64.995     48.405 - 60.405
Keep-out rows                 188 to 232          171 to 215
Free area at placement (um2)  16,474              13,479
============================= =================== ===================

The next row up (388 rows) needs 17,623 um2. The free area is the core less the macros, taps, column registers and
keep-out, as ``global_place.tcl`` measures it. The floorplan stage counts 10,180.9 um2 of cells and macros with
every flop at its scan flop's area (8,457 flops), so the compact core starts at 62.1%.

Cell area by unit
-----------------

Registers and the cells that synthesis names belong to their unit. Each unnamed combinational cell takes the unit
that most of its loads belong to, traced back from the registers, as in the power reading of release 1.0. Area is
in um2, from ``detail_place.odb``.

============ =============================================================== ======== ========
Region       Units                                                           Cells    Macros
============ =============================================================== ======== ========
West third   ``g_link`` 350, ``u_ingest`` 372, ``u_event_control`` 250,      1,331    1,873
             ``u_gather`` 167, ``u_broadcast`` 130, bank tie cells 62
Lane array   ``g_lane`` 2,642                                                2,642
East         ``u_collect`` 558, ``u_stats`` 832, ``u_weight`` 1,022,         3,676    234
             ``u_cordic`` 1,175, ``u_met_sum`` 81, queue tie cells 9
Elsewhere    ``u_ring`` 205, ``u_config`` 109, taps 89, port buffers 25,     430
             reset synchronizers 2
Total                                                                        8,079    2,107
============ =============================================================== ======== ========

Units do not stay in their region. 1.3's placer draws 547 um2 of the lanes and 382 um2 of the collector into the
western third, and 495 um2 of the statistics into the east, so the budget compares regions by where the cells are
placed. We cut the core at the keep-out's east edge and at the queue's west edge. In 1.3 these give a western band of
62.16 um, a lane band of 48 um and an eastern band of 60.48 um, and in the compact outline 57.55, 48.02 and
51.25 um, with the lane pitch and the queue kept as in 1.0.

================ ============ ============ ======= ============ ================ ========= =========
Band             1.3 cells    1.3 free     Share   Compact free Share with 1.3's Compact   Compact
                 (um2)        (um2)                (um2)        cells            placed a1 placed a2
================ ============ ============ ======= ============ ================ ========= =========
West             2,264        5,049        44.8%   3,997        56.6%            53.3%     53.5%
Lanes            2,865        5,456        52.5%   5,017        57.1%            61.5%     59.2%
East             2,950        6,641        44.4%   5,121        57.6%            54.6%     56.8%
================ ============ ============ ======= ============ ================ ========= =========

The bands' free area includes the column registers and taps, which count as cells, so the shares are those of the
placer's view less the macros and keep-out. With the same cells in each band the compact outline fills all three
within a point of the 57% average, so we keep release 1.0's lane pitch (6 um), CORDIC pitch (2.4 um) and the queue
48 um east of the keep-out. A narrower lane pitch would shift the lanes' crowding into the band that the
single-cycle accumulate needs most, and the CORDIC columns already hold the densest bins of release 1.0. The logic
east of the queue may take the north-east and south-east corners, which 1.3 leaves partly empty.

The compact global placements (last columns, density targets 0.73 and 0.66) draw more of the lanes and the
statistics into the lane band, which reaches 61.5% and 59.2%.

Growth through the repairs
--------------------------

From ``detail_place.odb`` to ``repair_shift.odb`` 1.3 grows by 1,043 um2: 703 um2 of hold buffers, 181 um2 of
clock tree and about 160 um2 of repair and resizing. Its utilization goes from 52.5% to 57.9% of its core. The same
area is 6.4 points of the compact core, where the stitched placement already fills 61.8%.

================ ============= ============= ==================
Band             1.3 after     Share in 1.3  Share in the
                 repair (um2)                compact outline
================ ============= ============= ==================
West             2,769         54.8%         69.3%
Lanes            3,222         59.0%         64.2%
East             3,131         47.1%         61.1%
================ ============= ============= ==================

The western band grows most, by 505 um2, because it holds the link receivers, ingest and the bank pins, whose hold
buffers stand there. It is the band to watch in the compact outline.

Hold buffers of 1.3
-------------------

The functional repair (``repair_func.odb``) inserted 9,598 hold buffers for 7,258 endpoints, and the shift repair 47
more, all ``BUFx2_ASAP7_75t_R``: 9,645 buffers and 703.1 um2 in ``repair_shift.odb``. We sorted them by what they
feed, following each through buffers to the register or macro pins that it reaches:

=============================================== ======= =========
Buffers feeding                                 Count   Area (um2)
=============================================== ======= =========
scan inputs (``SI``) of the next flop in chain  7,708   561.9
logic ahead of a register                       997     72.7
register-file write and read inputs             533     38.9
register ``D`` pins directly                    402     29.3
the scan enable tree                            5       0.4
=============================================== ======= =========

Four fifths are on the scan chains. ``SDFH`` keeps its ``SI`` hold arc with ``scan_en`` held at 0, so the
functional repair at FF holds every chain link (one ``QN`` wired straight to the next ``SI``) to its 20 ps margin.
These links are not caused by skew between branches alone. 3,283 of them launch and capture on the same branch
(1,930 behind one clock gate, 1,353 on the free tree), and 4,383 cross from one branch to another (1,997 between
two gates, 1,221 from a gated flop to a free one, 1,165 from a free flop to a gated one).

The 406 register ``D`` pins behind hold buffers, timed at FF in the same session, have these launch and capture
branches:

=================================== =================================== =====
Launch                              Capture                             Pins
=================================== =================================== =====
link input ports                    free link receiver registers        176
``u_ingest`` behind its gates       free ``u_ingest`` registers         86
free link receiver registers        ``u_ingest`` behind its gates       61
``u_cordic`` behind its gates       free ``u_met_sum`` registers        18
``u_collect`` behind its gates      free ``u_collect`` registers        16
others                                                                  49
=================================== =================================== =====

The port paths follow from the input budget's minimum delay of 0. The ingest and CORDIC paths cross between a gated
branch and the free tree, which arrive apart, and these are the ones that the tree could remove. They are 181 of
the 406 pins, with at most 2% of the buffers. The chain links dominate, and the hold margin
changes only with a correlation measured on a routed database, so the derivative keeps release 1.3.1's tree and
repairs and plans for the same 700 um2 of hold buffers.

Caps
----

The compact routed database is expected near 69% of the core: 61.8% at global placement, 6.4 points through the
placement repairs, and about 0.5 points for the 1,100 cells that the repair on global routes and the ECO added in 1.3
(68,737 placed cells at sign-off of its attempt a3). The floorplan check holds a database without a clock tree to
63% (the floorplan stage's own stop) and one with a clock tree to 71%, which leaves 2 points above the estimate, as
release 1.0's 60% does above its 58.0%.

Columns and pins
----------------

The 68 bus slots below the keep-out take rows 103 to 170 (y 29.97 to 48.33 um), and the accumulator slots up to 111
rows 216 to 259. The south bank row and its 0.5 um row cut end at y 30.668 um, so rows 103 to 105 are cut west of
x 50.224 um, and release 1.0's head place (3 um west of the keep-out, x 44.71 um) would put ``head_q[0]`` to
``head_q[2]`` over bank 4. 18.36 um of bus rows are needed below the keep-out and 17.74 um lie between the bank row's
cut and the keep-out. Moving the bank rows would shift eight macros and their channels for one column, so the head
stands 1 um east of the bank rows' cut (x 50.706 um after clearing an end cap), inside the keep-out's x range, and
its rows above and below the keep-out are whole there.

The west edge carries 264 link pins in four quarters of 27.20 um, less 1.845 um at each end. Each link's 66 pins
take 6.34 um at two M4 tracks (0.096 um) within 23.51 um, so the edge has room for the pitch of release 1.0.

Placement density
-----------------

The movable cells take 7,529 of the 13,479 um2 free at global placement (55.9%). The target adds release 1.0's
allowances, scaled as the architecture asks: 19% of the movable area for the placer's pin-density adjustment and the
later cells (release 1.0's 9 points of 16,474 um2 against 7,800 um2 of movable cells), and 7 points for crowding along
the data flow, a sixth of the free remainder as in 1.0. The target is 1.19 x 0.5586 + 0.07 = 0.7347, rounded to 0.73,
against 0.65 in release 1.0. The first attempt used this target, and the second dropped the 7 points, because the
western third's hold buffers need that room (run record "Compact derivative at placement and global route").

Not read
--------

- The budget's regions are bands in x, so the north-east and south-east corners are counted with the east band
  rather than apart.
- The hold buffers that feed logic ahead of a register (997) were not traced to their launch and capture branches.
- Power and IR drop were not read for the budget. The first attempt's estimate is in the record of its attempts.
