import argparse
import os
import sys

# The hand-off SDC names the register clock pin that at_mean_arrival picks with SS and FF loaded together, while
# constraints/ pick one for the corner that is loaded. The two pins' arrivals differ by a few picoseconds at most,
# and every port budget moves by that much.
TOLERANCE_PS = 2.0


def read_table(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output") or fields[2] not in ("rise", "fall") \
                or fields[3] not in ("max", "min"):
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
        key = (fields[0], fields[2], fields[3])
        if key in figures:
            raise ValueError("%s:%d: %s listed twice" % (path, number, " ".join(key)))
        figures[key] = None if fields[4] == "none" else float(fields[4])
    if not figures:
        raise ValueError("%s lists no ports" % path)
    return figures


def compare(reference_path, view_path, tolerance):
    reference = read_table(reference_path)
    view = read_table(view_path)
    failures = []
    for key in sorted(set(reference) - set(view)):
        failures.append("%s %s %s: timed with constraints/, missing with the hand-off SDC" % key)
    for key in sorted(set(view) - set(reference)):
        failures.append("%s %s %s: timed with the hand-off SDC, missing with constraints/" % key)
    worst = (0.0, "none")
    timed = 0
    for key in sorted(set(reference) & set(view)):
        ours, theirs = reference[key], view[key]
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            failures.append("%s %s %s: slack %s with constraints/, %s with the hand-off SDC"
                            % (key + ("none" if ours is None else "%.1f ps" % ours,
                                      "none" if theirs is None else "%.1f ps" % theirs)))
            continue
        timed += 1
        difference = theirs - ours
        if abs(difference) > abs(worst[0]):
            worst = (difference, "%s %s %s" % key)
        if abs(difference) > tolerance:
            failures.append("%s %s %s: slack %.1f ps with constraints/, %.1f ps with the hand-off SDC"
                            % (key + (ours, theirs)))
    return len({key[0] for key in reference}), timed, worst, failures


def main():
    parser = argparse.ArgumentParser(
        description="Compare the port slacks of the routed design under constraints/ and under the hand-off SDC.")
    parser.add_argument("tables", nargs="+", help="pairs of tables: constraints/ first, then the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    arguments = parser.parse_args()
    if len(arguments.tables) % 2:
        print("VIEW SDC FAIL: the tables do not come in pairs")
        return 1
    status = 0
    for reference, view in zip(arguments.tables[0::2], arguments.tables[1::2]):
        label = os.path.splitext(os.path.basename(view))[0]
        try:
            ports, timed, worst, failures = compare(reference, view, arguments.tolerance)
        except (OSError, ValueError) as error:
            print("VIEW SDC FAIL %s: %s" % (label, error))
            status = 1
            continue
        for failure in failures:
            print("%s: %s" % (label, failure))
        summary = "%s: %d ports, %d slacks timed, worst difference %+.2f ps (%s), tolerance %.1f ps" \
            % (label, ports, timed, worst[0], worst[1], arguments.tolerance)
        if failures or not timed:
            print("VIEW SDC FAIL %s, %d mismatches" % (summary, len(failures)))
            status = 1
        else:
            print("VIEW SDC PASS %s" % summary)
    return status


if __name__ == "__main__":
    sys.exit(main())
