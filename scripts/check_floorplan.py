#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ASPECT = 1.6
UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 2.0
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
CHAINS = 16
CHAIN_CLOCKS = {"core_clk": range(0, 15), "hclk": range(15, 16)}
MACROS = {"fakeregfile_64x64": 16, "fakeram_256x64": 2}
WITHDRAWN = "fakeregfile_128x64"
MACRO_ORIENTS = {"N", "FN"}
# asynchronously reset flops without a scan twin, by design
UNSCANNED = [
    r"u_core_reset\.stage[12]\b", r"u_bus_reset\.stage[12]\b",
    r"u_capture\.u_symbol_input\.sym_ready\b", r"u_capture\.u_label_input\.lbl_ready\b",
    r"u_ahb\.hreadyout\b", r"u_ahb\.hresp\b", r"u_ahb\.transfer_held\b",
]
SIDES = [
    ("west", ["sym_*"]),
    ("north", ["lbl_*"]),
    ("east", ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready",
              "hreadyout", "hrdata*", "hresp", "irq", "dither_phase", "hclk", "hresetn"]),
    ("south", ["core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
]
SITE = 0.054
ROW = 0.270
FILL = re.compile(r"^(FILLER|DECAP)")
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")


class Check:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        self.failed += not ok


def lef_sizes(folder):
    sizes = {}
    for path in sorted(Path(folder).glob("*.lef")):
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    return text[start.end():text.index(f"\nEND {name}", start.end())]


def match_any(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def overlap(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


def parse(path, sizes):
    text = Path(path).read_text()
    read_vias(text, LEF_FOLDER)
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
        count, step = int(match.group(4)), int(match.group(6)) / dbu
        rows.append((x, y, x + count * step, y + ROW))
    design["core"] = [min(row[0] for row in rows), min(row[1] for row in rows),
                      max(row[2] for row in rows), max(row[3] for row in rows)]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            components[name] = (master, None, None, None)
            continue
        x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = (master, place.group(1), place.group(4), (x, y, x + width, y + height))
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        pins[match.group(1).replace("\\", "")] = (
            match.group(2).replace("\\", ""),
            layer.group(1) if layer else None,
            (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None,
        )
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"- (PLACEMENT|LAYER (\S+))[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        kind = "placement" if match.group(1) == "PLACEMENT" else match.group(2)
        if "+ SOFT" in match.group(0) or "+ PARTIAL" in match.group(0):
            kind = "soft"
        blockages.append((kind, [int(match.group(index)) / dbu for index in range(3, 7)]))
    design["blockages"] = blockages

    design["shapes"] = list(routing(section(text, "SPECIALNETS"), dbu, False)) + list(routing(section(text, "NETS"), dbu, True))

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        body = match.group(2).split("+ ROUTED")[0]
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    design["nets"] = nets
    return design


def routing(text, dbu, extended):
    # wires as rectangles and vias as points, by layer; only signal wires run on past their end points
    for statement in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)?(.*?)(?=\bNEW\b|\+ ROUTED|;)", text, re.S):
        layer, width = statement.group(1), int(statement.group(2) or 0) / dbu
        points = []
        last = None
        for point in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.group(3)):
            x = last[0] if point.group(1) == "*" else int(point.group(1)) / dbu
            y = last[1] if point.group(2) == "*" else int(point.group(2)) / dbu
            last = (x, y)
            points.append(last)
        half = width / 2
        for start, end in zip(points, points[1:]):
            along_x = start[1] == end[1]
            run = half if extended else 0.0
            grow_x, grow_y = (run, half) if along_x else (half, run)
            yield layer, (min(start[0], end[0]) - grow_x, min(start[1], end[1]) - grow_y,
                          max(start[0], end[0]) + grow_x, max(start[1], end[1]) + grow_y)
        if points and re.search(r"\)\s+(\S+)\s*$", statement.group(3).strip() + " "):
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", statement.group(3).strip())
            if via:
                yield via.group(1), (last[0], last[1], last[0], last[1])


VIA_LAYERS = {}


def via_layers(name):
    return VIA_LAYERS.get(name, {name})


def read_vias(def_text, lef_folder):
    for path in sorted(Path(lef_folder).glob("*tech*.lef")):
        for match in re.finditer(r"^VIA (\S+).*?^END \1", path.read_text(), re.M | re.S):
            VIA_LAYERS[match.group(1)] = set(re.findall(r"LAYER (M\d+) ;", match.group(0)))
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(def_text, "VIAS"), re.M | re.S):
        layers = set(re.findall(r"\b(M\d+)\b", match.group(2)))
        VIA_LAYERS[match.group(1)] = layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--spares", help="name prefix of spare flops, which stay off the chains")
    parser.add_argument("--used", help="ECO plan whose spare flops hold registers and belong on the chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    global LEF_FOLDER
    LEF_FOLDER = args.lef
    sizes = lef_sizes(args.lef)
    design = parse(args.def_file, sizes)
    check = Check()
    die, core, components = design["die"], design["core"], design["components"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # outline
    aspect = die_width / die_height
    check.item("outline", abs(aspect / ASPECT - 1) <= 0.01,
               f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.3f}:1 against {ASPECT}:1")

    # keep-out
    side = die_height / 4
    keepout = (die[0], die[3] - side, die[0] + side, die[3])
    placement = [box for kind, box in design["blockages"] if kind == "placement"]
    found = [box for box in placement if box[0] == die[0] and box[3] == die[3]]
    extents = (found[0][2] - found[0][0], found[0][3] - found[0][1]) if found else (0, 0)
    ok = len(found) == 1 and all(side - 1e-3 <= extent <= side + 0.54 for extent in extents)
    if found:
        keepout = tuple(found[0])
    check.item("keep-out placement blockage", ok,
               f"{keepout[2] - keepout[0]:.3f} um square at the north-west corner, at least a quarter of the height ({side:.3f})")
    layers = {kind for kind, box in design["blockages"] if kind in SIGNAL_LAYERS and tuple(box) == keepout}
    check.item("keep-out routing blockages", layers == SIGNAL_LAYERS, f"on {' '.join(sorted(layers)) or 'no layer'}")
    inside = [name for name, (master, status, orient, box) in components.items() if box and overlap(box, keepout)]
    check.item("keep-out free of instances", not inside, f"{len(inside)} inside" + (f", first {inside[0]}" if inside else ""))
    routed = [(layer, box) for layer, box in design["shapes"]
              if via_layers(layer) & SIGNAL_LAYERS and (overlap(box, keepout) if box[0] != box[2] else
                                                         keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3])]
    check.item("keep-out free of routing on M1 to M7", not routed,
               f"{len(routed)} shapes inside" + (f", first on {routed[0][0]} at {routed[0][1]}" if routed else ""))

    # utilization
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, (master, status, orient, box) in components.items()
                    if box and not FILL.match(master))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cut = max(0.0, min(keepout[2], core[2]) - max(keepout[0], core[0])) * max(0.0, min(keepout[3], core[3]) - max(keepout[1], core[1]))
    less_keepout = 100 * cell_area / (core_area - cut)
    whole = 100 * cell_area / core_area
    check.item("utilization over the core less the keep-out", abs(less_keepout - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{less_keepout:.1f}% against {UTILIZATION}% +- {UTILIZATION_TOLERANCE}")
    check.item("utilization over the whole core", 0 < whole < less_keepout, f"{whole:.1f}%")

    # macros
    macros = {name: value for name, value in components.items() if value[0].startswith("fake")}
    counts = defaultdict(int)
    for master, status, orient, box in macros.values():
        counts[master] += 1
    check.item("macros", dict(counts) == MACROS and WITHDRAWN not in counts,
               ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    wrong = [name for name, (master, status, orient, box) in macros.items() if orient not in MACRO_ORIENTS or status != "FIXED"]
    check.item("macro orientation R0 or MY, fixed", not wrong, f"{len(wrong)} otherwise" + (f", first {wrong[0]}" if wrong else ""))
    off = [name for name, (master, status, orient, box) in macros.items()
           if abs(round((box[0] - core[0]) / SITE) * SITE - (box[0] - core[0])) > 1e-4
           or abs(round((box[1] - core[1]) / ROW) * ROW - (box[1] - core[1])) > 1e-4
           or box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    check.item("macros on the placement grid inside the core", not off, f"{len(off)} off" + (f", first {off[0]}" if off else ""))
    names = sorted(macros)
    clashes = [(a, b) for index, a in enumerate(names) for b in names[index + 1:] if overlap(macros[a][3], macros[b][3])]
    clashes += [(name, "keep-out") for name in names if overlap(macros[name][3], keepout)]
    check.item("macros apart", not clashes, f"{len(clashes)} overlaps")

    # pins
    margin = 0.5
    wrong_side = []
    wrong_layer = []
    for name, (net, layer, place) in design["pins"].items():
        if layer not in SIGNAL_LAYERS:
            wrong_layer.append(name)
        if place is None:
            wrong_side.append(name)
            continue
        x, y = place
        sides = {"west": x <= die[0] + margin and y <= keepout[1], "east": x >= die[2] - margin,
                 "north": y >= die[3] - margin and x >= keepout[2], "south": y <= die[1] + margin}
        for side_name, patterns in SIDES:
            if match_any(name, patterns) and not sides[side_name]:
                wrong_side.append(f"{name} ({side_name})")
    signal_pins = [name for name in design["pins"] if name not in ("VDD", "VSS")]
    check.item("pin sides", not wrong_side and all(any(match_any(name, patterns) for _, patterns in SIDES) for name in signal_pins),
               f"{len(signal_pins)} pins, {len(wrong_side)} misplaced" + (f", first {wrong_side[0]}" if wrong_side else ""))
    check.item("pin layers M1 to M7", not wrong_layer, f"{len(wrong_layer)} elsewhere" + (f", first {wrong_layer[0]}" if wrong_layer else ""))

    # routing layers
    above = sorted({layer for layer, box in design["shapes"] if not via_layers(layer) <= SIGNAL_LAYERS})
    above += sorted({kind for kind, box in design["blockages"] if kind not in SIGNAL_LAYERS | {"placement", "soft"}})
    check.item("layout on M1 to M7 only", not above, "above M7: " + (" ".join(above) or "none"))
    config = Path(args.config).read_text()
    settings = {key: value for key, value in re.findall(r"^export (MAX_ROUTING_LAYER|IO_PLACER_H|IO_PLACER_V) = (\S+)", config, re.M)}
    pdn_layers = set(re.findall(r"-layers? \{?([^}\n]*)\}?", Path(args.pdn).read_text()))
    pdn_layers = {word for group in pdn_layers for word in re.findall(r"M\d+", group)}
    pdn_pins = re.findall(r"-pins \{(\S+)\}", Path(args.pdn).read_text())
    ok = settings.get("MAX_ROUTING_LAYER") == "M7" and {settings.get("IO_PLACER_H"), settings.get("IO_PLACER_V")} <= SIGNAL_LAYERS \
        and pdn_layers <= SIGNAL_LAYERS and pdn_pins == ["M7"]
    check.item("flow settings", ok, f"routing to {settings.get('MAX_ROUTING_LAYER')}, pins on {settings.get('IO_PLACER_H')}/"
               f"{settings.get('IO_PLACER_V')}, grid on {' '.join(sorted(pdn_layers))} with supply pins on {' '.join(pdn_pins)}")

    # scan
    used = set()
    if args.used:
        used = {cell["spare"] for cell in json.loads(Path(args.used).read_text())["cells"]}
    check_scan(check, design, args.spares, used)

    text = "\n".join(check.lines) + f"\n\n{len(check.lines) - check.failed} passed, {check.failed} failed\n"
    Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if check.failed else 0)


def check_scan(check, design, spare_prefix=None, used=frozenset()):
    components, nets, pins = design["components"], design["nets"], design["pins"]
    sinks = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components[inst][0]
            if pin in ("Y", "QN", "GCLK", "Q", "H", "L"):
                driver[net] = (inst, master)
            else:
                sinks[net].append((inst, master, pin))
    port_net = {name: net for name, (net, layer, place) in pins.items()}

    def forward(net, seen):
        # scan inputs and scan ports reached through buffers and inverters
        found = []
        for inst, master, pin in sinks.get(net, []):
            if master.startswith("SDF") and pin == "SI":
                found.append(inst)
            elif PASSING.match(master) and pin == "A" and (inst, "Y") in net_of and inst not in seen:
                seen.add(inst)
                found += forward(net_of[(inst, "Y")], seen)
        for name, value in port_net.items():
            if value == net and name.startswith("scan_out"):
                found.append(name)
        return found

    def backward(net):
        while net in driver:
            inst, master = driver[net]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif PASSING.match(master):
                net = net_of.get((inst, "A"))
            else:
                return None
        for name, value in port_net.items():
            if value == net:
                return name
        return None

    flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
    spares = {name for name in flops if spare_prefix and name.startswith(spare_prefix) and name not in used}
    flops -= spares
    others = [name for name, (master, *_) in components.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    unlisted = [name for name in others if not any(re.match(pattern, name) for pattern in UNSCANNED)]
    check.item("every flop a scan flop but the listed ones", not unlisted,
               f"{len(flops)} scan flops, {len(others)} listed without a scan twin" + (f", unlisted {unlisted[0]}" if unlisted else ""))

    chains = {}
    problems = []
    for index in range(CHAINS):
        name = f"scan_in[{index}]"
        if name not in port_net:
            problems.append(f"no port {name}")
            continue
        order = []
        reached = forward(port_net[name], set())
        while True:
            if len(reached) != 1:
                problems.append(f"chain {index} branches or stops after {len(order)} flops: {reached[:3]}")
                break
            step = reached[0]
            if step.startswith("scan_out"):
                if step != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {step}")
                break
            if step in order:
                problems.append(f"chain {index} loops at {step}")
                break
            order.append(step)
            reached = forward(net_of.get((step, "QN")), set())
        chains[index] = order

    stitched = [flop for order in chains.values() for flop in order]
    problems += [f"{flop} on no chain" for flop in sorted(flops - set(stitched))][:3]
    if len(stitched) != len(set(stitched)):
        problems.append("a flop sits on two chains")
    check.item("scan chains", not problems and len(chains) == CHAINS,
               f"{len(chains)} chains, {len(stitched)} of {len(flops)} flops" + (f"; {problems[0]}" if problems else ""))
    if spare_prefix:
        chained = sorted(spares & set(stitched))
        enabled = sorted(flop for flop in spares if backward(net_of.get((flop, "SE"))) == "scan_en")
        check.item("spare flops off the chains", spares and not chained and not enabled,
                   f"{len(spares)} spare flops, {len(chained)} on a chain, {len(enabled)} enabled by scan_en"
                   + (f"; {(chained + enabled)[0]}" if chained or enabled else ""))

    domain_problems = []
    lengths = defaultdict(list)
    for clock, indexes in CHAIN_CLOCKS.items():
        for index in indexes:
            order = chains.get(index, [])
            clocks = {backward(net_of.get((flop, "CLK"))) for flop in order}
            if clocks != {clock}:
                domain_problems.append(f"chain {index} on {sorted(map(str, clocks))}")
            if order and re.search(r"\.stage1\b", order[-1]):
                domain_problems.append(f"chain {index} ends on a synchronizer's first stage {order[-1]}")
            lengths[clock].append(len(order))
    spread = {clock: max(values) - min(values) for clock, values in lengths.items()}
    check.item("chains in one clock domain each, balanced", not domain_problems and all(value <= 1 for value in spread.values()),
               ", ".join(f"{clock} {min(values)} to {max(values)} flops" for clock, values in lengths.items())
               + (f"; {domain_problems[0]}" if domain_problems else ""))

    unreached = [flop for flop in flops if backward(net_of.get((flop, "SE"))) != "scan_en"]
    check.item("scan_en reaches every scan enable", not unreached, f"{len(unreached)} not from scan_en")


if __name__ == "__main__":
    main()
