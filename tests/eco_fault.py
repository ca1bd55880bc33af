import re
import sys

def_path, extra, fault_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
lines = open(def_path).read().split("\n")

# COMPONENTS SECTION
start = next(index for index, line in enumerate(lines) if re.match(r"COMPONENTS \d+ ;", line))
end = lines.index("END COMPONENTS", start)
declared = int(lines[start].split()[1])

# EXTRA CELLS
# Logic cells, not fill or taps, are copied under new names at their own places, as cells added by an ECO would be.
copies = []
for line in lines[start + 1:end]:
    words = line.split()
    if len(copies) == extra:
        break
    if words[0] != "-" or words[-1] != ";":
        sys.exit(f"eco_fault: component over several lines: {line.strip()}")
    if not words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
        copies.append(line.replace(f"- {words[1]} ", f"- {words[1]}_eco_copy ", 1))
if len(copies) != extra:
    sys.exit(f"eco_fault: only {len(copies)} logic cells to copy")

lines[start] = f"COMPONENTS {declared + extra} ;"
lines[end:end] = copies
open(fault_path, "w").write("\n".join(lines))
print(f"eco_fault: {fault_path} holds {extra} copied cells, such as {copies[0].split()[1]}")
