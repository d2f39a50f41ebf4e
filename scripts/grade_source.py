#!/usr/bin/env python3
"""Source of the speed grade line_monitor_1g5.

Copies the four-engine source, applies release 1.2's patches (interface revision 2) and the grade's own, and writes
the grade's design file into the copy with the copy's paths. The top module stays line_monitor, since the bench of
release 1.2 instantiates it; where --parameter is given, the copy's top takes that parameter's value as its default,
so that generate branches which no earlier release elaborates are built in the grade alone. rtl/ itself is not
touched.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model", "tests", "memories/models")
TOP_FILE = "rtl/line_monitor.sv"


def apply(patch, out):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"grade source: {patch} does not apply cleanly\n{result.stdout}{result.stderr}")
    print(f"grade source: {patch} applied")


def set_parameter(out, setting):
    name, _, value = setting.partition("=")
    if not name or not value:
        sys.exit(f"grade source: --parameter {setting!r} is not NAME=VALUE")
    path = out / TOP_FILE
    text = path.read_text()
    header = re.compile(rf"(\Amodule line_monitor #\(\n(?:    [^\n]*\n)*?    parameter \w+(?: \w+)? {name} = )([^,\n]+)")
    found = header.search(text)
    if not found:
        sys.exit(f"grade source: {TOP_FILE} has no top parameter {name} in its header")
    path.write_text(text[:found.start(2)] + value + text[found.end(2):])
    print(f"grade source: {TOP_FILE} sets {name} = {value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the grade's design file, paths from the copy's root")
    parser.add_argument("--patches", nargs="*", default=[], help="patches in order: release 1.2's, then the grade's")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE, the copy's top default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for name in COPIED:
        shutil.copytree(Path(name), out / name)
    for patch in args.patches:
        apply(patch, out)
    for setting in args.parameter:
        set_parameter(out, setting)
    if args.parameter:
        path = out / TOP_FILE
        patches = ", ".join(Path(patch).name for patch in args.patches) or "no patch"
        note = (f"// top of the speed grade line_monitor_1g5, written by scripts/grade_source.py: {TOP_FILE} after\n"
                f"// {patches}, with {', '.join(args.parameter)}\n")
        path.write_text(note + path.read_text())

    # the copy's own paths, from the project's root
    design = json.loads(Path(args.design).read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
        if not Path(name).exists():
            sys.exit(f"grade source: {name} is named by {args.design} but not in the copy")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade source: {out / 'design.json'} names {len(design['files'])} RTL files, top {design['top']}")


if __name__ == "__main__":
    main()
