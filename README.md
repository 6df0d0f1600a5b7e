# Sawfly-MET

Sawfly-MET is the pileup-weighted missing-transverse-energy unit of a Level-1 trigger ASIC. It takes one bunch
crossing every 450 core cycles from four 64-bit regional links (up to 128 candidates in eight phi regions), gives every
candidate a local pileup measure (alpha) from its leading-vertex charged neighbours, weights the neutral candidates by a
chi-square of their alpha against the charged pileup of their region, projects the weighted pT with a pipelined CORDIC,
and returns the MET magnitude and angle on a 32-bit valid bus. Configuration and status travel on a 100 MHz register
ring. The block is one flat level, `sawfly_met`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine 64 x 64
register-file macros.

**Release 1.0 is commit a32d75b, tagged `v1.0`.** From a clean clone of that commit, with `build/` empty, one
unbroken `make signoff` (5 h 02 min on eight flow threads) ended `SIGNOFF PASS sawfly_met: 30 passed` with `lock`,
`rebuilt` and `record` judged, and every one of the project's own checks passed on the same database.
`signoff run signoff/sawfly_met.toml --release` on that database then passed as well (run record
runs/14_release_1_0.rst). The release holds the hand-off views of `views/`: the LEF abstract, late and early
(hold) Liberty models at SS and FF, and an SDC that stands alone (doc/integration.rst). Some items stay open (see
"Open items"), among them one target of the ECO stage.

**Release 1.1 adds ECO 1**, which narrows the alpha window to dR^2 < 0.09 on the routed 1.0 database (see "ECO 1"
below). It is tagged `v1.1` and is not signed off: its sign-off is open on the ECO's own bound on rerouted nets.
Every one of our own checks of its database has now passed.

**Release 1.2 is the 1.1 GHz grade, `sawfly_met_1100`, tagged `v1.2`.** It is the same block with `clk_core` at
909 ps, for the same slot of the chip floorplan (see "Speed grade 1.1 GHz" below). From a clean clone of commit
e5a8d86, with `build/` empty, one unbroken `make signoff-1100` ended `SIGNOFF PASS sawfly_met_1100: 30 passed`
with `lock`, `rebuilt` and `record` judged, every one of our own checks passed on the same database, and
`signoff run --release` passed as well (run record runs/19_speed_clean.rst).

Release 1.0 still builds and signs off: `make signoff` of commit e5a8d86 from a clean clone with `build/` empty
ended `SIGNOFF PASS sawfly_met: 30 passed` with `lock`, `rebuilt` and `record` judged (its figures equal those of
`runs/signoff.csv`), and every one of our own checks passed (run record 19). The run waited 39 minutes at global
route for the grade's detailed route, and took 2 h 54 min in all on the 15-core machine of run records 16 to 19.
Its final DEF has the sha256 `ef085b90cbb69d4830ec0a94035105d5b09f1b3dad242c588eb0d96b91505b43`, the same file as
the clean build of commit 3a95fd7, and its views equal those of `views/`. The `EDGE_RESETS` commits leave release
1.0's synthesized netlist unchanged apart from the source paths in its attributes.

![layout](doc/layout.png)

The picture is the routed block of the release run (M2 to M4): the eight bank macros in back-to-back pairs at the north
and south edges of the western third, the 12 x 12 um keep-out a third of the width from the west edge, and the queue
macro east of the lanes.

## RTL freeze and outline

The RTL was frozen at commit 3aff112 with `LANES` = 8. One change followed, for a reason from the freeze run's power
and IR reports: the register files' read and write clocks are gated by their own enables (specification, "Clock
gating"; review rows R14 to R16). The outline was fixed at the freeze and is a locked goal:

| Item | Value |
|---|---|
| Die | 174.960 x 117.990 um, 20,643.5 um2 |
| Core | 170.640 x 113.670 um, 19,396.6 um2 (aspect 1.501) |
| Keep-out | x 52.320 to 64.320 um, y 52.995 to 64.995 um |

## Targets and results

Figures come from the release run of commit a32d75b: `make signoff` from a clean clone with `build/` empty, on
eight flow threads, without a resume (runs/14_release_1_0.rst). Every figure equals that of the resumed run of
run record runs/12_eco_signoff.rst, whose figures `runs/signoff.csv` holds and which sign-off's `record` check
compared. The ECO stage repaired hold at FF to its 10 ps margin (one buffer in each mode) and routed every net again.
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

## ECO 1: alpha window dR^2 < 0.09 (release 1.1)

ECO 1 narrows the window in which an alpha lane counts a charged neighbour from dR^2 < 0.16 to dR^2 < 0.09, so the
lane's compare becomes `526 <= d <= 4727` in (pi/720)^2 units (doc/eco1.rst). The frozen 1.0 RTL and scripts are
unchanged, and `make signoff` still rebuilds and signs off release 1.0. The RTL, model, specification text and bench
cases of the change are one patch, `eco/eco1.patch`, which make applies to a copy of the tree in `build/eco1/tree`.
`make eco1` works on the routed 1.0 database: a script finds each lane's window compare by name, removes 63 gates,
adds 56 and keeps the four old gates of each lane that the new compare shares, then the ECO is routed as the 1.0 ECO
stage routes, every net again on its guides. `make eco1-signoff` builds the views of the ECO database (kept in
`views/eco1/`), runs `signoff/sawfly_met_eco1.toml` and then our own checks.

**Release 1.1 is commit 43b7c82, tagged `v1.1`, and it is not signed off.** `make eco1` from a clean clone of
commit 7744612, with the 1.0 build of run record 14 in `build/flow/base`, took 102 minutes (92 of them the route, 21
GiB peak). Sign-off of that database at commit 9d186c2 ended `SIGNOFF OPEN sawfly_met_eco1: 30 passed; open:
goals`: the ECO's own bound on rerouted nets is missed, because every net was routed again (27,725 nets changed their
wire, against a bound of 240). Routing the touched nets alone was tried a fourth way and still leaves corner spacing
markers (run record runs/15_eco1.rst). Every other check of sign-off passed.
The same sign-off of release 1.0 at commit 92bb7ce passed again (`SIGNOFF PASS sawfly_met: 30 passed`).

The ECO database was rebuilt from a clean clone of commit 3a95fd7: `make signoff` (release 1.0),
then `make eco1` (54 minutes) and `make eco1-signoff` (36 minutes). Its sign-off gave `SIGNOFF OPEN
sawfly_met_eco1: 31 passed; open: goals`, with `record` judged and equal on all 17 figures, and `make eco1-checks`
ended with every check passed, the four-state reset check of the final netlist and the SLVT share among them
(runs/15_eco1.rst, "Rebuild and the two open checks"). The figures in the table are those of both runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window compare | `526 <= d <= 4727`, nearest distances 4724 in and 4729 out | bench `edges` with d = 4724, 4729, 4761, 6001, 8402 | sign-off bench, 16 of 16 items |
| Old bound planted in the patched copy | the bench fails | the bench fails (11 of its 12 runs, `edges` among them) | sign-off faults, 1 of 1 items |
| Coverage and mutants on the patched RTL | 90% each; 85% and 70% | 99.2% and 98.3%; 29 of 30, 19 of 20 | sign-off coverage, mutants |
| Equivalence with the patched synthesis, RTL match | pass | pass | sign-off equiv, rtl |
| Frozen: ports, pins, pin order, outline, clock tree, placement | unchanged but the 63 removed gates | pass | sign-off frozen |
| Start cells moved | 0 | 0 | sign-off goals |
| Cells added, removed | at most 64 and 96 | 56 and 63 | sign-off goals |
| Nets rerouted | at most 240 | 27,725 (every net routed again) | sign-off goals, **open** |
| Touched nets routed alone | no marker | 15 corner spacing markers in the best of eight rounds | runs/15_eco1.rst, **open** |
| Touched logic, hold at FF and setup at SS | 10 ps and 0 ps | +16.9 ps, +175.4 ps (func) | `make eco1-timing` |
| Setup, func at SS | no negative slack | +34.7 ps (release 1.0: +34.7) | sign-off slack |
| Hold, both modes at FF | no negative slack | +10.5 ps (release 1.0: +10.3) | sign-off slack |
| Router markers, DRC, LVS | clean | 0, no new-rule marker, LVS clean | sign-off routing, drc, lvs |
| Cells | | 67,544 placed (release 1.0: 67,551), 59,309 synthesized | sign-off placement, size |
| Power, IR drop | 3% per rail | 46.8 mW, VDD 0.58% | sign-off power, ir |
| Column placement | every scripted register within 1 um | 1,577 registers, 0.000 um | `make eco1-checks` |
| Floorplan, scan flush, four-state reset | pass | floorplan pass; scan flush pass (9 chains, 2,067 cycles); reset check pass on the RTL, the synthesized and the final netlist | `make eco1-checks` |
| SLVT share | at most 32% | 6,527 of 67,544 cells, 9.7% | `make eco1-checks` |
| Hand-off views | rebuilt from the ECO database | LEF and SDC equal to 1.0's, Liberty within 1.63 ps of flat timing | `make eco1-views`, sign-off rebuilt |

Power, IR drop and every timing figure that involves the register files rest on their typical-only timing view and
are estimates.

## Speed grade 1.1 GHz (release 1.2)

The grade runs `clk_core` at 909 ps in func and keeps everything else of 1.0 in time: the ring and shift clocks,
the uncertainties, and the port budgets of 450 ps, 550 ps and 4 ns. Outline, keep-out, macros, pins and power grid
are 1.0's, so that the part drops into the same slot. `design_1100.json` selects `EDGE_RESETS`, which gives the
ready and valid outputs reset synchronizers of their own at their pins. Its constraints are written from 1.0's into
`constraints/1100/` (`make constraints-1100`, checked in CI). The flow variant `1100` replaces three stage scripts
with the copies in `flow/1100/`. Its sign-off configuration is `signoff/sawfly_met_1100.toml`, with the locked
`signoff/sawfly_met_1100.limits.toml`. `make signoff-1100` builds and judges it, and `make grade-1100 TARGET=name`
runs any flow target for it. doc/speed_grade.rst gives the plan and where the picoseconds go.

The table's figures come from `make signoff-1100` of commit e5a8d86, run once from a clean clone with `build/`
empty, on eight flow threads, without a resume (run record runs/19_speed_clean.rst). It took 1 h 33 min on the
15-core machine of run records 16 to 19 and ended with status 0: `SIGNOFF PASS sawfly_met_1100: 30 passed` with
`lock`, `rebuilt` and `record` judged, and every one of our own checks passed on the same database, the LEF,
Liberty and SDC checks of the views among them. Its final DEF is the file that attempt a4 gave by resuming the flow
(run records 17 and 18), sha256 `748ad6212eec1bbc88bdd71c0056470e606353f536f626527c821eeb9729fb77`, and its views
equal those committed in `views/1100/` byte for byte. `signoff run signoff/sawfly_met_1100.toml --release` on that
database passed too, and `make views-check-test` saw each view check fail on its damaged copy of the grade's
views. Release 1.2 is this grade, tagged `v1.2`; the commits from e5a8d86 to the tag change only documents and
records. The layout picture is
doc/layout_1100.png. Power, IR drop and timing that involves the register files rest on their typical-only view
and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func at SS, 909 ps with 30 ps uncertainty | no negative slack | +17.8 ps (release 1.0's database at 909 ps: -56.3 ps) | sign-off slack; run record 16 |
| Setup, shift at SS | no negative slack | +698.4 ps | sign-off slack |
| Hold, both modes at FF | no negative slack | +10.7 ps (shift), +12.4 ps (func) | sign-off slack |
| Routing gate (review S2) | +15 ps placed and 0 on global routes | +18.0 and +4.9 ps (a4), after four attempts that missed | run record 17 |
| Ports `met_valid`, `link*_ready` | 550 ps and 450 ps | +57.7 ps and +195.1 ps, each from its own synchronizer | sign-off; `make speed-read` |
| Crossing and reset bound | 909 ps | pass | sign-off constrained, exceptions |
| Event interval, latency | 450 and 500 cycles | 450 and 491 | sign-off bench |
| Coverage, mutants on the grade's RTL | 90% each; 85% and 70% | 99.7% and 99.2%; 29 of 30, 19 of 20 | sign-off coverage, mutants |
| Reset behaviour with `EDGE_RESETS` | as with one synchronizer | equal to the 1.0 gating through 64 core resets with late copies; four-state check passes on RTL, synthesized and final netlists | `make edge-reset-check`, `make xcheck` |
| Clock skew, port skew | sign-off's clocks check | 48.4 ps (1.0: 78.0), 30.0 ps | sign-off clocks |
| Outline, drop-in pins | 1.0's die; pins equal to `views/sawfly_met.lef` | 174.960 x 117.990 um; 341 pins, 374 shapes equal | sign-off goals; `make dropin-check` |
| IR drop, 2.75 mW a register file | 3% per rail | 1.05% (7.37 mV) at 51.4 mW | sign-off ir |
| SLVT share | at most 32% | 9.4% (6,452 of 68,512 cells) | `make slvt-share` |
| Column placement, floorplan, scan flush | as 1.0 | pass; 9 chains, 2,065 cycles | `make signoff-1100` |
| DRC, LVS, router markers | clean | no new-rule marker, LVS clean, 0 | sign-off drc, lvs, routing |
| Hand-off views | checks of 1.0's views | LEF pins pass (341); Liberty ports within 2.34 ps at SS and FF, late and early (tolerance 3 ps); hand-off SDC within 0.39 ps (2 ps) | `make views` in `make signoff-1100`; faults in `make views-check-test` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/weight_table.sv` is generated by `model/gen_weight_table.py` |
| `tb/` | self-checking top-level testbench and its make fragment |
| `model/` | bit-exact reference model, its tests, and the generators of the weight table and test cases |
| `tests/cases/` | test inputs written by the project (generated files name their generator) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis hooks, our own OpenROAD stages (each saving a database), the ECO stage and the hand-off views |
| `scripts/` | the project's own checks (floorplan, scan flush, four-state reset check, SLVT share, LEF pins, Liberty ports, hand-off SDC), the early model writer and a recorder of each run's session times and memory |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | the LEF abstract, the late and early SS and FF Liberty models and the SDC handed to integration (rebuilt by `make views`); `views/eco1/` the same for ECO 1 (`make eco1-views-refresh`) |
| `eco/` | ECO 1: the patch of the tree, the cone, edit, route and finish scripts, its make fragment and design file |
| `doc/` | specification, interface, floorplan, integration notes, verification plan and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the chip machine image: `signoff` (the sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3. `.ci/run` installs the Debian packages it uses and stops when an image tool is missing.

## Tests

The test command, which `.ci/run` calls:

    make ci

It runs two groups side by side and prints each step's output with a `CI STEP` line of its wall time. The source
group runs the model tests, checks the generated files and the grade's constraints, runs `signoff run --only
lock,design,bench,coverage,mutants` for release 1.0 and for the 1.1 GHz grade, `--only lock,design,bench` on the
patched copy of ECO 1, the four-state reset check on the RTL of both settings with its fault cases, the comparison
of the reset copies with its fault case (`make edge-reset-check`, `make edge-reset-test`) and the drop-in check's
fault case. The flow group runs synthesis through global placement and scan stitching, with its checks on that
database (constraints in both modes, floorplan and scan targets, column placement, each seen to fail on planted
faults), `signoff run --early` and the SLVT share. The flow steps take 14 threads (`CI_FLOW_THREADS`), because
global placement gave the same placement at 8 and at 14 threads, every one of 60,194 instances.
`CI_SERIAL=1 CI_FLOW_THREADS=8` runs the old arrangement.

CI's wall time, from `.ci/run` with an empty `HOME` on clean clones of commit 5c6d93c, both started at the same
moment on the 15-core machine of run records 16 to 18 beside an ECO route, a sign-off and a flow attempt:

| Arrangement | Source steps | Flow steps (global placement) | Total |
|---|---|---|---|
| one after the other, 8 flow threads (as before) | 549 s | 1,171 s (702 s) | 1,725 s |
| side by side, 14 flow threads | 549 s | 1,274 s (660 s) | 1,279 s |

The gain comes from running the groups side by side. Under this load the extra threads bought little in global
placement. The last CI run on the CI machine before the change took 1,843 s (commit e1ce273), with fewer source
steps. Both figures are over the 20-minute aim. On the idle machine of run record 19, `.ci/run` with an empty
`HOME` on a clean clone of commit 0e4294e took 725 s, side by side with 14 flow threads (global placement and
its checks 721 s).

`make signoff` rebuilds everything from a clean checkout to GDS, the ECO stage included, builds the hand-off views,
runs the whole sign-off and then our own checks on the final database (column placement after detailed placement,
repair, the ECO and on the final database, the floorplan check, the flow's own timing, scan flush, four-state reset
check, SLVT share, the LEF, Liberty and SDC checks). Sign-off compares the run's figures with `runs/signoff.csv`;
`make signoff-record` rewrites that file after a change whose figures are meant to move. Each stage keeps a
signature of its inputs and is redone only when their content changes, so a restored `build/` resumes where it
ended. On the 15-core machine of run record 14 it took 5 h 02 min from an empty `build/`: 4 h 15 min of flow to
GDS (detailed route and the ECO route about 100 minutes each, peak 20.4 GiB), 24 minutes of views and their checks,
13 of sign-off and 10 of our own checks. Other targets:
`make tb` (all bench runs in Verilator), `make latency-lanes` (latency at LANES=8 and 16), `make flow-route`,
`make views`, `make views-check-test` (each view check on a damaged copy).

## Open items

- Utilization at the start of placement is 53.0% in the outline fixed at the freeze, against the 54% target. The
  core was sized for 54% (53.9%) on the freeze netlist and is fixed, and the smaller netlist of the register-file
  clock gates fills less of it (doc/floorplan.rst, "Outline").
- Mutant survivors that cannot reach the ports: the ring's status acknowledge, and a register-file clock gate with
  its enable stuck at 1 (the macro's own write enable still gates the write, so only its clock power changes).
  doc/verification.rst gives the reasoning for both.
- ECO route of the touched nets alone (pending row `eco:touched_route` in signoff/pending). The ECO stage keeps every
  unchanged cell in place but routes every net again on its guides (41 minutes on eight threads in run record 12,
  105 in the release run on a slower machine, each ending with no marker). Routing only the touched nets around the kept wires was tried three ways and
  ended at 1, 2 and 46 markers that no further pass removed, probably because the router computes pin access with
  the kept wires in place (runs/07_eco_stage.rst). A fourth attempt in ECO 1 held the kept wires as special wires
  and routed the kept nets named by markers in rounds: the router then ended with no marker, but sign-off's routing
  check found 15 corner spacing markers on M2 and M3 in the best of eight rounds, and the count did not converge
  (runs/15_eco1.rst). A wire that sign-off already passed can therefore change in an
  ECO, and setup at SS moved by 2.1 ps in run record 12 (runs/12_eco_signoff.rst).
- ECO 1 sign-off is open on `nets_rerouted` (27,725 against its bound of 240), because it is routed as the ECO
  stage routes (pending row `sawfly_met_eco1:goals:nets_rerouted`). `make eco1-route-touched` has not been run
  whole, `make views-check-test` not on the ECO views, and `signoff run --release` not on the ECO configuration (it
  would fail on the open goal).
- Sixty-seven flops still carry no register name after synthesis (runs/10_synthesis_gates.rst).
- The north-east and south-east corners stay sparse: the spread follows the fixed CORDIC and lane columns, and a
  lower density target cost 6% of wire length for no gain (runs/09_grid_density.rst).
- Hold at FF is +10.3 ps: the placement and route repairs aim at 20 and 15 ps on estimates, which extraction cut to
  +8.7 ps, and the ECO stage then repaired to 10 ps on the extraction. The margins are derived in doc/floorplan.rst.
- The locked limits hold the outline only as a die-area goal; the keep-out and core are held by the floorplan check.
- `make views-check-test`, which shows each view check failing on a damaged copy, is not part of `make signoff`; it
  was run on the database of run record 13, which equals the release database, and not in the release run. On
  the grade it ran on the build of the clean `make signoff-1100` (run record 19).
- The detailed routes of release 1.0 and of the grade each peak near 20 GiB. Two at once, beside two sign-offs,
  were killed once for lack of memory (run record 18); the clean runs of run record 19 kept them apart.
- The grade's attempt a2 (a larger repair margin) made timing worse and is kept in the run table as a miss.
