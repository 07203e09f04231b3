# Routing of the bypass ECO's changed nets with every other wire held

import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
reports = os.path.join(build, "reports")


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"Error: {text}")
    sys.exit(1)


# Read the patched design from its DEF, since a session opened on the database is reported to crash once nets
# turn special
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(build, "eco_placed.def"))
block = design.getBlock()

with open(os.path.join(reports, "eco_changed_nets.txt")) as listing:
    changed = set(listing.read().split())
for name in changed:
    if block.findNet(name) is None:
        fail(f"no net {name} in the patched DEF")
say(f"Changed nets to route: {len(changed)}")


# Return a wire's patches (RECT) as absolute boxes, which the path iterator leaves out
def patches(wire):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect needs references that Python can't pass, so read the four offsets behind it
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            found.append((decoder.getLayer(), x + x1, y + y1, x + x2, y + y2))


# Turn every other signal net into a special net whose routed shapes are special wires, so that both routers take
# them as fixed obstructions and leave them alone
held = 0
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in changed:
        continue
    held += 1
    net.setSpecial()
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox.create(special, via, x, y, "NONE")
            else:
                odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches(wire):
        odb.dbSBox.create(special, layer, x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire.destroy(wire)
say(f"Held nets: {held}, with {shapes} shapes as special wires")

# Route the changed nets
design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString(f"global_route -allow_congestion -verbose "
                     f"-congestion_report_file {reports}/eco_held_congestion.rpt")
violations = os.path.join(reports, "eco_held_violations.rpt")
route = (f"detailed_route -output_drc {violations} -verbose 1 "
         f"-droute_end_iter {os.environ['BYPASS_HELD_ITERATIONS']}")


# Count the router's faults from its report
def routing_faults():
    with open(violations) as report:
        return sum(line.startswith("violation type:") for line in report)


# Repair antenna faults by layer hops on the changed nets alone, once the routing is clean, since each repair
# routes again
design.evalTclString(route)
faults = routing_faults()
say(f"Routing faults after detailed routing: {faults}")
antennas = None
for round in range(1, 4):
    if faults:
        break
    antennas = int(design.evalTclString("check_antennas"))
    say(f"Antenna nets after routing round {round}: {antennas}")
    if not antennas:
        break
    design.evalTclString("repair_antennas sg13g2_antennanp -jumper_only")
    design.evalTclString(route)
    faults = routing_faults()
    say(f"Routing faults after antenna round {round}: {faults}")
if not faults:
    antennas = int(design.evalTclString(f"check_antennas -report_file {reports}/eco_held_antennas.rpt"))
say(f"Routing faults left: {faults}")
say(f"Antenna nets left: {'not checked, since routing faults are left' if antennas is None else antennas}")


# Return the routed wire of a net in the scratch design, copied into another database's net of the same name
def copy_wire(source, target_net, target_block, target_tech):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, decoder.getWireType())
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            else:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(
                target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"no via {decoder.getVia().getName()} for {target_net.getName()}")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"{target_net.getName()} has a non-default rule, which is not copied")
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            fail(f"{target_net.getName()}: wire opcode {opcode} is not copied")
    encoder.end()


# Copy the changed nets' wires into the patched database, whose other wires were never touched
patched = odb.dbDatabase.create()
odb.read_db(patched, os.path.join(build, "eco_placed.odb"))
patched_block = patched.getChip().getBlock()
copied = 0
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is None:
        continue
    target = patched_block.findNet(name)
    if target.getWire() is not None:
        fail(f"{name} still has wires in the patched database")
    copy_wire(net.getWire(), target, patched_block, patched.getTech())
    copied += 1
odb.write_db(patched, os.path.join(build, "eco_routed.odb"))
say(f"Wires of {copied} changed nets copied into {build}/eco_routed.odb")

if faults:
    fail(f"{faults} routing faults left on the changed nets")
if antennas:
    fail(f"{antennas} antenna nets left on the changed nets")
