#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# planned cells of each unit, the synthesized count of the frozen RTL
UNITS = [
    ("capture", r"u_capture\.", 3583),
    ("engine 0", r"g_engine\[0\]\.", 7426),
    ("engine 1", r"g_engine\[1\]\.", 7383),
    ("engine 2", r"g_engine\[2\]\.", 7434),
    ("engine 3", r"g_engine\[3\]\.", 7388),
    ("readout", r"u_readout\.", 24633),
    ("fit", r"u_fit\.", 33066),
    ("core registers", r"u_core_regs\.", 3575),
    ("AHB registers", r"u_ahb\.", 503),
    ("reset synchronizers", r"u_(core|bus)_reset\.", None),
]
PLANNED_TOTAL = 95027
MACRO = re.compile(r"^fake")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")


def lef_sizes(folder):
    sizes = {}
    for path in sorted(Path(folder).glob("*.lef")):
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        start = text.index("\nCOMPONENTS")
        section = text[start:text.index("\nEND COMPONENTS", start)]
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
            yield match.group(1).replace("\\", ""), match.group(2)
    else:
        for match in re.finditer(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(\s*$", text, re.M):
            if match.group(1) != "module":
                yield match.group(2).replace("\\", ""), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="synthesized netlist (.v) or placed DEF (.def)")
    parser.add_argument("--lef", required=True, help="folder of the platform LEF files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    rows = {name: [0, 0, 0.0] for name, _, _ in UNITS}
    other = {"added by layout (buffers, clock tree)": [0, 0, 0.0], "taps": [0, 0, 0.0], "top-level glue": [0, 0, 0.0]}
    macros = 0
    macro_area = 0.0
    for name, master in instances(args.design):
        area = sizes.get(master)
        if area is None:
            sys.exit(f"cell_count: no LEF size for {master}")
        if MACRO.match(master):
            macros += 1
            macro_area += area
            continue
        if FILL.match(master):
            continue
        for unit, pattern, _ in UNITS:
            if re.match(pattern, name):
                row = rows[unit]
                break
        else:
            if TAP.match(master):
                row = other["taps"]
            elif "." in name or args.design.endswith(".v"):
                row = other["top-level glue"]
            else:
                row = other["added by layout (buffers, clock tree)"]
        row[0] += 1
        row[1] += bool(FLOP.match(master))
        row[2] += area

    lines = [f"cells by unit in {args.design}", ""]
    lines.append(f"{'unit':40} {'cells':>8} {'flops':>7} {'area um2':>10} {'planned':>8} {'ratio':>6}")
    total = [0, 0, 0.0]
    for unit, _, planned in UNITS:
        count, flops, area = rows[unit]
        ratio = f"{count / planned:.2f}" if planned else ""
        lines.append(f"{unit:40} {count:8d} {flops:7d} {area:10.1f} {planned or '':>8} {ratio:>6}")
        total = [total[0] + count, total[1] + flops, total[2] + area]
    for unit, (count, flops, area) in other.items():
        if count:
            lines.append(f"{unit:40} {count:8d} {flops:7d} {area:10.1f}")
            total = [total[0] + count, total[1] + flops, total[2] + area]
    lines.append(f"{'all standard cells':40} {total[0]:8d} {total[1]:7d} {total[2]:10.1f} {PLANNED_TOTAL:8d} {total[0] / PLANNED_TOTAL:6.2f}")
    lines.append(f"{'macros':40} {macros:8d} {'':7} {macro_area:10.1f}")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
