#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

UNITS = [
    (r"u_capture\.", "capture"),
    (r"g_engine\\?\[(\d)\\?\]\.", "engine {0}"),
    (r"u_readout\.", "readout"),
    (r"u_fit\.", "fit"),
    (r"u_core_regs\.", "core registers"),
    (r"u_ahb\.", "AHB registers"),
    (r"u_(core|bus)_reset\.", "reset synchronizers"),
]
POINT = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "port" if "/" not in name else "layout buffer"


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        group = re.search(r"Path Group: (\S+)", block)
        arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
        data = block.split("data arrival time")[0]
        cell = wire = 0.0
        cells = 0
        launch = None
        for line in data.splitlines():
            match = POINT.match(line)
            if not match or match.group(8) is None:
                continue
            delay = float(match.group(4))
            if match.group(1) is not None:
                if launch is None:
                    launch = delay
                else:
                    cell += delay
                    cells += 1
            else:
                wire += delay
        if slack:
            yield {
                "start": start, "end": end, "slack": float(slack.group(1)),
                "group": group.group(1) if group else "",
                "arrival": float(arrival.group(1)) if arrival else 0.0,
                "launch": launch or 0.0, "cells": cells, "cell": cell, "wire": wire,
            }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    found = sorted(paths(Path(args.report).read_text()), key=lambda item: item["slack"])
    lines = ["worst setup paths, slow corner (ps)", ""]
    lines.append(f"{'slack':>7} {'clk-q':>6} {'cells':>5} {'logic':>7} {'wire':>6}  {'from':20} {'to':20} start -> end")
    for item in found[:args.count]:
        lines.append(
            f"{item['slack']:7.1f} {item['launch']:6.1f} {item['cells']:5d} {item['cell']:7.1f} {item['wire']:6.1f}  "
            f"{unit_of(item['start']):20} {unit_of(item['end']):20} {item['start']} -> {item['end']}"
        )
    failing = [item for item in found if item["slack"] < 0]
    lines.append("")
    lines.append(f"{len(failing)} of {len(found)} reported endpoints fail")
    by_pair = {}
    for item in failing:
        key = (unit_of(item["start"]), unit_of(item["end"]))
        by_pair[key] = min(by_pair.get(key, 0.0), item["slack"])
    for (source, target), slack in sorted(by_pair.items(), key=lambda pair: pair[1]):
        lines.append(f"  {source} -> {target}: worst {slack:.1f}")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
