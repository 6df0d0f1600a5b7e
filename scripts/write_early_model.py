import argparse
import re
import sys
from bisect import bisect_right

# The early model is the late model with each clock-to-output table lowered by the spread between the latest and
# earliest arrival at the port, which flow/views_corner.tcl measures as the model is written. A table's load
# includes the model's pin capacitance, so the spread is read at the external load that gives the same total.
TABLES = {"cell_rise": ("rise", 0), "cell_fall": ("fall", 0), "rise_transition": ("rise", 1),
          "fall_transition": ("fall", 1)}


def read_spread(path):
    """{(port, edge): (clock, [(load, late delay - early delay, late slew - early slew)])}, sorted by load."""
    spread = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
        port, edge, load, late_clock, late, late_slew, early_clock, early, early_slew = fields
        if edge not in ("rise", "fall") or late_clock != early_clock:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
        delay = float(late) - float(early)
        slew = float(late_slew) - float(early_slew)
        if delay < -0.01:
            raise ValueError("%s:%d: the earliest arrival at %s lies after the latest" % (path, number, port))
        entry = spread.setdefault((port, edge), (late_clock, []))
        if entry[0] != late_clock:
            raise ValueError("%s:%d: %s is reached from two clocks" % (path, number, port))
        entry[1].append((float(load), max(delay, 0.0), slew))
    if not spread:
        raise ValueError("%s lists no outputs" % path)
    for key, (clock, points) in spread.items():
        points.sort()
        if points[0][0] != 0.0 or len({load for load, _, _ in points}) != len(points):
            raise ValueError("%s: %s %s is not measured once at each load from 0" % (path, *key))
    return spread


def at(points, load, column):
    loads = [point[0] for point in points]
    right = min(max(bisect_right(loads, load), 1), len(loads) - 1)
    left = right - 1
    share = (load - loads[left]) / (loads[right] - loads[left])
    return points[left][column] + share * (points[right][column] - points[left][column])


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def write(late_path, spread, early_path, library):
    lines = open(late_path).read().split("\n")
    out = []
    pin = capacitance = clock = kind = table = index = None
    done = {}
    found_library = False
    for line in lines:
        match = re.match(r"library \((\w+)\) \{$", line)
        if match:
            line = "library (%s) {" % library
            found_library = True
        match = re.match(r'(\s*)comment : "(.*)";$', line)
        if match and pin is None:
            line = '%scomment : "%s The clock-to-output arcs are the earliest (hold model), written by ' \
                   'scripts/write_early_model.py.";' % (match.group(1), match.group(2))
        match = re.match(r'\s*pin\("([^"]+)"\) \{$', line)
        if match:
            pin, capacitance, clock, kind = match.group(1), None, None, None
        match = re.match(r"\s*capacitance : ([0-9.]+);$", line)
        if match and pin is not None:
            capacitance = float(match.group(1))
        if re.match(r"\s*timing\(\) \{$", line):
            clock = kind = None
        match = re.match(r'\s*related_pin : "([^"]+)";$', line)
        if match:
            clock = match.group(1)
        match = re.match(r"\s*timing_type : (\w+);$", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*(\w+)\(\w+\) \{$", line)
        if match:
            table = match.group(1)
        match = re.match(r'\s*index_1\("([^"]*)"\);$', line)
        if match:
            index = numbers(match.group(1))
        match = re.match(r'(\s*)values\("([^"]*)"\);$', line)
        if match and kind == "rising_edge" and table in TABLES:
            edge, column = TABLES[table]
            if (pin, edge) not in spread:
                raise ValueError("%s %s: no measured spread" % (pin, edge))
            measured_clock, points = spread[(pin, edge)]
            if measured_clock != clock:
                raise ValueError("%s %s: arc from %s, measured from %s" % (pin, edge, clock, measured_clock))
            if capacitance is None or index is None:
                raise ValueError("%s %s: table without pin capacitance or index" % (pin, table))
            values = numbers(match.group(2))
            if len(values) != len(index):
                raise ValueError("%s %s: %d values for %d loads" % (pin, table, len(values), len(index)))
            lowered = [value - at(points, max(load - capacitance, 0.0), column + 1)
                       for value, load in zip(values, index)]
            if column == 1:
                lowered = [max(value, 0.0) for value in lowered]
            line = '%svalues("%s");' % (match.group(1), ",".join("%.5f" % value for value in lowered))
            done[(pin, table)] = True
        if re.match(r"\s*\}$", line) and table is not None:
            table = None
        out.append(line)
    if not found_library:
        raise ValueError("%s has no library group" % late_path)
    arcs = {key[0] for key in done}
    for (pin, edge) in spread:
        if pin not in arcs:
            raise ValueError("%s: measured, but the late model has no clock-to-output arc" % pin)
    for pin in arcs:
        missing = [table for table in TABLES if (pin, table) not in done]
        if missing:
            raise ValueError("%s: the late model lacks %s" % (pin, " ".join(missing)))
    open(early_path, "w").write("\n".join(out))
    return len(arcs)


def main():
    parser = argparse.ArgumentParser(description="Write the early (hold) timing model from the late one.")
    parser.add_argument("late")
    parser.add_argument("spread")
    parser.add_argument("early")
    parser.add_argument("--library", required=True)
    arguments = parser.parse_args()
    try:
        spread = read_spread(arguments.spread)
        outputs = write(arguments.late, spread, arguments.early, arguments.library)
    except (OSError, ValueError) as error:
        print("EARLY MODEL FAIL: %s" % error)
        return 1
    print("VIEWS early model %s: %d outputs" % (arguments.library, outputs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
