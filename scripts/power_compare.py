#!/usr/bin/env python3
"""Power of two sign-off runs side by side"""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import CLASSES, cell_class, rst_table, unit_of  # noqa: E402

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def fail(message):
    print(f"FAIL power compare: {message}")
    sys.exit(1)


def read_run(label, folder, database_file):
    """Figures, database hash and instance power (mW) of one run, which must have passed its power check."""
    log = folder.rstrip("/") + ".log"
    print(f"power compare: reading {label} from {folder} and {log}")

    # Check the verdict line of the power check in the command's output
    try:
        text = open(log).read()
    except OSError as error:
        fail(str(error))
    verdict = re.findall(r"^(\w+) +power +(.*)$", text, re.M)
    if not verdict:
        fail(f"{log} has no verdict line for the power check")
    if verdict[-1][0] != "PASS":
        fail(f"{label}: the power check says {verdict[-1][0]} {verdict[-1][1]}")

    # Check the report's power check and figures
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
    except (OSError, ValueError) as error:
        fail(str(error))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{label}: the power check in {folder}/report.json is {check and check.get('status')}")
    figures = {}
    for name in FIGURES + ["workload_ns"]:
        value = check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{label}: figure {name} is missing from {folder}/report.json")
        figures[name] = value
    run = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), None)
    if not run:
        fail(f"{label}: the power check names no run")
    database = report.get("inputs", {}).get(database_file)
    if not database:
        fail(f"{label}: {folder}/report.json does not list {database_file} among its inputs")

    # Read the power of each instance
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        fail(str(error))
    if not rows or rows[0][:2] != ["instance", "cell"] or rows[0][-1] != "total_w":
        fail(f"{path} does not start with the header instance, cell, ..., total_w")
    instances = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            instances[row[0]] = (row[1], float(row[-1]) * 1e3)
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not an instance with its power: {row}")
    total = sum(power for _, power in instances.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"{label}: the instances add up to {total:.3f} mW, and power_mw is {figures['power_mw']:.3f}")
    print(f"power compare: {label}: {figures['power_mw']:.3f} mW, {len(instances)} instances; {run}")
    return {"label": label, "folder": folder, "run": run, "figures": figures, "database": database,
            "instances": instances}


def grouped(run, units):
    classes = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    for name, (master, power) in run["instances"].items():
        kind = cell_class(name, master)
        unit = unit_of(name, kind, units)
        for table, key in ((classes, kind), (by_unit, unit)):
            table[key][0] += 1
            table[key][1] += power
    return classes, by_unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a signoff run's --out folder, whose output is in FOLDER.log; give two")
    parser.add_argument("--database", required=True, help="the final database, as the runs' reports name it")
    parser.add_argument("--units", required=True, help="instance and unit of each register and gated buffer")
    parser.add_argument("--out", required=True, help="reStructuredText tables to write")
    args = parser.parse_args()
    if len(args.run) != 2 or not all("=" in run for run in args.run):
        fail("give exactly two runs as LABEL=FOLDER")
    first, second = (read_run(*run.split("=", 1), args.database) for run in args.run)
    if first["database"] != second["database"]:
        fail(f"the two runs measured different versions of {args.database}")
    if first["instances"].keys() != second["instances"].keys():
        fail("the two runs list different instances")

    # Read the unit of each register and gated buffer
    units = {}
    try:
        for number, line in enumerate(open(args.units), start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{args.units} line {number} is not an instance and a unit: {line!r}")
            units[fields[0].replace("\\[", "[").replace("\\]", "]")] = fields[1]
    except OSError as error:
        fail(str(error))
    if not units:
        fail(f"{args.units} names no instance")

    names = (first["label"], second["label"])
    lines = [f".. Generated by scripts/power_compare.py from {first['folder']} and {second['folder']}; do not edit.",
             "", "Runs", "----", ""]
    table = [("Label", "Run", "Folder")]
    for run in (first, second):
        table.append((run["label"], run["run"], run["folder"]))
    lines += rst_table(table)
    lines += ["", f"Both runs measured {args.database} with SHA-256 {first['database'][:16]}.", ""]

    # Tabulate the check's figures
    lines += ["Figures", "-------", ""]
    table = [("Figure (mW)", *names, "Difference")]
    for name in FIGURES:
        values = (first["figures"][name], second["figures"][name])
        table.append((name, f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[0] - values[1]:+.3f}"))
    table.append(("workload_ns", f"{first['figures']['workload_ns']:.0f}", f"{second['figures']['workload_ns']:.0f}",
                  f"{first['figures']['workload_ns'] - second['figures']['workload_ns']:+.0f}"))
    lines += rst_table(table)

    # Tabulate power by cell class and by unit
    (first_classes, first_units), (second_classes, second_units) = grouped(first, units), grouped(second, units)
    lines += ["", "Power by cell class", "-------------------", ""]
    table = [("Class", "Cells", *(f"{name} (mW)" for name in names), "Difference")]
    for kind in CLASSES:
        count, power = first_classes.get(kind, [0, 0.0])
        other = second_classes.get(kind, [0, 0.0])[1]
        table.append((kind, f"{count:,}", f"{power:.3f}", f"{other:.3f}", f"{power - other:+.3f}"))
    lines += rst_table(table)
    lines += ["", "Power by unit", "-------------", ""]
    table = [("Unit", "Cells", *(f"{name} (mW)" for name in names), "Difference")]
    for unit in sorted(first_units, key=lambda unit: -abs(first_units[unit][1] - second_units[unit][1])):
        count, power = first_units[unit]
        other = second_units[unit][1]
        table.append((unit, f"{count:,}", f"{power:.3f}", f"{other:.3f}", f"{power - other:+.3f}"))
    lines += rst_table(table)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"PASS power compare: {names[0]} {first['figures']['power_mw']:.3f} mW, {names[1]} "
          f"{second['figures']['power_mw']:.3f} mW, written to {args.out}")


if __name__ == "__main__":
    main()
