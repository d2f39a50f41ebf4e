#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROW = 0.270
SITE = 0.054
GRID = 0.540
TAP_WIDTH = 0.108
TAP_DISTANCE = 25.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path):
    counts = {}
    cell = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\($")
    for line in Path(path).read_text().splitlines():
        match = cell.match(line)
        if match and match.group(1) != "module":
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--utilization", type=float, default=0.63)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--config", required=True, help="flow settings holding CELL_GROWTH")
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--out", required=True, help="outline settings to write, or with --frozen the report")
    parser.add_argument("--frozen", help="outline settings fixed at RTL freeze; the netlist is only measured against them")
    args = parser.parse_args()

    growth = re.search(r"^export CELL_GROWTH = ([\d.]+)", Path(args.config).read_text(), re.M)
    if not growth:
        sys.exit("outline: CELL_GROWTH missing from " + args.config)
    args.growth = float(growth.group(1))

    lef = Path(args.platform) / "lef"
    sizes = lef_sizes(sorted(lef.glob("asap7sc7p5t_28_*_1x_*.lef")) + [lef / "fakeregfile_64x64.lef", lef / "fakeram_256x64.lef"])
    counts = netlist_cells(args.netlist)

    # cell area with every DFFHQN at its scan twin
    macro_area = 0.0
    cell_area = 0.0
    swapped = 0
    for name, count in counts.items():
        if name not in sizes:
            sys.exit(f"outline: no LEF size for {name}")
        twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", name)
        if twin != name:
            swapped += count
        if name.startswith("fake"):
            macro_area += sizes[name] * count
        else:
            cell_area += sizes[twin] * count
    placed_area = cell_area * args.growth

    # height from utilization over the core less the keep-out, taps added per row
    height = math.sqrt((placed_area + macro_area) / args.utilization / (args.aspect - 1 / 16))
    for _ in range(20):
        width = args.aspect * height
        core_width = width - 2 * args.margin
        core_height = height - 2 * args.margin
        keepout = height / 4
        rows = core_height / ROW
        taps = rows * (2 + core_width / TAP_DISTANCE) * TAP_WIDTH * ROW
        free = core_width * core_height - (keepout - args.margin) ** 2
        needed = (placed_area + taps + macro_area) / args.utilization
        height *= math.sqrt(needed / free)

    core_height = snap(height - 2 * args.margin, GRID)
    core_width = snap(args.aspect * height - 2 * args.margin, GRID)
    die_width = round(core_width + 2 * args.margin, 3)
    die_height = round(core_height + 2 * args.margin, 3)
    # never smaller than a quarter of the height
    keepout = round(math.ceil(die_height / 4 / GRID - 1e-9) * GRID, 3)

    if args.frozen:
        settings = dict(re.findall(r"^export (\w+) = (.+)$", Path(args.frozen).read_text(), re.M))
        die = [float(v) for v in settings["DIE_AREA"].split()]
        core = [float(v) for v in settings["CORE_AREA"].split()]
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        core_width, core_height = round(core[2] - core[0], 3), round(core[3] - core[1], 3)
        keepout = float(settings["KEEPOUT_SIDE"])
        rows = core_height / ROW
        taps = rows * (2 + core_width / TAP_DISTANCE) * TAP_WIDTH * ROW
    free = core_width * core_height - (keepout - args.margin) ** 2

    report = {
        "synthesized cells": sum(count for name, count in counts.items() if not name.startswith("fake")),
        "macros": sum(count for name, count in counts.items() if name.startswith("fake")),
        "flops swapped to scan": swapped,
        "cell area with scan flops (um2)": round(cell_area, 1),
        "placement growth": args.growth,
        "taps (um2)": round(taps, 1),
        "macro area (um2)": round(macro_area, 1),
        "die (um)": f"{die_width} x {die_height}",
        "core (um)": f"{core_width} x {core_height}",
        "aspect": round(die_width / die_height, 3),
        "keep-out side (um)": keepout,
        "expected utilization less keep-out (%)": round(100 * (placed_area + taps + macro_area) / free, 1),
        "expected utilization of core (%)": round(100 * (placed_area + taps + macro_area) / (core_width * core_height), 1),
    }
    text = "".join(f"{key}: {value}\n" for key, value in report.items())
    if args.frozen:
        Path(args.out).write_text(f"outline frozen in {args.frozen}\n" + text)
        sys.stdout.write(text)
        return
    Path(args.out).with_suffix(".rpt").write_text(text)
    Path(args.out).write_text(
        "# generated by scripts/outline.py from the synthesized netlist at RTL freeze; do not edit\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {args.margin} {args.margin} {round(args.margin + core_width, 3)} {round(args.margin + core_height, 3)}\n"
        f"export KEEPOUT_SIDE = {keepout}\n"
        f"export MACRO_AREA = {round(macro_area, 3)}\n"
    )
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
