#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")
SECTION_START = re.compile(r"^(SPECIALNETS|NETS|COMPONENTS|PINS|VIAS|NONDEFAULTRULES) (\d+) ;")
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class SpliceError(Exception):
    pass


def read_sections(path):
    """Lines of a DEF file and, for each section, its span and its entries as name: (first, last) line indices."""
    with open(path, newline="") as handle:
        lines = handle.readlines()
    sections = {}
    index = 0
    while index < len(lines):
        match = SECTION_START.match(lines[index])
        if not match:
            index += 1
            continue
        kind, count = match.group(1), int(match.group(2))
        start = index
        entries = {}
        index += 1
        while not lines[index].startswith("END " + kind):
            entry = ENTRY_START.match(lines[index])
            if not entry:
                raise SpliceError(f"{path}: line {index + 1} of {kind} starts no entry")
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            if entry.group(1) in entries:
                raise SpliceError(f"{path}: {kind} names {entry.group(1)} twice")
            entries[entry.group(1)] = (first, index)
            index += 1
        if len(entries) != count:
            raise SpliceError(f"{path}: {kind} declares {count} entries and holds {len(entries)}")
        sections[kind] = (start, index, entries)
        index += 1
    for kind in ("COMPONENTS", "PINS", "NETS"):
        if kind not in sections:
            raise SpliceError(f"{path}: no {kind} section")
    return lines, sections


def entry_text(lines, span):
    return "".join(lines[span[0]:span[1] + 1])


def split_entry(text):
    """Connections and attributes of a net entry, apart from its wiring, and the wiring itself."""
    match = WIRING.search(text)
    head = text[:match.start()] if match else text.rstrip().rstrip(";")
    wiring = text[match.start():] if match else ""
    connections = sorted(CONNECTION.findall(head.split("+", 1)[0]))
    return connections, " ".join(head.split()), wiring


def section_text(lines, sections, kind):
    if kind not in sections:
        return ""
    start, end, _ = sections[kind]
    return "".join(lines[start:end + 1])


def nets(path):
    """Each regular net of a DEF file: its connections and the exact text of its wiring."""
    lines, sections = read_sections(path)
    result = {}
    for name, span in sections["NETS"][2].items():
        text = entry_text(lines, span)
        connections, head, wiring = split_entry(text)
        result[name] = {"connections": connections, "head": head, "wiring": wiring, "text": text,
                        "clock": "+ USE CLOCK" in head or name.startswith("clknet_")}
    return result


def splice(patched_path, routed_path, output_path):
    patched_lines, patched = read_sections(patched_path)
    routed_lines, routed = read_sections(routed_path)

    # Everything but the nets must be as in the patched DEF.
    for kind in ("COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES"):
        if section_text(patched_lines, patched, kind) != section_text(routed_lines, routed, kind):
            raise SpliceError(f"{kind} differ between {patched_path} and {routed_path}")
    if "".join(patched_lines[:patched["COMPONENTS"][0]]) != "".join(routed_lines[:routed["COMPONENTS"][0]]):
        raise SpliceError(f"the header, rows or tracks differ between {patched_path} and {routed_path}")

    # Held nets are the special nets of the routed DEF that the patched DEF has as regular nets.
    patched_special = patched.get("SPECIALNETS", (0, 0, {}))[2]
    routed_special = routed.get("SPECIALNETS", (0, 0, {}))[2]
    for name, span in patched_special.items():
        if name not in routed_special:
            raise SpliceError(f"special net {name} is missing from {routed_path}")
        if entry_text(patched_lines, span) != entry_text(routed_lines, routed_special[name]):
            raise SpliceError(f"special net {name} differs between {patched_path} and {routed_path}")
    patched_nets = patched["NETS"][2]
    routed_nets = routed["NETS"][2]
    held = set(routed_special) - set(patched_special)

    replacement = {}
    counts = {"held": 0, "routed": 0, "kept": 0, "moved": 0, "unwired": 0}
    for name in held:
        if name not in patched_nets:
            raise SpliceError(f"held net {name} is no regular net of {patched_path}")
        if name in routed_nets:
            raise SpliceError(f"held net {name} is both special and regular in {routed_path}")
        connections, _, wiring = split_entry(entry_text(patched_lines, patched_nets[name]))
        if not wiring:
            raise SpliceError(f"held net {name} has no wires in {patched_path}")
        # A special net names a pin that every instance of its master joins as ( * PIN ).
        held_connections, _, _ = split_entry(entry_text(routed_lines, routed_special[name]))
        every = {pin for instance, pin in held_connections if instance == "*"}
        listed = [connection for connection in held_connections if connection[0] != "*"]
        rest = [connection for connection in connections if connection not in listed]
        if len(rest) != len(connections) - len(listed) or {pin for _, pin in rest} != every:
            raise SpliceError(f"held net {name} has other connections in {routed_path}")
        counts["held"] += 1
    for name, span in routed_nets.items():
        if name not in patched_nets:
            raise SpliceError(f"net {name} of {routed_path} is not in {patched_path}")
        old_text = entry_text(patched_lines, patched_nets[name])
        new_text = entry_text(routed_lines, span)
        _, old_head, old_wiring = split_entry(old_text)
        new_connections, new_head, new_wiring = split_entry(new_text)
        if new_head != old_head:
            raise SpliceError(f"net {name} has other connections or attributes in {routed_path}")
        if not new_wiring:
            pins = len(new_connections)
            if pins > 1:
                raise SpliceError(f"net {name} of {pins} pins has no wires in {routed_path}")
            counts["unwired"] += 1
        elif not old_wiring:
            counts["routed"] += 1
        elif new_text == old_text:
            counts["kept"] += 1
        else:
            counts["moved"] += 1
        replacement[name] = new_text
    for name in patched_nets:
        if name not in held and name not in routed_nets:
            raise SpliceError(f"net {name} of {patched_path} is neither held nor in the nets of {routed_path}")

    # The patched DEF is copied line for line, with the routed entries in place of its own.
    first, last = patched["NETS"][0], patched["NETS"][1]
    spans = sorted((span, name) for name, span in patched_nets.items())
    with open(output_path, "w", newline="") as handle:
        handle.writelines(patched_lines[:first + 1])
        for span, name in spans:
            if name in replacement:
                handle.write(replacement[name])
            else:
                handle.writelines(patched_lines[span[0]:span[1] + 1])
        handle.writelines(patched_lines[last:])

    # The written file is read back: every held net must have its patched text.
    written = nets(output_path)
    changed = [name for name in held if written[name]["text"] != entry_text(patched_lines, patched_nets[name])]
    return counts, changed


def main():
    parser = argparse.ArgumentParser(description="Put the routed nets of a held-wire route into the patched DEF.")
    parser.add_argument("patched", help="DEF with held nets wired and the changed nets without wires")
    parser.add_argument("routed", help="DEF written after routing, with the held nets special")
    parser.add_argument("output", help="DEF to write")
    arguments = parser.parse_args()
    try:
        counts, changed = splice(arguments.patched, arguments.routed, arguments.output)
    except (SpliceError, OSError) as error:
        sys.exit(f"def_splice: FAIL {error}")
    print(f"def_splice: {counts['held']} nets held, {counts['routed']} nets routed, "
          f"{counts['moved']} wired nets moved by the router, {counts['kept']} kept, "
          f"{counts['unwired']} single-pin nets without wires")
    print(f"def_splice: {len(changed)} held nets changed")
    if changed:
        sys.exit(f"def_splice: FAIL held nets changed, such as {' '.join(sorted(changed)[:5])}")


if __name__ == "__main__":
    main()
