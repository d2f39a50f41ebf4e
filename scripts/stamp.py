#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(paths):
    total = hashlib.sha256()
    for name in sorted(set(paths)):
        path = Path(name)
        if path.is_dir():
            files = sorted(item for item in path.rglob("*") if item.is_file())
        elif path.is_file():
            files = [path]
        else:
            sys.exit(f"stamp: missing input {name}")
        for item in files:
            total.update(str(item).encode() + b"\0")
            total.update(hashlib.sha256(item.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("check", "write"))
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="+")
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args()

    stamp = Path(args.stamp)
    value = digest(args.inputs)
    if args.action == "check":
        current = stamp.exists() and stamp.read_text().strip() == value
        current = current and all(Path(name).exists() for name in args.outputs)
        print(f"stamp: {stamp.stem} {'up to date' if current else 'inputs changed, rebuilding'}")
        sys.exit(0 if current else 1)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")


if __name__ == "__main__":
    main()
