#!/usr/bin/env python3
"""Print the synthesis dont-use list that leaves only the spare set's logic types, for A1's synthesis."""
import gzip
import re
import sys

spare_set, *libraries = sys.argv[1:]
text = open(spare_set).read()
unit = re.search(r"set spare_unit \{(.*?)\}", text, re.S).group(1).split()
spare_types = set(unit[0::2])

# Flops keep their A0 families, but at the spare flop's drive; clock gates are instantiated by the RTL.
kept = re.compile(r"^(DFFHQNx1|ICG|TIE|DLL|DHL)")
types = set()
for path in libraries:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for name in re.findall(r"^\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_\w+\"?\s*\)", handle.read(), re.M):
            types.add(name)
if not types:
    sys.exit("spare_types: no cells in the libraries given")
missing = spare_types - types
if missing:
    sys.exit("spare_types: spare types missing from the libraries: " + " ".join(sorted(missing)))
print(" ".join(f"{name}_ASAP7*" for name in sorted(types) if name not in spare_types and not kept.match(name)))
