#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim
import scan_flush

# FAULTS
# The middle flop of chain 3 loses scan_en, so the chain still traces but shifts functional data from there on.
# Two flops of chains 5 and 6 swap scan inputs, so each chain ends on the other's scan_out.
SE_CHAIN = 3
SWAP = ((5, 200), (6, 400))


def chain_flops(chain, loads, aliases, scan_flops):
    net = "scan_in[%d]" % chain
    flops = []
    while True:
        stops = scan_flush.next_stops(net, loads, aliases)
        if len(stops) != 1 or stops[0][0].startswith("scan_out["):
            return flops
        flops.append(stops[0][0])
        net = scan_flops[flops[-1]]


def main():
    parser = argparse.ArgumentParser(description="Plants scan faults in a copy of a netlist.")
    parser.add_argument("design", help="good netlist (.v) or database (.odb)")
    parser.add_argument("output", help="faulty netlist to write")
    args = parser.parse_args()

    out_dir = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(out_dir, exist_ok=True)
    try:
        netlist = sim.netlist(args.design, out_dir)
    except sim.CheckError as error:
        sim.fail("SCAN FAULT", str(error))
    loads, _, aliases, scan_flops = scan_flush.read_netlist(netlist)

    se_chain = chain_flops(SE_CHAIN, loads, aliases, scan_flops)
    swap_chains = [chain_flops(chain, loads, aliases, scan_flops) for chain, _ in SWAP]
    if len(se_chain) < 2 or any(len(flops) <= position for flops, (_, position) in zip(swap_chains, SWAP)):
        sim.fail("SCAN FAULT", "chains %d, %d and %d are too short in %s" % (SE_CHAIN, SWAP[0][0], SWAP[1][0], netlist))
    tied = se_chain[len(se_chain) // 2]
    first, second = [flops[position] for flops, (_, position) in zip(swap_chains, SWAP)]

    # REWRITE
    with open(netlist) as handle:
        text = handle.read()
    scan_inputs = {}
    for match in sim.INSTANCE.finditer(text):
        name = match.group(2).strip()
        if name in (first, second):
            scan_inputs[name] = re.search(r"\.SI\(([^()]*)\)", match.group(0)).group(1)
    pieces = []
    last = 0
    for match in sim.INSTANCE.finditer(text):
        name = match.group(2).strip()
        block = match.group(0)
        if name == tied:
            block = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", block)
        elif name in (first, second):
            other = second if name == first else first
            block = re.sub(r"\.SI\([^()]*\)", lambda _: ".SI(%s)" % scan_inputs[other], block)
        pieces.append(text[last:match.start()])
        pieces.append(block)
        last = match.end()
    pieces.append(text[last:])
    with open(args.output, "w") as handle:
        handle.write("// Made by scripts/scan_fault.py from %s.\n" % netlist)
        handle.write("".join(pieces))
    print("SCAN FAULT: SE of %s (chain %d) tied low; %s (chain %d) and %s (chain %d) swap scan inputs"
          % (tied.lstrip("\\"), SE_CHAIN, first.lstrip("\\"), SWAP[0][0], second.lstrip("\\"), SWAP[1][0]))


if __name__ == "__main__":
    main()
