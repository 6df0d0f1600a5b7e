import argparse
import re
import sys
from bisect import bisect_right

# The model and the flat routed design are timed by the same tool from the same parasitics, and their setup and
# hold agree exactly. The model lumps the wire from an output buffer to its pin into the load, so it loses that
# wire's own delay, up to 2 ps on the longest MET nets at SS.
TOLERANCE_PS = 3.0

ARC_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}
TABLES = {
    ("setup", "rise"): "rise_constraint",
    ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint",
    ("hold", "fall"): "fall_constraint",
    ("output", "rise"): "cell_rise",
    ("output", "fall"): "cell_fall",
}


# LIBERTY READER
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    words = tokens(text)
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            value = []
            position += 2
            while words[position] != ";":
                value.append(words[position].strip('"'))
                position += 1
            stack[-1].attributes[word] = " ".join(value)
            position += 1
        elif following == "(":
            close = words.index(")", position)
            arguments = [argument.strip('"') for argument in words[position + 2:close] if argument != ","]
            position = close + 1
            if position < len(words) and words[position] == "{":
                group = Group(word, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
        else:
            raise ValueError("unexpected '%s' near word %d" % (word, position))
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def lookup(table, load):
    values = numbers(table.attributes["values"][0])
    if table.name == "scalar":
        return values[0]
    if "index_2" in table.attributes:
        raise ValueError("table %s has two indices" % table.kind)
    index = numbers(table.attributes["index_1"][0])
    if len(index) != len(values):
        raise ValueError("table %s has %d indices and %d values" % (table.kind, len(index), len(values)))
    right = min(max(bisect_right(index, load), 1), len(index) - 1)
    left = right - 1
    share = (load - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


def model_arcs(path):
    libraries = parse(open(path).read()).find("library")
    if len(libraries) != 1:
        raise ValueError("%s holds %d libraries" % (path, len(libraries)))
    cells = libraries[0].find("cell")
    if len(cells) != 1:
        raise ValueError("%s holds %d cells" % (path, len(cells)))
    pins = {}
    pg_pins = {group.name for group in cells[0].find("pg_pin")}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        pins[pin.name] = pin
    return libraries[0].name, cells[0].name, pins, pg_pins


# FLAT FIGURES
def flat_figures(path):
    ports = {}
    figures = {}
    bounded = set()
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] in ("setup", "hold") and len(fields) == 6:
            figures[(fields[0], fields[1], fields[2])] = (fields[3], float(fields[4]), None)
        elif fields[0] in ("output", "early") and len(fields) == 6:
            figures[(fields[0], fields[1], fields[2])] = (fields[3], float(fields[4]), float(fields[5]))
        elif fields[0] == "bounded" and len(fields) == 6:
            bounded.add(fields[1])
        else:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    if not ports:
        raise ValueError("%s lists no ports" % path)
    return ports, figures, bounded


# COMPARISON
def spreads(figures):
    """(late - early clock-to-output, port edge) of every output edge with both figures."""
    found = []
    for (kind, port, edge), (clock, value, load) in sorted(figures.items()):
        if kind == "output" and ("early", port, edge) in figures:
            found.append((value - figures[("early", port, edge)][1], "%s %s" % (port, edge)))
    return found


def compare(liberty, flat, tolerance, early=False):
    failures = []
    library, cell, pins, pg_pins = model_arcs(liberty)
    ports, figures, bounded = flat_figures(flat)
    # The early model's clock-to-output arcs stand for the earliest arrival, the late model's for the latest.
    own, other = ("early", "output") if early else ("output", "early")
    figures = {("output",) + key[1:] if key[0] == own else key: value
               for key, value in figures.items() if key[0] != other}

    for name, direction in sorted(ports.items()):
        if name not in pins:
            failures.append("%s: the model has no pin %s" % (cell, name))
        elif pins[name].attributes.get("direction") != direction:
            failures.append("%s: pin %s is %s in the model and %s in the design"
                            % (cell, name, pins[name].attributes.get("direction"), direction))
    for name in sorted(set(pins) - set(ports)):
        failures.append("%s: the model has a pin %s that the design lacks" % (cell, name))

    compared = {"setup": 0, "hold": 0, "output": 0}
    worst = {"setup": (0.0, ""), "hold": (0.0, ""), "output": (0.0, "")}
    matched = set()
    for (kind, port, edge), (clock, value, load) in sorted(figures.items()):
        pin = pins.get(port)
        if pin is None:
            continue
        arcs = [arc for arc in pin.find("timing")
                if arc.attributes.get("timing_type") == ARC_TYPES[kind] and arc.attributes.get("related_pin") == clock]
        tables = [table for arc in arcs for table in arc.find(TABLES[(kind, edge)])]
        if len(tables) != 1:
            failures.append("%s %s %s from %s: %d arcs in the model, one expected"
                            % (kind, port, edge, clock, len(tables)))
            continue
        matched.add((kind, port, edge))
        # A top's timer loads an output with the pin capacitance of the model as well as its own load.
        if kind == "output":
            load += float(pin.attributes.get("capacitance", "0"))
        model = lookup(tables[0], load or 0.0)
        difference = model - value
        compared[kind] += 1
        if abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, "%s %s" % (port, edge))
        if abs(difference) > tolerance:
            failures.append("%s %s %s from %s: model %.1f ps, flat timing %.1f ps%s"
                            % (kind, port, edge, clock, model, value, "" if load is None else " at %.1f fF" % load))

    kinds = {value: key for key, value in ARC_TYPES.items()}
    for name, pin in sorted(pins.items()):
        for arc in pin.find("timing"):
            kind = kinds.get(arc.attributes.get("timing_type"))
            if kind is None or name in bounded:
                continue
            for edge in ("rise", "fall"):
                if arc.find(TABLES[(kind, edge)]) and (kind, name, edge) not in matched:
                    failures.append("%s %s %s: arc in the model without a path in the flat timing" % (kind, name, edge))

    latencies = []
    for name, pin in sorted(pins.items()):
        for arc in pin.find("timing"):
            if arc.attributes.get("timing_type") == "max_clock_tree_path":
                latencies.append("%s %.1f ps" % (name, max(lookup(table, 0.0) for table in arc.groups)))
    return library, compared, worst, latencies, sorted(pg_pins), sorted(bounded), failures


def report_spread(flat, tolerance):
    found = spreads(flat_figures(flat)[1])
    if not found:
        raise ValueError("%s holds no output with both a latest and an earliest clock-to-output" % flat)
    largest = max(found)
    over = [label for value, label in found if value > tolerance]
    print("clock-to-output spread (latest - earliest): %d output edges, largest %.1f ps (%s), %d over %.1f ps"
          % (len(found), largest[0], largest[1], len(over), tolerance))


def main():
    parser = argparse.ArgumentParser(description="Compare a block timing model with the flat timing at its ports.")
    parser.add_argument("liberty")
    parser.add_argument("flat")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--early", action="store_true",
                        help="the model is the early (hold) model: its clock-to-output is the earliest arrival")
    arguments = parser.parse_args()
    try:
        library, compared, worst, latencies, pg_pins, bounded, failures = compare(arguments.liberty, arguments.flat,
                                                                         arguments.tolerance, arguments.early)
        report_spread(arguments.flat, arguments.tolerance)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("LIBERTY PORTS FAIL: %s" % error)
        return 1
    for failure in failures:
        print(failure)
    summary = "%s: %s, tolerance %.1f ps" % (library, ", ".join(
        "%d %s, worst %+.2f ps (%s)" % (compared[kind], label, worst[kind][0], worst[kind][1] or "none")
        for kind, label in (("setup", "setup"), ("hold", "hold"),
                            ("output", "earliest clock-to-output" if arguments.early else "clock-to-output"))),
        arguments.tolerance)
    print("clock latency in the model: %s" % (", ".join(latencies) or "none"))
    print("supply pins: %s" % (" ".join(pg_pins) or "none"))
    print("worst path bounded by set_max_delay alone, no arc required: %s" % (" ".join(bounded) or "none"))
    if failures or not all(compared.values()):
        print("LIBERTY PORTS FAIL %s, %d mismatches" % (summary, len(failures)))
        return 1
    print("LIBERTY PORTS PASS %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
