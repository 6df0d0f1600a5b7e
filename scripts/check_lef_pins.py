import sys

import odb

SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYER = "M9"
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def side(box, width, height):
    edges = []
    if box[1] == 0:
        edges.append("west")
    if box[3] == width:
        edges.append("east")
    if box[2] == 0:
        edges.append("south")
    if box[4] == height:
        edges.append("north")
    return "+".join(edges) or "inside"


def covers(boxes, layer, target):
    return any(box[0] == layer and box[1] <= target[0] and box[2] <= target[1] and box[3] >= target[2]
               and box[4] >= target[3] for box in boxes)


# ROUTED DESIGN
def design_pins(block):
    die = block.getDieArea()
    pins = {}
    for term in block.getBTerms():
        shapes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                               box.xMax() - die.xMin(), box.yMax() - die.yMin()))
        pins[term.getName()] = (term.getIoType(), term.getSigType(), sorted(shapes))
    return pins


# LEF ABSTRACT
def abstract_pins(master):
    pins = {}
    for term in master.getMTerms():
        shapes = []
        for pin in term.getMPins():
            for box in pin.getGeometry():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[term.getName()] = (term.getIoType(), term.getSigType(), sorted(shapes))
    return pins


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit check_lef_pins.py FINAL.odb ABSTRACT.lef")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    width = die.dx()
    height = die.dy()
    keepouts = [blockage.getBBox() for blockage in block.getBlockages()]
    if not keepouts:
        print("LEF PINS FAIL: the design has no keep-out blockage")
        return 1

    library = odb.read_lef(db, sys.argv[2])
    masters = [master for master in library.getMasters()] if library else []
    if len(masters) != 1 or masters[0].getName() != block.getName():
        print("LEF PINS FAIL: %s does not hold exactly the macro %s" % (sys.argv[2], block.getName()))
        return 1
    master = masters[0]

    # OUTLINE
    check(master.getWidth() == width and master.getHeight() == height,
          "size: %.3f x %.3f um in the LEF, %.3f x %.3f um in the design"
          % (master.getWidth() / 1000, master.getHeight() / 1000, width / 1000, height / 1000))

    # PINS, SIDES AND LAYERS
    routed = design_pins(block)
    abstract = abstract_pins(master)
    for name in sorted(set(routed) - set(abstract)):
        failures.append("%s: in the design, not in the LEF" % name)
    for name in sorted(set(abstract) - set(routed)):
        failures.append("%s: in the LEF, not in the design" % name)
    sides = {}
    for name in sorted(set(routed) & set(abstract)):
        io_type, sig_type, shapes = routed[name]
        lef_io_type, lef_sig_type, lef_shapes = abstract[name]
        check(lef_io_type == io_type, "%s: %s in the LEF, %s in the design" % (name, lef_io_type, io_type))
        check(lef_sig_type == sig_type, "%s: use %s in the LEF, %s in the design" % (name, lef_sig_type, sig_type))
        layers = sorted({shape[0] for shape in shapes})
        lef_layers = sorted({shape[0] for shape in lef_shapes})
        check(lef_layers == layers, "%s: layer %s in the LEF, %s in the design"
              % (name, " ".join(lef_layers), " ".join(layers)))
        edges = sorted({side(shape, width, height) for shape in shapes})
        lef_edges = sorted({side(shape, width, height) for shape in lef_shapes})
        check(lef_edges == edges, "%s: %s edge in the LEF, %s edge in the design"
              % (name, " ".join(lef_edges), " ".join(edges)))
        if lef_layers == layers and lef_edges == edges:
            check(lef_shapes == shapes, "%s: %d shapes in the LEF differ from the %d routed ones"
                  % (name, len(lef_shapes), len(shapes)))
        if sig_type in ("POWER", "GROUND"):
            check(lef_layers == [SUPPLY_LAYER], "%s: supply pin on %s, not on %s" % (name, " ".join(lef_layers),
                                                                                 SUPPLY_LAYER))
        else:
            check(set(lef_layers) <= SIGNAL_LAYERS and len(lef_edges) == 1 and lef_edges[0] != "inside",
                  "%s: signal pin on %s at %s, not on one edge on M1 to M7" % (name, " ".join(lef_layers),
                                                                            " ".join(lef_edges)))
        for edge in lef_edges:
            sides[edge] = sides.get(edge, 0) + 1

    # OBSTRUCTIONS
    obstructions = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for box in master.getObstructions()]
    for layer in CLOSED_LAYERS:
        check(covers(obstructions, layer, (0, 0, width, height)),
              "obstructions: %s is not closed over the block" % layer)
    for keepout in keepouts:
        target = (keepout.xMin() - die.xMin(), keepout.yMin() - die.yMin(), keepout.xMax() - die.xMin(),
                  keepout.yMax() - die.yMin())
        for layer in KEEPOUT_LAYERS:
            check(covers(obstructions, layer, target), "obstructions: the keep-out is open on %s" % layer)

    summary = "%d pins (%s), %s closed, keep-out closed on M1 to M9" % (
        len(abstract), ", ".join("%d %s" % (count, edge) for edge, count in sorted(sides.items())),
        "M1 to M8")
    for failure in failures:
        print(failure)
    if failures:
        print("LEF PINS FAIL: %d mismatches against %s" % (len(failures), sys.argv[1]))
        return 1
    print("LEF PINS PASS: %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
