import re
import sys

netlist_path, fault_path = sys.argv[1:3]
text = open(netlist_path).read()

# SCAN FLOPS
instance_pattern = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
flops = []
for match in instance_pattern.finditer(text):
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)))
    flops.append((match, {pin: net.strip() for pin, net in connections.items()}))
by_input = {pins["SI"]: (match, pins) for match, pins in flops if "SI" in pins}

# TAKE ONE FLOP OUT
# The flop in the middle of the file whose output feeds the next flop's scan input directly is skipped: the next
# flop reads its scan input instead, and it reads its own output, as an unstitched flop does.
candidates = [(match, pins) for match, pins in flops if pins.get("QN") in by_input]
skipped, skipped_pins = candidates[len(candidates) // 2]
following, _ = by_input[skipped_pins["QN"]]


def rewire(match, net):
    return re.sub(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({net})", match.group(0))


net_before = skipped_pins["SI"] + (" " if skipped_pins["SI"].startswith("\\") else "")
net_after = skipped_pins["QN"] + (" " if skipped_pins["QN"].startswith("\\") else "")
edits = sorted([(skipped, rewire(skipped, net_after)), (following, rewire(following, net_before))],
               key=lambda edit: edit[0].start())
pieces = []
position = 0
for match, replacement in edits:
    pieces.append(text[position:match.start()])
    pieces.append(replacement)
    position = match.end()
pieces.append(text[position:])
open(fault_path, "w").write("".join(pieces))
print(f"scan_fault: {skipped.group(2).strip().lstrip(chr(92))} taken out of its chain")
