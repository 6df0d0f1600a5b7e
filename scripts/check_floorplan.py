import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

import odb

# TARGETS
UTILIZATION = 0.54
PLACED_UTILIZATION_MAX = 0.60
FINAL_UTILIZATION_MAX = 0.60
CORE = (170.640, 113.670)
DIE = (174.960, 117.990)
DIE_AREA_MAX = None
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_SIZE = 12.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
MACRO_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
MACRO_CHANNEL = 6.0
SITE = 0.054
M4_PITCH = 0.048
M4_OFFSET = 0.012
CHAINS = 9
RING_CHAIN = 8
PIN_SIDES = [
    ("link*", "west"),
    ("met_*", "east"),
    ("ring_*", "north"),
    ("scan_*", "north"),
    ("test_mode", "north"),
    ("clk_*", "south"),
    ("rst_*", "south"),
]

# VARIANTS IN THEIR OWN OUTLINE
# Every variant in release 1.0's outline (base, 1100, lp, eco1) is held to the figures above. A variant listed here
# has its own outline, utilization and caps, and its stage scripts may stand in flow/<variant>/ and in the variants
# that it takes scripts from, nearest first.
VARIANTS = {
    "compact": {
        "UTILIZATION": 0.62,
        "PLACED_UTILIZATION_MAX": 0.63,
        "FINAL_UTILIZATION_MAX": 0.71,
        "CORE": (156.816, 104.490),
        "DIE": (161.136, 108.810),
        "DIE_AREA_MAX": 17547.0,
        "SCRIPT_VARIANTS": ["compact", "lp"],
    },
}
SCRIPT_VARIANTS = []

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value):
    return value / 1000.0


def overlaps(a, b):
    return a.xMax() > b.xMin() and a.xMin() < b.xMax() and a.yMax() > b.yMin() and a.yMin() < b.yMax()


def unescape(name):
    return name.replace("\\", "")


# SETTINGS
def stage_script(flow, name):
    """The script that the flow runs for a stage: the variant's own copy, else its base variants', else the common one."""
    for variant in SCRIPT_VARIANTS:
        if (flow / variant / name).exists():
            return flow / variant / name
    return flow / name


def check_settings(flow):
    floorplan_script = stage_script(flow, "floorplan.tcl")
    floorplan = floorplan_script.read_text()
    for variable, target in (("utilization", UTILIZATION), ("aspect", ASPECT), ("keepout_size", KEEPOUT_SIZE)):
        match = re.search(r"^set %s ([0-9.]+)$" % variable, floorplan, re.M)
        check(match and float(match.group(1)) == target,
              "settings: %s sets %s to %s, target %s" % (floorplan_script.relative_to(flow), variable,
                                                         match and match.group(1), target))
    layer_settings = 0
    scripts = sorted(flow.glob("*.tcl")) + [script for variant in SCRIPT_VARIANTS
                                            for script in sorted((flow / variant).glob("*.tcl"))]
    for script in scripts:
        for match in re.finditer(r"set_routing_layers(.*)", script.read_text()):
            for low, high in re.findall(r"-(?:signal|clock) (M\d)-(M\d)", match.group(1)):
                layer_settings += 1
                check(int(high[1:]) <= int(SIGNAL_TOP_LAYER[1:]),
                      "settings: %s routes signals up to %s, above %s" % (script.name, high, SIGNAL_TOP_LAYER))
    check(layer_settings > 0, "settings: no set_routing_layers in the flow")
    pdn = stage_script(flow, "pdn.tcl").read_text()
    check(re.search(r"define_pdn_grid -name core .*-pins %s" % SUPPLY_PIN_LAYER, pdn),
          "settings: the core grid has no block pins on %s" % SUPPLY_PIN_LAYER)


# OUTLINE AND UTILIZATION
def check_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    width, height = um(core.dx()), um(core.dy())
    check(width > height, "outline: core %.3f x %.3f um is not longer east-west" % (width, height))
    check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          "outline: core aspect %.3f, target %.2f" % (width / height, ASPECT))
    core_area = width * height
    cell_area = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        cell_area += um(master.getWidth()) * um(master.getHeight())
        if master.getName().startswith("DFFHQN"):
            failures.append("scan: %s is still %s" % (unescape(inst.getName()), master.getName()))
        if master.getName().startswith("SDFH"):
            flops += 1
    # The outline was sized for the starting utilization at RTL freeze and is fixed since, so the outline itself is
    # held here, and the utilization only to its upper bound.
    check(abs(width - CORE[0]) < 0.001 and abs(height - CORE[1]) < 0.001,
          "outline: core %.3f x %.3f um, fixed at %.3f x %.3f" % (width, height, CORE[0], CORE[1]))
    check(abs(um(die.dx()) - DIE[0]) < 0.001 and abs(um(die.dy()) - DIE[1]) < 0.001,
          "outline: die %.3f x %.3f um, fixed at %.3f x %.3f" % (um(die.dx()), um(die.dy()), DIE[0], DIE[1]))
    if DIE_AREA_MAX is not None:
        die_area = um(die.dx()) * um(die.dy())
        check(die_area <= DIE_AREA_MAX, "outline: die area %.1f um2, at most %.1f" % (die_area, DIE_AREA_MAX))
        notes.append("die area %.1f um2, at most %.1f" % (die_area, DIE_AREA_MAX))
    # From the clock tree on, a database has grown by the tree, the repairs and their hold buffers, and is held to the
    # final cap.
    tree = any(inst.getMaster().getName().startswith("BUF") and any(
        iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
        for iterm in inst.getITerms()) for inst in block.getInsts())
    cap = FINAL_UTILIZATION_MAX if tree else PLACED_UTILIZATION_MAX
    utilization = cell_area / core_area
    check(utilization <= cap,
          "utilization: %.1f%% of the core with %d scan flops, taps and macros, at most %.0f%%"
          % (100 * utilization, flops, 100 * cap))
    notes.append("core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% with %d scan flops"
                 % (width, height, um(die.dx()), um(die.dy()), 100 * utilization, flops))


# KEEP-OUT
def legalized(block):
    """Whether every movable standard cell stands on a row."""
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getOrigin()[1], []).append(row.getBBox())
    for inst in block.getInsts():
        if inst.getPlacementStatus() != "PLACED" or inst.getMaster().isBlock():
            continue
        x, y = inst.getLocation()
        if not any(box.xMin() <= x < box.xMax() for box in rows.get(y, [])):
            return False
    return True


def check_keepout(block):
    die = block.getDieArea()
    blockages = [b for b in block.getBlockages() if not b.isSoft()]
    if not check(len(blockages) == 1, "keep-out: %d hard placement blockages, expected one" % len(blockages)):
        return
    box = blockages[0].getBBox()
    size_x, size_y = um(box.xMax() - box.xMin()), um(box.yMax() - box.yMin())
    check(abs(size_x - KEEPOUT_SIZE) < 0.002 and abs(size_y - KEEPOUT_SIZE) < 0.002,
          "keep-out: %.3f x %.3f um, target %.1f um square" % (size_x, size_y, KEEPOUT_SIZE))
    centre_x, centre_y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
    check(abs(centre_x - um(die.dx()) / 3) < 0.01 and abs(centre_y - um(die.dy()) / 2) < 0.01,
          "keep-out: centred at (%.3f, %.3f) um, target (%.3f, %.3f)"
          % (centre_x, centre_y, um(die.dx()) / 3, um(die.dy()) / 2))
    covered = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()) == (box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            covered.add(shape.getTechLayer().getName())
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
    check(not missing, "keep-out: no routing obstruction on %s" % " ".join(missing))
    # Global placement leaves movable cells across the keep-out, which legalization then clears. Before that only
    # fixed and scripted cells are held out of it.
    legal = legalized(block)
    spread = 0
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(inst.getBBox(), box):
            if legal or inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
                failures.append("keep-out: %s lies in it" % unescape(inst.getName()))
            else:
                spread += 1
    if not legal:
        notes.append("keep-out: cells not legalized yet, %d movable cells across it left to legalization" % spread)
    for row in block.getRows():
        if overlaps(row.getBBox(), box):
            failures.append("keep-out: row %s crosses it" % row.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(shape, box):
                    failures.append("keep-out: %s wire at (%.3f, %.3f) in it"
                                    % (net.getName(), um(shape.xMin()), um(shape.yMin())))
                    break
    notes.append("keep-out %.3f %.3f %.3f %.3f um" % (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))


# MACROS
def signal_pins(inst):
    return [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def pin_edge(inst):
    box = inst.getBBox()
    centres = [(pin.xMin() + pin.xMax()) / 2 for pin in signal_pins(inst)]
    return "west" if sum(centres) / len(centres) < (box.xMin() + box.xMax()) / 2 else "east"


def pin_rows(inst):
    return {(pin.yMin() + pin.yMax()) // 2 for pin in signal_pins(inst)}


def check_macros(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 9, "macros: %d placed, expected 9" % len(macros))
    for inst in macros:
        name = unescape(inst.getName())
        box = inst.getBBox()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "macros: %s is not fixed" % name)
        check(inst.getOrient() in MACRO_ORIENTATIONS, "macros: %s is %s" % (name, inst.getOrient()))
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and
              box.yMax() <= core.yMax(), "macros: %s leaves the core" % name)
        site_offset = (box.xMin() - core.xMin()) % round(SITE * 1000)
        check(site_offset == 0, "macros: %s is %d nm off the site grid" % (name, site_offset))
        off_track = [y for y in pin_rows(inst) if (y - round(M4_OFFSET * 1000)) % round(M4_PITCH * 1000) != 0]
        check(not off_track, "macros: %s has %d pins off the M4 tracks" % (name, len(off_track)))
        for other in macros:
            if other is not inst and overlaps(box, other.getBBox()):
                failures.append("macros: %s overlaps %s" % (name, unescape(other.getName())))
        if "g_bank" in name:
            check(um(box.xMax()) <= um(die.dx()) / 3, "macros: bank %s is not in the western third" % name)
            check(box.yMin() == core.yMin() or core.yMax() - box.yMax() < round(M4_PITCH * 1000) or
                  box.yMin() - core.yMin() < round(M4_PITCH * 1000),
                  "macros: bank %s is not on the north or south edge" % name)
        edge = pin_edge(inst)
        if edge == "west":
            facing = box.xMin() - core.xMin()
            for other in macros:
                o = other.getBBox()
                if other is not inst and o.xMax() <= box.xMin() and o.yMax() > box.yMin() and o.yMin() < box.yMax():
                    facing = min(facing, box.xMin() - o.xMax())
        else:
            facing = core.xMax() - box.xMax()
            for other in macros:
                o = other.getBBox()
                if other is not inst and o.xMin() >= box.xMax() and o.yMax() > box.yMin() and o.yMin() < box.yMax():
                    facing = min(facing, o.xMin() - box.xMax())
        check(um(facing) >= MACRO_CHANNEL - 0.001,
              "macros: %s pins face a %.3f um channel to the %s" % (name, um(facing), edge))


# PINS
def check_pins(block):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    check(shape.getTechLayer().getName() == SUPPLY_PIN_LAYER,
                          "pins: supply pin %s on %s" % (name, shape.getTechLayer().getName()))
            continue
        side = next((s for pattern, s in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if not check(side is not None, "pins: %s has no side in the pin plan" % name):
            continue
        bpins = bterm.getBPins()
        if not check(len(bpins) == 1 and bpins[0].getPlacementStatus() != "NONE", "pins: %s is not placed" % name):
            continue
        box = bpins[0].getBBox()
        placed = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                  "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        check(placed[side], "pins: %s is not on the %s edge" % (name, side))


# SUPPLIES
def check_supplies(block):
    unconnected = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    unconnected += 1
                    if unconnected <= 5:
                        failures.append("supplies: %s/%s is not on a %s net"
                                        % (unescape(inst.getName()), iterm.getMTerm().getName(), iterm.getSigType()))
    check(unconnected <= 5, "supplies: %d supply pins unconnected in all" % unconnected)


# ROUTING LAYERS
# A placed database has no signal wiring, so only the supply shapes are held to their layers there. On a routed
# database every signal wire is decoded as well.
def signal_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > 0:
            levels.add(layer.getRoutingLevel())
    return levels


def check_layers(block):
    top = int(SIGNAL_TOP_LAYER[1:])
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        highest = max(signal_layers(net.getWire()), default=0)
        if highest > top:
            failures.append("layers: %s routed on M%d" % (unescape(net.getName()), highest))
            return
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > int(SUPPLY_PIN_LAYER[1:]):
                    failures.append("layers: %s drawn on %s" % (net.getName(), shape.getTechLayer().getName()))
                    return


# SCAN CHAINS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net):
    """The input port behind a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        output = driver(net)
        if output is None:
            return None
        inst = output.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "HB")):
            net = inst.findITerm("A").getNet()
        else:
            return None
        if net is None:
            return None
    return None


def buffered_root(net):
    """The net behind a chain of plain buffers that ends at net."""
    for _ in range(64):
        output = driver(net)
        if output is None or not output.getInst().getMaster().getName().startswith(("BUF", "HB")):
            return net
        upstream = output.getInst().findITerm("A").getNet()
        if upstream is None:
            return net
        net = upstream
    return net


# REGISTER FILE CLOCKS
# Each macro clock pin must be the only load of its own clock gate, whose enable is the port's enable and whose clock
# comes from clk_core.
def check_macro_clocks(block):
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeregfile_64x64":
            continue
        for pin, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
            where = "%s/%s" % (unescape(inst.getName()), pin)
            net = inst.findITerm(pin).getNet()
            output = driver(net) if net is not None else None
            if not check(output is not None and output.getInst().getMaster().getName().startswith("ICG"),
                         "macro clocks: %s is not driven by a clock gate" % where):
                continue
            gate = output.getInst()
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() or iterm.getSigType() == "CLOCK"]
            loads = [iterm for iterm in loads if iterm.getInst().getName() != gate.getName()]
            check(len(loads) == 1 and len(net.getBTerms()) == 0,
                  "macro clocks: %s shares its gate's output with %d other pins" % (where, len(loads) - 1))
            gate_enable = gate.findITerm("ENA").getNet()
            port_enable = inst.findITerm(enable).getNet()
            check(gate_enable is not None and port_enable is not None
                  and buffered_root(gate_enable).getName() == buffered_root(port_enable).getName(),
                  "macro clocks: the gate of %s is not enabled by %s" % (where, enable))
            clock_net = gate.findITerm("CLK").getNet()
            check(clock_net is not None and source_port(clock_net) == "clk_core",
                  "macro clocks: the gate of %s is not clocked from clk_core" % where)


def next_in_chain(net):
    """Scan inputs and output ports that a net reaches through plain buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return found


def check_chains(block):
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        port = block.findBTerm("scan_in[%d]" % chain)
        if not check(port is not None and port.getNet() is not None, "chains: scan_in[%d] is missing" % chain):
            continue
        domain = "clk_ring" if chain == RING_CHAIN else "clk_core"
        net = port.getNet()
        length = 0
        last = None
        while True:
            reached = next_in_chain(net)
            if not check(len(reached) == 1, "chains: chain %d branches or breaks after %d flops (%s)"
                         % (chain, length, ", ".join(unescape(r if isinstance(r, str) else r.getName())
                                                       for r in reached) or "nothing")):
                break
            step = reached[0]
            if isinstance(step, str):
                check(step == "scan_out[%d]" % chain, "chains: chain %d ends on %s" % (chain, step))
                break
            name = step.getName()
            if not check(name not in seen, "chains: %s is in a chain twice" % unescape(name)):
                break
            seen.add(name)
            clock = source_port(step.findITerm("CLK").getNet())
            check(clock == domain, "chains: %s in chain %d is clocked by %s" % (unescape(name), chain, clock))
            enable = step.findITerm("SE").getNet()
            check(enable is not None and source_port(enable) == "scan_en",
                  "chains: %s has SE off scan_en" % unescape(name))
            last = step
            length += 1
            net = step.findITerm("QN").getNet()
            if not check(net is not None, "chains: %s drives nothing" % unescape(name)):
                break
        if last is not None:
            check(not last.getName().endswith(".stage1_q_reg"),
                  "chains: chain %d ends on synchronizer first stage %s" % (chain, unescape(last.getName())))
        lengths.append(length)
    missing = [name for name in scan_flops if name not in seen]
    check(not missing, "chains: %d scan flops in no chain, first %s"
          % (len(missing), unescape(missing[0]) if missing else ""))
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("DFFASRHQN"):
            check(inst.findITerm("QN").getNet() is None or not any(
                it.getMTerm().getName() == "SI" for it in inst.findITerm("QN").getNet().getITerms()),
                "chains: reset synchronizer flop %s is in a chain" % unescape(inst.getName()))
    notes.append("chains of %s flops" % " ".join(str(length) for length in lengths))


def main():
    parser = argparse.ArgumentParser(usage="openroad -python -exit scripts/check_floorplan.py DATABASE [FLOW_DIR] "
                                           "[--variant NAME]")
    parser.add_argument("database")
    parser.add_argument("flow", nargs="?", default=str(Path(__file__).resolve().parent.parent / "flow"))
    parser.add_argument("--variant", default=os.environ.get("FLOW_VARIANT", "base"),
                        help="flow variant whose targets apply (default: $FLOW_VARIANT, else base)")
    arguments = parser.parse_args(sys.argv[1:])
    database = Path(arguments.database)
    flow = Path(arguments.flow)
    globals().update(VARIANTS.get(arguments.variant, {}))
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()

    check_settings(flow)
    check_outline(block)
    check_keepout(block)
    check_macros(block)
    check_pins(block)
    check_supplies(block)
    check_layers(block)
    check_chains(block)
    check_macro_clocks(block)

    for note in notes:
        print("FLOORPLAN note: " + note)
    for failure in failures:
        print("FLOORPLAN FAIL " + failure)
    print("FLOORPLAN %s %s" % ("FAIL" if failures else "PASS", database))
    sys.exit(1 if failures else 0)


main()
