#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim

# Taps, fillers and decaps have no function and are added by the flow, so they are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=32.0, help="highest share allowed, percent")
    parser.add_argument("--out", help="work folder, default build/verif/slvt_share/NAME")
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.design))[0]
    out_dir = args.out or os.path.join(sim.ROOT, "build", "verif", "slvt_share", name)
    os.makedirs(out_dir, exist_ok=True)
    try:
        netlist = sim.netlist(args.design, out_dir)
    except sim.CheckError as error:
        sim.fail("SLVT SHARE", str(error))

    counts = collections.Counter()
    for master, _, _ in sim.instances(netlist):
        flavor = FLAVOR.search(master)
        if flavor and not PHYSICAL.match(master):
            counts[flavor.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        sim.fail("SLVT SHARE", "%s has no standard cells" % netlist)
    share = 100.0 * counts["SL"] / cells
    print("cells by flavor: LVT %d, RVT %d, SLVT %d" % (counts["L"], counts["R"], counts["SL"]))
    summary = "%d of %d standard cells (%.1f%%) are SLVT in %s, limit %g%%" % (
        counts["SL"], cells, share, name, args.limit)
    if share > args.limit:
        sim.fail("SLVT SHARE", summary)
    print("SLVT SHARE PASS: " + summary)


if __name__ == "__main__":
    main()
