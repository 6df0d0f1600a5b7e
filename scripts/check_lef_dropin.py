import os
import sys

import odb

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7_tech_1x_201209.lef")


def read_macro(path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    library = odb.read_lef(db, path)
    masters = [master for master in library.getMasters()] if library else []
    if len(masters) != 1:
        print("DROPIN FAIL: %s does not hold exactly one macro" % path)
        sys.exit(1)
    return masters[0]


def pins(master):
    shapes = {}
    for term in master.getMTerms():
        boxes = []
        for pin in term.getMPins():
            for box in pin.getGeometry():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[term.getName()] = (term.getIoType(), term.getSigType(), sorted(boxes))
    return shapes


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit check_lef_dropin.py REFERENCE.lef ABSTRACT.lef")
        return 2
    reference_path, abstract_path = sys.argv[1:]

    # Each LEF goes into a database of its own, since both hold a macro of the same name.
    reference = read_macro(reference_path)
    abstract = read_macro(abstract_path)

    failures = []
    if abstract.getName() != reference.getName():
        failures.append("name: %s against %s" % (abstract.getName(), reference.getName()))
    if (abstract.getWidth(), abstract.getHeight()) != (reference.getWidth(), reference.getHeight()):
        failures.append("size: %.3f x %.3f um against %.3f x %.3f um"
                        % (abstract.getWidth() / 1000, abstract.getHeight() / 1000,
                           reference.getWidth() / 1000, reference.getHeight() / 1000))

    # PINS
    expected = pins(reference)
    found = pins(abstract)
    for name in sorted(set(expected) - set(found)):
        failures.append("%s: missing" % name)
    for name in sorted(set(found) - set(expected)):
        failures.append("%s: not in the reference" % name)
    for name in sorted(set(expected) & set(found)):
        io_type, sig_type, boxes = expected[name]
        found_io, found_sig, found_boxes = found[name]
        if (found_io, found_sig) != (io_type, sig_type):
            failures.append("%s: %s %s against %s %s" % (name, found_io, found_sig, io_type, sig_type))
        if found_boxes != boxes:
            moved = sorted(set(found_boxes) ^ set(boxes))
            failures.append("%s: %d of its shapes differ, first %s" % (name, len(moved), moved[0]))

    shape_count = sum(len(entry[2]) for entry in expected.values())
    if shape_count == 0:
        failures.append("the reference pins have no shapes, so nothing was compared")
    if failures:
        for line in failures[:40]:
            print(line)
        print("DROPIN FAIL: %s differs from %s in %d items" % (abstract_path, reference_path, len(failures)))
        return 1
    print("DROPIN PASS: %s has the outline and the %d pins (%d shapes) of %s"
          % (abstract_path, len(expected), shape_count, reference_path))
    return 0


sys.exit(main())
