#!/usr/bin/env python3
import argparse
import re
import sys

WINDOW_MACRO = re.compile(r"^u_window_store\.g_bank\[\d\]\.u_ram\.(g_macro\.)?u_macro/")
MACRO_PIN = re.compile(r"\.u_macro/")
LOOP_START = re.compile(r"^u_search_ctrl\.(best_cost|center_cost)")
PORT = re.compile(r"^[a-z_]+(\[\d+\])?$")

CLASSES = [
    "compare-select loop",
    "port paths",
    "macro read paths",
    "macro write paths",
    "register port",
    "cost array",
    "neighbor prediction",
    "target former",
    "search control",
    "window store",
    "neighbor motion",
    "other",
]


def classify(endpoint, startpoint):
    if WINDOW_MACRO.match(endpoint) and "/addr_in" in endpoint and LOOP_START.match(startpoint):
        return "compare-select loop"
    ports = [pin for pin in (startpoint, endpoint) if PORT.match(pin)]
    if ports:
        return "register port" if ports[0].startswith("reg_") else "port paths"
    if MACRO_PIN.search(startpoint):
        return "macro read paths"
    if MACRO_PIN.search(endpoint):
        return "macro write paths"
    for prefix, name in [("u_reg_port.", "register port"), ("u_cost_array.", "cost array"),
                         ("u_nbr_pred.", "neighbor prediction"), ("u_target_former.", "target former"),
                         ("u_search_ctrl.", "search control"), ("u_window_store.", "window store"),
                         ("u_nbr_motion.", "neighbor motion")]:
        if endpoint.startswith(prefix):
            return name
    return "other"


def read_slacks(path, check):
    rows = []
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"timing_classes: FAIL unparsed line in {path}: {line.strip()}")
            kind = fields[1] + " " + fields[2]
            if kind not in {"max setup", "max output setup", "min hold", "min output hold"}:
                continue
            if (check == "setup") != kind.startswith("max"):
                continue
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"timing_classes: FAIL no {check} slack in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("check", choices=["setup", "hold"])
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints under this slack, in ps")
    arguments = parser.parse_args()

    rows = read_slacks(arguments.report, arguments.check)
    worst = {}
    count = {}
    total = {}
    for slack, endpoint, startpoint in rows:
        name = classify(endpoint, startpoint)
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, endpoint, startpoint)
        if slack < arguments.below:
            count[name] = count.get(name, 0) + 1
            total[name] = total.get(name, 0.0) + slack

    print(f"{'class':22} {'endpoints':>9} {'under':>5} {'worst_ps':>9} {'sum_ps':>9}  worst path")
    for name in CLASSES:
        if name not in worst:
            continue
        slack, endpoint, startpoint = worst[name]
        members = sum(1 for row in rows if classify(row[1], row[2]) == name)
        print(f"{name:22} {members:9d} {count.get(name, 0):5d} {slack:9.1f} {total.get(name, 0.0):9.1f}  "
              f"{startpoint} -> {endpoint}")
    failing = sum(count.values())
    print(f"timing_classes: {failing} of {len(rows)} {arguments.check} endpoints under {arguments.below:g} ps")


if __name__ == "__main__":
    main()
