#!/usr/bin/env python3
# Prefix module names of an RTL copy
# Usage: prefix_modules.py PREFIX FILE...
import re
import sys

prefix = sys.argv[1]
files = sys.argv[2:]
texts = {}
for name in files:
    with open(name) as handle:
        texts[name] = handle.read()

# collect the modules that the copy defines
modules = set()
for text in texts.values():
    modules.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))
if not modules:
    sys.exit("prefix_modules: no module found in " + " ".join(files))

# rename each as a whole word, so that kit cells and SRAM macros keep their names
pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
for name, text in texts.items():
    with open(name, "w") as handle:
        handle.write(pattern.sub(lambda match: prefix + match.group(1), text))

print(f"prefix_modules: {len(modules)} modules renamed to {prefix}*")
