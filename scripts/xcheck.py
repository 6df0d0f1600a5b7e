#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim


def read_design(path):
    """The RTL files and the defines of a design's JSON, as NAME or NAME=VALUE."""
    try:
        with open(os.path.join(sim.ROOT, path)) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise sim.CheckError("%s could not be read (%s)" % (path, error))
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = ["%s=%s" % (name, value) for name, value in defines.items()]
    return design["files"], defines


def rtl_sources(folder, files):
    """The design's RTL files, or their namesakes in another folder."""
    if folder == "rtl":
        return [os.path.join(sim.ROOT, name) for name in files]
    sources = [os.path.join(folder, os.path.basename(name)) for name in files]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        raise sim.CheckError("%s has no %s" % (folder, os.path.basename(missing[0])))
    return sources


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of reset and idle.")
    parser.add_argument("design", help="'rtl', a folder holding a copy of the RTL, a netlist (.v) or a database (.odb)")
    parser.add_argument("--design-json", default="design.json",
                        help="design JSON whose file list and defines are used for RTL, default design.json")
    parser.add_argument("--out", help="work folder, default build/verif/xcheck/NAME")
    args = parser.parse_args()

    name = os.path.basename(os.path.normpath(args.design))
    name = os.path.splitext(name)[0] if not os.path.isdir(args.design) else name
    if os.path.normpath(args.design_json) != "design.json":
        grade = os.path.splitext(os.path.basename(args.design_json))[0]
        name = "%s_%s" % (name, grade[len("design_"):] if grade.startswith("design_") else grade)
    out_dir = args.out or os.path.join(sim.ROOT, "build", "verif", "xcheck", name)
    os.makedirs(out_dir, exist_ok=True)

    # SOURCES
    # The kit cells in the RTL take the same models as in the netlists.
    try:
        files, defines = read_design(args.design_json)
        if os.path.isdir(args.design):
            design = rtl_sources(args.design, files)
        else:
            design = [sim.netlist(args.design, out_dir), sim.cell_models(out_dir)]
    except sim.CheckError as error:
        sim.fail("XCHECK", str(error))
    sources = [os.path.join(sim.ROOT, "scripts", "xcheck_tb.sv")] + design + [
        os.path.join(sim.ROOT, "scripts", "sim_cells.v"),
        os.path.join(sim.ROOT, "rtl", "models", "fakeregfile_64x64.sv")]

    # SIMULATION
    try:
        lines = sim.simulate("xcheck", out_dir, sources, "xcheck_tb", [], defines)
    except sim.CheckError as error:
        sim.fail("XCHECK", str(error))
    errors = [line[len("XCHECK ERROR "):] for line in lines if line.startswith("XCHECK ERROR")]
    counts = [line.split()[2] for line in lines if line.startswith("XCHECK FAIL")]
    ring_bytes = [line.split()[3] for line in lines if line.startswith("XCHECK ring byte")]
    for line in errors:
        print("unknown: " + line)
    if errors or not any(line.startswith("XCHECK PASS") for line in lines):
        first = errors[0] if errors else "the simulation gave no verdict"
        sim.fail("XCHECK", "%s in %s (%s unknown in all)" % (first, name, counts[0] if counts else "?"))
    print("XCHECK PASS: no control output unknown after its reset in %s, ring read bytes %s"
          % (name, " ".join(ring_bytes)))


if __name__ == "__main__":
    main()
