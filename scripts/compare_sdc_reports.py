#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_views import Check

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
ENDPOINT = re.compile(r"^(.*\S)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
WORST = re.compile(r"^(\S+ \S+ all) (-?[\d.]+)$")


def read(folder, name):
    path = Path(folder) / name
    if not path.is_file():
        sys.exit(f"views: {path} is missing")
    return path.read_text().splitlines()


def references(lines):
    found = {}
    for line in lines:
        pin = REFERENCE.search(line)
        clock = CLOCK.search(line)
        if pin and clock:
            found.setdefault(clock.group(1), set()).add(pin.group(1))
    return found


# each line as its label and its slack, or as itself with no slack
def slacks(lines):
    rows = []
    for line in lines:
        worst = WORST.match(line)
        endpoint = ENDPOINT.match(line)
        if worst:
            rows.append((worst.group(1), worst.group(1), float(worst.group(2))))
        elif endpoint:
            rows.append(("endpoint", endpoint.group(1), float(endpoint.group(4))))
        else:
            rows.append((line, line, None))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("helper", help="report folder of the view SDC on the helper's reference registers")
    parser.add_argument("view", help="report folder of the view SDC")
    parser.add_argument("--out")
    args = parser.parse_args()
    check = Check()

    # port delays, the reference pin aside
    helper = read(args.helper, "port_delays.txt")
    view = read(args.view, "port_delays.txt")
    plain = [REFERENCE.sub("-reference_pin PIN", line) for line in helper]
    same = plain == [REFERENCE.sub("-reference_pin PIN", line) for line in view]
    check.item("port delays", same and len(helper) > 0,
               f"{len(helper)} on the helper's registers, {len(view)} in the view, "
               + ("alike but for the reference pin" if same else "they differ in more than the reference pin"))
    before, after = references(helper), references(view)
    for clock in sorted(set(before) | set(after)):
        old, new = sorted(before.get(clock, ())), sorted(after.get(clock, ()))
        check.item(f"{clock} reference", len(old) == 1 and len(new) == 1,
                   f"{', '.join(old) or 'none'} for the helper, {', '.join(new) or 'none'} in the view")

    # the same report, with slacks moved by the reference alone
    rows = slacks(read(args.helper, "slack.txt"))
    other = slacks(read(args.view, "slack.txt"))
    alike = len(rows) == len(other) and all(a[0] == b[0] and (a[2] is None) == (b[2] is None)
                                             for a, b in zip(rows, other))
    figures = sum(row[2] is not None for row in rows)
    check.item("slack report", alike and figures > 0,
               f"{len(rows)} lines with {figures} slacks for the helper, {len(other)} lines in the view's")
    check.finish(args.out, f"{args.view} against {args.helper}")

    # what the reference moved, for the record
    moves = [(abs(a[2] - b[2]), a[1], b[1]) for a, b in zip(rows, other) if a[2] is not None]
    move, label, moved = max(moves)
    where = label if label == moved else f"{label} for the helper, {moved} in the view"
    note = f"largest slack move: {move:.2f} ps ({where})\n"
    print(note, end="")
    if args.out:
        with open(args.out, "a") as out:
            out.write(note)


if __name__ == "__main__":
    main()
