#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model", "tests", "memories/models", "design.json")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco source: {patch} does not apply cleanly\n{result.stdout}{result.stderr}")
        print(f"eco source: {patch} applied")

    # the copy's own paths, from the project's root
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {design_file} names {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
