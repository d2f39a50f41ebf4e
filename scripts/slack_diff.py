#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

VIEWS = [("func", "SS"), ("func", "TT"), ("func", "FF"), ("shift", "SS"), ("shift", "TT"), ("shift", "FF")]
CLOSE_NS = 0.050


def endpoints(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"slack diff: no {path}")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"slack diff: unread line in {path}: {line}")
        key = (fields[1], fields[2], fields[5])
        value = float(fields[4])
        if key not in worst or value < worst[key]:
            worst[key] = value
    if not worst:
        sys.exit(f"slack diff: no slack lines in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="sign-off run folder of the start layout")
    parser.add_argument("new", help="sign-off run folder of the changed layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for mode, corner in VIEWS:
        base = endpoints(args.base, mode, corner)
        new = endpoints(args.new, mode, corner)
        common = sorted(set(base) & set(new))
        changes = sorted((new[key] - base[key], key) for key in common)
        close = [change for change in changes if min(base[change[1]], new[change[1]]) < CLOSE_NS]
        lines.append(f"{mode} {corner}: {len(common)} endpoints in both, {len(set(base) ^ set(new))} in one only, "
                     f"{sum(1 for change, _ in changes if abs(change) >= 0.00005)} changed, "
                     f"worst of any check {min(base.values()) * 1000:+.1f} to {min(new.values()) * 1000:+.1f} ps")
        for title, rows in (("largest losses", changes[:3]), ("largest losses within 50 ps", close[:3])):
            for change, key in rows:
                lines.append(f"  {title}: {change * 1000:+.1f} ps, {key[0]} {key[1]} {key[2]} "
                             f"({base[key] * 1000:+.1f} to {new[key] * 1000:+.1f} ps)")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
