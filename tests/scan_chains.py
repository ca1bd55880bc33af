import os
import re
import sys
from collections import defaultdict

netlist_path, out_dir, cell_dir = sys.argv[1:4]
reference_tag = "_ASAP7_75t_R"

# NETLIST
text = open(netlist_path).read()
text = re.sub(r"//[^\n]*", "", text)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


masters = {}
pins = defaultdict(dict)
loads = defaultdict(list)
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
for master, name, body in instance_pattern.findall(text):
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    name = plain(name)
    masters[name] = master
    for pin, net in pin_pattern.findall(body):
        if net:
            pins[name][pin] = plain(net)
            loads[plain(net)].append((name, pin))

# Nets joined by an assign behave as one.
alias = {}
for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M):
    alias[plain(right)] = plain(left)
for source, target in alias.items():
    loads[source].extend(loads[target])
    loads[target] = loads[source]

chain_count = 1 + max(int(index) for index in re.findall(r"scan_in\[(\d+)\]", text))
scan_outputs = {f"scan_out[{index}]": index for index in range(chain_count)}


def kind(instance):
    master = masters[instance]
    if master.startswith("SDF"):
        return "flop"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "other"


# TRACE
# From a net, the next chain element is reached through buffers and inverters only; every other load is logic.
def next_elements(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs or alias.get(net) in scan_outputs:
            found.append(("port", scan_outputs.get(net, scan_outputs.get(alias.get(net))), inverted))
        for instance, pin in loads.get(net, []):
            role = kind(instance)
            if role == "flop" and pin == "SI":
                found.append((role, instance, inverted))
            elif role == "latch" and pin == "D":
                found.append((role, instance, inverted))
            elif role in ("buffer", "inverter") and pin == "A" and "Y" in pins[instance]:
                pending.append((pins[instance]["Y"], inverted ^ (role == "inverter")))
    return found


on_chain = set()
lines = []
arguments = []
for chain in range(chain_count):
    flops = latches = inversions = 0
    net = f"scan_in[{chain}]"
    fault = None
    while True:
        found = next_elements(net)
        if len(found) != 1:
            where = "scan_in" if net == f"scan_in[{chain}]" else f"net {net}"
            fault = f"{len(found)} chain elements follow {where}"
            break
        role, element, inverted = found[0]
        inversions += inverted
        if role == "port":
            if element != chain:
                fault = f"it ends at scan_out[{element}]"
            break
        if element in on_chain:
            fault = f"it meets {element} a second time"
            break
        on_chain.add(element)
        if role == "flop":
            flops += 1
            inversions += 1
            net = pins[element].get("QN")
        else:
            # A lockup latch opens while its clock is low, so it adds no shift cycle.
            latches += 1
            net = pins[element].get("Q")

    if fault:
        lines.append(f"scan_chains: chain {chain}: broken after {flops} flops, {fault}")
        arguments.append(f"+length{chain}=-1 +inverts{chain}=0")
    else:
        polarity = "inverting" if inversions % 2 else "true"
        lockups = f"{latches} lockup latch" + ("es" if latches != 1 else "")
        lines.append(f"scan_chains: chain {chain}: {flops} flops, {lockups}, {polarity}")
        arguments.append(f"+length{chain}={flops} +inverts{chain}={inversions % 2}")

scan_flops = sum(1 for instance in masters if kind(instance) == "flop")
loose = sorted(instance for instance in masters if kind(instance) == "flop" and instance not in on_chain)
lines.append(f"scan_chains: {scan_flops} scan flops in the netlist, {len(loose)} on no chain"
             + (f", such as {' '.join(loose[:3])}" if loose else ""))

# THRESHOLD VARIANTS
# The kit models only the RVT cells, so each other threshold's cell becomes a shell around its RVT twin.
models = {}
for file_name in sorted(os.listdir(cell_dir)):
    if not file_name.endswith(".v"):
        continue
    model_text = re.sub(r"//[^\n]*", "", open(os.path.join(cell_dir, file_name)).read())
    for name, ports, body in re.findall(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", model_text,
                                        re.M | re.S):
        directions = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
        models[name] = ([port.strip() for port in ports.split(",") if port.strip()] if ports else [], directions)

shells = []
for master in sorted(set(masters.values())):
    twin = re.sub(r"_ASAP7_75t_\w+$", reference_tag, master)
    if twin == master or twin not in models:
        continue
    ports, directions = models[twin]
    shells.append(f"module {master} ({', '.join(ports)});")
    shells.extend(f"  {direction} {names.strip()};" for direction, names in directions)
    connections = ", ".join(f".{port}({port})" for port in ports)
    shells.append(f"  {twin} twin ({connections});")
    shells.append("endmodule\n")

os.makedirs(out_dir, exist_ok=True)
with open(os.path.join(out_dir, "thresholds.v"), "w") as file:
    file.write("`timescale 1ns/10ps\n" + "\n".join(shells))
with open(os.path.join(out_dir, "chains.f"), "w") as file:
    file.write("\n".join(arguments + [f"+scan_flops={scan_flops}"]) + "\n")
print("\n".join(lines))
