# Held-wire comparison between an ECO's start and final databases

import argparse
import sys

import odb


def say(text):
    print(text, flush=True)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        say(f"FAIL held wires: no design in {path}")
        sys.exit(1)
    return database


# Return each signal net's wire as its encoded opcodes and operands, which name layers and vias by their ids in the
# shared technology
def wires(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = ()
        else:
            found[net.getName()] = tuple((wire.getOpcode(index), wire.getData(index))
                                         for index in range(wire.length()))
    return found


def compare(arguments):
    with open(arguments.changed) as listing:
        changed = set(listing.read().split())
    say(f"Comparing the wires of {arguments.after} with {arguments.before}, {len(changed)} nets changed by the ECO")
    before = wires(load(arguments.before).getChip().getBlock())
    after = wires(load(arguments.after).getChip().getBlock())
    moved = []
    rerouted = []
    for name, wire in sorted(after.items()):
        if before.get(name) == wire:
            continue
        if name in changed:
            rerouted.append(name)
        else:
            moved.append(name)
    lost = sorted(name for name in before if name not in after and name not in changed)
    held = sum(1 for name in before if name not in changed and name in after)
    with open(arguments.out, "w") as table:
        table.write("# Nets whose wires differ from the start database; written by scripts/held_wires.py\n")
        for name in rerouted:
            table.write(f"changed {name}\n")
        for name in moved:
            table.write(f"held {name}\n")
        for name in lost:
            table.write(f"lost {name}\n")
    say(f"FIGURE nets_with_changed_wires {len(rerouted) + len(moved)}")
    say(f"FIGURE held_nets {held}")
    for name in moved[:20]:
        say(f"FAIL held wires: {name} is not in the changed set and its wires differ")
    for name in lost[:20]:
        say(f"FAIL held wires: {name} is missing after the ECO")
    if moved or lost:
        say(f"FAIL held wires: {len(moved)} held nets changed and {len(lost)} lost, of {held}")
        sys.exit(1)
    say(f"PASS held wires: {held} held nets unchanged, {len(rerouted)} changed nets with new wires")


# Write a copy of a database with one net's wires shifted by a number of database units in x, for the bad case
def move(arguments):
    database = load(arguments.database)
    block = database.getChip().getBlock()
    net = block.findNet(arguments.net)
    if net is None or net.getWire() is None:
        say(f"FAIL held wires: no routed net {arguments.net}")
        sys.exit(1)
    old = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(old)
    steps = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            steps.append(("point", x + arguments.shift, y))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(("via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            say(f"FAIL held wires: {arguments.net} branches; pick a net with one path")
            sys.exit(1)
    odb.dbWire.destroy(old)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    for step in steps:
        if step[0] == "path":
            encoder.newPath(step[1], step[2])
        elif step[0] == "point":
            encoder.addPoint(step[1], step[2])
        else:
            encoder.addTechVia(step[1])
    encoder.end()
    odb.write_db(database, arguments.out)
    say(f"Moved {arguments.net} by {arguments.shift} units in {arguments.out}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("compare")
command.add_argument("--before", required=True)
command.add_argument("--after", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--out", required=True)
command = commands.add_parser("move")
command.add_argument("--database", required=True)
command.add_argument("--net", required=True)
command.add_argument("--shift", type=int, default=480)
command.add_argument("--out", required=True)
arguments = parser.parse_args(sys.argv[1:])
{"compare": compare, "move": move}[arguments.command](arguments)
