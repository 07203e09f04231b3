# Pins behind the routing faults of the held-wire ECO routing

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--violations", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args(sys.argv[1:])

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
with open(arguments.changed) as listing:
    changed = set(listing.read().split())
with open(arguments.violations) as report:
    text = report.read()

# Read each fault's nets and box
pattern = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) "
                     r"on Layer (\S+)")
faults = pattern.findall(text)
if len(faults) != text.count("violation type:"):
    print(f"FAIL held blockers: {text.count('violation type:') - len(faults)} faults not parsed")
    sys.exit(1)

# Name the changed net's pins within a site of each fault, and the held net beside it
reach = int(0.6 * units)
rows = []
for kind, sources, x1, y1, x2, y2, layer in faults:
    box = [int(round(float(value) * units)) for value in (x1, y1, x2, y2)]
    nets = [source[4:] for source in sources.split() if source.startswith("net:")]
    moving = [name for name in nets if name in changed]
    held = [name for name in nets if name not in changed]
    pins = []
    for name in moving:
        for iterm in block.findNet(name).getITerms():
            pin = iterm.getBBox()
            if (pin.xMin() - reach <= box[2] and pin.xMax() + reach >= box[0]
                    and pin.yMin() - reach <= box[3] and pin.yMax() + reach >= box[1]):
                inst = iterm.getInst()
                pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()})")
    rows.append((kind, layer, f"{float(x1):.2f} {float(y1):.2f}", " ".join(moving) or "-", " ".join(held) or "-",
                 ", ".join(sorted(set(pins))) or "-"))

with open(arguments.out, "w") as table:
    table.write("# Faults of the held-wire routing with the pins beside them; written by scripts/held_blockers.py\n")
    table.write("# type | layer | at (um) | changed net | held net | changed net's pins within 0.6 um\n")
    for row in rows:
        table.write(" | ".join(row) + "\n")
print(f"{len(rows)} faults, {len({row[4] for row in rows})} held nets, "
      f"{len({row[5] for row in rows if row[5] != '-'})} pin groups, written to {arguments.out}")
