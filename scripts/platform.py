#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeregfile_128x64"
MACROS = ("fakeregfile_64x64", "fakeram_256x64")
POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power", "default_cell_leakage_power")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def strip_power(text):
    group = re.compile(r"[ \t]*\b(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS))
    pieces = []
    position = 0
    while True:
        match = group.search(text, position)
        if not match:
            break
        end = group_end(text, match.start())
        if end < len(text) and text[end] == "\n":
            end += 1
        pieces.append(text[position:match.start()])
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    attribute = re.compile(r"^[ \t]*(%s)\s*:[^;]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), re.M)
    return attribute.sub("", text)


def timing_signature(text):
    # every timing group, with its values, must survive unchanged
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        groups.append(re.sub(r"\s+", " ", text[match.start():group_end(text, match.start())]))
    return hashlib.sha256("\n".join(groups).encode()).hexdigest(), len(groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out) / "asap7"
    macro_libs = Path(args.out) / "lib"
    for folder in (out, macro_libs):
        if folder.exists():
            shutil.rmtree(folder)
    macro_libs.mkdir(parents=True)

    # copy without the withdrawn macro
    dropped = []

    def ignore(folder, names):
        skip = [name for name in names if WITHDRAWN in name]
        dropped.extend(os.path.join(folder, name) for name in skip)
        return skip

    shutil.copytree(kit, out, ignore=ignore, symlinks=False)

    for path in out.rglob("*"):
        if path.is_file() and path.suffix in (".lef", ".lib", ".v", ".sv", ".mk", ".tcl", ".cfg", ".lyt"):
            if WITHDRAWN in path.read_text(errors="replace"):
                sys.exit(f"platform: {path} still names {WITHDRAWN}")

    # macro liberty without power
    for macro in MACROS:
        path = out / "lib" / "NLDM" / f"{macro}.lib"
        original = path.read_text()
        stripped = strip_power(original)
        if re.search(r"\b(%s)\s*\(" % "|".join(POWER_GROUPS), stripped):
            sys.exit(f"platform: power groups left in {path}")
        if timing_signature(original) != timing_signature(stripped):
            sys.exit(f"platform: timing of {macro} changed")
        if "tt_" not in re.search(r"default_operating_conditions\s*:\s*(\S+)", stripped).group(1):
            sys.exit(f"platform: {macro} is no longer typical-only")
        path.write_text(stripped)
        (macro_libs / path.name).write_text(stripped)
        count = timing_signature(stripped)[1]
        print(f"platform: {macro}.lib without power groups, {count} timing groups kept")

    for name in dropped:
        print(f"platform: dropped {os.path.relpath(name, kit)}")
    if len(dropped) < 3:
        sys.exit("platform: expected LEF, Liberty and Verilog views of the withdrawn macro")


if __name__ == "__main__":
    main()
