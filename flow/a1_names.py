#!/usr/bin/env python3
"""Copy A1's final netlist with each used spare flop named after the register it holds, for the equivalence run."""
import re
import sys

used, netlist, output = sys.argv[1:]
names = {}
for line in open(used):
    words = line.split()
    if len(words) != 4:
        sys.exit(f"a1_names: cannot read '{line.strip()}' in {used}")
    register, kind, spare, _ = words
    if kind.startswith("DFF"):
        names[spare] = "\\" + register.replace("\\", "") + " "
if not names:
    sys.exit(f"a1_names: no flop in {used}")

text = open(netlist).read()
found = 0


def rename(match):
    global found
    found += 1
    return match.group(1) + names[match.group(2)]


pattern = re.compile(r"^(\s*SDFH\w+\s+)(" + "|".join(re.escape(name) for name in names) + r") ", re.M)
text = pattern.sub(rename, text)
if found != len(names):
    sys.exit(f"a1_names: {found} of {len(names)} spare flops found in {netlist}")
open(output, "w").write(text)
print(f"a1_names: {found} spare flops named after their registers")
