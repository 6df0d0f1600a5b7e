# Sawfly-MET

Sawfly-MET is the pileup-weighted missing-transverse-energy unit of a Level-1 trigger ASIC. It takes one bunch
crossing every 450 core cycles from four 64-bit regional links (up to 128 candidates in eight phi regions), gives every
candidate a local pileup measure (alpha) from its leading-vertex charged neighbours, weights the neutral candidates by a
chi-square of their alpha against the charged pileup of their region, projects the weighted pT with a pipelined CORDIC,
and returns the MET magnitude and angle on a 32-bit valid bus. Configuration and status travel on a 100 MHz register
ring. The block is one flat level, `sawfly_met`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine 64 x 64
register-file macros.

It is **not signed off**. The flow reaches detailed placement; clock tree, routing, GDS and the whole sign-off run are
open (see "Open items").

![layout](doc/layout.png)

## Targets and results

Figures come from commit 93895a7 unless a row says otherwise. Figures that rest on the register file's typical-only
timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Event interval, workload run | at most 450 cycles | 450 | `signoff --only bench`, test=workload |
| Latency, first word to `met_valid` | at most 500 cycles | 491 at LANES=8 (338 at 16) | bench, test=system_rate; `make latency-lanes` |
| Bench runs | all pass | 11 of 11 | `signoff --only bench` |
| Coverage, lines and branches | 90% each | 99.1% and 98.3% | `signoff --only coverage` (on the tree before 93895a7) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff --only mutants` (same) |
| Cells | about 49,000 placed | 63,131 at LANES=8 (86,971 synthesized at 16) | runs/03_place_timing.rst |
| Setup WNS at placement, func, SS | no worse than -50 ps | -4.8 ps (ideal clocks) | runs/03_place_timing.rst |
| SLVT share | at most 32% of cells | 12.9% | same |
| Utilization at start | 54% with flops at scan-flop area | 53.9% (core 170.6 x 113.7 um) | same |
| Column placement | every scripted register within 1 um | 1,600 registers, 0.000 um | `flow/check_columns.tcl` |
| Setup and hold after routing, both modes | no negative slack | not run yet | |
| Static IR drop | 3% per rail | not run yet | |
| DRC and LVS | clean | not run yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/weight_table.sv` is generated |
| `tb/` | self-checking top-level testbench and its make fragment |
| `model/` | bit-exact reference model, its tests, and the generators of the weight table and test cases |
| `tests/cases/` | test inputs written by the project (generated files name their generator) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis hooks and our own OpenROAD stages, each saving a database |
| `scripts/` | the project's own checks (floorplan, scan, four-state reset check, SLVT share) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, verification plan and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the chip machine image: `signoff` (the sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog and Python 3. `.ci/run` installs the Debian packages it uses and stops when an image tool is missing.

## Tests

The test command, which `.ci/run` calls:

    make ci

It runs the model tests, checks the generated files, runs `signoff run signoff/sawfly_met.toml --only
lock,design,bench,mutants`, then the flow from synthesis to detailed placement with its checks (constraints in both
modes, floorplan and scan targets, column placement, each seen to fail on planted faults) and
`signoff run --early` on the placed database. It takes about 25 minutes on 8 threads. Other targets: `make tb` (all
bench runs in Verilator), `make latency-lanes` (latency at LANES=8 and 16), `make flow-place`.

## Open items

- Clock tree, timing repair with propagated clocks, routing, GDS and the whole sign-off run have not run.
  signoff/pending lists each check that cannot pass yet.
- Cell count: 63,131 at LANES=8, the lowest legal setting, against the planned 49,000 (an estimate).
- Mutant survivors with no port-visible test yet: ingest's event-number comparison (bit 0 of one difference),
  event_control's region-0 flag, link_rx's hold-off restart, the ring's status acknowledge; two more sit on the
  slot-full path, which no test reaches.
