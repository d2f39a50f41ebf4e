#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from check_abstract import ORIENTS, ParseError, normal, points, read_lef, read_pin

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_USES = {"POWER", "GROUND"}
NUMBER = r"-?\d+(?:\.\d+)?"
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "STYLES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS"}
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
SWAPPED = {"E", "W", "FE", "FW"}


def fail(path, start, text):
    raise ParseError(f"{path} statement at line {start}: {text}")


def microns(box):
    return "(" + " ".join(f"{value / 1000:g}" for value in box) + ")"


def overlap(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


def library(folder):
    # masters, sites, routing widths and vias of the kit, in nanometres
    kit = {"masters": {}, "sites": {}, "widths": {}, "vias": {}}
    paths = sorted(Path(folder).glob("*.lef"))
    if not paths:
        raise ParseError(f"{folder}: no LEF files")
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS (\S+)", match.group(2), re.M)
            if not size or not kind:
                raise ParseError(f"{path}: MACRO {match.group(1)} has no SIZE or CLASS")
            kit["masters"][match.group(1)] = (kind.group(1), round(float(size.group(1)) * 1000),
                                              round(float(size.group(2)) * 1000))
        for match in re.finditer(rf"^SITE (\S+)\s*\n.*?^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", text, re.M | re.S):
            kit["sites"][match.group(1)] = (round(float(match.group(2)) * 1000), round(float(match.group(3)) * 1000))
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            width = re.search(rf"^\s*WIDTH ({NUMBER}) ;", match.group(2), re.M)
            if "TYPE ROUTING" in match.group(2) and width:
                kit["widths"][match.group(1)] = round(float(width.group(1)) * 1000)
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1\b", text, re.M | re.S):
            shapes = []
            for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", match.group(2), re.S):
                for corners in re.findall(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", body):
                    shapes.append((layer, normal(tuple(round(float(value) * 1000) for value in corners))))
            kit["vias"][match.group(1)] = shapes
    return kit


def statements(path):
    # (section, first line, words) for every statement up to its ';'
    section = None
    expected = counted = 0
    words = []
    start = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not words:
                start = number
                if section is None:
                    head = stripped.split()[0]
                    if stripped == "PROPERTYDEFINITIONS":
                        section, expected, counted = head, None, 0
                        continue
                    if head in SECTIONS:
                        match = re.fullmatch(rf"{head} (\d+) ;", stripped)
                        if not match:
                            fail(path, number, f"cannot parse '{stripped}'")
                        section, expected, counted = head, int(match.group(1)), 0
                        continue
                    if stripped == "END DESIGN":
                        return
                    if head not in HEADER:
                        fail(path, number, f"cannot parse '{stripped}'")
                elif stripped == f"END {section}":
                    if expected is not None and counted != expected:
                        fail(path, number, f"{section} holds {counted} statements, not {expected}")
                    section = None
                    continue
                elif not stripped.startswith("-") and section != "PROPERTYDEFINITIONS":
                    fail(path, number, f"cannot parse '{stripped}' in {section}")
            words += stripped.split()
            if words[-1] == ";":
                if section:
                    counted += 1
                yield section, start, words[:-1]
                words = []
    raise ParseError(f"{path}: no END DESIGN")


def oriented(box, orient):
    low = ORIENTS[orient](box[0], box[1])
    high = ORIENTS[orient](box[2], box[3])
    return normal(low + high)


def read_via(words, path, start, scale):
    name = words[1]
    shapes = []
    rule = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            fail(path, start, f"via {name}: cannot parse '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key == "RECT":
            layer = words[index]
            corners, index = points(words, index + 1, path, start)
            shapes.append((layer, normal(tuple(round(value * scale) for value in corners[0][:2] + corners[1][:2]))))
        elif key in ("VIARULE", "PATTERNNAME"):
            index += 1
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
            rule[key] = (int(words[index]), int(words[index + 1]))
            index += 2
        elif key == "LAYERS":
            rule[key] = words[index:index + 3]
            index += 3
        elif key == "ENCLOSURE":
            rule[key] = tuple(int(value) for value in words[index:index + 4])
            index += 4
        else:
            fail(path, start, f"via {name} has '+ {key}', which is not handled")
    if rule:
        if set(rule) != {"CUTSIZE", "CUTSPACING", "ROWCOL", "LAYERS", "ENCLOSURE"}:
            fail(path, start, f"via {name} is an incomplete via rule")
        rows, columns = rule["ROWCOL"]
        width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
        height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
        bottom, cut, top = rule["LAYERS"]
        enclosure = rule["ENCLOSURE"]
        for layer, grow_x, grow_y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            box = (-width / 2 - grow_x, -height / 2 - grow_y, width / 2 + grow_x, height / 2 + grow_y)
            shapes.append((layer, tuple(round(value * scale) for value in box)))
    return name, shapes


def read_rule(words, path, start, scale):
    # widest wire of each layer that a non-default rule allows
    widths = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            fail(path, start, f"rule {words[1]}: cannot parse '{words[index]}'")
        key = words[index + 1]
        if key == "LAYER":
            widths[words[index + 2]] = round(int(words[index + 4]) * scale)
            index += 5
            while index < len(words) and words[index] in ("SPACING", "WIREEXT", "DIAGWIDTH"):
                index += 2
        elif key == "HARDSPACING":
            index += 2
        elif key in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
            index += 3 if key != "MINCUTS" else 4
        else:
            fail(path, start, f"rule {words[1]} has '+ {key}', which is not handled")
    return widths


def read_component(words, path, start, scale, kit):
    name, master = words[1].replace("\\", ""), words[2]
    if master not in kit["masters"]:
        fail(path, start, f"component {name} has master {master}, which no LEF holds")
    kind, width, height = kit["masters"][master]
    component = {"master": master, "block": kind == "BLOCK", "status": None, "at": None, "orient": None, "box": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            fail(path, start, f"component {name}: cannot parse '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in PLACEMENTS:
            corners, index = points(words, index, path, start)
            orient = words[index]
            if len(corners) != 1 or orient not in ORIENTS:
                fail(path, start, f"cannot parse the placement of component {name}")
            index += 1
            x, y = (round(value * scale) for value in corners[0][:2])
            span = (height, width) if orient in SWAPPED else (width, height)
            component.update(status=key, at=(x, y), orient=orient, box=(x, y, x + span[0], y + span[1]))
        elif key == "UNPLACED":
            component["status"] = key
        elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT"):
            index += 1
        elif key == "HALO":
            index += 5 if words[index] == "SOFT" else 4
        elif key == "ROUTEHALO":
            index += 3
        else:
            fail(path, start, f"component {name} has '+ {key}', which is not handled")
    return name, component


def read_blockage(words, path, start, scale):
    # (kind, box) for every rectangle: a layer, 'placement', or 'soft' for soft and partial placement blockages
    if words[1] == "LAYER":
        kind, index = words[2], 3
    elif words[1] == "PLACEMENT":
        kind, index = "placement", 2
    else:
        fail(path, start, f"blockage '{words[1]}' is not handled")
    found = []
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            if key in ("SOFT", "PARTIAL") and kind == "placement":
                kind = "soft"
                index += 2 if key == "SOFT" else 3
            elif key in ("SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT"):
                kind = f"{kind} {key} {words[index + 2]}"
                index += 3
            elif key in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                kind = f"{kind} {key}"
                index += 2
            else:
                fail(path, start, f"blockage has '+ {key}', which is not handled")
        elif words[index] == "RECT":
            corners, index = points(words, index + 1, path, start)
            if len(corners) != 2:
                fail(path, start, "blockage rectangle without two corners")
            found.append((kind, normal(tuple(round(value * scale) for value in corners[0][:2] + corners[1][:2]))))
        else:
            fail(path, start, f"blockage: cannot parse '{words[index]}'")
    return found


def segments(corners, half, extended):
    for first, second in zip(corners, corners[1:]):
        if first[0] != second[0] and first[1] != second[1]:
            raise ValueError("diagonal")
        low, high = sorted((first, second))
        low_run = low[2] if low[2] or not extended else half
        high_run = high[2] if high[2] or not extended else half
        if first[1] == second[1]:
            box = (low[0] - low_run, low[1] - half, high[0] + high_run, high[1] + half)
        else:
            box = (low[0] - half, low[1] - low_run, high[0] + half, high[1] + high_run)
        yield tuple(round(value) for value in box)


def read_wiring(words, index, special, name, path, start, scale, kit, widths):
    # metal shapes of one ROUTED, FIXED or COVER clause, vias included
    shapes = []
    while True:
        layer = words[index]
        index += 1
        if special:
            width = int(words[index]) * scale
            index += 1
            while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        else:
            width = widths.get(layer)
            while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if words[index] == "TAPER" else 2
        corners, index = points(words, index, path, start)
        corners = [tuple(value * scale for value in corner) for corner in corners]
        if not corners:
            fail(path, start, f"net {name}: a wire on {layer} without points")
        if len(corners) > 1:
            if width is None:
                fail(path, start, f"net {name}: no width for a wire on {layer}")
            try:
                shapes += [(layer, box) for box in segments(corners, width / 2, not special)]
            except ValueError:
                fail(path, start, f"net {name}: diagonal wire on {layer}")
        x, y = corners[-1][:2]
        if index < len(words) and words[index] == "RECT":
            values = words[index + 1:index + 7]
            if len(values) != 6 or values[0] != "(" or values[5] != ")":
                fail(path, start, f"net {name}: cannot parse a patch on {layer}")
            box = tuple(int(value) * scale for value in values[1:5])
            shapes.append((layer, normal(tuple(round(value) for value in (x + box[0], y + box[1], x + box[2], y + box[3])))))
            index += 7
        elif index < len(words) and words[index] not in ("NEW", "+"):
            via = words[index]
            if via not in kit["vias"]:
                fail(path, start, f"net {name}: via {via} is defined nowhere")
            index += 1
            orient = "N"
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            columns = rows = 1
            step = (0, 0)
            if index < len(words) and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step = (int(words[index + 5]) * scale, int(words[index + 6]) * scale)
                index += 7
            for via_layer, box in kit["vias"][via]:
                box = oriented(box, orient)
                shapes.append((via_layer, tuple(round(value) for value in (
                    x + box[0], y + box[1], x + box[2] + (columns - 1) * step[0], y + box[3] + (rows - 1) * step[1]))))
            if index < len(words) and words[index] not in ("NEW", "+"):
                fail(path, start, f"net {name} goes on past a via, which is not handled")
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return shapes, index


def read_net(words, special, path, start, scale, kit, widths):
    name = words[1].replace("\\", "")
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    shapes = []
    while index < len(words):
        if words[index] != "+":
            fail(path, start, f"net {name}: cannot parse '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            found, index = read_wiring(words, index, special, name, path, start, scale, kit, widths)
            shapes += found
        elif key == "SHIELD" and special:
            found, index = read_wiring(words, index + 1, special, name, path, start, scale, kit, widths)
            shapes += found
        elif key == "RECT" and special:
            layer = words[index]
            corners, index = points(words, index + 1, path, start)
            shapes.append((layer, normal(tuple(round(value * scale) for value in corners[0][:2] + corners[1][:2]))))
        elif key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "NONDEFAULTRULE",
                     "SHIELDNET", "XTALK", "FREQUENCY"):
            index += 1
        elif key == "FIXEDBUMP":
            continue
        else:
            fail(path, start, f"net {name} has '+ {key}', which is not handled")
    return name, shapes


def read_def(path, kit, wires=True):
    design = {"die": None, "rows": [], "sites": kit["sites"], "components": {}, "pins": {}, "blockages": [],
              "wires": [], "routed": 0}
    scale = None
    vias = dict(kit["vias"])
    widths = dict(kit["widths"])
    for section, start, words in statements(path):
        if section is None:
            if words[0] == "UNITS":
                scale = 1000 / int(words[3])
                continue
            if scale is None and words[0] in ("DIEAREA", "ROW"):
                fail(path, start, "UNITS come after the die or the rows")
            if words[0] == "DIEAREA":
                corners, index = points(words, 1, path, start)
                if len(corners) != 2 or index != len(words):
                    fail(path, start, "the die is no rectangle")
                design["die"] = normal(tuple(round(value * scale) for value in corners[0][:2] + corners[1][:2]))
            elif words[0] == "ROW":
                if len(words) != 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[9] != "1":
                    fail(path, start, "a row other than one line of sites is not handled")
                site, x, y, orient, count, step = words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])
                if site not in kit["sites"]:
                    fail(path, start, f"row on site {site}, which no LEF holds")
                design["rows"].append((round(y * scale), orient, site, round(x * scale), round((x + count * step) * scale)))
        elif scale is None:
            fail(path, start, f"UNITS come after {section}")
        elif section == "VIAS":
            name, shapes = read_via(words, path, start, scale)
            vias[name] = shapes
            kit = dict(kit, vias=vias)
        elif section == "NONDEFAULTRULES":
            # a signal wire counts as wide as the widest rule on its layer, so that a clock wire at the keep-out's edge
            # is not missed
            for layer, width in read_rule(words, path, start, scale).items():
                widths[layer] = max(width, widths.get(layer, 0))
        elif section == "COMPONENTS":
            name, component = read_component(words, path, start, scale, kit)
            design["components"][name] = component
        elif section == "PINS":
            pin = read_pin(words, path, start, scale)
            design["pins"][pin["name"].replace("\\", "")] = pin
        elif section == "BLOCKAGES":
            design["blockages"] += read_blockage(words, path, start, scale)
        elif section in ("SPECIALNETS", "NETS") and wires:
            name, shapes = read_net(words, section == "SPECIALNETS", path, start, scale, kit, widths)
            design["wires"] += [(section, name, layer, box) for layer, box in shapes if layer in SIGNAL_LAYERS]
            design["routed"] += bool(shapes) and section == "NETS"
        elif section == "FILLS" and wires:
            fail(path, start, "metal fill is not handled")
    if design["die"] is None or not design["rows"]:
        raise ParseError(f"{path}: no DIEAREA or no ROW")
    return design


def keepout_side(outline):
    match = re.search(rf"^export KEEPOUT_SIDE = ({NUMBER})\s*$", Path(outline).read_text(), re.M)
    if not match:
        raise ParseError(f"{outline}: no KEEPOUT_SIDE")
    return round(float(match.group(1)) * 1000)


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        self.failed += not ok
        self.passed += bool(ok)

    def note(self, text):
        self.lines.append(f"      {text}")


def first(found):
    return f", first {found[0]}" if found else ""


def signal(pin):
    return (pin["use"] or "SIGNAL") not in SUPPLY_USES


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def compare_pins(report, grade, reference, where):
    missing = sorted(set(reference) - set(grade))
    extra = sorted(set(grade) - set(reference))
    report.item("ports", not missing and not extra,
                f"{len(grade)} in the grade, {len(reference)} in {where}, {len(missing)} missing, {len(extra)} extra"
                + first([f"{name} missing" for name in missing] + [f"{name} extra" for name in extra]))
    common = sorted(set(grade) & set(reference))
    turned = [name for name in common
              if (grade[name]["direction"], grade[name]["use"] or "SIGNAL")
              != (reference[name]["direction"], reference[name]["use"] or "SIGNAL")]
    report.item("pin direction and use", not turned, f"{len(turned)} differ" + first(turned))
    signals = [name for name in common if signal(reference[name])]
    relayered, moved, reshaped = [], [], []
    for name in signals:
        ours = sorted(grade[name]["shapes"], key=lambda shape: (shape[0], centre(shape[1])))
        theirs = sorted(reference[name]["shapes"], key=lambda shape: (shape[0], centre(shape[1])))
        if [layer for layer, box in ours] != [layer for layer, box in theirs]:
            relayered.append(f"{name} on {' '.join(layer for layer, box in ours) or 'nothing'} against "
                             f"{' '.join(layer for layer, box in theirs)}")
            continue
        shifts = [(centre(mine)[0] - centre(other)[0], centre(mine)[1] - centre(other)[1])
                  for (layer, mine), (layer, other) in zip(ours, theirs)]
        if any(shift != (0, 0) for shift in shifts):
            moved.append(f"{name} {shifts[0][0] / 1000:+g} {shifts[0][1] / 1000:+g} um")
        sizes = [((mine[2] - mine[0], mine[3] - mine[1]), (other[2] - other[0], other[3] - other[1]))
                 for (layer, mine), (layer, other) in zip(ours, theirs)]
        if any(mine != other for mine, other in sizes):
            reshaped.append(f"{name} {microns(ours[0][1])} against {microns(theirs[0][1])}")
    report.item("pin layers", not relayered, f"{len(signals)} signal pins, {len(relayered)} on other layers" + first(relayered))
    report.item("pin positions", not moved, f"{len(moved)} moved" + first(moved))
    report.item("pin shapes", not reshaped, f"{len(reshaped)} of another size" + first(reshaped))


def keepout_contents(report, grade, keepout):
    hard = {kind for kind, box in grade["blockages"] if box == keepout}
    wanted = {"placement", *SIGNAL_LAYERS}
    report.item("keep-out blockages of the grade", wanted <= hard,
                f"{microns(keepout)} blocked for {' '.join(sorted(hard & wanted)) or 'nothing'}"
                + (f", missing {' '.join(sorted(wanted - hard))}" if wanted - hard else ""))
    unplaced = [name for name, component in grade["components"].items() if component["box"] is None]
    inside = [f"{name} ({component['master']})" for name, component in grade["components"].items()
              if component["box"] and overlap(component["box"], keepout)]
    report.item("keep-out free of cells and macros", not inside and not unplaced,
                f"{len(inside)} inside, {len(unplaced)} unplaced" + first(inside + unplaced))
    crossing = [f"{'supply' if section == 'SPECIALNETS' else 'signal'} {name} on {layer} at {microns(box)}"
                for section, name, layer, box in grade["wires"] if overlap(box, keepout)]
    report.item("keep-out free of wires on M1 to M7", not crossing,
                f"{len(crossing)} shapes inside, {grade['routed']} routed signal nets read" + first(crossing))


def against_def(report, grade, reference, fixed_macros):
    report.item("die area", grade["die"] == reference["die"], f"{microns(grade['die'])} against {microns(reference['die'])}")

    def core(design):
        top = max(y + design["sites"][site][1] for y, orient, site, low, high in design["rows"])
        return (min(row[3] for row in design["rows"]), min(row[0] for row in design["rows"]),
                max(row[4] for row in design["rows"]), top)

    report.item("core area", core(grade) == core(reference),
                f"rows span {microns(core(grade))} against {microns(core(reference))}")

    def extents(design):
        lines = {}
        for y, orient, site, low, high in design["rows"]:
            known = lines.get((y, orient, site), (low, high))
            lines[(y, orient, site)] = (min(known[0], low), max(known[1], high))
        return lines

    ours, theirs = extents(grade), extents(reference)
    differ = sorted({key[0] for key in set(ours) ^ set(theirs)} | {key[0] for key in set(ours) & set(theirs) if ours[key] != theirs[key]})
    report.item("rows' extent", not differ, f"{len(ours)} row lines against {len(theirs)}, {len(differ)} differ"
                + first([f"at y {y / 1000:g} um" for y in differ]))

    corner = [box for kind, box in reference["blockages"]
              if kind == "placement" and box[0] == reference["die"][0] and box[3] == reference["die"][3]]
    square = len(corner) == 1 and corner[0][2] - corner[0][0] == corner[0][3] - corner[0][1]
    report.item("keep-out in release 1.2", square,
                f"{(corner[0][2] - corner[0][0]) / 1000:g} um square at the north-west corner" if square
                else f"{len(corner)} hard placement blockages at the north-west corner")
    hard = lambda design: {(kind, box) for kind, box in design["blockages"] if kind != "soft"}
    missing = sorted(hard(reference) - hard(grade))
    extra = sorted(hard(grade) - hard(reference))
    report.item("keep-out as release 1.2's", not missing and not extra,
                f"{len(hard(grade))} hard blockages against {len(hard(reference))}, {len(missing)} missing, {len(extra)} extra"
                + first([f"{kind} {microns(box)} missing" for kind, box in missing]
                        + [f"{kind} {microns(box)} extra" for kind, box in extra]))
    if corner:
        keepout_contents(report, grade, corner[0])

    compare_pins(report, grade["pins"], reference["pins"], "release 1.2")

    blocks = lambda design: {name: component for name, component in design["components"].items() if component["block"]}
    ours, theirs = blocks(grade), blocks(reference)
    masters = lambda found: sorted((name, component["master"]) for name, component in found.items())
    report.item("macros", masters(ours) == masters(theirs),
                f"{len(ours)} in the grade, {len(theirs)} in release 1.2"
                + first([f"{name} ({master}) differs" for name, master in sorted(set(masters(ours)) ^ set(masters(theirs)))]))
    moved = []
    for name in sorted(set(ours) & set(theirs)):
        mine, other = ours[name], theirs[name]
        if (mine["at"], mine["orient"]) != (other["at"], other["orient"]):
            if mine["at"] is None:
                moved.append(f"{name}: unplaced")
                continue
            shift = (mine["at"][0] - other["at"][0], mine["at"][1] - other["at"][1])
            moved.append(f"{name}: {microns(other['at'])} {other['orient']} to {microns(mine['at'])} {mine['orient']}, "
                         f"{shift[0] / 1000:+g} {shift[1] / 1000:+g} um, {math.hypot(*shift) / 1000:g} um")
    report.item("macro places" + (" (held)" if fixed_macros else ""), not moved or not fixed_macros,
                f"{len(moved)} of {len(theirs)} moved or turned")
    for line in moved:
        report.note(f"moved {line}")


def against_lef(report, grade, abstract, side):
    die = grade["die"]
    size = (die[2] - die[0], die[3] - die[1])
    report.item("die area", die[:2] == (0, 0) and size == abstract["size"],
                f"{microns(die)} against SIZE {abstract['size'][0] / 1000:g} BY {abstract['size'][1] / 1000:g}")
    report.note("core area, rows and macros are not in an abstract; they are compared against release 1.2's DEF")

    keepout = (0, size[1] - side, side, size[1])
    shapes = [(f"pin {name}", layer, box) for name, pin in abstract["pins"].items() for layer, box in pin["shapes"]]
    shapes += [("obstruction", layer, box) for layer, box in abstract["obstructions"]]
    covered = [f"{what} on {layer} at {microns(box)}" for what, layer, box in shapes if overlap(box, keepout)]
    report.item("keep-out free in the abstract", not covered,
                f"{side / 1000:g} um square at the north-west corner, {len(covered)} shapes of release 1.2 on it" + first(covered))
    hard = {(kind, box) for kind, box in grade["blockages"] if kind != "soft"}
    extra = sorted((kind, box) for kind, box in hard if box != keepout)
    report.item("keep-out as release 1.2's", not extra,
                f"{len(extra)} hard blockages of the grade elsewhere" + first([f"{kind} {microns(box)}" for kind, box in extra]))
    keepout_contents(report, grade, keepout)
    compare_pins(report, grade["pins"], abstract["pins"], "the abstract")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the speed grade's placed or routed DEF")
    parser.add_argument("--reference", required=True, help="release 1.2's DEF or abstract LEF")
    parser.add_argument("--lef", required=True, help="folder of the kit's and the macros' LEF files")
    parser.add_argument("--outline", help="release 1.2's outline include, for the keep-out side of an abstract")
    parser.add_argument("--fixed-macros", action="store_true", help="fail on a macro that moved or turned")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    report = Report()
    report.lines.append(f"grade: {args.def_file}")
    report.lines.append(f"reference: {args.reference}")
    status = 0
    try:
        kit = library(args.lef)
        if args.reference.endswith(".lef"):
            if not args.outline:
                raise ParseError("an abstract needs --outline for its keep-out")
            side = keepout_side(args.outline)
            abstract = read_lef(args.reference)
            against_lef(report, read_def(args.def_file, kit), abstract, side)
        elif args.reference.endswith(".def"):
            reference = read_def(args.reference, kit, wires=False)
            against_def(report, read_def(args.def_file, kit), reference, args.fixed_macros)
        else:
            raise ParseError(f"{args.reference}: neither a DEF nor a LEF")
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        report.lines.append(f"FAIL  input: {error}")
        report.failed += 1
        status = 2
    report.lines.append(f"{report.passed} passed, {report.failed} failed")
    report.lines.append(f"MATCH {'FAIL' if report.failed else 'PASS'}")
    text = "\n".join(report.lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(status or (1 if report.failed else 0))


if __name__ == "__main__":
    main()
