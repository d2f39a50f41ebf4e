#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

RESET_PORTS = {"core_rst_n", "hresetn"}
SIDES = {"max": ("setup", "SS"), "min": ("hold", "FF")}


class TableError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path}: no such file")
    ends, macro_pins, ports = [], set(), set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7:
                raise TableError(f"{path}:{number}: slack line with {len(fields)} fields")
            _, side, role, _, slack, end, start = fields
            try:
                ends.append((float(slack) * 1000.0, side, role, start, end))
            except ValueError:
                raise TableError(f"{path}:{number}: slack {slack!r} is no number")
        elif kind == "macro_pin":
            macro_pins.add(fields[1])
        elif kind == "port":
            ports.add(fields[1])
    if not ends:
        raise TableError(f"{path}: no slack lines")
    return ends, macro_pins, ports


def base_port(name):
    return name.split("[")[0]


def classify(role, start, end, macro_pins, ports):
    if role in ("recovery", "removal") or base_port(start) in RESET_PORTS:
        return "reset"
    if start in ports or end in ports or base_port(start) in ports or role.startswith("output"):
        return "port"
    if start in macro_pins:
        return "macro to flop"
    if end in macro_pins:
        return "flop to macro"
    return "flop to flop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off run's timing folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        for side, (check, corner) in SIDES.items():
            path = Path(args.timing) / args.mode / corner / "sta.tsv"
            ends, macro_pins, ports = read_table(path)
            chosen = sorted((end for end in ends if end[1] == side), key=lambda end: end[0])
            if len(chosen) < args.count:
                raise TableError(f"{path}: only {len(chosen)} {check} ends")
            worst = {}
            rows = []
            for slack, _, role, start, end in chosen:
                kind = classify(role, start, end, macro_pins, ports)
                worst.setdefault(kind, (slack, role, start, end))
                if len(rows) < args.count:
                    rows.append((slack, kind, role, start, end))
            lines.append(f"{args.count} worst {check} ends, mode {args.mode}, corner {corner} ({path})")
            lines.append("")
            lines.append(f"  {'slack ps':>8}  {'class':<13}  {'check':<13}  start -> end")
            for slack, kind, role, start, end in rows:
                lines.append(f"  {slack:8.1f}  {kind:<13}  {role:<13}  {start} -> {end}")
            lines.append("")
            lines.append(f"worst {check} end of each class")
            lines.append("")
            for kind, (slack, role, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
                lines.append(f"  {slack:8.1f}  {kind:<13}  {role:<13}  {start} -> {end}")
            lines.append("")
    except TableError as error:
        sys.exit(f"path classes: {error}")
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
