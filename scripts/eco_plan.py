#!/usr/bin/env python3
import argparse
import json
import math
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import Netlist, ReadError, read_config, read_def, read_lef  # noqa: E402

SPARE = "spare_g"
NEW_NET = "eco_"


class PatchError(Exception):
    pass


def read_patch(path):
    cells, moves, reloads = [], [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "cell" and len(words) >= 4:
            pins = {}
            for word in words[3:]:
                pin, separator, net = word.partition("=")
                if not separator or not net or pin in pins:
                    raise PatchError(f"{where}: cannot read '{word}'")
                pins[pin] = net
            cells.append({"name": words[1], "kind": words[2], "pins": pins, "where": where})
        elif words[0] == "move" and len(words) == 4:
            moves.append({"instance": words[1], "pin": words[2], "net": words[3], "where": where})
        elif words[0] == "loads" and len(words) == 3:
            reloads.append({"net": words[1], "to": words[2], "where": where})
        elif words[0] == "registers" and len(words) >= 2:
            continue
        else:
            raise PatchError(f"{where}: cannot read '{line.strip()}'")
    names = [cell["name"] for cell in cells]
    if len(set(names)) != len(names):
        raise PatchError(f"{path}: a cell name is used twice")
    return cells, moves, reloads


class Design:
    def __init__(self, netlist, layout, masters):
        self.netlist, self.layout, self.masters = netlist, layout, masters
        self.driver, self.loads = {}, defaultdict(list)
        for instance, (master, pins) in netlist.instances.items():
            outputs = set(masters.get(master, {}).get("outputs", []))
            for pin, bits in pins.items():
                if len(bits) != 1 or bits[0] is None:
                    continue
                net = netlist.identity(bits[0])
                if pin in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("PIN", port)

    def net_of(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return self.netlist.identity(bits[0]) if bits and len(bits) == 1 else None

    def position(self, instance):
        component = self.layout["components"].get(instance)
        if component is None or component["box"] is None:
            return None
        box, dbu = component["box"], self.layout["dbu"]
        return ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)

    def exists(self, net):
        return net in self.driver or net in self.loads


def free_spares(design, config):
    masters = {kind: master for kind, master, count in config["cells"]}
    free = defaultdict(dict)
    for instance, (master, pins) in design.netlist.instances.items():
        if not instance.startswith(SPARE):
            continue
        kind = instance.split("_")[2]
        if kind not in masters or masters[kind] != master:
            continue
        inputs = [design.net_of(instance, pin) for pin in design.masters[master]["inputs"]]
        outputs = [design.net_of(instance, pin) for pin in design.masters[master]["outputs"]]
        tied = all(net is not None and net.startswith(SPARE) and "_lo_" in net for net in inputs)
        if tied and not any(net and design.loads.get(net) for net in outputs):
            free[kind][instance] = design.position(instance)
    return free, masters


def plan(design, config, cells, moves, reloads):
    free, kind_masters = free_spares(design, config)
    problems = []

    # nets: release 1.1 nets by name, the rest new
    new_nets = defaultdict(lambda: {"driver": None, "loads": []})
    for cell in cells:
        if cell["kind"] not in kind_masters:
            problems.append(f"{cell['where']}: no spare kind {cell['kind']}")
            continue
        master = design.masters[kind_masters[cell["kind"]]]
        for pin, net in cell["pins"].items():
            if pin not in master["inputs"] + master["outputs"]:
                problems.append(f"{cell['where']}: {kind_masters[cell['kind']]} has no pin {pin}")
            elif net.startswith("@"):
                if pin in master["outputs"] or not (net == "@low" or net.startswith("@clock:")):
                    problems.append(f"{cell['where']}: {pin}={net} is not allowed")
            elif design.exists(net):
                if pin in master["outputs"]:
                    problems.append(f"{cell['where']}: output {pin} would drive release 1.1 net {net}")
            elif pin in master["outputs"]:
                if new_nets[net]["driver"]:
                    problems.append(f"{cell['where']}: new net {net} has two drivers")
                new_nets[net]["driver"] = (cell["name"], pin)
            else:
                new_nets[net]["loads"].append((cell["name"], pin))
        for pin in master["inputs"]:
            if pin not in cell["pins"]:
                problems.append(f"{cell['where']}: input {pin} is not given (write @low to leave it tied)")

    moved = []
    for move in moves:
        instance, pin, net = move["instance"], move["pin"], move["net"]
        if instance not in design.netlist.instances:
            problems.append(f"{move['where']}: no instance {instance}")
            continue
        master = design.netlist.instances[instance][0]
        if pin not in design.masters[master]["inputs"]:
            problems.append(f"{move['where']}: {pin} is not an input of {instance} ({master})")
            continue
        if design.exists(net):
            problems.append(f"{move['where']}: moves only to new nets, and {net} is a release 1.1 net")
            continue
        new_nets[net]["loads"].append((instance, pin))
        moved.append((instance, pin, design.net_of(instance, pin), net))
    for reload in reloads:
        if not design.exists(reload["net"]):
            problems.append(f"{reload['where']}: no net {reload['net']}")
            continue
        if design.exists(reload["to"]):
            problems.append(f"{reload['where']}: {reload['to']} must be a new net")
            continue
        if not design.loads.get(reload["net"]):
            problems.append(f"{reload['where']}: {reload['net']} has no loads to move")
        for instance, pin in design.loads.get(reload["net"], []):
            new_nets[reload["to"]]["loads"].append((instance, pin))
            moved.append((instance, pin, reload["net"], reload["to"]))
    for net, ends in new_nets.items():
        if ends["driver"] is None:
            problems.append(f"new net {net} has no driver: is it misspelt?")
        if not ends["loads"]:
            problems.append(f"new net {net} has no load")
    seen = defaultdict(int)
    for instance, pin, old, new in moved:
        seen[(instance, pin)] += 1
    twice = [f"{instance}/{pin}" for (instance, pin), count in seen.items() if count > 1]
    if twice:
        problems.append(f"pins moved twice: {', '.join(twice)}")
    if problems:
        raise PatchError("\n".join(problems))

    # where each cell's existing nets lie
    anchors = {}
    for cell in cells:
        points = []
        for pin, net in cell["pins"].items():
            if net.startswith("@"):
                continue
            if design.exists(net):
                driver = design.driver.get(net)
                if driver and driver[0] != "PIN":
                    points.append(design.position(driver[0]))
            else:
                ends = new_nets[net]
                others = ends["loads"] + ([ends["driver"]] if ends["driver"] else [])
                points += [design.position(instance) for instance, pin in others if instance in design.netlist.instances]
        anchors[cell["name"]] = [point for point in points if point]

    # spares nearest first, cells with their own anchors first, then those that only meet other new cells
    chosen, location = {}, {}
    pending = list(cells)
    while pending:
        progress = False
        for cell in list(pending):
            points = list(anchors[cell["name"]])
            for pin, net in cell["pins"].items():
                if net.startswith("@") or design.exists(net):
                    continue
                ends = new_nets[net]
                for instance, other_pin in ends["loads"] + [ends["driver"]]:
                    if instance in location:
                        points.append(location[instance])
            if not points:
                continue
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            options = free[cell["kind"]]
            if not options:
                raise PatchError(f"{cell['where']}: no free {cell['kind']} spare left")
            spare = min(options, key=lambda name: (math.hypot(options[name][0] - x, options[name][1] - y), name))
            place = options.pop(spare)
            chosen[cell["name"]] = spare
            location[cell["name"]] = place
            cell["anchor"] = (round(x, 3), round(y, 3))
            cell["distance"] = round(max(math.hypot(place[0] - px, place[1] - py) for px, py in points), 3)
            pending.remove(cell)
            progress = True
        if not progress:
            raise PatchError(f"no position for {', '.join(cell['name'] for cell in pending)}: they meet no placed net")

    # clock pins on the nearest leaf net of their clock
    for cell in cells:
        for pin, net in cell["pins"].items():
            if not net.startswith("@clock:"):
                continue
            clock = net.split(":", 1)[1]
            leaves = {}
            for candidate, driver in design.driver.items():
                if candidate.startswith("clknet_leaf_") and candidate.endswith("_" + clock) and driver[0] != "PIN":
                    leaves[candidate] = design.position(driver[0])
            if not leaves:
                raise PatchError(f"{cell['where']}: no leaf net of clock {clock}")
            x, y = location[cell["name"]]
            leaf = min(leaves, key=lambda name: (math.hypot(leaves[name][0] - x, leaves[name][1] - y), name))
            cell["pins"][pin] = leaf
            cell["clock_leaf"] = {"net": leaf, "driver": design.driver[leaf][0],
                                  "distance": round(math.hypot(leaves[leaf][0] - x, leaves[leaf][1] - y), 3),
                                  "loads": len(design.loads.get(leaf, []))}

    def net_name(net):
        return net if design.exists(net) else NEW_NET + net

    connections = []
    for cell in cells:
        spare = chosen[cell["name"]]
        for pin, net in cell["pins"].items():
            if net == "@low":
                continue
            connections.append((spare, pin, design.net_of(spare, pin), net_name(net)))
    for instance, pin, old, new in moved:
        connections.append((instance, pin, old, net_name(new)))
    touched = sorted({net for connection in connections for net in connection[2:] if net})
    return {
        "cells": [{"name": cell["name"], "kind": cell["kind"], "spare": chosen[cell["name"]],
                   "group": chosen[cell["name"]][len(SPARE):len(SPARE) + 2], "x": location[cell["name"]][0],
                   "y": location[cell["name"]][1], "anchor": cell["anchor"], "reach_um": cell["distance"],
                   "pins": {pin: (net if net == "@low" else net_name(net)) for pin, net in cell["pins"].items()},
                   **({"clock_leaf": cell["clock_leaf"]} if "clock_leaf" in cell else {})} for cell in cells],
        "moves": [{"instance": instance, "pin": pin, "from": old, "to": net_name(new)} for instance, pin, old, new in moved],
        "connections": [list(connection) for connection in connections],
        "new_nets": sorted(net_name(net) for net in new_nets),
        "touched_nets": touched,
    }


def write_tcl(result, path):
    lines = ["set eco_spares {"]
    lines += [f"    {cell['spare']}" for cell in result["cells"]]
    lines += ["}", "set eco_new_nets {"]
    lines += [f"    {{{net}}}" for net in result["new_nets"]]
    lines += ["}", "set eco_connections {"]
    lines += [f"    {{{{{instance}}} {pin} {{{new}}}}}" for instance, pin, old, new in result["connections"]]
    lines += ["}", "set eco_touched_nets {"]
    lines += [f"    {{{net}}}" for net in result["touched_nets"]]
    lines += ["}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        masters, sites = read_lef(args.lef)
        design = Design(Netlist(args.netlist), read_def(args.def_file, masters), masters)
        cells, moves, reloads = read_patch(args.patch)
        result = plan(design, config, cells, moves, reloads)
    except (ReadError, PatchError, OSError) as error:
        sys.exit(f"eco plan: {error}")

    write_tcl(result, args.tcl)
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    print(f"{'cell':<14} {'kind':<6} {'spare':<22} {'x um':>8} {'y um':>8} {'reach um':>9}")
    for cell in result["cells"]:
        print(f"{cell['name']:<14} {cell['kind']:<6} {cell['spare']:<22} {cell['x']:8.2f} {cell['y']:8.2f} "
              f"{cell['reach_um']:9.2f}")
    for cell in result["cells"]:
        if "clock_leaf" in cell:
            leaf = cell["clock_leaf"]
            print(f"{cell['spare']} CLK on {leaf['net']} (driver {leaf['driver']}, {leaf['distance']:.2f} um, "
                  f"{leaf['loads']} loads before)")
    groups = sorted({cell["group"] for cell in result["cells"]})
    print(f"eco plan: {len(result['cells'])} spares in groups {', '.join(groups)}, {len(result['moves'])} pins moved, "
          f"{len(result['new_nets'])} new nets, {len(result['touched_nets'])} nets rerouted, "
          f"farthest reach {max(cell['reach_um'] for cell in result['cells']):.2f} um")


if __name__ == "__main__":
    main()
