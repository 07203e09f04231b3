# Via access of pins under held wires, for the held-wire ECO routing

import argparse
import math
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--pins", required=True, help="file of instance/pin names, one a line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args(sys.argv[1:])

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
tech = database.getTech()
with open(arguments.changed) as listing:
    changed = set(listing.read().split())
metal1 = tech.findLayer("Metal1")
metal2 = tech.findLayer("Metal2")
spacing = metal2.getSpacing()

# Metal2 pads of the kit's Via1 cuts, vertical and horizontal, and the cut's half width
pads = {}
cut = None
for name in ("Via1_XY", "Via1_YX"):
    for box in tech.findVia(name).getBoxes():
        if box.getTechLayer() == metal2:
            pads[name] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        elif box.getTechLayer().getName() == "Via1":
            cut = box.xMax()
if len(pads) != 2 or cut is None:
    print("FAIL held access: Via1_XY or Via1_YX not found in the technology")
    sys.exit(1)


# Return a master's rectangle placed by an instance, for the orientations of the rows
def placed(inst, box):
    x, y = inst.getLocation()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    if orient == "R0":
        return (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
    if orient == "MX":
        return (x + box.xMin(), y + height - box.yMax(), x + box.xMax(), y + height - box.yMin())
    print(f"FAIL held access: {inst.getName()} has orientation {orient}")
    sys.exit(1)


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


# Held Metal2 shapes: wires, via pads and patches of every net outside the changed set
held = []
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getName() in changed or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wire = net.getWire()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() == metal2:
                        held.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), net.getName()))
            elif shape.getTechLayer() == metal2:
                held.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), net.getName()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT and decoder.getLayer() == metal2:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            held.append((x + x1, y + y1, x + x2, y + y2, net.getName()))

# Try every Via1 cut centre on a 5 nm grid inside each pin rectangle, with either pad
rows = []
blocked = 0
with open(arguments.pins) as listing:
    names = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
for name in names:
    inst_name, pin_name = name.rsplit("/", 1)
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin_name) if inst is not None else None
    if iterm is None:
        print(f"FAIL held access: no pin {name}")
        sys.exit(1)
    rects = [placed(inst, box) for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()
             if box.getTechLayer() == metal1]
    near = [shape for shape in held if any(gap(shape, rect) < spacing + 400 for rect in rects)]
    found = None
    for rect in rects:
        for x in range(rect[0] + cut, rect[2] - cut + 1, 5):
            for y in range(rect[1] + cut, rect[3] - cut + 1, 5):
                for via, pad in pads.items():
                    box = (x + pad[0], y + pad[1], x + pad[2], y + pad[3])
                    if all(gap(box, shape) >= spacing for shape in near):
                        found = (via, x, y)
                        break
                if found:
                    break
            if found:
                break
        if found:
            break
    covering = sorted({shape[4] for shape in near if any(gap(shape, rect) == 0 for rect in rects)})
    if found is None:
        blocked += 1
    rows.append(f"{name} | {'blocked' if found is None else 'open at %s %.3f %.3f' % (found[0], found[1] / 1000, found[2] / 1000)}"
                f" | held Metal2 over the pin: {' '.join(covering) or '-'}")

with open(arguments.out, "w") as table:
    table.write("# Via1 access of pins beside held Metal2; written by scripts/held_access.py\n")
    table.write("\n".join(rows) + "\n")
print("\n".join(rows))
print(f"{blocked} of {len(names)} pins have no Via1 site whose Metal2 pad clears every held Metal2 shape by "
      f"{spacing / 1000:.2f} um")
