#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# The flat netlist keeps a module's name only on its registers and macros, so a gate is counted in the module of
# the first named instance that it drives, searched breadth first through the gates after it.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
MODULE = re.compile(r"^\\?(u_[a-z_]+)\.")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"slvt_by_module: FAIL unparsed statement: {statement[:120]}")
        master, name, pins = match.groups()
        cells[name.strip()] = (master, [(pin, net.strip()) for pin, net in CONNECTION.findall(pins)])
    if not cells:
        sys.exit(f"slvt_by_module: FAIL no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist, as the layout writes it")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    def module_of(start):
        found = MODULE.match(start)
        if found:
            return found.group(1)
        seen = {start}
        frontier = [start]
        for _ in range(40):
            following = []
            for name in frontier:
                for pin, net in cells[name][1]:
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        found = MODULE.match(load)
                        if found:
                            return found.group(1)
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
            if not following:
                break
            frontier = following
        return "ports and top"

    total = collections.Counter()
    slvt = collections.Counter()
    for name, (master, pins) in cells.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")):
            continue
        module = module_of(name)
        total[module] += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt[module] += 1

    all_cells = sum(total.values())
    print(f"{'module':16} {'cells':>7} {'SLVT':>6} {'of module':>9} {'of all cells':>12}")
    for module in sorted(total, key=lambda name: -slvt[name]):
        print(f"{module:16} {total[module]:7d} {slvt[module]:6d} {100.0 * slvt[module] / total[module]:8.1f}% "
              f"{100.0 * slvt[module] / all_cells:11.2f}%")
    print(f"slvt_by_module: {sum(slvt.values())} of {all_cells} cells SLVT "
          f"({100.0 * sum(slvt.values()) / all_cells:.1f}%)")


if __name__ == "__main__":
    main()
