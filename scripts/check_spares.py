#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = "spare_g"
NOT_STANDARD = re.compile(r"^(spare_g|FILLER_|SPARE_FILL_|TAP_|PHY_EDGE_)")
STANDARD_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
ROW_ORIENTS = {"N": {"N", "FN"}, "FS": {"FS", "S"}, "S": {"S", "FS"}, "FN": {"FN", "N"}}
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
EXAMPLES = 5


class ReadError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def note(self, text=""):
        self.lines.append(text)
        print(text)

    def item(self, name, ok, detail):
        self.note(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed.append(name)


def faults(problems):
    return f"{len(problems)} fault{'' if len(problems) == 1 else 's'}: {examples(problems)}"


def examples(items):
    items = sorted(items)
    text = ", ".join(items[:EXAMPLES])
    return text + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


# configuration

def read_config(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    config = {"cells": [], "tie": None}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            if words[0] == "cell" and len(words) == 4:
                config["cells"].append((words[1], words[2], int(words[3])))
            elif words[0] == "tie" and len(words) == 4:
                config["tie"] = (words[1], words[2], int(words[3]))
            elif words[0] == "control":
                continue
            elif len(words) == 2:
                config[words[0]] = float(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")

    kinds = [kind for kind, master, count in config["cells"]]
    problems = []
    if not kinds:
        problems.append("no cell lines")
    if len(set(kinds)) != len(kinds):
        problems.append("a kind is listed twice")
    if "tie" in kinds:
        problems.append("kind 'tie' is taken by the input ties")
    if any(count < 1 for kind, master, count in config["cells"]):
        problems.append("a cell count below 1")
    if config["tie"] is None or config["tie"][2] < 1:
        problems.append("no tie line with a fanout of at least 1")
    for key in ("groups", "reach_um", "macro_clearance_um"):
        if key not in config:
            problems.append(f"no {key}")
    if "groups" in config and (config["groups"] < 1 or config["groups"] != int(config["groups"])):
        problems.append(f"groups {config['groups']:g} is not a whole number of at least 1")
    if problems:
        raise ReadError(f"{path}: " + ", ".join(problems))
    config["groups"] = int(config["groups"])
    return config


# cell library

def read_lef(folder):
    files = sorted(Path(folder).glob("*.lef"))
    if not files:
        raise ReadError(f"{folder}: no LEF files")
    masters = {}
    sites = {}
    for path in files:
        name = pin = site = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name, pin = words[1], None
                masters[name] = {"class": "", "size": None, "inputs": [], "outputs": []}
            elif words[0] == "SITE" and len(words) >= 2 and name is None:
                site = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if pin and words[1] == pin["name"]:
                    if pin["use"] in ("SIGNAL", "CLOCK"):
                        if pin["direction"] == "INPUT":
                            masters[name]["inputs"].append(pin["name"])
                        elif pin["direction"] in ("OUTPUT", "INOUT"):
                            masters[name]["outputs"].append(pin["name"])
                    pin = None
                elif words[1] == name:
                    name = pin = None
                elif words[1] == site:
                    site = None
            elif site and words[0] == "SIZE" and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
            elif name is None:
                continue
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None:
                if words[0] == "DIRECTION" and len(words) >= 2:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) >= 2:
                    pin["use"] = words[1]
            elif words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise ReadError(f"{folder}: no MACRO in any LEF file")
    return masters, sites


# netlist

def span(first, last):
    step = -1 if first > last else 1
    return range(first, last + step, step)


def expand(parts, vectors):
    bits = []
    for part in parts:
        if part is None:
            bits.append(None)
            continue
        name, select = part
        if select is None:
            if name in vectors:
                bits += [f"{name}[{index}]" for index in span(*vectors[name])]
            else:
                bits.append(name)
        elif isinstance(select, int):
            bits.append(f"{name}[{select}]")
        else:
            bits += [f"{name}[{index}]" for index in span(*select)]
    return bits


class Netlist:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise ReadError(f"{path}: {getattr(error, 'strerror', None) or error}")
        self.path = path
        self.tokens = [token for token in TOKEN.findall(text) if token[:2] not in ("//", "/*")]
        self.position = 0
        modules = {}
        while self.position < len(self.tokens):
            module = self.module()
            modules[module["name"]] = module
        if not modules:
            raise ReadError(f"{path}: no module")
        if len(modules) != 1:
            raise ReadError(f"{path}: expected one flat module, found {', '.join(sorted(modules))}")
        top = next(iter(modules.values()))
        self.instances = top["instances"]
        del self.tokens

        # nets joined by assign statements share one identity
        self.parent = {}
        constants = []
        for left, right in top["assigns"]:
            if left is None or right is None:
                constants.append(left if right is None else right)
                continue
            left, right = self.identity(left), self.identity(right)
            if left != right:
                self.parent[left] = right
        self.constant_nets = {self.identity(net) for net in constants if net is not None}
        self.ports = {self.identity(net): direction for net, direction in top["ports"].items()}

    def identity(self, net):
        if net is None:
            return None
        while net in self.parent:
            net = self.parent[net]
        return net

    def fail(self, expected):
        found = self.tokens[self.position] if self.position < len(self.tokens) else "end of file"
        context = " ".join(self.tokens[max(0, self.position - 6):self.position])
        raise ReadError(f"{self.path}: expected {expected}, found '{found}' after '{context}'")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail(expected or "more text")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.fail(f"'{expected}'")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def name_token(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            self.fail("a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("a number")
        return int(token)

    def select(self):
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            return (first, last)
        self.take("]")
        return first

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = self.expression()
            while self.peek() == ",":
                self.take(",")
                parts += self.expression()
            self.take("}")
            return parts
        if token[:1].isdigit() or token[:1] == "'":
            self.take()
            size = token.split("'")[0]
            return [None] * (int(size) if size else 1)
        name = self.name_token()
        if self.peek() == "[":
            return [(name, self.select())]
        return [(name, None)]

    def module(self):
        self.take("module")
        module = {"name": self.name_token(), "instances": {}, "ports": {}, "assigns": [], "vectors": {}}
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.take() in DECLARATIONS:
                    self.fail("a port name")
            self.take(")")
        self.take(";")
        raw_ports = []
        raw_assigns = []
        raw_instances = []
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in DECLARATIONS:
                self.take()
                bits = None
                if self.peek() == "[":
                    bits = self.select()
                    if isinstance(bits, int):
                        self.fail("a range")
                while True:
                    name = self.name_token()
                    if bits is not None:
                        module["vectors"][name] = bits
                    if token in ("input", "output", "inout"):
                        raw_ports.append((name, token))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                raw_assigns.append((left, right))
            else:
                master = self.name_token()
                if self.peek() == "#":
                    self.fail("an instance without parameters")
                instance = self.name_token()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name_token()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                raw_instances.append((instance, master, pins))

        vectors = module["vectors"]
        for name, direction in raw_ports:
            for bit in expand([(name, None)], vectors):
                module["ports"][bit] = direction
        for left, right in raw_assigns:
            left_bits, right_bits = expand(left, vectors), expand(right, vectors)
            if len(left_bits) != len(right_bits):
                raise ReadError(f"{self.path}: assign of {len(right_bits)} bits to {len(left_bits)}")
            module["assigns"] += list(zip(left_bits, right_bits))
        for instance, master, pins in raw_instances:
            if instance in module["instances"]:
                raise ReadError(f"{self.path}: instance {instance} appears twice")
            module["instances"][instance] = (master, {pin: expand(parts, vectors) for pin, parts in pins.items()})
        return module


# layout

def def_section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        raise ReadError(f"{path}: no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise ReadError(f"{path}: {name} section not closed")
    return int(start.group(1)), text[start.end():end]


def read_def(path, masters):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {getattr(error, 'strerror', None) or error}")
    header = text[:text.find("\nCOMPONENTS ")]
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    if not units:
        raise ReadError(f"{path}: no UNITS")
    dbu = int(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+)", header, re.M):
        rows.append({"site": match.group(1), "x": int(match.group(2)), "y": int(match.group(3)),
                     "orient": match.group(4), "columns": int(match.group(5)), "lines": int(match.group(6)),
                     "step": int(match.group(7))})
    if not rows:
        raise ReadError(f"{path}: no ROW")

    declared, body = def_section(text, "COMPONENTS", path)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in masters or masters[master]["size"] is None:
            raise ReadError(f"{path}: {name} is a {master}, which no LEF file sizes")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        width, height = (round(value * dbu) for value in masters[master]["size"])
        if place and place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        component = {"master": master, "status": place.group(1) if place else "UNPLACED", "orient": None, "box": None}
        if place:
            x, y = int(place.group(2)), int(place.group(3))
            component.update(orient=place.group(4), box=(x, y, x + width, y + height))
        components[name] = component
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 def_section(text, "BLOCKAGES", path)[1]):
            kind = "soft" if "SOFT" in match.group(1) else "partial" if "PARTIAL" in match.group(1) else "hard"
            blockages.append((kind, tuple(int(match.group(index)) for index in range(2, 6))))
    return {"dbu": dbu, "rows": rows, "components": components, "blockages": blockages}


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def nearest(points, bucket):
    grid = defaultdict(list)
    for name, (x, y) in points.items():
        grid[(int(x // bucket), int(y // bucket))].append((x, y, name))
    west, east = min(key[0] for key in grid), max(key[0] for key in grid)
    south, north = min(key[1] for key in grid), max(key[1] for key in grid)

    def search(x, y):
        column, row = int(x // bucket), int(y // bucket)
        limit = max(abs(column - west), abs(column - east), abs(row - south), abs(row - north))
        best = (math.inf, None)
        for ring in range(limit + 1):
            for key_column in range(column - ring, column + ring + 1):
                for key_row in range(row - ring, row + ring + 1):
                    if max(abs(key_column - column), abs(key_row - row)) != ring:
                        continue
                    for target_x, target_y, name in grid.get((key_column, key_row), ()):
                        distance = math.hypot(target_x - x, target_y - y)
                        if distance < best[0]:
                            best = (distance, name)
            if best[0] <= ring * bucket:
                break
        return best

    return search


# checks

class Context:
    def __init__(self, config, masters, sites, netlist, layout, used=None):
        self.config, self.masters, self.sites = config, masters, sites
        self.netlist, self.layout = netlist, layout
        self.used = used or {}
        self.expected = {}
        tie_master, tie_pin, fanout = config["tie"]
        inputs = sum(count * len(masters[master]["inputs"]) for kind, master, count in config["cells"])
        self.ties = math.ceil(inputs / fanout)
        for group in range(config["groups"]):
            label = f"{group:02d}"
            for kind, master, count in config["cells"]:
                for index in range(count):
                    self.expected[f"{SPARE}{label}_{kind}_{index}"] = (label, kind, master)
            for index in range(self.ties):
                self.expected[f"{SPARE}{label}_tie_{index}"] = (label, "tie", tie_master)

    def pins(self, master, direction):
        return self.masters.get(master, {}).get(direction, [])

    def spares(self):
        for name, (label, kind, master) in self.expected.items():
            if kind != "tie" and name in self.netlist.instances and name not in self.used:
                yield name, label, self.netlist.instances[name]


def check_count(report, context):
    config, expected = context.config, context.expected
    found = {name: master for name, (master, pins) in context.netlist.instances.items() if name.startswith(SPARE)}
    problems = []

    by_kind = defaultdict(lambda: [0, 0])
    for name, (label, kind, master) in expected.items():
        by_kind[kind][0] += 1
        by_kind[kind][1] += name in found
    for kind, (wanted, present) in by_kind.items():
        if present != wanted:
            problems.append(f"{kind} {present} of {wanted}")

    missing = defaultdict(list)
    for name, (label, kind, master) in expected.items():
        if name not in found:
            missing[label].append(name[len(SPARE) + len(label) + 1:])
    per_group = sum(count for kind, master, count in config["cells"]) + context.ties
    absent = [label for label, names in missing.items() if len(names) == per_group]
    partial = [f"{label} without {examples(names)}" for label, names in missing.items() if len(names) < per_group]
    if absent:
        problems.append(f"group {examples(absent)} missing")
    if partial:
        problems.append(f"group {'; '.join(partial[:EXAMPLES])} incomplete")

    unexpected = [name for name in found if name not in expected]
    if unexpected:
        problems.append(f"unexpected {examples(unexpected)}")
    wrong = [f"{name} is {master}" for name, master in found.items() if name in expected and master != expected[name][2]]
    if wrong:
        problems.append(f"wrong master: {examples(wrong)}")

    placed = {name: component["master"] for name, component in context.layout["components"].items()
              if name.startswith(SPARE)}
    only_netlist = [name for name in found if name not in placed]
    only_layout = [name for name in placed if name not in found]
    differ = [name for name in found if name in placed and placed[name] != found[name]]
    if only_netlist:
        problems.append(f"not in the DEF: {examples(only_netlist)}")
    if only_layout:
        problems.append(f"only in the DEF: {examples(only_layout)}")
    if differ:
        problems.append(f"netlist and DEF masters differ: {examples(differ)}")
    if not found:
        problems.append("the netlist holds no spare cell")

    ties = config["groups"] * context.ties
    detail = (f"{config['groups']} groups (00 to {config['groups'] - 1:02d}) complete, {len(expected) - ties} spare cells "
              f"and {ties} ties, netlist and DEF agree")
    report.item("spare count", not problems, "; ".join(problems) if problems else detail)

    # area by kind and master, as found in the netlist
    table = defaultdict(int)
    for name, master in found.items():
        table[(expected[name][1] if name in expected else "other", master)] += 1
    order = [kind for kind, master, count in config["cells"]] + ["tie", "other"]
    totals = {"spare cells": [0, 0.0], "input ties": [0, 0.0]}
    report.note(f"      {'kind':8} {'master':24} {'count':>6} {'area um2':>10}")
    for (kind, master), count in sorted(table.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        size = context.masters.get(master, {}).get("size")
        area = count * size[0] * size[1] if size else math.nan
        report.note(f"      {kind:8} {master:24} {count:6d} {area:10.3f}")
        total = totals["input ties" if kind == "tie" else "spare cells"]
        total[0] += count
        total[1] += area
    for label, (count, area) in totals.items():
        report.note(f"      {label:33} {count:6d} {area:10.3f}")
    report.note(f"      {'total':33} {sum(count for count, area in totals.values()):6d} "
                f"{sum(area for count, area in totals.values()):10.3f}")


def net_pins(netlist, nets):
    pins = defaultdict(list)
    for instance, (master, connections) in netlist.instances.items():
        for pin, bits in connections.items():
            for position, bit in enumerate(bits):
                net = netlist.identity(bit)
                if net in nets:
                    pins[net].append((instance, pin if len(bits) == 1 else f"{pin}{{{position}}}"))
    return pins


def check_ties(report, context):
    netlist, expected = context.netlist, context.expected
    tie_master, tie_pin, fanout = context.config["tie"]
    problems = []

    # every input of every spare cell
    loads = []
    for name, label, (master, connections) in context.spares():
        if master not in context.masters:
            problems.append(f"{name} is a {master}, which no LEF file describes")
        inputs = context.pins(master, "inputs")
        known = set(inputs) | set(context.pins(master, "outputs"))
        for pin in connections:
            if pin not in known:
                problems.append(f"{name}.{pin} is no signal pin of {master}")
        for pin in inputs:
            bits = connections.get(pin)
            if bits is None:
                problems.append(f"{name}.{pin} missing")
            elif not bits:
                problems.append(f"{name}.{pin} left empty")
            elif len(bits) != 1 or bits[0] is None:
                problems.append(f"{name}.{pin} on a constant or a bus")
            else:
                loads.append((name, label, pin, netlist.identity(bits[0])))

    # the nets of the group's ties
    tie_nets = {}
    for name, (label, kind, master) in expected.items():
        if kind != "tie" or name not in netlist.instances:
            continue
        bits = netlist.instances[name][1].get(tie_pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            problems.append(f"{name}.{tie_pin} drives no net")
            continue
        wanted = name.replace("_tie_", "_lo_")
        if bits[0] != wanted:
            problems.append(f"{name} drives {bits[0]}, not {wanted}")
        tie_nets[netlist.identity(bits[0])] = (name, label)

    nets = {load[3] for load in loads} | set(tie_nets)
    pins = net_pins(netlist, nets)
    drivers = {}
    for net in nets:
        sources = [(instance, pin) for instance, pin in pins[net]
                   if pin in context.pins(netlist.instances[instance][0], "outputs")]
        if netlist.ports.get(net) in ("input", "inout"):
            sources.append(("port", net))
        if net in netlist.constant_nets:
            sources.append(("constant", net))
        drivers[net] = sources

    for name, label, pin, net in loads:
        tie = tie_nets.get(net)
        if tie is None or tie[1] != label or drivers[net] != [(tie[0], tie_pin)]:
            text = ", ".join(f"{instance}.{driver}" for instance, driver in drivers[net]) or "nothing"
            problems.append(f"{name}.{pin} on {net}, driven by {text}")

    fanouts = []
    for net, (tie, label) in tie_nets.items():
        others = [(instance, pin) for instance, pin in pins[net] if (instance, pin) != (tie, tie_pin)]
        strangers = [f"{instance}.{pin}" for instance, pin in others
                     if expected.get(instance, (None, "tie"))[1] == "tie" or expected[instance][0] != label
                     or pin not in context.pins(netlist.instances[instance][0], "inputs")]
        if strangers:
            problems.append(f"{net} also reaches {examples(strangers)}")
        if net in netlist.ports:
            problems.append(f"{net} is a port")
        if len(others) > fanout:
            problems.append(f"{net} has fanout {len(others)} over {fanout}")
        fanouts.append(len(others))

    if not loads and not problems:
        problems.append("no spare input found")
    detail = (f"{len(loads)} inputs on {len(tie_nets)} ties of their own group, fanout {min(fanouts, default=0)} "
              f"to {max(fanouts, default=0)} of at most {fanout}")
    report.item("spare inputs tied", not problems, faults(problems) if problems else detail)


def check_outputs(report, context):
    netlist = context.netlist
    problems = []
    outputs = []
    total = 0
    for name, label, (master, connections) in context.spares():
        if master not in context.masters:
            problems.append(f"{name} is a {master}, which no LEF file describes")
        for pin in context.pins(master, "outputs"):
            total += 1
            bits = connections.get(pin) or []
            if any(bit is None for bit in bits):
                problems.append(f"{name}.{pin} on a constant")
            outputs += [(name, pin, netlist.identity(bit)) for bit in bits if bit is not None]

    pins = net_pins(netlist, {output[2] for output in outputs})
    for name, pin, net in outputs:
        others = [f"{instance}.{other}" for instance, other in pins[net] if (instance, other) != (name, pin)]
        if net in netlist.ports:
            others.append(f"port {net}")
        if net in netlist.constant_nets:
            others.append("a constant")
        if others:
            problems.append(f"{name}.{pin} reaches {examples(others)}")

    if not total and not problems:
        problems.append("no spare output found")
    detail = f"{total} outputs open ({len(outputs)} on a net with no other pin, the rest unconnected)"
    report.item("spare outputs open", not problems, faults(problems) if problems else detail)


def check_reach(report, context):
    layout, config = context.layout, context.config
    dbu = layout["dbu"]
    components = layout["components"]
    spares = {name: centre(components[name]["box"]) for name, (label, kind, master) in context.expected.items()
              if kind != "tie" and name in components and components[name]["box"]}
    standard = {}
    unplaced = []
    for name, component in components.items():
        if NOT_STANDARD.match(name) or context.masters[component["master"]]["class"] not in STANDARD_CLASSES:
            continue
        if component["box"] is None:
            unplaced.append(name)
        else:
            standard[name] = centre(component["box"])
    if not spares or not standard:
        report.item("spare reach", False, f"{len(spares)} placed spare cells, {len(standard)} standard cells")
        return

    search = nearest(spares, 10 * dbu)
    worst = (-1.0, None, None)
    for name, (x, y) in standard.items():
        distance, spare = search(x, y)
        if distance > worst[0]:
            worst = (distance, name, spare)
    distance, name, spare = worst
    x, y = standard[name]
    detail = (f"farthest standard cell {name} ({components[name]['master']}) at ({x / dbu:.2f}, {y / dbu:.2f}) um "
              f"is {distance / dbu:.2f} um from {spare}, limit {config['reach_um']:g} um, {len(standard)} cells measured")
    if unplaced:
        detail += f"; {len(unplaced)} standard cells not placed: {examples(unplaced)}"
    report.item("spare reach", distance / dbu <= config["reach_um"] and not unplaced, detail)


def check_placement(report, context):
    layout, config = context.layout, context.config
    dbu = layout["dbu"]
    components = layout["components"]
    rows = defaultdict(list)
    for row in layout["rows"]:
        rows[row["y"]].append(row)
    bottom = min(rows)
    site = layout["rows"][0]["site"]
    if site not in context.sites:
        report.item("spare placement", False, f"no LEF SITE {site}")
        return
    row_height = round(context.sites[site][1] * dbu)

    clearance = round(config["macro_clearance_um"] * dbu)
    macros = [(name, component["box"]) for name, component in components.items()
              if context.masters[component["master"]]["class"].startswith(("BLOCK", "RING", "PAD")) and component["box"]]
    grown = [(name, (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)) for name, box in macros]

    # every other cell by the rows it crosses
    occupied = defaultdict(list)
    for name, component in components.items():
        box = component["box"]
        if box is None:
            continue
        for line in range((box[1] - bottom) // row_height, -(-(box[3] - bottom) // row_height)):
            occupied[line].append((name, box))

    problems = []
    checked = 0
    for name in context.expected:
        component = components.get(name)
        if component is None:
            continue
        checked += 1
        box = component["box"]
        # DEF has no FIRM status, so the database's FIRM cells are written as FIXED
        if component["status"] not in ("PLACED", "FIXED") or box is None:
            problems.append(f"{name} {component['status']}")
            continue
        fits = [row for row in rows.get(box[1], []) if row["lines"] == 1 and row["x"] <= box[0]
                and box[2] <= row["x"] + row["columns"] * row["step"] and (box[0] - row["x"]) % row["step"] == 0]
        if not fits or box[3] - box[1] != row_height:
            problems.append(f"{name} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) um in no row")
        elif component["orient"] not in ROW_ORIENTS.get(fits[0]["orient"], ()):
            problems.append(f"{name} {component['orient']} in a {fits[0]['orient']} row")
        for kind, blockage in layout["blockages"]:
            if overlaps(box, blockage):
                problems.append(f"{name} in a {kind} placement blockage")
        for macro, area in grown:
            if overlaps(box, area):
                problems.append(f"{name} within {config['macro_clearance_um']:g} um of {macro}")
        line = (box[1] - bottom) // row_height
        clashes = {other for other, other_box in occupied.get(line, []) if other != name and overlaps(box, other_box)}
        if clashes:
            problems.append(f"{name} overlaps {examples(clashes)}")

    if not checked and not problems:
        problems.append("no spare cell in the DEF")
    detail = (f"{checked} spare cells and ties placed in rows, clear of {len(layout['blockages'])} placement blockages, "
              f"of {len(macros)} macros grown by {config['macro_clearance_um']:g} um and of every other cell")
    report.item("spare placement", not problems, faults(problems) if problems else detail)


def check_used(report, context):
    netlist = context.netlist
    tie_master, tie_pin, fanout = context.config["tie"]
    problems = []
    for name, pins in context.used.items():
        if name not in context.expected or name not in netlist.instances:
            problems.append(f"{name} is no spare cell of the netlist")
            continue
        label = context.expected[name][0]
        master, connections = netlist.instances[name]
        for pin in context.pins(master, "inputs") + context.pins(master, "outputs"):
            wanted = pins.get(pin)
            bits = connections.get(pin) or []
            found = netlist.identity(bits[0]) if len(bits) == 1 and bits[0] is not None else None
            if wanted in (None, "@low"):
                if pin in context.pins(master, "inputs") and (found is None or not found.startswith(f"{SPARE}{label}_lo_")):
                    problems.append(f"{name}.{pin} on {found}, not on a tie of group {label}")
            elif found != netlist.identity(wanted):
                problems.append(f"{name}.{pin} on {found}, not on {wanted}")
    detail = f"{len(context.used)} spares used, every pin on the net of the patch and the rest on their group's ties"
    report.item("used spares", not problems and bool(context.used), faults(problems) if problems else detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="ECO plan whose spares are connected, held to its pins")
    args = parser.parse_args()
    report = Report()

    def attempt(name, reader):
        try:
            return reader()
        except ReadError as error:
            report.item(name, False, str(error))
        except Exception as error:
            report.item(name, False, f"{type(error).__name__}: {error}")
        return None

    # inputs
    config = attempt("read config", lambda: read_config(args.config))
    library = attempt("read LEF", lambda: read_lef(args.lef))
    netlist = attempt("read netlist", lambda: Netlist(args.netlist))
    layout = None
    if library:
        layout = attempt("read DEF", lambda: read_def(args.def_file, library[0]))
    else:
        report.item("read DEF", False, "not read without the LEF")
    if config and library:
        masters = library[0]
        used = [master for kind, master, count in config["cells"]] + [config["tie"][0]]
        unknown = [master for master in used if master not in masters or masters[master]["size"] is None]
        if unknown:
            report.item("read config", False, f"no LEF for {examples(unknown)}")
            config = None
        elif config["tie"][1] not in masters[config["tie"][0]]["outputs"]:
            report.item("read config", False, f"{config['tie'][0]} has no output {config['tie'][1]}")
            config = None

    used = {}
    if args.used:
        plan = attempt("read ECO plan", lambda: json.loads(Path(args.used).read_text()))
        used = {cell["spare"]: cell["pins"] for cell in plan["cells"]} if plan else {"": {}}

    checks = [("spare count", check_count, netlist and layout), ("spare inputs tied", check_ties, netlist),
              ("spare outputs open", check_outputs, netlist), ("spare reach", check_reach, layout),
              ("spare placement", check_placement, layout)]
    if args.used:
        checks.append(("used spares", check_used, netlist))
    for name, check, needed in checks:
        if not (config and library and needed):
            report.item(name, False, "not run, an input was not read")
            continue
        try:
            check(report, Context(config, library[0], library[1], netlist, layout, used))
        except Exception as error:
            report.item(name, False, f"stopped on {type(error).__name__}: {error}")

    if report.failed:
        report.note(f"SPARES FAIL: {', '.join(dict.fromkeys(report.failed))}")
    else:
        report.note("SPARES PASS")
    try:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(report.lines) + "\n")
    except OSError as error:
        print(f"SPARES FAIL: report {args.out} not written ({error.strerror})")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
