#!/usr/bin/env python3
import argparse
import sys

from def_splice import SpliceError, nets


def differing(before, after):
    """Names of the nets of both DEFs whose wiring text is not the same, and of the nets that only one has."""
    changed = sorted(name for name in before.keys() & after.keys() if before[name]["wiring"] != after[name]["wiring"])
    missing = sorted(before.keys() ^ after.keys())
    return changed, missing


def main():
    parser = argparse.ArgumentParser(description="List the nets whose regular wiring differs between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", help="file of net names, one a line, whose wiring must not differ")
    parser.add_argument("--clocks", action="store_true",
                        help="hold every clock net (USE CLOCK or clknet_*) that has wires before")
    parser.add_argument("--all", action="store_true", help="hold every net that has wires before")
    parser.add_argument("--except", dest="excepted", help="file of net names that --clocks or --all leave free")
    parser.add_argument("--list", help="file that gets the names of all nets that differ")
    arguments = parser.parse_args()
    try:
        before = nets(arguments.before)
        after = nets(arguments.after)
    except (SpliceError, OSError) as error:
        sys.exit(f"compare_wires: FAIL {error}")
    changed, missing = differing(before, after)

    held = set()
    if arguments.held:
        with open(arguments.held) as handle:
            held |= {line.strip() for line in handle if line.strip()}
    if arguments.clocks or arguments.all:
        held |= {name for name, net in before.items() if net["wiring"] and (net["clock"] or arguments.all)}
    if arguments.excepted:
        with open(arguments.excepted) as handle:
            held -= {line.strip() for line in handle if line.strip()}
    unknown = sorted(held - before.keys())
    if unknown:
        sys.exit(f"compare_wires: FAIL held net {unknown[0]} is not in {arguments.before}")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.writelines(name + "\n" for name in changed + missing)
    clocks = [name for name in changed if before[name]["clock"]]
    print(f"compare_wires: {len(before)} and {len(after)} nets, {len(changed)} with other wiring, "
          f"{len(clocks)} of them clock nets, {len(missing)} in one DEF only")
    for name in clocks:
        print(f"compare_wires: clock net {name} differs")
    broken = sorted((set(changed) | set(missing)) & held)
    if held:
        print(f"compare_wires: {len(held)} held nets compared, {len(broken)} of them differ")
    if broken:
        sys.exit(f"compare_wires: FAIL held nets differ, such as {' '.join(broken[:5])}")


if __name__ == "__main__":
    main()
