#!/usr/bin/env python3
import argparse
import sys

# Fill, taps and decaps are placed by the flow around whatever the ECO changes, so they count apart.
SPACER_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"eco_count: {message}", file=sys.stderr)
    sys.exit(2)


def read_components(path):
    """Name to (master, placement) for every component of a DEF."""
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    components = {}
    declared = None
    statement = []
    with channel:
        for line in channel:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if statement:
                    if statement[0] != "-" or len(statement) < 3:
                        fail(f"{path}: cannot read the component '{' '.join(statement)}'")
                    name, master = statement[1], statement[2]
                    placement = None
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in statement:
                            at = statement.index(status)
                            placement = (statement[at + 2], statement[at + 3], statement[at + 5])
                    components[name] = (master, placement)
                statement = []
        else:
            fail(f"{path} has no complete COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    return components


def read_nets(path):
    """Name to (pins, use, wires) for every regular net of a DEF."""
    nets = {}
    lines = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("NETS "):
                break
        else:
            fail(f"{path} has no NETS section")
        for line in channel:
            if line.startswith("END NETS"):
                break
            lines.append(line)
        else:
            fail(f"{path} has no complete NETS section")
    for statement in "".join(lines).split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head, _, routing = statement.partition("+ ROUTED")
        words = head.split()
        connections = head.split("+")[0].split("(")[1:]
        pins = frozenset(" ".join(connection.replace(")", " ").split()) for connection in connections)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        wires = set()
        for segment in routing.split(" NEW "):
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            points = []
            last = ("0", "0")
            index = 1
            rest = []
            while index < len(tokens):
                if tokens[index] == "(":
                    end = tokens.index(")", index)
                    point = tokens[index + 1:end]
                    x = last[0] if point[0] == "*" else point[0]
                    y = last[1] if point[1] == "*" else point[1]
                    last = (x, y)
                    points.append(tuple([x, y] + point[2:]))
                    index = end + 1
                else:
                    rest.append(tokens[index])
                    index += 1
            # A wire between two points is the same wire in either direction.
            if len(points) == 2 and not rest:
                points.sort()
            wires.add((tokens[0], tuple(points), tuple(rest)))
        nets[words[1]] = (pins, use, frozenset(wires))
    return nets


def is_spacer(master):
    return master.startswith(SPACER_PREFIXES)


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO adds, removes, resizes or moves.")
    parser.add_argument("before", help="DEF of the base revision")
    parser.add_argument("after", help="DEF of the changed revision")
    parser.add_argument("--limit", type=int, default=400, help="most cells that may change (default 400)")
    parser.add_argument("--list", metavar="FILE", help="write each changed cell to FILE")
    parser.add_argument("--spares", action="store_true", help="report the spare cells used, by type")
    parser.add_argument("--hold-clocks", action="store_true",
                        help="fail if a clock net's wires changed while its pins did not")
    parser.add_argument("--hold-all", action="store_true",
                        help="fail if any net's wires changed while its pins did not")
    arguments = parser.parse_args()

    before = read_components(arguments.before)
    after = read_components(arguments.after)

    # A cell that is resized and also moved counts once, as resized.
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    spacer_changes = 0
    for name in sorted(before.keys() | after.keys()):
        old, new = before.get(name), after.get(name)
        if old is None:
            category = "added"
        elif new is None:
            category = "removed"
        elif old[0] != new[0]:
            category = "resized"
        elif old[1] != new[1]:
            category = "moved"
        else:
            continue
        if all(is_spacer(entry[0]) for entry in (old, new) if entry):
            spacer_changes += 1
            continue
        changes[category].append((name, old[0] if old else "-", new[0] if new else "-"))

    total = sum(len(names) for names in changes.values())
    for category, names in changes.items():
        print(f"eco_count: {category:<8} {len(names):6d}")
    print(f"eco_count: {'total':<8} {total:6d} (limit {arguments.limit})")
    spacers_before = sum(is_spacer(master) for master, _ in before.values())
    spacers_after = sum(is_spacer(master) for master, _ in after.values())
    print(f"eco_count: fill, taps and decaps left out: {spacers_before} before, {spacers_after} after, "
          f"{spacer_changes} changed")

    # Nets of the base whose pins the ECO left alone but whose wires the router moved while it cleared its own
    # violations. They are counted, not limited: sign-off times every net on its own extraction.
    nets_before = read_nets(arguments.before)
    nets_after = read_nets(arguments.after)
    rerouted = [name for name, (pins, use, wires) in nets_before.items()
                if name in nets_after and nets_after[name][0] == pins and nets_after[name][2] != wires]
    clocks = [name for name in rerouted if nets_before[name][1] == "CLOCK"]
    print(f"eco_count: nets with unchanged pins but new wires: {len(rerouted)}, {len(clocks)} of them clock nets"
          + (f" ({' '.join(clocks)})" if clocks else ""))
    repinned = [name for name, (pins, use, wires) in nets_after.items()
                if name not in nets_before or nets_before[name][0] != pins]
    repinned_clocks = [name for name in repinned if nets_after[name][1] == "CLOCK"]
    print(f"eco_count: nets with changed pins: {len(repinned)}, {len(repinned_clocks)} of them clock nets"
          + (f" ({' '.join(repinned_clocks)})" if repinned_clocks else ""))

    # A spare is used once one of its pins meets a net other than its ties; a spare flop once its data pin does.
    if arguments.spares:
        component_pins = {}
        for name, (pins, use, wires) in nets_after.items():
            for pin in pins:
                component, _, terminal = pin.partition(" ")
                component_pins.setdefault(component, {})[terminal] = name
        present, used = {}, {}
        for name, (master, placement) in after.items():
            if not name.startswith("spare_") or "_tie_" in name:
                continue
            kind = master.split("_ASAP7_75t_")[0]
            present[kind] = present.get(kind, 0) + 1
            pins = component_pins.get(name, {})
            if kind.startswith("SDFH"):
                taken = "D" in pins and "_low_" not in pins["D"]
            else:
                taken = any(not (net.startswith("spare_") and "_low_" in net) for net in pins.values())
            if taken:
                used[kind] = used.get(kind, 0) + 1
        for kind in sorted(present):
            print(f"eco_count: spares {kind:<10} {used.get(kind, 0):4d} used of {present[kind]:4d}")
        print(f"eco_count: spares used {sum(used.values())} of {sum(present.values())}")

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for category, names in changes.items():
                for name, old_master, new_master in names:
                    listing.write(f"{category} {name} {old_master} {new_master}\n")
            for name in rerouted:
                listing.write(f"rerouted {name} {nets_before[name][1]}\n")

    if arguments.hold_all and rerouted:
        print(f"eco_count: FAIL nets with new wires and unchanged pins: {' '.join(rerouted[:10])}")
        return 1
    if arguments.hold_clocks and clocks:
        print(f"eco_count: FAIL clock nets with new wires: {' '.join(clocks)}")
        return 1
    if total > arguments.limit:
        print(f"eco_count: FAIL {total} cells changed, over the limit of {arguments.limit}")
        return 1
    print(f"eco_count: PASS {total} cells changed, within the limit of {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
