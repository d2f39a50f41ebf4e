#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(differs|unmatched|undecided) registers (\S+)$")
ONLY = re.compile(r"^only in the synthesised netlist: (\S+)$")


def declared(patch):
    names = []
    for line in Path(patch).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["registers"]:
            for word in words[1:]:
                match = re.fullmatch(r"(\S+)\[(\d+)\.\.(\d+)\]", word)
                if match:
                    names += [f"{match.group(1)}[{index}]" for index in range(int(match.group(2)), int(match.group(3)) + 1)]
                else:
                    names.append(word)
    return set(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="output folder of the sign-off run against release 1.1")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    points = Path(args.folder) / "equiv" / "points.txt"
    expected = declared(args.patch)
    if not points.is_file():
        lines.append(f"ECO DIFFERENCE FAIL: {points} is missing, so the equivalence check did not run")
    elif not expected:
        lines.append(f"ECO DIFFERENCE FAIL: {args.patch} declares no registers")
    else:
        changed, undecided, unread = {}, [], []
        for line in points.read_text().splitlines():
            if not line.strip():
                continue
            match, only = LINE.match(line), ONLY.match(line)
            if match and match.group(1) == "undecided":
                undecided.append(match.group(2))
            elif match:
                changed[match.group(2)] = match.group(1)
            elif only:
                changed[only.group(1)] = "new"
            else:
                unread.append(line)
        missing = sorted(expected - set(changed))
        extra = sorted(set(changed) - expected)
        for name in sorted(changed):
            lines.append(f"{changed[name]:<10} {name}")
        for name in undecided:
            lines.append(f"undecided  {name}")
        if unread:
            lines.append(f"ECO DIFFERENCE FAIL: unread lines in {points}: {unread[:3]}")
        elif missing or extra:
            lines.append(f"ECO DIFFERENCE FAIL: declared but not different {missing}, different but not declared {extra}")
        else:
            lines.append(f"ECO DIFFERENCE PASS: {len(changed)} registers differ, exactly those the patch declares; "
                         f"{len(undecided)} undecided in this run, outside the patch")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1:]))
    return 0 if lines[-1].startswith("ECO DIFFERENCE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
