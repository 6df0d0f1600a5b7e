import argparse
import collections
import csv
import sys
from pathlib import Path

# IR READING
# Reads the static drop that sign-off wrote for each rail (ir/NET.voltage.csv) and the power of each instance
# (power/instances.tsv) of one or more sign-off runs, and prints the worst nodes, the worst 10 um bins and the power
# that the cells of each of those bins draw. Nothing is judged here.
BIN = 10.0
SUPPLIES = {"VDD": 0.7, "VSS": 0.0}


def read_voltages(path, supply):
    nodes = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            nodes.append((abs(supply - float(row["Voltage"])) * 1000.0, row["Instance"].replace("\\", ""),
                          row["Layer"], float(row["X location"]), float(row["Y location"])))
    if not nodes:
        sys.exit("IR READ FAIL: %s has no node" % path)
    return nodes


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
    if not power:
        sys.exit("IR READ FAIL: %s has no instance" % path)
    return power


def kind(name, cell):
    if cell.startswith("fakeregfile"):
        return "register files"
    if name.startswith("clkbuf") or name.startswith("clock_"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith("SDF") or cell.startswith("DFF") or cell.startswith("ICG"):
        return "registers and gates"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, such as build/signoff/full")
    arguments = parser.parse_args()
    for run in arguments.runs:
        folder = Path(run)
        power = read_power(folder / "power" / "instances.tsv")
        places = {}
        for net, supply in SUPPLIES.items():
            nodes = read_voltages(folder / "ir" / ("%s.voltage.csv" % net), supply)
            nodes.sort(reverse=True)
            drop, instance, layer, x, y = nodes[0]
            print("IR %s %s worst %.2f mV (%.2f%%) at %s, %s, %.1f %.1f um"
                  % (run, net, drop, 100 * drop / 700.0, instance, layer, x, y))
            bins = collections.defaultdict(float)
            for drop, instance, layer, x, y in nodes:
                if layer != "M1":
                    continue
                key = (int(x // BIN) * BIN, int(y // BIN) * BIN)
                bins[key] = max(bins[key], drop)
                places.setdefault(instance, key)
            for key, drop in sorted(bins.items(), key=lambda item: -item[1])[:4]:
                print("IR %s %s bin x %.0f y %.0f um: worst %.2f mV" % (run, net, key[0], key[1], drop))
        load = collections.defaultdict(lambda: collections.defaultdict(float))
        count = collections.defaultdict(collections.Counter)
        for instance, key in places.items():
            if instance not in power:
                continue
            cell, watts = power[instance]
            load[key][kind(instance, cell)] += watts
            count[key][kind(instance, cell)] += 1
        total = sum(watts for cell, watts in power.values())
        print("IR %s power %.2f mW over %d instances" % (run, total * 1000.0, len(power)))
        for key in sorted(load, key=lambda key: -sum(load[key].values()))[:6]:
            print("IR %s bin x %.0f y %.0f um draws %.3f mW: %s" % (
                run, key[0], key[1], 1000.0 * sum(load[key].values()), ", ".join(
                    "%s %d %.3f" % (group, count[key][group], 1000.0 * watts)
                    for group, watts in sorted(load[key].items(), key=lambda item: -item[1]))))


if __name__ == "__main__":
    main()
