#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_spares.py"
STATEMENT = r"^ *(\S+) ({name}) \((.*?)\);\n"
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class CaseError(Exception):
    pass


def read_config(path):
    kinds = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 4 and words[0] == "cell":
            kinds[words[1]] = words[2]
    if not kinds:
        raise CaseError(f"{path}: no cell lines")
    return kinds


def read_pins(folder):
    pins = {}
    for path in sorted(Path(folder).glob("*.lef")):
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pins[master] = {"INPUT": set(), "OUTPUT": set(), "class": ""}
            elif master and len(words) >= 2 and words[0] == "CLASS" and pin is None:
                pins[master]["class"] = words[1]
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master].setdefault(words[1], set()).add(pin)
            elif master and pin and words == ["END", pin]:
                pin = None
    return pins


def statement(text, name):
    match = re.search(STATEMENT.format(name=re.escape(name)), text, re.M | re.S)
    if not match:
        raise CaseError(f"no instance {name} in the netlist")
    return match


def rewrite(text, match, connections):
    body = ",\n    ".join(f".{pin}({net})" for pin, net in connections)
    return text[:match.start()] + f" {match.group(1)} {match.group(2)} ({body});\n" + text[match.end():]


def first_spare(text, kinds, pins, direction):
    for match in re.finditer(STATEMENT.format(name=r"spare_g\d+_(?:" + "|".join(map(re.escape, kinds)) + r")_\d+"),
                             text, re.M | re.S):
        chosen = pins.get(match.group(1), {}).get(direction, set())
        if chosen:
            return match, chosen
    raise CaseError(f"no spare cell with an {direction.lower()} in the netlist")


def floating_input(netlist, kinds, pins, out, drop):
    text = Path(netlist).read_text()
    if drop:
        # a clock pin, so that the clock inputs are seen to be checked as well
        name = next(f"spare_g00_{kind}_0" for kind, master in kinds.items() if "CLK" in pins.get(master, {}).get("INPUT", ()))
        match = statement(text, name)
        pin = "CLK"
    else:
        match, inputs = first_spare(text, kinds, pins, "INPUT")
        name = match.group(2)
        pin = sorted(inputs)[0]
    connections = CONNECTION.findall(match.group(3))
    if pin not in dict(connections):
        raise CaseError(f"{name}.{pin} is not connected in the good netlist")
    if drop:
        connections = [(each, net) for each, net in connections if each != pin]
    else:
        connections = [(each, "" if each == pin else net) for each, net in connections]
    Path(out).write_text(rewrite(text, match, connections))
    return f"{name}.{pin}"


def loaded_output(netlist, kinds, pins, out):
    text = Path(netlist).read_text()
    match, outputs = first_spare(text, kinds, pins, "OUTPUT")
    name, pin = match.group(2), sorted(outputs)[0]
    ports = set(re.findall(r"^ *(?:input|output|inout)(?: \[\d+:\d+\])? (\S+);", text, re.M))

    # a net that already drives a real load: the first input of an ordinary cell
    load = None
    for other in re.finditer(STATEMENT.format(name=r"(?!spare_)[^\s()]+"), text, re.M | re.S):
        inputs = pins.get(other.group(1), {}).get("INPUT", set())
        for each, net in CONNECTION.findall(other.group(3)):
            net = net.strip()
            if each in inputs and re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", net) and net not in ports:
                load = (other.group(2), each, net)
                break
        if load:
            break
    if load is None:
        raise CaseError("no ordinary cell input found in the netlist")
    connections = [(each, net) for each, net in CONNECTION.findall(match.group(3)) if each != pin]
    connections.append((pin, load[2] + (" " if load[2].startswith("\\") else "")))
    Path(out).write_text(rewrite(text, match, connections))
    instance = load[0].removeprefix("\\")
    return f"{name}.{pin}", f"{instance}.{load[1]}"


def without_group(netlist, def_file, group, netlist_out, def_out):
    prefix = f"spare_g{group}_"
    text = Path(netlist).read_text()
    text, removed = re.subn(STATEMENT.format(name=re.escape(prefix) + r"\w+"), "", text, flags=re.M | re.S)
    text = re.sub(rf"^ *wire {re.escape(prefix)}\w+;\n", "", text, flags=re.M)
    if not removed:
        raise CaseError(f"no cell of group {group} in the netlist")
    Path(netlist_out).write_text(text)

    text = Path(def_file).read_text()
    for section in ("COMPONENTS", "NETS"):
        start = re.search(rf"^{section} (\d+) ;\n", text, re.M)
        if not start:
            raise CaseError(f"no {section} in the DEF")
        end = text.index(f"\nEND {section}", start.end())
        body, count = re.subn(rf"^ *- {re.escape(prefix)}\S+ .*?;\n", "", text[start.end():end + 1], flags=re.M | re.S)
        if section == "COMPONENTS" and not count:
            raise CaseError(f"no cell of group {group} in the DEF")
        text = text[:start.start()] + f"{section} {int(start.group(1)) - count} ;\n" + body + text[end + 1:]
    Path(def_out).write_text(text)
    return removed


def moved_onto_macro(def_file, pins, out):
    text = Path(def_file).read_text()
    macro = None
    for match in re.finditer(r"^ *- (\S+) (\S+) \+ FIXED \( (\d+) (\d+) \) \S+ ;", text, re.M):
        if pins.get(match.group(2), {}).get("class") == "BLOCK":
            macro = match
            break
    spare = re.search(r"^ *- (spare_g00_\S+) (\S+) \+ (?:PLACED|FIXED) \( \d+ \d+ \) (\S+) ;", text, re.M)
    if macro is None or spare is None:
        raise CaseError("no macro or no spare cell of group 00 in the DEF")
    moved = f"    - {spare.group(1)} {spare.group(2)} + FIXED ( {macro.group(3)} {macro.group(4)} ) {spare.group(3)} ;"
    Path(out).write_text(text[:spare.start()] + moved + text[spare.end():])
    return spare.group(1), macro.group(1).replace("\\", "")


def run_check(netlist, def_file, args, report):
    result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(netlist), "--def", str(def_file),
                             "--lef", args.lef, "--config", args.config, "--out", str(report)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    def good():
        return "good inputs", args.netlist, args.def_file, None, []

    def floating():
        where = floating_input(args.netlist, kinds, pins, work / "floating.v", False)
        return f"(a) {where} left empty", work / "floating.v", args.def_file, "spare inputs tied", [where, "left empty"]

    def dropped():
        where = floating_input(args.netlist, kinds, pins, work / "dropped.v", True)
        return f"(a) {where} removed from the instance", work / "dropped.v", args.def_file, "spare inputs tied", [where, "missing"]

    def missing_group():
        removed = without_group(args.netlist, args.def_file, "00", work / "no_group.v", work / "no_group.def")
        return (f"(b) group 00 removed ({removed} cells)", work / "no_group.v", work / "no_group.def", "spare count",
                ["group 00", "missing"])

    def loaded():
        where, load = loaded_output(args.netlist, kinds, pins, work / "loaded.v")
        return f"(c) {where} joined to the net of {load}", work / "loaded.v", args.def_file, "spare outputs open", [where, "reaches"]

    def on_macro():
        spare, macro = moved_onto_macro(args.def_file, pins, work / "on_macro.def")
        return f"(d) {spare} moved onto {macro}", args.netlist, work / "on_macro.def", "spare placement", [spare, "within"]

    failed = False
    kinds = pins = None
    try:
        kinds = read_config(args.config)
        pins = read_pins(args.lef)
    except (OSError, CaseError) as error:
        print(f"FAIL  inputs: {error}")
        failed = True

    for number, case in enumerate((good, floating, dropped, missing_group, loaded, on_macro)):
        if kinds is None:
            break
        try:
            title, netlist, def_file, check, words = case()
        except Exception as error:
            print(f"FAIL  {case.__name__}: bad copy not made ({error or type(error).__name__})")
            failed = True
            continue
        code, lines = run_check(netlist, def_file, args, work / f"case_{number}.rpt")
        last = lines[-1] if lines else "no output"
        if check is None:
            ok = code == 0 and last == "SPARES PASS" and not any(line.startswith("FAIL") for line in lines)
            seen = last if ok else "; ".join(line for line in lines if line.startswith("FAIL")) or last
        else:
            hits = [line for line in lines if line.startswith(f"FAIL  {check}:")]
            ok = code == 1 and last.startswith("SPARES FAIL") and any(all(word in line for word in words) for line in hits)
            seen = hits[0] if hits else last
        print(f"{'PASS' if ok else 'FAIL'}  {title}: {seen}")
        failed |= not ok

    print("SPARE FAULTS FAIL" if failed else "SPARE FAULTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
