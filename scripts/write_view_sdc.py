import argparse
import os
import shutil
import sys

# The hand-off SDC names one register clock pin for each clock, for every corner. It is the register whose early
# and late arrival at each corner lie nearest those of the register that at_mean_arrival picks at that corner, so
# that port budgets move by the least amount against sign-off's.
CLOCK_TREE = '''if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}'''
REFERENCE = '''source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set ring_reference [at_mean_arrival clk_ring]'''
VARIABLES = {"clk_core": "core_reference", "clk_ring": "ring_reference"}


def read_arrivals(path):
    """{clock: ({pin: (early, late)}, picked pin)}"""
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[4] not in ("0", "1"):
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
        clock, pin, early, late, picked = fields
        pins, chosen = found.setdefault(clock, ({}, []))
        pins[pin] = (float(early), float(late))
        if picked == "1":
            chosen.append(pin)
    for clock in VARIABLES:
        if clock not in found or len(found[clock][1]) != 1:
            raise ValueError("%s: no single register picked for %s" % (path, clock))
    return {clock: (pins, chosen[0]) for clock, (pins, chosen) in found.items()}


def pick(corners, clock):
    tables = [corner[clock] for corner in corners.values()]
    common = set.intersection(*(set(pins) for pins, _ in tables))
    best = None
    for pin in sorted(common):
        error = max(abs(pins[pin][side] - pins[chosen][side]) for pins, chosen in tables for side in (0, 1))
        if best is None or error < best[0]:
            best = (error, pin)
    if best is None:
        raise ValueError("no register of %s is timed at every corner" % clock)
    return best


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise ValueError("constraints/common.sdc does not hold this text exactly once:\n%s" % old)
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off SDC, which needs no sign-off procedure.")
    parser.add_argument("sources", help="folder of the SDC that sign-off reads")
    parser.add_argument("output", help="folder of the hand-off SDC, which also holds arrivals_<corner>.tsv")
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()
    try:
        corners = {corner: read_arrivals(os.path.join(arguments.output, "arrivals_%s.tsv" % corner))
                   for corner in arguments.corners}
        lines = ["# Budgets count from the clock pin of one register for every corner, the one whose arrival lies "
                 "nearest that of the", "# register picked at each corner by the mean clock arrival."]
        for clock, variable in VARIABLES.items():
            error, pin = pick(corners, clock)
            picks = ", ".join("%s %s" % (corner.upper(), corners[corner][clock][1]) for corner in arguments.corners)
            lines.append("# %s: within %.2f ps of the picks (%s)." % (clock, error, picks))
            lines.append("set %s [list -clock %s -reference_pin [get_pins {%s}]]" % (variable, clock, pin))
            print("VIEWS sdc %s reference %s, within %.2f ps of the picks (%s)" % (clock, pin, error, picks))
        text = open(os.path.join(arguments.sources, "common.sdc")).read()
        text = replace_once(text, CLOCK_TREE, "# The block is routed, so its clocks are propagated.\n"
                                              "set_propagated_clock [all_clocks]")
        text = replace_once(text, REFERENCE, "\n".join(lines))
        if "at_mean_arrival" in text or any(line.lstrip().startswith("source ") for line in text.split("\n")):
            raise ValueError("the hand-off common.sdc still sources a file or calls at_mean_arrival")
    except (OSError, ValueError) as error:
        print("VIEWS SDC FAIL: %s" % error)
        return 1
    with open(os.path.join(arguments.output, "common.sdc"), "w") as handle:
        handle.write("# Written by make views (flow/views_sdc.tcl, scripts/write_view_sdc.py) from %s/common.sdc "
                     "and the routed database.\n\n" % os.path.normpath(arguments.sources))
        handle.write(text)
    for mode in ("func", "shift"):
        shutil.copyfile(os.path.join(arguments.sources, "%s.sdc" % mode), os.path.join(arguments.output, "%s.sdc" % mode))
    print("VIEWS sdc written: func.sdc, shift.sdc and common.sdc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
