#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_views import Check

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
ENDPOINT = re.compile(r"^(.*\S)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
WORST = re.compile(r"^(\S+ \S+ all) (-?[\d.]+)$")
DELAY = re.compile(r"^set_(?:input|output)_delay (-?[\d.]+) ")
GROUPS = (
    ("sym_", re.compile(r"^sym_")),
    ("lbl_", re.compile(r"^lbl_")),
    ("dither_", re.compile(r"^dither_")),
    ("AHB inputs", re.compile(r"^(hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hwdata|hready|hresetn)(\[|$)")),
    ("AHB outputs", re.compile(r"^(hreadyout|hrdata|hresp|irq)(\[|$)")),
    ("scan", re.compile(r"^(scan_in|scan_out|scan_en|test_mode)(\[|$)")),
    ("core_rst_n", re.compile(r"^core_rst_n$")),
)
CHECKS = {"max": "setup", "min": "hold"}


def read(folder, name):
    path = Path(folder) / name
    if not path.is_file():
        sys.exit(f"views: {path} is missing")
    return path.read_text().splitlines()


def references(lines):
    found = {}
    for line in lines:
        pin = REFERENCE.search(line)
        clock = CLOCK.search(line)
        if pin and clock:
            found.setdefault(clock.group(1), set()).add(pin.group(1))
    return found


# each line as its label and its slack, or as itself with no slack
def slacks(lines):
    rows = []
    for line in lines:
        worst = WORST.match(line)
        endpoint = ENDPOINT.match(line)
        if worst:
            rows.append((worst.group(1), worst.group(1), float(worst.group(2))))
        elif endpoint:
            rows.append(("endpoint", endpoint.group(1), float(endpoint.group(4))))
        else:
            rows.append((line, line, None))
    return rows


# {(side, check, end, start): slack in ps} of one corner
def port_paths(folder, corner):
    paths = {}
    for line in read(folder, f"{corner}.tsv"):
        side, check, slack, end, start = line.split("\t")
        paths[(side, check, end, start)] = float(slack)
    return paths


def group(path, ports):
    side, check, end, start = path
    port = end if end in ports else start
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("helper", help="report folder of the view SDC on the helper's reference registers")
    parser.add_argument("view", help="report folder of the view SDC")
    parser.add_argument("--committed-ports", required=True,
                        help="port path slacks of the committed SDC, each corner timed in a session of its own")
    parser.add_argument("--view-ports", required=True, help="port path slacks of the view SDC")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--optimism-ps", type=float, required=True,
                        help="how much better than the committed SDC a port path of the view may time")
    parser.add_argument("--out")
    args = parser.parse_args()
    check = Check()

    # port delays, the reference pin aside, each the same or moved the pessimistic way
    helper = read(args.helper, "port_delays.txt")
    view = read(args.view, "port_delays.txt")
    def keyed(lines):
        return {DELAY.sub(" DELAY ", REFERENCE.sub("-reference_pin PIN", line)): float(DELAY.search(line).group(1))
                for line in lines if DELAY.search(line)}
    before_delays, after_delays = keyed(helper), keyed(view)
    same = set(before_delays) == set(after_delays) and len(before_delays) == len(helper) == len(view)
    moves = {key: after_delays[key] - before_delays[key] for key in before_delays} if same else {}
    wrong = [key for key, move in moves.items() if (move < 0) == (" -max " in key) and move != 0]
    check.item("port delays", same and len(helper) > 0 and not wrong,
               f"{len(helper)} on the helper's registers, {len(view)} in the view, "
               + ("alike but for the reference pin and the margins" if same else "they differ in more than the reference pin")
               + (f", up to {max(abs(move) for move in moves.values()):.2f} ps apart" if moves else "")
               + (f", {len(wrong)} moved the optimistic way" if wrong else ""))
    before, after = references(helper), references(view)
    for clock in sorted(set(before) | set(after)):
        old, new = sorted(before.get(clock, ())), sorted(after.get(clock, ()))
        check.item(f"{clock} reference", len(old) == 1 and len(new) == 1,
                   f"{', '.join(old) or 'none'} for the helper, {', '.join(new) or 'none'} in the view")

    # the same report with the view's references
    rows = slacks(read(args.helper, "slack.txt"))
    other = slacks(read(args.view, "slack.txt"))
    alike = len(rows) == len(other) and all(a[0] == b[0] and (a[2] is None) == (b[2] is None)
                                             for a, b in zip(rows, other))
    figures = sum(row[2] is not None for row in rows)
    check.item("slack report", alike and figures > 0,
               f"{len(rows)} lines with {figures} slacks for the helper, {len(other)} lines in the view's")

    # each port path against the committed SDC at each corner, as committed minus view
    ports = {match.group(1) for line in view for match in [re.search(r"\[get_ports \{([^}]*)\}\]$", line)] if match}
    table = {}
    for corner in args.corners:
        committed = port_paths(args.committed_ports, corner)
        timed = port_paths(args.view_ports, corner)
        unmatched = sorted(set(committed) ^ set(timed))
        check.item(f"{corner} port paths", committed and not unmatched,
                   f"{len(committed)} path ends of the committed SDC, {len(timed)} of the view"
                   + (f", {len(unmatched)} in one alone, first {' '.join(unmatched[0])}" if unmatched else ", the same"))
        margins = {path: committed[path] - timed[path] for path in set(committed) & set(timed)}
        optimistic = sorted((margin, path) for path, margin in margins.items() if margin < -args.optimism_ps)
        worst = min(margins.items(), key=lambda item: item[1], default=None)
        detail = f"{len(optimistic)} of {len(margins)} path ends time more than {args.optimism_ps:g} ps better in the view"
        if worst:
            side, kind, end, start = worst[0]
            detail += f"; least margin {worst[1]:+.2f} ps ({kind}, {start} to {end})"
        check.item(f"{corner} port paths no better than committed", margins and not optimistic, detail)
        for path, margin in margins.items():
            key = (group(path, ports), corner, CHECKS[path[0]])
            low, high = table.get(key, (margin, margin))
            table[key] = (min(low, margin), max(high, margin))

    lines = ["", "committed minus view slack of the port paths in ps, negative where the view is optimistic:"]
    names = [name for name, _ in GROUPS] + ["other"]
    order = lambda key: (names.index(key[0]), args.corners.index(key[1]), list(CHECKS.values()).index(key[2]))
    for key in sorted(table, key=order):
        lines.append(f"  {key[0]:12s} {key[1]:8s} {key[2]:6s} {table[key][0]:+7.2f} to {table[key][1]:+7.2f}")
    text = "\n".join(lines) + "\n"
    try:
        check.finish(args.out, f"{args.view} against the committed SDC")
    finally:
        print(text, end="")
        if args.out:
            with open(args.out, "a") as out:
                out.write(text)


if __name__ == "__main__":
    main()
