#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
GRID_LAYERS = {"M8", "M9"}
STRAP_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
NUMBER = r"-?\d+(?:\.\d+)?"
ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "BLOCKAGES",
               "FILLS", "NETS", "SCANCHAINS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID"}


class ParseError(Exception):
    pass


class Check:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        self.failed += not ok


def overlap(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


def inside(box, other):
    return box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]


def normal(box):
    return (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))


def first(found):
    return f", first {found[0]}" if found else ""


def microns(box):
    return "(" + " ".join(f"{value / 1000:g}" for value in box) + ")"


def read_lef(path):
    # coordinates in nanometres
    lef = {"pins": {}, "obstructions": [], "size": None, "macro": None}
    state = ["top"]
    pin = None
    layer = None

    def fail(number, line):
        raise ParseError(f"{path} line {number}: cannot parse '{line.strip()}'")

    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not state:
            fail(number, line)
        where = state[-1]
        head = words[0]
        if where == "top":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state.append("units")
            elif head == "MACRO" and len(words) == 2:
                lef["macro"] = words[1]
                state.append("macro")
            elif words == ["END", "LIBRARY"]:
                state.pop()
            else:
                fail(number, line)
        elif where == "units":
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", " ".join(words)):
                continue
            if words == ["END", "UNITS"]:
                state.pop()
            else:
                fail(number, line)
        elif where == "macro":
            text = " ".join(words)
            if match := re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", text):
                lef["size"] = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
            elif match := re.fullmatch(rf"(FOREIGN \S+|ORIGIN) ({NUMBER}) ({NUMBER}) ;", text):
                if float(match.group(2)) != 0 or float(match.group(3)) != 0:
                    raise ParseError(f"{path} line {number}: origin away from 0 0 is not handled")
            elif re.fullmatch(r"(CLASS|SYMMETRY|SITE) .* ;", text):
                continue
            elif head == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                lef["pins"][words[1]] = pin
                state.append("pin")
            elif words == ["OBS"]:
                state.append("obs")
            elif words == ["END", lef["macro"]]:
                state.pop()
            else:
                fail(number, line)
        elif where == "pin":
            if head in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                pin[head.lower()] = words[1]
            elif head == "SHAPE" and len(words) == 3 and words[2] == ";":
                continue
            elif words == ["PORT"]:
                state.append("port")
            elif head == "END" and len(words) == 2 and lef["pins"].get(words[1]) is pin:
                state.pop()
            else:
                fail(number, line)
        elif where in ("port", "obs"):
            text = " ".join(words)
            if match := re.fullmatch(r"LAYER (\S+) ;", text):
                layer = match.group(1)
            elif match := re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", text):
                if layer is None:
                    fail(number, line)
                box = normal(tuple(round(float(value) * 1000) for value in match.groups()))
                (pin["shapes"] if where == "port" else lef["obstructions"]).append((layer, box))
            elif words == ["END"]:
                layer = None
                state.pop()
            else:
                fail(number, line)
    if state != [] or lef["size"] is None:
        raise ParseError(f"{path}: ends inside {state[-1] if state else 'the library'} or has no SIZE")
    return lef


def def_statements(path):
    # (section, first line, words) for every statement up to its ';'
    section = None
    words = []
    start = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section in DEF_SKIPPED:
                if stripped == f"END {section}":
                    section = None
                continue
            if not words:
                start = number
                head = stripped.split()[0]
                if section is None:
                    if head in DEF_SKIPPED:
                        section = head
                        continue
                    if head in ("PINS", "SPECIALNETS"):
                        section = head
                        continue
                    if stripped == "END DESIGN":
                        return
                    if head not in DEF_STATEMENTS:
                        raise ParseError(f"{path} line {number}: cannot parse '{stripped}'")
                elif stripped == f"END {section}":
                    section = None
                    continue
                elif head != "-":
                    raise ParseError(f"{path} line {number}: cannot parse '{stripped}' in {section}")
            words += stripped.split()
            if words[-1] == ";":
                yield section, start, words[:-1]
                words = []
    raise ParseError(f"{path}: no END DESIGN")


def points(words, index, path, start):
    # ( x y [extension] ) from words[index], with * for the coordinate before
    found = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        if len(values) not in (2, 3) or ("*" in values and not found) or not all(
                re.fullmatch(r"-?\d+|\*", value) for value in values[:2]) or not re.fullmatch(r"-?\d+", values[-1] if len(values) == 3 else "0"):
            raise ParseError(f"{path} statement at line {start}: cannot parse point '( {' '.join(values)} )'")
        x, y = (found[-1][axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
        found.append((x, y, int(values[2]) if len(values) == 3 else 0))
        index = close + 1
    return found, index


def read_pin(words, path, start, scale):
    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
    ports = [[]]
    place = [None]
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{path} statement at line {start}: cannot parse '{words[index]}' in pin {pin['name']}")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            if key != "NET":
                pin[key.lower()] = words[index]
            index += 1
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            if ports[-1] or place[-1]:
                ports.append([])
                place.append(None)
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(words, index, path, start)
            if len(corners) != 2:
                raise ParseError(f"{path} statement at line {start}: pin {pin['name']} shape without two corners")
            ports[-1].append((layer, corners[0][:2] + corners[1][:2]))
        elif key in ("PLACED", "FIXED", "COVER"):
            corners, index = points(words, index, path, start)
            orient = words[index]
            if orient not in ORIENTS or len(corners) != 1:
                raise ParseError(f"{path} statement at line {start}: cannot parse placement of pin {pin['name']}")
            place[-1] = (corners[0][:2], orient)
            index += 1
        else:
            raise ParseError(f"{path} statement at line {start}: pin {pin['name']} has '+ {key}', which is not handled")
    for shapes, at in zip(ports, place):
        if shapes and at is None:
            raise ParseError(f"{path} statement at line {start}: pin {pin['name']} has a shape that is not placed")
        for layer, box in shapes:
            (x, y), orient = at
            low = ORIENTS[orient](box[0], box[1])
            high = ORIENTS[orient](box[2], box[3])
            pin["shapes"].append((layer, normal(tuple(round(value * scale) for value in
                                                      (x + low[0], y + low[1], x + high[0], y + high[1])))))
    return pin


def read_special(words, path, start, scale):
    # wires by layer; special wires end flush at their points unless an extension is given
    net = {"name": words[1], "use": None, "wires": []}
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        index = close + 1
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{path} statement at line {start}: cannot parse '{words[index]}' in special net {net['name']}")
        key = words[index + 1]
        index += 2
        if key == "USE":
            net["use"] = words[index]
            index += 1
        elif key in ("ROUTED", "FIXED", "COVER"):
            while True:
                layer, width = words[index], int(words[index + 1])
                index += 2
                while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                corners, index = points(words, index, path, start)
                if index < len(words) and words[index] not in ("NEW", "+"):
                    # a via at the last point
                    index += 1
                    if index < len(words) and words[index] in ORIENTS:
                        index += 1
                    if index < len(words) and words[index] == "DO":
                        index += 7
                    if index < len(words) and words[index] not in ("NEW", "+"):
                        raise ParseError(f"{path} statement at line {start}: special net {net['name']} goes on past a via, which is not handled")
                half = width / 2
                for first, second in zip(corners, corners[1:]):
                    if first[0] != second[0] and first[1] != second[1]:
                        raise ParseError(f"{path} statement at line {start}: diagonal wire in special net {net['name']}")
                    low, high = sorted((first, second))
                    if first[1] == second[1]:
                        box = (low[0] - low[2], low[1] - half, high[0] + high[2], high[1] + half)
                    else:
                        box = (low[0] - half, low[1] - low[2], high[0] + half, high[1] + high[2])
                    net["wires"].append((layer, tuple(round(value * scale) for value in box)))
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif key in ("SOURCE", "WEIGHT", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 1
        else:
            raise ParseError(f"{path} statement at line {start}: special net {net['name']} has '+ {key}', which is not handled")
    return net


def read_def(path):
    design = {"die": None, "pins": {}, "special": {}}
    scale = None
    for section, start, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                scale = 1000 / int(words[3])
            elif words[0] == "DIEAREA":
                corners, index = points(words, 1, path, start)
                if len(corners) != 2 or index != len(words) or scale is None:
                    raise ParseError(f"{path} statement at line {start}: the die is no rectangle, or UNITS come after it")
                design["die"] = normal(tuple(round(value * scale) for value in corners[0][:2] + corners[1][:2]))
        elif section == "PINS":
            pin = read_pin(words, path, start, scale)
            design["pins"][pin["name"]] = pin
        elif section == "SPECIALNETS":
            net = read_special(words, path, start, scale)
            design["special"][net["name"]] = net
    if design["die"] is None or design["die"][:2] != (0, 0):
        raise ParseError(f"{path}: no DIEAREA, or a die away from 0 0, which is not handled")
    return design


def sides(shapes, width, height):
    found = set()
    for layer, box in shapes:
        found |= {side for side, edge in (("west", box[0] <= 0), ("south", box[1] <= 0),
                                           ("east", box[2] >= width), ("north", box[3] >= height)) if edge}
    return found


def keepout_side(outline):
    match = re.search(r"^export KEEPOUT_SIDE = (\S+)", Path(outline).read_text(), re.M)
    if not match:
        raise ParseError(f"{outline}: no KEEPOUT_SIDE")
    return round(float(match.group(1)) * 1000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--outline", required=True, help="make include with KEEPOUT_SIDE")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        side = keepout_side(args.outline)
    except (ParseError, OSError, ValueError, IndexError) as error:
        sys.exit(f"abstract: {error}")
    check = Check()

    # outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    outline = (0, 0, width, height)
    check.item("outline", lef["size"] == (width, height),
               f"SIZE {lef['size'][0] / 1000:g} BY {lef['size'][1] / 1000:g} against the die {width / 1000:g} x {height / 1000:g} um")
    shapes = [(layer, box) for pin in lef["pins"].values() for layer, box in pin["shapes"]] + lef["obstructions"]
    outside = [(layer, box) for layer, box in shapes if not inside(box, outline)]
    check.item("shapes within the outline", not outside,
               f"{len(outside)} outside" + (f", first on {outside[0][0]} at {microns(outside[0][1])}" if outside else ""))

    # ports
    missing, extra, moved, relayered, turned = [], [], [], [], []
    for name, pin in sorted(design["pins"].items()):
        view = lef["pins"].get(name)
        if view is None:
            missing.append(name)
            continue
        placed = pin["shapes"]
        if sides(placed, width, height) != sides(view["shapes"], width, height) or not sides(placed, width, height):
            moved.append(f"{name} ({'/'.join(sorted(sides(placed, width, height))) or 'no edge'} in the DEF, "
                         f"{'/'.join(sorted(sides(view['shapes'], width, height))) or 'no edge'} in the LEF)")
        if {layer for layer, box in placed} != {layer for layer, box in view["shapes"]}:
            relayered.append(name)
        if (pin["direction"], pin["use"] or "SIGNAL") != (view["direction"], view["use"] or "SIGNAL"):
            turned.append(name)
    extra = sorted(set(lef["pins"]) - set(design["pins"]))
    check.item("ports present as pins", not missing and not extra,
               f"{len(design['pins'])} ports in the DEF, {len(lef['pins'])} pins in the LEF, {len(missing)} missing, "
               f"{len(extra)} extra" + first(missing + extra))
    check.item("pin sides", not moved, f"{len(moved)} on another side" + first(moved))
    check.item("pin layers", not relayered, f"{len(relayered)} on other layers" + first(relayered))
    check.item("pin direction and use", not turned, f"{len(turned)} differ" + first(turned))

    # keep-out
    keepout = (0, height - side, side, height)
    covered = [(f"pin {name}", layer, box) for name, pin in lef["pins"].items() for layer, box in pin["shapes"]
               if overlap(box, keepout)]
    covered += [("obstruction", layer, box) for layer, box in lef["obstructions"] if overlap(box, keepout)]
    metal = [item for item in covered if item[1] in SIGNAL_LAYERS]
    check.item("keep-out free on M1 to M7", not metal,
               f"{side / 1000:g} um square at the north-west corner, {len(metal)} shapes on it"
               + (f", first {metal[0][0]} on {metal[0][1]} at {microns(metal[0][2])}" if metal else ""))
    others = [item for item in covered if item[1] not in SIGNAL_LAYERS]
    check.item("keep-out free on the other layers", not others, f"{len(others)} shapes on it"
               + (f", first {others[0][0]} on {others[0][1]} at {microns(others[0][2])}" if others else ""))

    # supply pins and straps
    for net, use in SUPPLIES.items():
        view = lef["pins"].get(net)
        special = design["special"].get(net)
        straps = sorted({box for layer, box in special["wires"] if layer == STRAP_LAYER}) if special else []
        if view is None or special is None:
            check.item(f"{net} straps", False, "no pin in the LEF" if view is None else "no special net in the DEF")
            continue
        rects = {box for layer, box in view["shapes"] if layer == STRAP_LAYER}
        layers = sorted({layer for layer, box in view["shapes"]})
        lost = [box for box in straps if box not in rects]
        loose = [box for box in rects if not any(inside(box, strap) for strap in straps)]
        ok = view["use"] == use and layers == [STRAP_LAYER] and straps and not lost and not loose
        check.item(f"{net} straps", ok,
                   f"USE {view['use']}, pin on {' '.join(layers)}, {len(straps)} {STRAP_LAYER} straps in the DEF, "
                   f"{len(lost)} not in the pin, {len(loose)} pin shapes off the straps"
                   + (f", first {microns((lost + loose)[0])}" if lost or loose else ""))

    # top grid layers
    grid = [(layer, box) for layer, box in shapes if layer in GRID_LAYERS]
    check.item("nothing on M8 or M9", not grid, f"{len(grid)} shapes" + (f", first on {grid[0][0]}" if grid else ""))

    layers = defaultdict(int)
    for layer, box in lef["obstructions"]:
        layers[layer] += 1
    check.lines.append(f"obstructions: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    text = "\n".join(check.lines) + f"\n\n{len(check.lines) - 1 - check.failed} passed, {check.failed} failed\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    if check.failed:
        sys.exit(f"abstract: {args.lef} fails {check.failed} of {len(check.lines) - 1} checks against {args.def_file}")


if __name__ == "__main__":
    main()
