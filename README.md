# Sawfly-MET

Sawfly-MET is the pileup-weighted missing-transverse-energy unit of a Level-1 trigger ASIC, one flat level
(`sawfly_met`) in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with nine 64 x 64 register-file macros. Every 450 core cycles
it takes one bunch crossing of up to 128 candidates in eight phi regions from four 64-bit links. It gives each
candidate a pileup measure (alpha) from its charged neighbours, weights the neutrals by a chi-square of their alpha
against the charged pileup of their region, and returns the MET magnitude and angle from a pipelined CORDIC on a
32-bit valid bus. Configuration travels on a 100 MHz register ring.

![layout](doc/layout.png)

The picture is the routed block of the release run (M2 to M4), with the eight bank macros in back-to-back pairs at the
north and south edges of the western third, the 12 x 12 um keep-out, and the queue macro east of the lanes.

## Releases

| Release | Design | Commit, tag | Sign-off | Run record |
|---|---|---|---|---|
| 1.0 | `sawfly_met` at 1.0 GHz | a32d75b, `v1.0` | SIGNOFF PASS, `--release` passed | runs/14_release_1_0.rst |
| 1.1 | ECO 1, alpha window dR^2 < 0.09, on the 1.0 database | 43b7c82, `v1.1` | not signed off, open on rerouted nets | runs/15_eco1.rst |
| 1.2 | 1.1 GHz grade `sawfly_met_1100` | 0e4294e, `v1.2` | SIGNOFF PASS at e5a8d86, `--release` passed | runs/19_speed_clean.rst |
| 1.3 | power revision `sawfly_met_lp`, at most 43.0 mW | 1b545e4, `v1.3` | SIGNOFF PASS at 1b545e4, 41.75 mW; `make signoff-lp` ended 0 | runs/21_lp_attempts.rst |
| 1.3.1 | power revision with its port buffers held at placement | candidate 82e0bbf, never tagged | SIGNOFF PASS at 82e0bbf in a working build, 41.69 mW; superseded by 1.5 | runs/24_release_1_3_1.rst |
| 1.5 | power revision on the RTL with four mends | 4b7c9d8, `v1.5` | SIGNOFF PASS at 4b7c9d8, 41.80 mW, `make signoff-lp` ended 0 and `--release` passed; hold +8.4 ps, under the 10 ps hand-off margin | runs/25_release_1_5.rst |
| 1.6 | power revision with the hold-off period mended after a framing fault | e7c809e, `v1.6` | SIGNOFF PASS at e7c809e, 41.91 mW, setup +31.3 ps, hold +10.1 ps; `make signoff-lp` ended 0 and `--release` passed | runs/26_release_1_6.rst |
| 1.7 | power revision whose hold-off waits for every event before its pass, with slot reuse after a drop | 120c527, `v1.7` | SIGNOFF PASS at 120c527, 41.85 mW, setup +29.4 ps, hold +9.4 ps, under the 10 ps hand-off margin; `make signoff-lp` ended 0 and `--release` passed | runs/27_release_1_7.rst |

Releases 1.0 to 1.3.1 carry four RTL faults that release 1.5 mends (doc/releases.rst, "Release 1.5"): a candidate
whose charged flag disagrees with its slot is summed, an event skewed or paused at the ports pushes later MET words
past 500 cycles, a configuration write during a core reset can miss the next event, and in-step links lose a cycle
at the start gate. Releases 1.0 to 1.5 carry a fifth that release 1.6 mends ("Release 1.6"): after a cut or a drop
at the start gate, the links take every later event a hold-off period apart, and each misses the 500-cycle latency.
Releases 1.0 to 1.6 carry two more that release 1.7 mends ("Release 1.7"): after an event whose first words all cut
the one before, or a pause inside such an event, in-step events miss the latency, and an event can wait at the
start gate for an older event's slot while other slots are free.
Which RTL each setting builds on, and which releases are built from their tags, is in doc/releases.rst (opening
paragraph).

At e5a8d86 release 1.0 was built and signed off again from an empty `build/`, with views equal to those of `views/`
(run record 19), and again at 0e22e30, after the power revision's RTL, with the release's final DEF (run record 21). Both release 1.0 and release 1.2 were built and signed off again from empty builds at 0f76bc2, after the ECO stage gained its estimate of moved cells, each with its release's final DEF (run record 24). The commits from e5a8d86 to 0e4294e change only documents and records. doc/releases.rst covers each
later release, and doc/integration.rst the hand-off views.

## Targets and results of release 1.0

The RTL was frozen at commit 3aff112 with `LANES` = 8, and the outline fixed then is a locked goal. The freeze run's
power and IR reports led to one change, the gating of each register file's clocks by its own enables (specification,
"Clock gating").

Figures come from the release run of commit a32d75b, one unbroken `make signoff` from a clean clone with `build/`
empty, on eight flow threads (runs/14_release_1_0.rst). It ended `SIGNOFF PASS sawfly_met: 30 passed` with `lock`,
`rebuilt` and `record` judged, every one of our own checks passed on the same database, and `signoff run --release`
passed after it. The figures equal those of run record 12, which `runs/signoff.csv` holds for the `record` check.
Power, IR drop and every timing figure that involves the register files rest on their typical-only timing view and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Event interval, workload run | at most 450 cycles | 450 | sign-off bench, test=workload |
| Latency, first word to `met_valid` | at most 500 cycles | 491 at LANES=8 (338 at 16) | bench test=system_rate; `make latency-lanes` |
| Bench runs on RTL and both netlists | all pass | 12 of 12 on the RTL; gatesim 24 of 24 items | sign-off bench, gatesim |
| Coverage, lines and branches | 90% each | 99.7% and 99.2% | sign-off coverage |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | sign-off mutants |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off equiv, rtl, crossings, structure |
| Setup, func at SS | no negative slack | +34.7 ps | sign-off slack |
| Setup, shift at SS | no negative slack | +791.6 ps | sign-off slack |
| Hold, both modes at FF and SS | no negative slack | +10.3 ps (shift FF), +11.8 ps (func FF), +38.7 ps (SS) | sign-off slack |
| Clock skew, latency, port skew, clock slew | sign-off's clocks check | 78.0 ps, 261 ps at SS, 30.8 ps, 38.8 ps at TT | sign-off clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 214.5 ps at SS, 154.0 ps at FF (limit 320); worst load 12.9 of 23.0 fF | sign-off electrical |
| Static IR drop | 3% per rail | VDD 0.58% (4.05 mV), VSS 0.52%, at 46.8 mW | sign-off ir |
| DRC and LVS | clean | no new-rule marker, LVS clean | sign-off drc, lvs |
| Router markers | none | 0 | sign-off routing |
| Outline | die 20,643.5 um2, fixed at freeze | 174.960 x 117.990 um | sign-off goals |
| Cells | the count at LANES=8 (first estimate 49,000) | 67,551 placed, 58,897 synthesized (86,971 at 16 before the clean-up) | sign-off placement, size |
| SLVT share | at most 32% of cells | 9.7% placed (16.0% after synthesis) | `make slvt-share` |
| Utilization | 54% at start with flops at scan-flop area | 53.0% at start in the frozen core, 58.2% routed | floorplan check, sign-off placement |
| Column placement | every scripted register within 1 um | 1,577 registers, 0.000 um after placement, repair, the ECO and routing | `flow/check_columns.tcl` |
| Floorplan rules | keep-out, pin sides, orientations, chains, layers, gated macro clocks | pass on the final database | `scripts/check_floorplan.py` |
| Scan shift through nine chains | every bit as predicted | chains of 1,016 to 1,019 flops on clk_core and 300 on clk_ring | `make scan-flush` |
| No control output unknown after reset | four-state, Icarus | pass on RTL, synthesized and final netlists | `make xcheck` |
| Hand-off views | LEF pins and Liberty ports match the routed design | 341 pins; port timing within 3 ps at SS and FF | `make views` |
| Hand-off SDC and early models | SDC stands alone; early models hold the earliest clock-to-output | port slacks within 1.21 ps of `constraints/` (tolerance 2 ps); early models within 1.61 ps of flat timing (3 ps) | `make views`; faults in `make views-check-test` (runs/13_handoff_views.rst) |
| Power, workload | (no limit) | 46.8 mW, of which the register files 28.0 mW (22.5 mW of it the limits' 2.5 mW each) | sign-off power |

## Tools

The project needs the chip machine image with `signoff`, OpenROAD and OpenROAD-flow-scripts (the ASAP7 platform in
`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `signoff` is the sign-off
command, and only its SIGNOFF PASS signs the block off. `.ci/run` installs the Debian packages it uses and stops when
an image tool or the ASAP7 platform is missing.

## Tests

The test command, which `.ci/run` calls:

    make ci

It runs three groups side by side and prints each step's output with a `CI STEP` line of its wall time. The source group
runs the model tests, checks the generated files and the grade's constraints, and runs `signoff run --only
lock,design,bench,coverage,mutants` for the settings of release 1.0 and the 1.1 GHz grade. It also runs the four-state reset check on the RTL of both settings and the comparison of the
reset copies (`make edge-reset-check`), each with its fault cases, and the drop-in check's fault case. The revision
group runs `signoff run --only lock,design,bench,coverage,mutants` on the power revision and the status transfer
through a core reset at both gate settings (`make status-reset-check`, with `make status-reset-test`). The flow group
runs synthesis through global placement and scan stitching, checks that database (constraints in both modes, floorplan
and scan targets, column placement, each seen to fail on planted faults), then runs `signoff run --early` and the SLVT
share. Each group is held by `taskset` to cores of its own, so that together they never ask for more than the
machine has: the flow group takes cores 0 to 7 and 8 threads, the count that `make signoff` pins, the revision group
the last 3 cores and the source group the rest. Before that, the sign-off command's parallel simulations in two
groups beside the flow asked for up to 45 runnable threads on 15 cores. `CI_SERIAL=1` runs the groups one after the
other. On the 15-core machine of run record 24, `.ci/run` with an empty `HOME` on a clean clone took 815 s at commit
be0a887 (cores held by group) beside two flows, the revision's and the derivative's, and 819 s at commit f044b88 (the same threads without
the held cores) on the idle machine. At commit e7c809e (release 1.6) it passed in 1,044 s beside `make signoff-lp` of the release build, which ran its views and sign-off meanwhile (the flow group 1,041 s). At commit 120c527 (release 1.7) it passed in 800 s beside `make signoff-lp` of that release's build (the flow group 798 s). On the idle machine, at commit 7e9fac7 with the held cores, it passed in 865 s (the flow group 861 s, of which synthesis took 193 s and global placement 459 s). The flow group is the
longest: 812 s beside the two flows, of which synthesis took 185 s and global placement 449 s.

`make signoff` rebuilds everything from a clean checkout to GDS, the ECO stage included, with the hand-off views, the
whole sign-off and our own checks on the final database. A stage is redone only when the content of its inputs
changes, so a restored `build/` resumes where it ended. From an empty `build/` it took 5 h 02 min with a peak of 20.4
GiB (run record 14). Other targets are `make tb` (all bench runs in Verilator), `make latency-lanes` (latency at
LANES=8 and 16), `make flow-route`, `make views`, `make views-check-test` (each view check on a damaged copy) and
`make signoff-record`, which rewrites `runs/signoff.csv` when figures are meant to move. `make lp TARGET=name`,
`make grade-1100 TARGET=name` and `make compact TARGET=name` run any target for the power revision, the 1.1 GHz
grade and the compact derivative, and `make lp TARGET=flow-ports` checks the revision's port buffers against their
pins with its fault case.

## Open items

- Release 1.7's hold at FF is +9.4 ps, under the 10 ps hand-off margin, on the path from `u_ingest.bank_wen_q[1]`
  to register file 1's write enable, which rests on the register files' typical-only view. The ECO stage repaired
  it to +12.3 ps, and its route of every net on its guides took 2.9 ps back (runs/27_release_1_7.rst). No further
  ECO round was run.
- Release 1.7's clock skew is 66.6 ps against 57.1 ps in 1.6, within sign-off's clocks check. The cause was not
  traced.
- The hold-off record's correctness rests on the start gate's pop and the fall of `first_allowed` both coming two
  cycles after the port takes a first word. It has no cycle of margin, and no assertion covers it.
- The compact derivative (release 1.4, `make compact TARGET=...`) has its budget, floorplan scripts and checks, and
  one attempt that meets the placement and global-route gates on the RTL before the mends (runs/22_compact_budget.rst,
  runs/23_compact_attempts.rst). It has not been routed in detail or signed off.
- Release 1.0's setting and the 1.1 GHz grade pass sign-off's source checks on the current RTL in CI, but were not
  laid out on it (doc/releases.rst, opening paragraph).
- ECO 1's patch and scripts (`eco/`) stay in the tree outside CI and `make signoff`. They ran last at commit b4cb9de,
  and the patch applies up to d5ec527.
- The configuration capture after a core reset counts 63 clk_core cycles against the ring's two clk_ring cycles of
  hold and its synchronizers, about 20 ns of margin at the specified clocks (specification, "Reset of the core
  alone"). A slower clk_ring is outside the specification and untested.
- The bench run `core_reset` simulates 50 us against its watchdog of 60 us.
- The single writes at the end of `config_traffic` (doc/verification.rst) run in CI on the RTL of every setting, but
  no sign-off gate-level simulation has run them on the synthesized or routed netlists; releases up to 1.7 were
  signed off with the bench before them.
- Utilization at the start of placement is 53.0%, against the 54% target, because the core was sized for 53.9%
  on the larger freeze netlist (doc/floorplan.rst, "Outline").
- Mutants that cannot reach the ports survive sign-off's draw on the RTL of d7b1729: a slot flag cleared when
  already low, a clock-gate enable stuck at 1 (a register file's, or with `LP_GATES` the LINK_ERRORS counter's), and
  the two mutants of the start gate's slot check, which the slot roll-back after a drop makes unreachable. `make
  function` and `make function-lp` each catch 28 of 30 and 18 of 20 (doc/verification.rst).
- The ECO stage routes every net again on its guides, so a wire that sign-off passed can change in an ECO (setup at
  SS moved by 2.1 ps in run record 12). Routing the touched nets alone left 1, 2 and 46 markers in three attempts
  (runs/07_eco_stage.rst) and 15 corner spacing markers in a fourth, in ECO 1 (runs/15_eco1.rst), as pending row
  `eco:touched_route` records.
- ECO 1 sign-off is open on `nets_rerouted` (27,725 against its bound of 240, pending row
  `sawfly_met_eco1:goals:nets_rerouted`). doc/releases.rst lists what was not run on it.
- Sixty-seven flops still carry no register name after synthesis (runs/10_synthesis_gates.rst).
- The north-east and south-east corners stay sparse around the fixed CORDIC and lane columns. A lower density
  target cost 6% of wire length for no gain (runs/09_grid_density.rst).
- Release 1.0's hold at FF is +10.3 ps. Extraction cut the repairs' 20 and 15 ps on estimates to +8.7 ps, and the ECO stage
  repaired to 10 ps (doc/floorplan.rst derives the margins).
- The locked limits hold the outline only as a die-area goal, and the floorplan check holds the keep-out and core.
- `make views-check-test` is not part of `make signoff`. For release 1.0 it ran on the database of run record 13,
  which equals the release database. For release 1.3 it ran on the release database (run record 21).
- The detailed routes of release 1.0 and of the grade each peak near 20 GiB, and two at once, beside two sign-offs,
  were killed once for lack of memory (run record 18).
