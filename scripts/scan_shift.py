#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/scan_shift.sv"
CELL_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv"]
CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
# buffers, delay cells and inverters pass A to Y, and the inverters flip the chain's parity
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def name(token):
    return token[1:].strip() if token.startswith("\\") else token.strip()


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = {}
    for direction, high, low, base in PORT.findall(body):
        bits = [f"{base}[{index}]" for index in range(int(low), int(high) + 1)] if high else [base]
        for bit in bits:
            ports[bit] = direction
    cells = {}
    for master, instance, connections in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        pins = {pin: name(net) for pin, net in CONNECTION.findall(connections) if net}
        cells[name(instance)] = (master, pins)
    return ports, cells


def trace(ports, cells):
    loads = defaultdict(list)
    driver = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if PASSING.match(master) and pin == "A" or SCAN_FLOP.match(master) and pin == "SI":
                loads[net].append((instance, master, pin))
            if PASSING.match(master) and pin == "Y" or CLOCK_GATE.match(master) and pin == "GCLK":
                driver[net] = (instance, master)

    def next_stops(net, inversions, seen):
        # scan inputs and scan_out ports behind a net, with the inverters on the way
        stops = []
        if ports.get(net) == "output" and net.startswith("scan_out["):
            stops.append((net, inversions))
        for instance, master, pin in loads.get(net, []):
            if pin == "SI":
                stops.append((instance, inversions))
            elif instance not in seen and "Y" in cells[instance][1]:
                seen.add(instance)
                stops += next_stops(cells[instance][1]["Y"], inversions + bool(INVERTING.match(master)), seen)
        return stops

    def clock_port(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            instance, master = driver[net]
            net = cells[instance][1].get("CLK" if CLOCK_GATE.match(master) else "A")
        return net if ports.get(net) == "input" else None

    flops = {instance for instance, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    chains = []
    for index in range(CHAINS):
        chain = {"chain": index, "length": 0, "inverters": 0, "clocks": [], "problem": ""}
        chains.append(chain)
        port = f"scan_in[{index}]"
        if ports.get(port) != "input":
            chain["problem"] = f"no input port {port}"
            continue
        order = []
        inverters = 0
        clocks = set()
        stops = next_stops(port, 0, set())
        while True:
            if len(stops) != 1:
                found = ", ".join(stop for stop, _ in stops[:3]) or "nothing"
                chain["problem"] = f"after {len(order)} flops the chain reaches {len(stops)} scan inputs or outputs ({found})"
                break
            stop, inversions = stops[0]
            inverters += inversions
            if stop.startswith("scan_out["):
                if stop != f"scan_out[{index}]":
                    chain["problem"] = f"ends at {stop}"
                break
            if stop in order:
                chain["problem"] = f"loops at {stop}"
                break
            order.append(stop)
            clocks.add(clock_port(cells[stop][1].get("CLK")))
            output = cells[stop][1].get("QN")
            stops = next_stops(output, 0, set()) if output else []
        chain.update(length=len(order), inverters=inverters, clocks=sorted(str(clock) for clock in clocks), flops=order)
        if not chain["problem"] and (len(clocks) != 1 or None in clocks):
            chain["problem"] = "flops on clocks " + " ".join(chain["clocks"])
        if not chain["problem"] and not order:
            chain["problem"] = "no flops"
    stitched = [flop for chain in chains for flop in chain.get("flops", [])]
    return chains, len(flops), len(set(stitched)), len(stitched)


def prepare(args):
    missing = [path for path in [args.netlist, args.cells, *[ROOT / model for model in CELL_MODELS], ROOT / BENCH]
               if not Path(path).is_file()]
    memory_models = sorted((ROOT / "memories/models").glob("*.sv"))
    if not memory_models:
        missing.append("memories/models/*.sv")
    if missing:
        print("SCAN SHIFT FAIL: missing " + ", ".join(map(str, missing)))
        return 1

    try:
        ports, cells = read_netlist(args.netlist)
    except ValueError:
        print(f"SCAN SHIFT FAIL: no module in {args.netlist}")
        return 1
    # spare flops need not be on a chain, and those that are, such as one holding an ECO's register, are flushed
    chains, flops, stitched, visits = trace(ports, cells)
    chained = {flop for chain in chains for flop in chain.get("flops", [])}
    spares = sorted(instance for instance, (master, pins) in cells.items() if args.spares and
                    instance.startswith(args.spares) and SCAN_FLOP.match(master) and instance not in chained)
    flops -= len(spares)
    longest = max(chain["length"] for chain in chains)
    cycles = 3 * longest + 64
    record = {"netlist": args.netlist, "cells": len(cells), "scan_flops": flops, "spare_flops": len(spares),
              "stitched": stitched, "visits": visits, "cycles": cycles, "chains": chains}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps(record, indent=1) + "\n")

    # plusargs go in the source list too, since the simulator compiles and runs in one call
    files = [str(Path(args.cells).absolute()), str(Path(args.netlist).absolute())]
    files += [str(path) for path in memory_models] + [str(ROOT / model) for model in CELL_MODELS + [BENCH]]
    (out / "files.f").write_text("\n".join(files + [f"+cycles={cycles}", f"+seed={args.seed}"]) + "\n")

    for chain in chains:
        state = chain["problem"] or "traced"
        print(f"chain {chain['chain']:2d}: {chain['length']} flops, {chain['inverters']} inverters, "
              f"{' '.join(chain['clocks']) or '-'}: {state}")
    print(f"scan_shift: {len(cells)} cells, {flops} scan flops, {stitched} on the chains, {len(spares)} spare flops "
          f"off them, {cycles} cycles to run")
    return 0


def read_samples(path):
    samples = {}
    finished = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "SHIFT":
            samples[int(words[1])] = (words[2], words[3])
        elif len(words) == 3 and words[:2] == ["SHIFT", "END"]:
            finished = int(words[2])
    return samples, finished


def judge(args):
    lines = []
    failed = []
    try:
        record = json.loads(Path(args.chains).read_text())
        samples, finished = read_samples(args.log)
    except (OSError, ValueError) as error:
        print(f"scan_shift: {error}\nSCAN SHIFT FAIL")
        return 1
    cycles = record["cycles"]
    output = Path(args.log).read_text(errors="replace").splitlines()
    if output[-1:] != ["simulator exit 0"]:
        failed.append(f"simulation ended with '{output[-1] if output else 'no output'}'")
        failed += [line.strip() for line in output[-3:-1] if line.strip()]
    if finished != cycles or sorted(samples) != list(range(cycles)):
        failed.append(f"{len(samples)} of {cycles} cycles sampled")
    if record["stitched"] != record["scan_flops"] or record["visits"] != record["stitched"]:
        failed.append(f"{record['stitched']} of {record['scan_flops']} scan flops on the chains, {record['visits']} visits")
    longest = max(chain["length"] for chain in record["chains"])

    lines.append(f"netlist {record['netlist']}, {record['cells']} cells, {record['scan_flops']} scan flops, "
                 f"{record.get('spare_flops', 0)} spare flops off them")
    lines.append(f"{cycles} shift cycles, each chain compared after its own length")
    lines.append("")
    lines.append(f"{'chain':>5}  {'clock':<8} {'length':>6}  {'parity':<8} {'compared':>8} {'mismatches':>10} {'unknown':>7}")
    for chain in record["chains"]:
        index, length = chain["chain"], chain["length"]
        # every scan flop inverts, as it has only QN
        parity = (length + chain["inverters"]) % 2
        compared = mismatches = unknown = 0
        if not chain["problem"]:
            # bit 'index' of the sampled vectors, which print MSB first
            column = 15 - index
            for cycle in range(length, cycles):
                if cycle not in samples or cycle - length not in samples:
                    continue
                sent = samples[cycle - length][0][column]
                seen = samples[cycle][1][column]
                compared += 1
                if seen not in "01":
                    unknown += 1
                    mismatches += 1
                elif sent not in "01" or int(seen) != int(sent) ^ parity:
                    mismatches += 1
            if compared < 2 * longest:
                failed.append(f"chain {index}: {compared} bits compared, fewer than twice the longest chain")
            if mismatches:
                failed.append(f"chain {index}: {mismatches} mismatches, {unknown} unknown")
        else:
            failed.append(f"chain {index}: {chain['problem']}")
        clock = " ".join(chain["clocks"]) or "-"
        lines.append(f"{index:>5}  {clock:<8} {length:>6}  {'invert' if parity else 'straight':<8} "
                     f"{compared:>8} {mismatches:>10} {unknown:>7}")

    lines.append("")
    lines += failed
    lines.append(f"SCAN SHIFT {'FAIL' if failed else 'PASS'}: {len(record['chains'])} chains, "
                 f"{sum(chain['length'] for chain in record['chains'])} flops, longest {longest}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("prepare", help="trace the chains and write the source list")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--cells", required=True, help="simulation models of the netlist's cells")
    chains.add_argument("--out", required=True)
    chains.add_argument("--seed", type=int, default=1)
    chains.add_argument("--spares", help="name prefix of spare flops, which may stay off the chains")
    verdict = commands.add_parser("judge", help="compare every scan_out with its own scan_in")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--out")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
