#!/usr/bin/env python3
import argparse
import json
import re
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


def cone(patch, plan, netlist_path, lef):
    # the registers that the patch declares, its spares, and every register or port that a net it touched reaches
    # through logic, since a rerouted net moves the slack of all that it feeds
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from check_spares import Netlist, read_lef

    names = set()
    for line in Path(patch).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["registers"]:
            for word in words[1:]:
                match = re.fullmatch(r"(\S+)\[(\d+)\.\.(\d+)\]", word)
                if match:
                    names |= {f"{match.group(1)}[{index}]" for index in range(int(match.group(2)), int(match.group(3)) + 1)}
                else:
                    names.add(word)
    used = json.loads(Path(plan).read_text())
    names |= {cell["spare"] for cell in used["cells"]}

    masters = read_lef(lef)[0]
    netlist = Netlist(netlist_path)
    loads, outputs = {}, {}
    for instance, (master, pins) in netlist.instances.items():
        out_pins = set(masters.get(master, {}).get("outputs", []))
        for pin, bits in pins.items():
            if len(bits) != 1 or bits[0] is None:
                continue
            net = netlist.identity(bits[0])
            if pin in out_pins:
                outputs.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append(instance)
    sequential = re.compile(r"^(SDF|DFF|ICG|fake)")
    nets = list(used["touched_nets"])
    seen = set(nets)
    while nets:
        net = nets.pop()
        for instance in loads.get(net, []):
            names.add(instance)
            if sequential.match(netlist.instances[instance][0]):
                continue
            for output in outputs.get(instance, []):
                if output not in seen:
                    seen.add(output)
                    nets.append(output)
        if net in netlist.ports:
            names.add(net)
    return names


def inside(endpoint, names):
    instance = endpoint.rsplit("/", 1)[0]
    return endpoint in names or instance in names or instance.split("$")[0] in names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="sign-off run folder of the start layout")
    parser.add_argument("new", help="sign-off run folder of the changed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="gate patch whose registers, with the plan's spares and moved pins, form its cone")
    parser.add_argument("--plan", help="ECO plan of the patch")
    parser.add_argument("--netlist", help="netlist of the changed layout, for the cone")
    parser.add_argument("--lef", help="LEF folder, for the cells' pin directions")
    parser.add_argument("--tolerance-ns", type=float, help="largest change allowed outside the cone")
    args = parser.parse_args()

    names = cone(args.patch, args.plan, args.netlist, args.lef) if args.patch else None
    faults = []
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
        if names is None:
            continue
        outside = [(abs(change), change, key) for change, key in changes if not inside(key[2], names)]
        moved = sorted(item for item in outside if item[0] > args.tolerance_ns)
        cone_keys = [key for key in new if inside(key[2], names)]
        largest = max(outside)[1:] if outside else (0.0, None)
        lines.append(f"  outside the cone: {len(outside)} endpoints, largest change {largest[0] * 1000:+.1f} ps"
                     + (f" at {largest[1][2]}" if largest[1] else "") + f"; inside it: {len(cone_keys)} endpoints, "
                     f"worst {min(new[key] for key in cone_keys) * 1000:+.1f} ps" if cone_keys else "")
        faults += [f"{mode} {corner}: {key[2]} moved {change * 1000:+.1f} ps" for size, change, key in moved]
        checked = "max" if corner == "SS" else "min" if corner == "FF" else None
        if checked:
            worst = min((value for key, value in new.items() if key[0] == checked), default=None)
            if worst is None or worst < 0:
                faults.append(f"{mode} {corner}: worst {checked} slack {worst}")
    if names is not None:
        if faults:
            lines.append(f"SLACK DIFF FAIL: {len(faults)} faults: " + "; ".join(faults[:5]))
        else:
            lines.append(f"SLACK DIFF PASS: setup at SS and hold at FF at least 0 in both modes, every endpoint outside "
                         f"the patch's cone ({len(names)} cells and ports) within {args.tolerance_ns * 1000:.1f} ps of its start")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
