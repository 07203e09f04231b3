"""Antenna ratios of the stricter deck's markers"""

import sys
import xml.etree.ElementTree as ElementTree

report, limit = sys.argv[1], float(sys.argv[2])
root = ElementTree.parse(report).getroot()
if root.find("categories") is None or root.find("items") is None:
    sys.exit(f"FAIL antenna: {report} has no categories or items")

# Take each gate's worst cumulative ratio over the layers that flag it
gates = {}
for item in root.find("items"):
    rule = item.find("category").text.strip("'")
    values = [value.text for value in item.find("values")]
    shape = next(value for value in values if value.startswith("polygon:"))
    ratios = [float(value.split()[-1]) for value in values if value.startswith("[#sum_")]
    worst = max(ratios, default=0.0)
    if shape not in gates or worst > gates[shape][0]:
        gates[shape] = (worst, rule)

# Report every gate, and fail above the limit
failed = 0
for shape, (worst, rule) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    verdict = "FAIL" if worst > limit else "over 200"
    failed += worst > limit
    print(f"{verdict} {rule} ratio {worst:.1f} at {shape}")
print(f"{len(gates)} gates over the ratio of 200, {failed} over {limit:g}")
sys.exit(1 if failed else 0)
