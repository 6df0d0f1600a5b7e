#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
LANES = 8

# NETLIST
token = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
cell_start = re.compile(r"^\s*" + token + r"\s+" + token + r"\s*\($")
pin = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as netlist:
        current = None
        for line in netlist:
            if current is None:
                match = cell_start.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            match = pin.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip().lstrip("\\").strip()
                continue
            if line.strip() == ");":
                master, name, pins = current
                cells[name] = (master, pins)
                for pin_name, net in pins.items():
                    if pin_name in OUTPUT_PINS:
                        drivers[net] = (name, pin_name)
                current = None
    return cells, drivers


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


# CONE OF THE WINDOW REGISTER
def cone(cells, drivers, lane):
    register = f"g_lane[{lane}].u_lane.log_d_live_q_reg"
    root = cells[register][1]["D"]
    order = []
    seen = set()

    def visit(net):
        if net not in drivers:
            raise SystemExit(f"CONE lane {lane}: net {net} has no driver")
        name, _ = drivers[net]
        master, pins = cells[name]
        if is_register(master) or name in seen:
            return
        seen.add(name)
        for pin_name, input_net in sorted(pins.items()):
            if pin_name not in OUTPUT_PINS:
                visit(input_net)
        order.append(name)

    visit(root)
    gates = []
    index = {name: number for number, name in enumerate(order)}
    for name in order:
        master, pins = cells[name]
        inputs = []
        output = None
        for pin_name, net in sorted(pins.items()):
            if pin_name in OUTPUT_PINS:
                output = pin_name
                continue
            source, source_pin = drivers[net]
            if source in index:
                inputs.append((pin_name, "gate", str(index[source])))
            else:
                inputs.append((pin_name, "register", f"{source}/{source_pin}"))
        gates.append((master, output, inputs))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    cells, drivers = read_netlist(args.netlist)
    with open(args.output, "w") as out:
        for lane in range(LANES):
            gates = cone(cells, drivers, lane)
            for number, (master, output, inputs) in enumerate(gates):
                connections = " ".join("{" + " ".join(item) + "}" for item in inputs)
                out.write(f"{lane} {number} {master} {output} {{{connections}}}\n")
            print(f"CONE lane {lane}: {len(gates)} gates")


if __name__ == "__main__":
    sys.exit(main())
