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


def is_spacer(master):
    return master.startswith(SPACER_PREFIXES)


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO adds, removes, resizes or moves.")
    parser.add_argument("before", help="DEF of the base revision")
    parser.add_argument("after", help="DEF of the changed revision")
    parser.add_argument("--limit", type=int, default=400, help="most cells that may change (default 400)")
    parser.add_argument("--list", metavar="FILE", help="write each changed cell to FILE")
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

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for category, names in changes.items():
                for name, old_master, new_master in names:
                    listing.write(f"{category} {name} {old_master} {new_master}\n")

    if total > arguments.limit:
        print(f"eco_count: FAIL {total} cells changed, over the limit of {arguments.limit}")
        return 1
    print(f"eco_count: PASS {total} cells changed, within the limit of {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
