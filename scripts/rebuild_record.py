#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shlex
import sys
from collections import Counter
from pathlib import Path

# Each section keeps an invertible Bloom lookup table of its items, so that a check can name the few items that
# differ from the record without the record holding every item. A larger difference is only counted.
TABLES = 3
TABLE_CELLS = 20
HEAD = 4
SHOWN = 10

DEF_SECTIONS = {
    "VIAS": "vias",
    "NONDEFAULTRULES": "rules",
    "COMPONENTS": "instances",
    "PINS": "pins",
    "BLOCKAGES": "blockages",
    "SPECIALNETS": "power",
}
DEF_HEADER = re.compile(r"^(?:(PROPERTYDEFINITIONS)|([A-Z]+) (\d+) ;)[ \t]*$", re.M)
STATEMENT_END = re.compile(r";[ \t]*\n")
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
ROUTING_PIECE = re.compile(r" (?=NEW |\+ (?:ROUTED|FIXED|COVER|NOSHIELD) )")
CONNECTION = re.compile(r"\( (\S+) (\S+)((?: \+ \w+)*) \)")


class InputError(Exception):
    pass


def counted(count):
    return f"{count} item" if count == 1 else f"{count} items"


def squeeze(text):
    return " ".join(text.split())


def statements(body):
    return [squeeze(each) for each in STATEMENT_END.split(body) if each.strip()]


def unique(items):
    seen = Counter()
    named = []
    for name, content in items:
        seen[name] += 1
        named.append((name if seen[name] == 1 else f"{name} #{seen[name]}", content))
    return named


def named_statement(statement):
    name, _, content = statement.removeprefix("- ").partition(" ")
    return name, content


def floorplan_key(statement):
    words = statement.split()
    if words[0] in ("ROW", "GCELLGRID"):
        return " ".join(words[:2])
    if words[0] == "TRACKS":
        return f"TRACKS {words[1]} {words[-1]}"
    return words[0]


def net_items(statement):
    name, _, rest = statement.removeprefix("- ").partition(" ")
    routing = ROUTING.search(rest)
    head, wires = (rest[:routing.start()], rest[routing.start():]) if routing else (rest, "")
    pins = sorted(" ".join(filter(None, (instance, pin, flags.strip())))
                  for instance, pin, flags in CONNECTION.findall(head))
    properties = squeeze(CONNECTION.sub(" ", head))

    # segments sorted with their routing status, so that a difference names the net and not a shifted line
    status = ""
    segments = []
    for piece in ROUTING_PIECE.split(wires):
        if piece.startswith("+ "):
            _, status, piece = piece.split(" ", 2)
        else:
            piece = piece.removeprefix("NEW ")
        if piece:
            segments.append(f"{status} {piece}")
    return (name, properties), (name, " ".join(pins)), (name, " | ".join(sorted(segments)))


def read_layout(text):
    sections = {}
    outside = []
    position = 0
    while match := DEF_HEADER.search(text, position):
        keyword = match.group(1) or match.group(2)
        end = text.find(f"\nEND {keyword}", match.end())
        if end < 0:
            raise InputError(f"section {keyword} has no END line")
        outside.append(text[position:match.start()])
        body = statements(text[match.end():end + 1])
        position = text.index("\n", end + 1) + 1
        if match.group(3) and int(match.group(3)) != len(body):
            raise InputError(f"section {keyword} declares {match.group(3)} items and holds {len(body)}")
        if keyword == "NETS":
            nets = [net_items(each) for each in body]
            for index, section in enumerate(("nets", "connections", "wiring")):
                sections[section] = unique(each[index] for each in nets)
        elif keyword == "BLOCKAGES":
            sections["blockages"] = unique((each.removeprefix("- "), "") for each in body)
        else:
            section = DEF_SECTIONS.get(keyword, keyword.lower())
            sections[section] = unique(named_statement(each) for each in body)
    outside.append(text[position:])
    floorplan = statements("".join(outside) + ";\n")
    sections = {"floorplan": unique((floorplan_key(each), each) for each in floorplan), **sections}
    for needed in ("instances", "nets"):
        if needed not in sections:
            raise InputError(f"no {needed} section, so this is not a routed DEF")
    return sections


def read_netlist(text):
    sections = {"generator": [], "module": [], "ports": [], "wires": [], "instances": [], "assigns": [], "other": []}

    # The first line holds the synthesis tool's version and build sum, which no source change moves. It stands
    # apart so that a new tool build is named as such.
    if text.startswith("/*"):
        line, _, text = text.partition("\n")
        sections["generator"].append(("generated-by", line))
    for statement in statements(text):
        words = statement.split(" ")
        if words[0] == "module":
            sections["module"].append((words[1].split("(")[0], statement))
        elif words[0] in ("input", "output", "inout"):
            sections["ports"].append((words[-1], statement))
        elif words[0] == "wire":
            sections["wires"].append((words[-1], statement))
        elif words[0] == "assign":
            sections["assigns"].append((words[1], statement))
        elif len(words) > 2 and words[0] != "endmodule":
            sections["instances"].append((words[1], statement))
        else:
            sections["other"].append((statement, ""))
    if not sections["module"] or not sections["instances"]:
        raise InputError("no module with instances, so this is not a netlist")
    return {name: unique(items) for name, items in sections.items()}


def short_hash(data, person):
    return int.from_bytes(hashlib.blake2b(data, digest_size=8, person=person).digest(), "big")


def item_key(name, content):
    return short_hash(name.encode(), b"name") << 64 | short_hash(f"{name}\0{content}".encode(), b"item")


def cells_of(key):
    spread = hashlib.blake2b(key.to_bytes(16, "big"), digest_size=4 * TABLES, person=b"cells").digest()
    return [table * TABLE_CELLS + int.from_bytes(spread[4 * table:4 * table + 4], "big") % TABLE_CELLS
            for table in range(TABLES)]


def check_of(key):
    return short_hash(key.to_bytes(16, "big"), b"check")


def sketch(keys):
    table = [[0, 0, 0] for _ in range(TABLES * TABLE_CELLS)]
    for key in keys:
        check = check_of(key)
        for cell in cells_of(key):
            table[cell][0] += 1
            table[cell][1] ^= key
            table[cell][2] ^= check
    return table


def digest(ordered):
    total = hashlib.sha256()
    for name, content in ordered:
        total.update(f"{name}\0{content}\n".encode())
    return total.hexdigest()


def summary(items):
    ordered = sorted(items)
    keys = [item_key(name, content) for name, content in items]
    return {
        "count": len(items),
        "sha256": digest(ordered),
        "head": [f"{item_key(name, content):032x} {name}" for name, content in ordered[:HEAD]],
        "sketch": [f"{count} {key:x} {check:x}" for count, key, check in sketch(keys)],
    }


def read_file(kind, path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no file {path}")
    data = path.read_bytes()
    sections = read_layout(data.decode()) if kind == "layout" else read_netlist(data.decode())
    return {"lines": data.count(b"\n"), "sha256": hashlib.sha256(data).hexdigest()}, sections


def difference(recorded, items):
    # record less build, peeled into the keys that one side alone holds
    table = [[int(count), int(key, 16), int(check, 16)]
             for count, key, check in (cell.split() for cell in recorded["sketch"])]
    for cell, (count, key, check) in zip(table, sketch(item_key(name, content) for name, content in items)):
        cell[0] -= count
        cell[1] ^= key
        cell[2] ^= check
    record_only, built_only = set(), set()
    peeled = True
    while peeled:
        peeled = False
        for count, key, check in table:
            if count in (1, -1) and key and check_of(key) == check:
                (record_only if count == 1 else built_only).add(key)
                for cell in cells_of(key):
                    table[cell][0] -= count
                    table[cell][1] ^= key
                    table[cell][2] ^= check
                peeled = True
    complete = all(cell == [0, 0, 0] for cell in table)
    return record_only, built_only, complete


def describe(name, recorded, items):
    lines = [f"{name}: differs, {counted(recorded['count'])} in the record, {len(items)} built"]
    record_only, built_only, complete = difference(recorded, items)
    built = {item_key(item, content): (item, content) for item, content in items}
    recorded_names = {key >> 64 for key in record_only}
    built_names = {key >> 64 for key in built_only}

    found = sorted((*built[key], "changed" if key >> 64 in recorded_names else "added") for key in built_only)
    for item, content, change in found[:SHOWN]:
        text = f"  {change} {item}"
        if content:
            text += f", built as: {content[:160]}{' ...' if len(content) > 160 else ''}"
        lines.append(text)
    if len(found) > SHOWN:
        lines.append(f"  and {len(found) - SHOWN} more")
    missing = len(recorded_names - built_names)
    if missing:
        lines.append(f"  missing {counted(missing)} of the record, whose names the record does not hold")

    # past the table's reach, the record's first items by name still show where the difference starts
    if not complete:
        lines.append("  more items differ than the record can name")
        keys = {item: key for key, (item, _) in built.items()}
        for entry in recorded["head"]:
            recorded_key, _, recorded_name = entry.partition(" ")
            if keys.get(recorded_name) != int(recorded_key, 16):
                lines.append(f"  first item of the record by name that differs or is missing: {recorded_name}")
                break
    return lines


def write(args):
    text, sections = read_file(args.kind, args.file)
    record = {
        "title": args.title,
        "kind": args.kind,
        "file": args.file,
        "command": "scripts/rebuild_record.py " + shlex.join(sys.argv[1:]),
        "sketch_cells": TABLES * TABLE_CELLS,
        "text": text,
        "sections": {name: summary(items) for name, items in sections.items()},
    }
    Path(args.record).parent.mkdir(parents=True, exist_ok=True)
    Path(args.record).write_text(json.dumps(record, indent=1) + "\n")
    counts = ", ".join(f"{name} {len(items)}" for name, items in sections.items())
    print(f"rebuild record: {args.title} from {args.file}: {counts}")
    return 0


def check(args):
    try:
        record = json.loads(Path(args.record).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the record {args.record}: {error}")
    if record.get("sketch_cells") != TABLES * TABLE_CELLS:
        raise InputError(f"{args.record} was written with another table size; write it again")
    text, sections = read_file(record["kind"], args.file)
    print(f"rebuild check: {record['title']}, {args.file} against {args.record}")

    differing = []
    for name in dict.fromkeys([*record["sections"], *sections]):
        recorded = record["sections"].get(name)
        items = sections.get(name)
        if recorded is None or items is None:
            print(f"{name}: section {'not in the record' if recorded is None else 'not built'}")
            differing.append(name)
        elif digest(sorted(items)) != recorded["sha256"]:
            print("\n".join(describe(name, recorded, items)))
            differing.append(name)
        else:
            print(f"{name}: same, {counted(recorded['count'])}")
    if text["sha256"] != record["text"]["sha256"]:
        note = "" if differing else ", though every section holds the same items, so their order or spacing moved"
        print(f"text: differs, {record['text']['lines']} lines in the record, {text['lines']} built{note}")
        differing.append("text")

    if differing:
        print(f"REBUILD DIFFERS: {record['title']}: {', '.join(differing)}")
        return 1
    print(f"REBUILD SAME: {record['title']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    actions = parser.add_subparsers(dest="action", required=True)
    writer = actions.add_parser("write")
    writer.add_argument("kind", choices=("netlist", "layout"))
    writer.add_argument("file")
    writer.add_argument("record")
    writer.add_argument("--title", required=True)
    checker = actions.add_parser("check")
    checker.add_argument("record")
    checker.add_argument("file")
    args = parser.parse_args()
    try:
        sys.exit(write(args) if args.action == "write" else check(args))
    except InputError as error:
        print(f"rebuild {args.action}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
