#!/usr/bin/env python3
"""Clock leaf delay moves"""

import argparse
import collections
import math
import os
import re
import sys

HEADER = ["clock", "net", "driver", "cell", "trunk", "sinks", "mean", "min", "max"]
TITLE = re.compile(r"^# Clock leaves of (\S+) at the (\w+) corner")


class Leaf:
    def __init__(self, fields):
        self.clock, self.net, self.driver, self.cell, self.trunk = fields[:5]
        self.sinks = int(fields[5])
        self.mean, self.minimum, self.maximum = (float(value) for value in fields[6:9])
        if not all(math.isfinite(value) for value in (self.mean, self.minimum, self.maximum)):
            raise ValueError


def read_leaves(path, corner, failures):
    """Return the leaves of one table by net, with a failure for every line that does not parse."""
    leaves = {}
    if not os.path.isfile(path):
        failures.append(f"no table {path}")
        return leaves
    with open(path) as table:
        lines = table.read().splitlines()
    for number, line in enumerate(lines, 1):
        title = TITLE.match(line)
        if number == 1 and title:
            if title.group(2) != corner:
                failures.append(f"{path} is a table of the {title.group(2)} corner, not {corner}")
            continue
        fields = line.split()
        if number == 2 and fields == HEADER:
            continue
        try:
            if number <= 2 or len(fields) != len(HEADER):
                raise ValueError
            leaf = Leaf(fields)
        except ValueError:
            failures.append(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            continue
        if leaf.net in leaves:
            failures.append(f"{path}:{number}: second row for {leaf.net}")
        leaves[leaf.net] = leaf
    if not lines or not TITLE.match(lines[0]):
        failures.append(f"{path} does not begin with the title of a leaf table")
    if not leaves:
        failures.append(f"{path} holds no leaf")
    return leaves


def read_reasons(path, corner, failures):
    """Return the written reasons for leaf moves at one corner, by net."""
    reasons = {}
    if not path or not os.path.exists(path):
        print(f"No explained leaf moves ({path or 'no file given'})")
        return reasons
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split(None, 2)
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3 or fields[1] not in ("slow", "fast"):
                failures.append(f"{path}:{number}: unparsed line, expected 'net corner reason': {line.strip()[:100]}")
                continue
            if fields[1] == corner:
                reasons[fields[0]] = fields[2].strip()
    print(f"{len(reasons)} explained leaf moves at the {corner} corner in {path}")
    return reasons


def row(net, before, after, move, note):
    return (f"{before.clock:8s} {net:56s} {after.trunk:20s} {before.sinks:6d} {after.sinks:6d} {before.mean:9.4f} "
            f"{after.mean:9.4f} {move:+8.1f}  {note}").rstrip()


def main():
    parser = argparse.ArgumentParser(description="Compare the clock leaf delays of two leaf tables of one corner.")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--before", required=True, help="leaf table of the base database")
    parser.add_argument("--after", required=True, help="leaf table of the changed database")
    parser.add_argument("--reasons", help="explained moves, one line 'net corner reason' each")
    parser.add_argument("--limit", type=float, default=5.0, help="largest move in ps of a leaf without a new sink")
    parser.add_argument("--table", required=True, help="comparison table to write")
    arguments = parser.parse_args()
    corner = arguments.corner
    print(f"Leaf delays at the {corner} corner: {arguments.after} against {arguments.before}")

    # Read both tables and the reasons
    failures = []
    before = read_leaves(arguments.before, corner, failures)
    after = read_leaves(arguments.after, corner, failures)
    reasons = read_reasons(arguments.reasons, corner, failures)
    if failures:
        for failure in failures:
            print(f"FAIL {corner} leaf delays: {failure}")
        return 1

    # Match the leaves by net
    for net in sorted(before.keys() - after.keys()):
        failures.append(f"FAIL {corner} leaf {net}: missing in {arguments.after}")
    for net in sorted(after.keys() - before.keys()):
        failures.append(f"FAIL {corner} leaf {net}: missing in {arguments.before}")
    for net in sorted(reasons.keys() - before.keys() - after.keys()):
        failures.append(f"FAIL {corner} leaf {net}: explained in {arguments.reasons}, but in neither table")
    moves = []
    for net in before.keys() & after.keys():
        old, new = before[net], after[net]
        move = round((new.mean - old.mean) * 1000.0, 1)
        notes = []
        if new.sinks > old.sinks:
            notes.append("gained a sink")
        elif new.sinks < old.sinks:
            notes.append("lost a sink")
        if new.driver != old.driver:
            notes.append(f"driver {old.driver} now {new.driver}")
        if new.trunk != old.trunk:
            notes.append(f"trunk {old.trunk} now {new.trunk}")
        moves.append((net, old, new, move, ", ".join(notes)))
    moves.sort(key=lambda entry: (-abs(entry[3]), entry[0]))

    # Judge the moves past the limit
    heading = (f"{'clock':8s} {'net':56s} {'trunk':20s} {'sinks':>6s} {'now':>6s} {'before':>9s} {'after':>9s}"
               f" {'move ps':>8s}  note")
    print(f"Leaves that moved more than {arguments.limit:.1f} ps:")
    print(heading)
    moved = changed = explained = 0
    for net, old, new, move, note in moves:
        if abs(move) <= arguments.limit:
            continue
        moved += 1
        if new.sinks != old.sinks:
            changed += 1
        elif net in reasons:
            explained += 1
            note = ", ".join(filter(None, [note, f"explained: {reasons[net]}"]))
        else:
            failures.append(f"FAIL {corner} leaf {net}: moved {move:+.1f} ps with {old.sinks} sinks before and after,"
                            f" no reason in {arguments.reasons or 'a reason file'}")
        print(row(net, old, new, move, note))
    if not moved:
        print("none")
    else:
        trunks = collections.Counter(after[net].trunk for net, _, _, move, _ in moves if abs(move) > arguments.limit)
        print("By trunk: " + ", ".join(f"{trunk} {count}" for trunk, count in trunks.most_common()))

    # Show the largest moves and the leaves whose sinks changed
    print("Largest moves:")
    print(heading)
    for entry in moves[:10]:
        print(row(*entry))
    print("Leaves whose sinks changed:")
    print(heading)
    for entry in moves:
        if entry[1].sinks != entry[2].sinks:
            print(row(*entry))

    # Write every matched leaf
    with open(arguments.table, "w") as table:
        table.write(f"# Clock leaf delays at the {corner} corner, {arguments.after} against {arguments.before}\n")
        table.write(heading + "\n")
        for entry in moves:
            table.write(row(*entry) + "\n")
    print(f"Wrote {len(moves)} leaves to {arguments.table}")

    # Judge the whole corner
    summary = (f"{len(moves)} leaves matched, {moved} moved more than {arguments.limit:.1f} ps ({changed} with a new or"
               f" lost sink, {explained} explained)")
    if moves:
        summary += f", largest move {moves[0][3]:+.1f} ps at {moves[0][0]}"
    else:
        failures.append(f"FAIL {corner} leaf delays: no leaf in both tables")
    for failure in failures:
        print(failure)
    print(f"{'FAIL' if failures else 'PASS'} {corner} leaf delays: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
