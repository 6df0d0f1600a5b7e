#!/usr/bin/env python3
import argparse
import re
import sys


def sections(lines, name):
    """Entries of a DEF section, in order, each a list of lines keyed by its name."""
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"SPLICE unparsed line in {name}: {line.rstrip()}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return start, end, order, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="DEF of the edited database, with the kept wires")
    parser.add_argument("routed", help="DEF of the route, whose routed nets are taken")
    parser.add_argument("nets", nargs="+", help="lists of the nets that were routed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = set()
    for path in args.nets:
        with open(path) as file:
            names.update(line.strip() for line in file if line.strip())

    with open(args.patched) as file:
        patched = file.readlines()
    with open(args.routed) as file:
        routed = file.readlines()

    # NETS
    # A routed net's name is written as the database has it, in both files.
    _, _, _, routed_nets = sections(routed, "NETS")
    start, end, order, nets = sections(patched, "NETS")
    missing = sorted(name for name in names if name.replace("\\", "") not in
                     {key.replace("\\", "") for key in routed_nets})
    if missing:
        raise SystemExit(f"SPLICE {len(missing)} routed nets not in the route's DEF, first {missing[0]}")
    plain = {name.replace("\\", "") for name in names}
    replaced = 0
    for key in order:
        if key.replace("\\", "") in plain:
            if key not in routed_nets:
                raise SystemExit(f"SPLICE net {key} is written differently in the two files")
            nets[key] = routed_nets[key]
            replaced += 1
    if replaced != len(plain):
        raise SystemExit(f"SPLICE {replaced} nets replaced of {len(plain)}")
    body = [line for key in order for line in nets[key]]
    patched = patched[:start + 1] + body + patched[end:]

    # VIAS
    # Vias that the router generated for the new wires are added to the patched file's own.
    _, _, routed_order, routed_vias = sections(routed, "VIAS")
    start, end, via_order, vias = sections(patched, "VIAS")
    added = [name for name in routed_order if name not in vias]
    body = [line for key in via_order for line in vias[key]]
    body += [line for key in added for line in routed_vias[key]]
    patched = patched[:start] + [f"VIAS {len(via_order) + len(added)} ;\n"] + body + patched[end:]

    with open(args.output, "w") as file:
        file.writelines(patched)
    print(f"SPLICE {replaced} nets taken from the route, {len(added)} vias added")


if __name__ == "__main__":
    sys.exit(main())
