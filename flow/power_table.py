#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
import tomllib

UNITS = ["u_window_store", "u_cost_array", "u_search_ctrl", "u_target_former", "u_nbr_pred", "u_nbr_motion",
         "u_reg_port"]
ROWS = UNITS + ["clock tree", "spare cells", "rest"]
KINDS = {
    "macro_clock": "internal_w of the macros, nearly all of it charged by their Liberty views on each clock edge",
    "macro_pins": "switching_w of the macros, on the nets that their outputs drive",
    "macro_stated": "the limits' [power] macro_mw for each macro, which sign-off adds to power_mw",
    "flops": "internal_w + switching_w of flops and latches",
    "clock_gates": "internal_w + switching_w of the ICG cells",
    "clock_tree": "internal_w + switching_w of the buffers and inverters between a clock port and its sinks",
    "logic": "internal_w + switching_w of every other cell",
    "leakage": "leakage_w of every cell, macros included",
}
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CHECKED_FIGURES = (("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                   ("leakage_power_mw", "leakage"))
TOLERANCE_MW = 0.05

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk", "reg_clk")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
TREE_CELLS = ("BUF", "INV", "CKINV", "HB")
SYNTHESIZED = re.compile(r"_\d+_$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"power_table: FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# NETLIST
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    masters = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        masters[name] = master
        for pin, nets in CONNECTION.findall(body):
            names = [plain(net) for net in nets.strip("{}").split(",")] if nets.startswith("{") else [plain(nets)]
            side = outputs if pin in OUTPUT_PINS else inputs
            side[name].extend(net for net in names if net and not net.startswith(("1'b", "'")))
    if not masters:
        fail(f"no cells in {path}")
    return masters, inputs, outputs


def clock_tree(masters, inputs, outputs):
    loads = collections.defaultdict(list)
    for name, nets in inputs.items():
        for net in nets:
            loads[net].append(name)
    tree = set()
    pending = list(CLOCK_PORTS)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell in loads.get(net, []):
            master = masters[cell]
            if master.startswith(TREE_CELLS):
                tree.add(cell)
                pending.extend(outputs[cell])
            elif master.startswith("ICG"):
                pending.extend(outputs[cell])
    return tree


# A gate that synthesis named by number counts in the unit of the nearest register or macro that it feeds.
def nearest_unit(inputs, outputs, fixed):
    driver = {}
    for name, nets in outputs.items():
        for net in nets:
            driver[net] = name
    unit_of = {}
    frontier = sorted(name for name, row in fixed.items() if row in UNITS)
    for name in frontier:
        unit_of[name] = fixed[name]
    while frontier:
        following = []
        for name in frontier:
            for net in inputs.get(name, []):
                source = driver.get(net)
                if source is None or source in unit_of or source in fixed:
                    continue
                unit_of[source] = unit_of[name]
                following.append(source)
        frontier = following
    return unit_of


def rows_of(masters, inputs, outputs):
    tree = clock_tree(masters, inputs, outputs)
    fixed = {}
    for name in masters:
        prefix = name.split(".", 1)[0]
        if prefix in UNITS and "." in name:
            fixed[name] = prefix
        elif name.startswith("spare_"):
            fixed[name] = "spare cells"
        elif name in tree:
            fixed[name] = "clock tree"
    unit_of = nearest_unit(inputs, outputs, fixed)
    row = {}
    for name in masters:
        if name in fixed:
            row[name] = fixed[name]
        elif SYNTHESIZED.match(name) and name in unit_of:
            row[name] = unit_of[name]
        else:
            row[name] = "rest"
    return row, tree


# INSTANCE POWER
def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
        try:
            values = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number")
        if not all(math.isfinite(value) for value in values.values()):
            fail(f"{path} line {number}: a power that is not finite")
        values["cell"] = fields[index["cell"]]
        instances[fields[index["instance"]]] = values
    if not instances:
        fail(f"{path} has no instances")
    return instances


def stated_power(limits_path):
    try:
        limits = tomllib.load(open(limits_path, "rb"))
        stated = limits["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"no [power] macro_mw in {limits_path}: {error}")
    return {master: float(value) for master, value in stated.items()}


# TABLE
def tabulate(instances, masters, row_of, tree, stated):
    table = {row: collections.Counter() for row in ROWS}
    counts = collections.Counter()
    rest_names = collections.defaultdict(lambda: [0, 0.0])
    absent = [name for name in masters if name not in instances]
    if absent:
        fail(f"{len(absent)} cells of the netlist have no power row, such as {' '.join(sorted(absent)[:3])}")
    for name, power in instances.items():
        cell = power["cell"]
        if name not in masters:
            if power["total_w"] != 0.0:
                fail(f"{name} ({cell}) draws {power['total_w']:.3g} W but is not in the netlist")
            row = "rest"
        else:
            row = row_of[name]
        dynamic = (power["internal_w"] + power["switching_w"]) * 1e3
        if cell.startswith("fakeram"):
            if cell not in stated:
                fail(f"the limits state no macro_mw for {cell}")
            kinds = {"macro_clock": power["internal_w"] * 1e3, "macro_pins": power["switching_w"] * 1e3,
                     "macro_stated": stated[cell]}
        elif cell.startswith("ICG"):
            kinds = {"clock_gates": dynamic}
        elif name in tree:
            kinds = {"clock_tree": dynamic}
        elif cell.startswith(SEQUENTIAL):
            kinds = {"flops": dynamic}
        else:
            kinds = {"logic": dynamic}
        kinds["leakage"] = power["leakage_w"] * 1e3
        table[row].update(kinds)
        counts[row] += name in masters
        if row == "rest":
            if name not in masters:
                label = "fill and tap"
            elif SYNTHESIZED.match(name):
                label = "numbered gates"
            else:
                label = re.match(r"[A-Za-z_.]*", name).group(0).rstrip("_.") or name
            rest_names[label][0] += 1
            rest_names[label][1] += power["total_w"] * 1e3
    missing = sorted(set(stated) - {power["cell"] for power in instances.values()})
    if missing:
        fail(f"the limits state macro_mw for {', '.join(missing)}, which the layout does not hold")
    return table, counts, rest_names


def render(title, table, counts, rest_names, tree, comparisons):
    lines = [title, ""]
    width = max(len(row) for row in ROWS) + 2
    kinds = list(KINDS)
    lines.append("unit".ljust(width) + "".join(f"{kind:>13}" for kind in kinds) + f"{'total':>9}{'cells':>8}")
    totals = collections.Counter()
    for row in ROWS:
        values = table[row]
        totals.update(values)
        lines.append(row.ljust(width) + "".join(f"{values[kind]:13.2f}" for kind in kinds)
                     + f"{sum(values[kind] for kind in kinds):9.2f}{counts[row]:8d}")
    lines.append("total".ljust(width) + "".join(f"{totals[kind]:13.2f}" for kind in kinds)
                 + f"{sum(totals[kind] for kind in kinds):9.2f}{sum(counts.values()):8d}")
    without = sum(totals[kind] for kind in kinds if kind != "macro_stated")
    lines.append(f"{'total without macro_stated':{width + 13 * len(kinds)}}{without:9.2f}")
    lines.append("")
    lines.append("Kinds, in mW from the columns of the power table:")
    lines.extend(f"  {kind:14} {text}" for kind, text in KINDS.items())
    lines.append("")
    tree_names = collections.Counter(re.sub(r"_\d.*$", "", name) for name in tree)
    lines.append("Clock tree cells by name: "
                 + ", ".join(f"{name}* {count}" for name, count in sorted(tree_names.items())))
    ordered = sorted(rest_names.items(), key=lambda item: -item[1][1])
    lines.append("Rest by name (cells, mW): " + ", ".join(f"{label} {count} {milliwatts:.2f}"
                                                       for label, (count, milliwatts) in ordered))
    lines.append("Gates that synthesis numbered count in the unit of the nearest register or macro that they feed.")
    lines.append("")
    lines.extend(comparisons)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", help="sign-off run folder (power/instances.tsv, report.json, layout/final.v)")
    parser.add_argument("out", help="file that the table is written to")
    parser.add_argument("--instances", help="power table of another session, in sign-off's columns")
    parser.add_argument("--netlist", help="netlist that the instances come from (default: the run's layout/final.v)")
    parser.add_argument("--total-mw", type=float, help="the other session's own total, macro_stated aside")
    parser.add_argument("--limits", default="signoff/forktail.limits.toml", help="limits with the macros' stated power")
    parser.add_argument("--title", help="first line of the table")
    arguments = parser.parse_args()

    if arguments.run:
        instances_path = f"{arguments.run}/power/instances.tsv"
        netlist_path = arguments.netlist or f"{arguments.run}/layout/final.v"
        try:
            report = json.load(open(f"{arguments.run}/report.json"))
            figures = {name: float(report["figures"][name]) for name, _ in CHECKED_FIGURES}
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"no power figures in {arguments.run}/report.json: {error!r}")
        title = arguments.title or f"Power on sign-off's workload, {arguments.run} (mW)"
    elif arguments.instances and arguments.netlist and arguments.total_mw is not None:
        instances_path = arguments.instances
        netlist_path = arguments.netlist
        figures = None
        title = arguments.title or f"Power of {instances_path} (mW)"
    else:
        parser.error("give a sign-off run folder, or --instances with --netlist and --total-mw")

    instances = read_instances(instances_path)
    masters, inputs, outputs = read_netlist(netlist_path)
    row_of, tree = rows_of(masters, inputs, outputs)
    stated = stated_power(arguments.limits)
    table, counts, rest_names = tabulate(instances, masters, row_of, tree, stated)

    # CHECKS
    columns = {part: sum(power[f"{part}_w"] for power in instances.values()) * 1e3
               for part in ("internal", "switching", "leakage", "total")}
    stated_sum = sum(table[row]["macro_stated"] for row in ROWS)
    kinds_sum = sum(sum(table[row].values()) for row in ROWS)
    comparisons = []
    failures = []
    if figures is not None:
        own = {"total": kinds_sum, "internal": columns["internal"], "switching": columns["switching"],
               "leakage": columns["leakage"]}
        for figure, part in CHECKED_FIGURES:
            difference = own[part] - figures[figure]
            comparisons.append(f"{figure:20} report.json {figures[figure]:9.3f}  table {own[part]:9.3f}  "
                               f"difference {difference:+.3f}")
            if abs(difference) > TOLERANCE_MW:
                failures.append(f"{figure} differs by {difference:+.3f} mW")
        comparisons.append(f"report.json counts macro_stated ({stated_sum:.2f} mW) in power_mw and macro_power_mw, "
                           "not in internal, switching or leakage.")
        expected = figures["power_mw"]
    else:
        difference = columns["total"] - arguments.total_mw
        comparisons.append(f"session total {arguments.total_mw:9.3f}  table without macro_stated "
                           f"{columns['total']:9.3f}  difference {difference:+.3f}")
        if abs(difference) > TOLERANCE_MW:
            failures.append(f"the rows differ from the session's total by {difference:+.3f} mW")
        expected = arguments.total_mw + stated_sum
    if abs(kinds_sum - columns["total"] - stated_sum) > TOLERANCE_MW:
        failures.append(f"the kinds add up to {kinds_sum:.3f} mW, the total_w column and macro_stated to "
                        f"{columns['total'] + stated_sum:.3f}")

    lines = render(title, table, counts, rest_names, tree, comparisons)
    if failures:
        verdict = f"FAIL {'; '.join(failures)}"
    else:
        verdict = (f"PASS {kinds_sum:.2f} mW, {kinds_sum - stated_sum:.2f} mW without macro_stated, "
                   f"against {expected:.2f} mW")
    lines.append(f"power_table: {verdict}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
