#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

FREQUENCY_HZ = 1.0e9
SLEW_LIMIT_PS = 60.0
SLEW_BINS = [10, 20, 30, 40, 50, 60]
FANOUT_BINS = [1, 2, 4, 8, 12, 16, 24, 32]
MINIMUM_GATE_FLOPS = 16

# Registers that stay on the free clock whatever their activity: synchronizers and the registers on both sides of
# a crossing (the configuration copy and the status holding register).
KEPT = [
    (re.compile(r"(^|\.)u_\w*_sync\.|^u_core_reset\.|^u_ring_reset\."), "synchronizer"),
    (re.compile(r"^u_config\.status_hold_q"), "crossing"),
    (re.compile(r"^u_ring\.cfg_hold_q"), "crossing"),
    (re.compile(r"^u_config\.(median|rms|floor)_q"), "crossing"),
]


def read_table(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"POWER READ FAIL: {error}")


def unit_of(name):
    if name.startswith(("clkbuf_", "delaybuf_", "clkload")):
        return "clock tree"
    match = re.match(r"([A-Za-z]\w*?)(\[\d+\])?\.", name)
    return match.group(1) if match else "top level"


def group_of(name):
    base = re.sub(r"_reg.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", base)


def milliwatts(watts):
    return 1.0e3 * watts


def histogram(values, bins):
    counts = collections.Counter()
    for value in values:
        for limit in bins:
            if value <= limit:
                counts[f"<= {limit}"] += 1
                break
        else:
            counts[f"> {bins[-1]}"] += 1
    return [(f"<= {limit}", counts[f"<= {limit}"]) for limit in bins] + [(f"> {bins[-1]}", counts[f"> {bins[-1]}"])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--signoff", help="sign-off report.json of the same run, for the group check")
    parser.add_argument("--macro-mw", type=float, default=2.5)
    parser.add_argument("--min-annotated", type=float, default=0.0)
    arguments = parser.parse_args()
    folder = arguments.folder
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # ACTIVITY COVERAGE
    origins = {}
    with open(f"{folder}/annotation.txt") as handle:
        for line in handle:
            origin, count = line.split()
            origins[origin] = int(count)
    pins = sum(origins.values())
    known = sum(count for origin, count in origins.items() if origin in ("user", "clock", "constant"))
    clock_port = float(open(f"{folder}/clock_port.txt").read().split()[0])
    say(f"ACTIVITY {known} of {pins} pins annotated ({100.0 * known / pins:.2f}%), clk_core {clock_port:.4g} toggles/s")
    failures = []
    if known < arguments.min_annotated * pins:
        failures.append(f"only {known} of {pins} pins have an activity, below {100 * arguments.min_annotated:.0f}%")

    # GROUPS
    instances = read_table(f"{folder}/instances.tsv")
    if not instances:
        sys.exit("POWER READ FAIL: instances.tsv is empty")
    power = {}
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    macros = 0
    for row in instances:
        values = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
        power[row["instance"]] = values
        for index in range(3):
            groups[row["role"]][index] += values[index]
        if row["role"] == "macro":
            macros += 1
    fixed_w = macros * arguments.macro_mw * 1.0e-3
    say()
    say("GROUP                     internal  switching  leakage    total (mW)")
    names = {"clock": "clock network", "register": "registers", "logic": "combinational", "macro": "macros (instances)"}
    for role in ("clock", "register", "logic", "macro"):
        internal, switching, leakage = groups[role]
        say(f"GROUP {names[role]:20s} {milliwatts(internal):8.3f} {milliwatts(switching):10.3f} "
            f"{milliwatts(leakage):8.3f} {milliwatts(internal + switching + leakage):8.3f}")
    totals = [sum(groups[role][index] for role in groups) for index in range(3)]
    say(f"GROUP {'macros (fixed)':20s} {'':8s} {'':10s} {'':8s} {milliwatts(fixed_w):8.3f}")
    total_w = sum(totals) + fixed_w
    say(f"GROUP {'total':20s} {milliwatts(totals[0]):8.3f} {milliwatts(totals[1]):10.3f} "
        f"{milliwatts(totals[2]):8.3f} {milliwatts(total_w):8.3f}")
    leakage_by_role = {role: milliwatts(groups[role][2]) for role in groups}
    say("LEAKAGE " + " ".join(f"{names[role]} {leakage_by_role.get(role, 0.0):.3f}" for role in names))

    # SIGN-OFF FIGURES
    ours = {
        "power_mw": milliwatts(total_w),
        "internal_power_mw": milliwatts(totals[0]),
        "switching_power_mw": milliwatts(totals[1]),
        "leakage_power_mw": milliwatts(totals[2]),
        "clock_power_mw": milliwatts(sum(groups["clock"])),
        "sequential_power_mw": milliwatts(sum(groups["register"])),
        "combinational_power_mw": milliwatts(sum(groups["logic"])),
        "macro_power_mw": milliwatts(sum(groups["macro"]) + fixed_w),
    }
    if arguments.signoff:
        figures = json.load(open(arguments.signoff))["figures"]
        say()
        say("SIGNOFF figure                      sign-off     read   difference (mW)")
        for key, value in ours.items():
            if key not in figures:
                failures.append(f"sign-off report has no {key}")
                continue
            say(f"SIGNOFF {key:26s} {figures[key]:9.3f} {value:8.3f} {value - figures[key]:+9.3f}")

    # REGISTERS BY UNIT
    registers = read_table(f"{folder}/registers.tsv")
    clock_cells = {row["instance"]: row for row in read_table(f"{folder}/clock_cells.tsv")}

    def gate_of(name):
        seen = 0
        while name in clock_cells and seen < 64:
            if clock_cells[name]["cell"].startswith("ICG"):
                return name
            name = clock_cells[name]["driver"]
            seen += 1
        return ""

    def register_unit(row):
        unit = unit_of(row["instance"])
        if unit == "top level":
            gate = gate_of(row["clock_driver"])
            if gate:
                return unit_of(gate)
        return unit

    macro_names = {row["instance"] for row in instances if row["role"] == "macro"}
    registers = [row for row in registers if row["instance"] not in macro_names]

    # UNITS
    # Named cells belong to the unit in their name, unnamed flops to the unit of their clock gate, and unnamed
    # combinational cells to the unit that most of their loads belong to, found from the registers backwards.
    owner = {row["instance"]: unit_of(row["instance"]) for row in instances}
    for row in registers:
        owner[row["instance"]] = register_unit(row)
    loads = {}
    with open(f"{folder}/logic_loads.tsv") as handle:
        for line in handle:
            name, _, names = line.rstrip("\n").partition("\t")
            if owner.get(name) == "top level":
                loads[name] = names.split()
    for _ in range(100):
        settled = []
        for name, targets in loads.items():
            votes = collections.Counter(owner[target] for target in targets
                                        if target in owner and target not in loads and owner[target] != "top level")
            if votes:
                owner[name] = votes.most_common(1)[0][0]
                settled.append(name)
            elif all(target in owner and target not in loads for target in targets):
                settled.append(name)
        for name in settled:
            del loads[name]
        if not settled:
            break
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for row in instances:
        units[owner[row["instance"]]][row["role"]] += sum(power[row["instance"]])

    flops = collections.defaultdict(lambda: {"free": 0, "gated": 0, "cycles": 0.0, "ring": 0})
    for row in registers:
        row["unit"] = register_unit(row)
        row["gate"] = gate_of(row["clock_driver"])
        density = float(row["clock_density"])
        row["cycles"] = density / 2.0 / FREQUENCY_HZ
        entry = flops[row["unit"]]
        if row["clock"] != "clk_core":
            entry["ring"] += 1
        elif density >= 0.99 * clock_port:
            entry["free"] += 1
        else:
            entry["gated"] += 1
        entry["cycles"] += row["cycles"]

    say()
    say("UNIT                      total   clock  registers  logic  macros (mW)   free  gated  ring  flop-cycles")
    ordered = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in ordered:
        roles = units[unit]
        entry = flops.get(unit, {"free": 0, "gated": 0, "cycles": 0.0, "ring": 0})
        say(f"UNIT {unit:18s} {milliwatts(sum(roles.values())):8.3f} {milliwatts(roles['clock']):7.3f} "
            f"{milliwatts(roles['register']):10.3f} {milliwatts(roles['logic']):6.3f} {milliwatts(roles['macro']):7.3f} "
            f"{entry['free']:10d} {entry['gated']:6d} {entry['ring']:5d} {entry['cycles']:12.1f}")
    say(f"UNIT {'all':18s} free {sum(e['free'] for e in flops.values())} gated "
        f"{sum(e['gated'] for e in flops.values())} ring {sum(e['ring'] for e in flops.values())} "
        f"flop-cycles {sum(e['cycles'] for e in flops.values()):.1f}")

    # CLOCK TREE
    register_names = {row["instance"]: row for row in registers}
    kinds = collections.defaultdict(lambda: [0, 0.0])
    fanouts = collections.defaultdict(list)
    others = []
    empty = []
    leaf_power = 0.0
    leaf_cycles = 0.0
    for name, row in clock_cells.items():
        if name.startswith("delaybuf_"):
            kind = "delay buffer"
        elif row["cell"].startswith("ICG"):
            kind = "clock gate"
        else:
            kind = "clock buffer"
        key = f"{row['cell']} {kind}"
        kinds[key][0] += 1
        kinds[key][1] += sum(power[name])
        fanouts[row["cell"]].append(int(row["loads"]))
        loads = row["load_cells"].split()
        if not loads:
            empty.append(name)
        sinks = 0.0
        for load in loads:
            instance, pin = load.rsplit(":", 1)
            if instance in register_names:
                sinks += register_names[instance]["cycles"]
            elif instance not in clock_cells and instance not in macro_names:
                others.append(load)
        if kind == "clock buffer" and sinks > 0:
            leaf_power += sum(power[name])
            leaf_cycles += sinks
    say()
    say("TREE cell and kind                  count  power (mW)  per driver (uW)")
    for key in sorted(kinds):
        count, watts = kinds[key]
        say(f"TREE {key:34s} {count:5d} {milliwatts(watts):10.3f} {1.0e6 * watts / count:12.2f}")
    for cell in sorted(fanouts):
        bins = " ".join(f"{label}:{count}" for label, count in histogram(fanouts[cell], FANOUT_BINS))
        say(f"FANOUT {cell} {bins}")
    say(f"DUMMY loads on clock nets that are no sink or tree cell {len(others)}, tree cells driving nothing {len(empty)}")
    for load in others[:20]:
        say(f"DUMMY {load}")

    # COST PER FLOP-CYCLE
    quiet = [row for row in registers if row["clock"] == "clk_core" and float(row["clock_density"]) >= 0.99 * clock_port
             and float(row["data_density"]) < 2.0e-3 * FREQUENCY_HZ and float(row["output_density"]) < 2.0e-3 * FREQUENCY_HZ]
    flop_fj = 0.0
    if quiet:
        flop_fj = 1.0e15 * sum(power[row["instance"]][0] / (float(row["clock_density"]) / 2.0) for row in quiet) / len(quiet)
    tree_fj = 1.0e15 * leaf_power / (leaf_cycles * FREQUENCY_HZ) if leaf_cycles else 0.0
    say()
    say(f"COST flop clock pin {flop_fj:.3f} fJ per flop-cycle (internal power of {len(quiet)} free-running flops "
        f"whose D and Q toggle under 0.001 per cycle)")
    say(f"COST leaf tree {tree_fj:.3f} fJ per flop-cycle (leaf buffers and their nets, {milliwatts(leaf_power):.3f} mW "
        f"over {leaf_cycles:.0f} flop-cycles per cycle)")

    # GATING CANDIDATES
    # Free-running core flops that the rules allow to be gated, in name groups of at least 16 bits.
    candidates = collections.defaultdict(list)
    kept = collections.Counter()
    for row in registers:
        if row["clock"] != "clk_core" or float(row["clock_density"]) < 0.99 * clock_port:
            continue
        reason = ""
        for pattern, label in KEPT:
            if pattern.search(row["instance"]):
                reason = label
        if not reason and row["port"]:
            reason = "port"
        cells = [cell for cell in row["fanout_cells"].split() if not cell.startswith("port:scan_out")]
        if not reason and cells and all(cell == "fakeregfile_64x64" for cell in cells):
            reason = "register-file input"
        if reason:
            kept[(row["unit"], reason)] += 1
            continue
        candidates[(row["unit"], group_of(row["instance"]))].append(row)
    say()
    for (unit, reason), count in sorted(kept.items()):
        say(f"KEPT {unit} {reason} {count}")
    say()
    say("CANDIDATE unit group                                  flops  flop-cycles  max Q toggles per cycle")
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0])
    for (unit, group), rows in sorted(candidates.items(), key=lambda item: (item[0][0], -len(item[1]))):
        if len(rows) < MINIMUM_GATE_FLOPS:
            by_unit[unit][3] += len(rows)
            continue
        cycles = sum(row["cycles"] for row in rows)
        q_rate = max(float(row["output_density"]) for row in rows) / FREQUENCY_HZ
        say(f"CANDIDATE {unit:14s} {group:40s} {len(rows):5d} {cycles:12.1f} {q_rate:10.4f}")
        by_unit[unit][0] += len(rows)
        by_unit[unit][1] += cycles
        by_unit[unit][2] += 1
    for unit, (count, cycles, groups_count, small) in sorted(by_unit.items()):
        say(f"CANDIDATES {unit:14s} flops {count:5d} flop-cycles {cycles:7.1f} groups {groups_count:3d} "
            f"left in groups under {MINIMUM_GATE_FLOPS} bits {small}")

    # CLOCK SLEW
    pins = collections.defaultdict(list)
    for row in read_table(f"{folder}/clock_slew.tsv"):
        kind = "macro" if row["pin"].rsplit("/", 1)[0] in macro_names else "register"
        pins[kind].append((float(row["slew_ps"]), row["pin"]))
    if not pins["register"]:
        failures.append("no register clock pin has a slew")
    say()
    for kind, slews in sorted(pins.items(), key=lambda item: item[0] != "register"):
        worst, worst_pin = max(slews)
        over = sum(1 for slew, _ in slews if slew > SLEW_LIMIT_PS)
        say(f"SLEW {kind} {len(slews)} clock pins, max {worst:.1f} ps at {worst_pin}, "
            f"mean {sum(s for s, _ in slews) / len(slews):.1f} ps, {over} over {SLEW_LIMIT_PS:.0f} ps")
        say(f"SLEW {kind} " + " ".join(f"{label}:{count}" for label, count in histogram([s for s, _ in slews], SLEW_BINS)))

    with open(f"{folder}/summary.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say()
    if failures:
        for failure in failures:
            print(f"POWER READ FAIL: {failure}")
        sys.exit(1)
    print(f"POWER READ PASS: {milliwatts(total_w):.3f} mW")


if __name__ == "__main__":
    main()
