#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim

CHAINS = 9
INVERTING = re.compile(r"^INV")
BUFFERING = re.compile(r"^(BUF|HB)")
DRIVING = {"Y", "QN", "H", "L", "GCLK"}
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)


def read_netlist(path):
    """Loads and drivers of every net, the QN net of every scan flop, and the names that assign statements give nets."""
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    aliases = collections.defaultdict(list)
    scan_flops = {}
    for master, name, pins in sim.instances(path):
        for pin, net in pins.items():
            if net and pin in DRIVING:
                drivers[net].append(name)
            elif net:
                loads[net].append((master, name, pin, pins))
        if master.startswith("SDFH"):
            scan_flops[name] = pins.get("QN", "")
    with open(path) as handle:
        for target, source in ASSIGN.findall(handle.read()):
            aliases[source.strip()].append(target)
            drivers[target] += drivers[source.strip()]
    return loads, drivers, aliases, scan_flops


def next_stops(net, loads, aliases, inversions=0, depth=0):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters, with inversions on the way."""
    if net.startswith("scan_out["):
        return [(net, inversions)]
    stops = []
    if depth > 64:
        return stops
    for alias in aliases.get(net, []):
        stops += next_stops(alias, loads, aliases, inversions, depth + 1)
    for master, name, pin, pins in loads.get(net, []):
        if master.startswith("SDFH") and pin == "SI":
            stops.append((name, inversions))
        elif pin == "A" and BUFFERING.match(master):
            stops += next_stops(pins.get("Y", ""), loads, aliases, inversions, depth + 1)
        elif pin == "A" and INVERTING.match(master):
            stops += next_stops(pins.get("Y", ""), loads, aliases, inversions + 1, depth + 1)
    return stops


def trace(chain, loads, aliases, scan_flops):
    """Follow one chain from scan_in to scan_out; return (flop count, inversion count, fault or None)."""
    net = "scan_in[%d]" % chain
    flops = []
    seen = set()
    inversions = 0
    while True:
        stops = next_stops(net, loads, aliases)
        if len(stops) != 1:
            where = flops[-1].lstrip("\\") if flops else net
            if not stops:
                return len(flops), inversions, "breaks after %d flops, at %s" % (len(flops), where)
            return len(flops), inversions, "branches after %d flops, at %s to %s" % (
                len(flops), where, ", ".join(stop.lstrip("\\") for stop, _ in stops[:3]))
        stop, steps = stops[0]
        inversions += steps
        if stop.startswith("scan_out["):
            if stop != "scan_out[%d]" % chain:
                return len(flops), inversions, "ends on %s after %d flops" % (stop, len(flops))
            return len(flops), inversions, None
        if stop in seen:
            return len(flops), inversions, "loops back to %s" % stop.lstrip("\\")
        seen.add(stop)
        flops.append(stop)
        inversions += 1
        net = scan_flops[stop]


def stimulus(chain, cycle, fill, walking_one):
    # 0011 repeated, a different phase on each chain, then zeros with a single one, later on each chain
    if cycle < fill:
        return ((cycle + chain) // 2) % 2
    return 1 if cycle == walking_one + chain else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--out", help="work folder, default build/verif/scan_flush/NAME")
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.design))[0]
    out_dir = args.out or os.path.join(sim.ROOT, "build", "verif", "scan_flush", name)
    os.makedirs(out_dir, exist_ok=True)

    # NETLIST AND CHAINS
    try:
        netlist = sim.netlist(args.design, out_dir)
    except sim.CheckError as error:
        sim.fail("SCAN FLUSH", str(error))
    loads, drivers, aliases, scan_flops = read_netlist(netlist)
    if not scan_flops:
        sim.fail("SCAN FLUSH", "%s has no scan flops" % netlist)
    traced = {}
    faults = []
    for chain in range(CHAINS):
        length, inversions, fault = trace(chain, loads, aliases, scan_flops)
        if fault:
            faults.append("chain %d %s" % (chain, fault))
            print("chain %d: %s" % (chain, fault))
        else:
            traced[chain] = (length, inversions % 2)
        port = "scan_out[%d]" % chain
        if len(drivers[port]) > 1:
            names = ", ".join(name.lstrip("\\") for name in drivers[port])
            faults.append("%s has %d drivers (%s)" % (port, len(drivers[port]), names))
            print("chain %d: %s" % (chain, faults[-1]))

    # STIMULUS
    longest = max([length for length, _ in traced.values()] + [len(scan_flops) // CHAINS])
    fill = longest + 8
    walking_one = fill + 4
    cycles = walking_one + CHAINS + longest + 8
    pattern_path = os.path.join(out_dir, "stimulus.hex")
    with open(pattern_path, "w") as handle:
        handle.write("// Made by scripts/scan_flush.py\n")
        for cycle in range(cycles):
            word = sum(stimulus(chain, cycle, fill, walking_one) << chain for chain in range(CHAINS))
            handle.write("%03x\n" % word)

    # SIMULATION
    sources = [os.path.join(sim.ROOT, "scripts", "scan_flush_tb.sv"), netlist, sim.cell_models(out_dir),
               os.path.join(sim.ROOT, "scripts", "sim_cells.v"),
               os.path.join(sim.ROOT, "rtl", "models", "fakeregfile_64x64.sv")]
    try:
        lines = sim.simulate("scan_flush", out_dir, sources, "scan_flush_tb",
                             ["+stimulus=" + pattern_path, "+cycles=%d" % cycles])
    except sim.CheckError as error:
        sim.fail("SCAN FLUSH", str(error))
    observed = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SCAN":
            observed[int(fields[1])] = fields[2].lower()
    if "SCAN END" not in lines or len(observed) != cycles:
        sim.fail("SCAN FLUSH", "the simulation printed %d of %d cycles" % (len(observed), cycles))

    # COMPARISON
    # After L shifts, scan_out shows what entered L cycles before, inverted once for each flop and inverter between.
    for chain in range(CHAINS):
        bits = [observed[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        # The walking one is the last bit that differs from the zeros behind it.
        tail = bits[-1]
        emerged = [cycle for cycle in range(walking_one + chain, cycles) if bits[cycle] != tail]
        measured = "walking one not seen"
        if tail in "01" and emerged and bits[emerged[-1]] in "01" and bits[emerged[-1] - 1] == tail:
            measured = "walking one after %d cycles, %s" % (emerged[-1] - walking_one - chain,
                                                           "inverted" if tail == "1" else "not inverted")
        if chain not in traced:
            print("chain %d: no prediction, %s" % (chain, measured))
            continue
        length, parity = traced[chain]
        wrong = [cycle for cycle in range(length, cycles)
                 if bits[cycle] != str(stimulus(chain, cycle - length, fill, walking_one) ^ parity)]
        unknown = [cycle for cycle in wrong if bits[cycle] not in "01"]
        print("chain %d: %d flops, %s in the netlist, %s, %d of %d cycles wrong, %d unknown"
              % (chain, length, "inverted" if parity else "not inverted", measured, len(wrong), cycles - length,
                 len(unknown)))
        if wrong:
            faults.append("chain %d has %d wrong cycles from cycle %d (%d unknown)"
                          % (chain, len(wrong), wrong[0], len(unknown)))

    lengths = " ".join(str(traced[chain][0]) if chain in traced else "?" for chain in range(CHAINS))
    if faults:
        more = "; %d more in the log" % (len(faults) - 3) if len(faults) > 3 else ""
        sim.fail("SCAN FLUSH", "%s%s; chains of %s flops in %s" % ("; ".join(faults[:3]), more, lengths, name))
    print("SCAN FLUSH PASS: chains of %s flops in %s, %d cycles, every bit as predicted"
          % (lengths, name, cycles))


if __name__ == "__main__":
    main()
