#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^(\s*set_(input|output)_delay\s+-clock\s+(\w+)\s+-reference_pin\s+\[get_pins \{([^}]*)\}\]\s+"
                   r"-(max|min)\s+)(-?[\d.]+)(\s.*)$")
HEADER = re.compile(r"^# port delays count from")


def arrivals(folder, corner):
    # {(role, clock): (pin, early, late)}
    path = Path(folder) / f"{corner}.arrivals"
    if not path.is_file():
        sys.exit(f"view margins: {path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        role, clock, pin, early, late = line.split("\t")
        found.setdefault(clock, {}).setdefault(role, []).append((pin, float(early), float(late)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="view SDC, rewritten in place")
    parser.add_argument("--arrivals", required=True,
                        help="folder of the committed SDC's sessions of one corner, with CORNER.arrivals each")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = Path(args.sdc).read_text().splitlines()
    views = {}
    for line in lines:
        match = DELAY.match(line)
        if match:
            views.setdefault(match.group(3), set()).add(match.group(4))
    if not views or any(len(pins) != 1 for pins in views.values()):
        sys.exit(f"view margins: {args.sdc} must count each clock's port delays from one register")

    # largest gap at any corner between the view's register and the one that sign-off takes there
    report = []
    margins = {}
    for clock, pins in sorted(views.items()):
        view_pin = next(iter(pins))
        gaps = {("input", "max"): 0.0, ("output", "max"): 0.0, ("input", "min"): 0.0, ("output", "min"): 0.0}
        for corner in args.corners:
            found = arrivals(args.arrivals, corner).get(clock, {})
            references = found.get("reference", [])
            signoff = [row for row in references if row[0] != view_pin] or references
            named = [row for row in references + found.get("named", []) if row[0] == view_pin]
            if len(signoff) != 1 or len(named) != 1:
                sys.exit(f"view margins: no single register of sign-off and of the view for {clock} at the {corner} corner")
            (pin, early, late), (_, view_early, view_late) = signoff[0], named[0]
            # setup counts from the late arrival at the reference and hold from the early one, for inputs and outputs
            # alike: a later reference delays an input's data and an output's required time
            gaps[("input", "max")] = max(gaps[("input", "max")], late - view_late)
            gaps[("output", "max")] = max(gaps[("output", "max")], view_late - late)
            gaps[("input", "min")] = max(gaps[("input", "min")], view_early - early)
            gaps[("output", "min")] = max(gaps[("output", "min")], early - view_early)
            report.append(f"{clock} {corner}: sign-off's {pin} at {early:.3f}:{late:.3f} ps, "
                          f"the view's {view_pin} at {view_early:.3f}:{view_late:.3f} ps")
        margins[clock] = {key: math.ceil(gap * 100) / 100 for key, gap in gaps.items()}
        report.append(f"{clock} margins: " + ", ".join(f"{kind} -{side} {margins[clock][(kind, side)]:.2f} ps"
                                                      for kind, side in gaps))

    # each -max delay raised and each -min delay lowered by its margin
    text = []
    for line in lines:
        if HEADER.match(line):
            text.append(line)
            continue
        match = DELAY.match(line)
        if match:
            margin = margins[match.group(3)][(match.group(2), match.group(5))]
            if margin > 0:
                value = float(match.group(6))
                value = value + margin if match.group(5) == "max" else value - margin
                line = f"{match.group(1)}{value:.2f}{match.group(7)}"
        text.append(line)
    notes = [f"# {clock}: " + ", ".join(f"{kind} -{side} {margin[(kind, side)]:.2f} ps" for kind, side in margin)
             for clock, margin in sorted(margins.items())]
    at = next((index for index, line in enumerate(text) if HEADER.match(line)), None)
    if at is None:
        sys.exit(f"view margins: {args.sdc} has no comment on its port delays")
    while at + 1 < len(text) and text[at + 1].startswith("#"):
        at += 1
    text[at + 1:at + 1] = [
        "# Sign-off takes the register nearest the mean at each corner, one corner a session. Each delay below therefore",
        "# moves the pessimistic way by the largest gap at any corner between that register's late arrival (setup) or",
        "# early arrival (hold) and this one's, so that no port path times better here than there.",
    ] + notes
    Path(args.sdc).write_text("\n".join(text) + "\n")
    print("\n".join(report))
    if args.out:
        Path(args.out).write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
