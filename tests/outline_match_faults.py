#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_outline_match.py"
PIN = re.compile(r"^    - (\S+) \+ NET \S+ \+ DIRECTION (?:INPUT|OUTPUT) \+ USE SIGNAL\n(?:      .*\n)*?"
                 r"        \+ LAYER (M\d) .*\n        \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;\n", re.M)
KEEPOUT_RECT = "RECT ( 0 110700 ) ( 37260 147960 )"


class CaseError(Exception):
    pass


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise CaseError(f"no {what} in the DEF")
    return match


def counted(text, section, change):
    match = find(rf"^{section} (\d+) ;$", text, f"{section} section")
    return text[:match.start()] + f"{section} {int(match.group(1)) + change} ;" + text[match.end():]


def signal_pin(text, layer=None):
    for match in PIN.finditer(text):
        if layer is None or match.group(2) == layer:
            return match
    raise CaseError("no signal pin with one shape")


def shifted_pin(text):
    pin = signal_pin(text)
    x, y = int(pin.group(3)), int(pin.group(4))
    moved = pin.group(0).replace(f"( {x} {y} ) N ;", f"( {x} {y + 96} ) N ;")
    return f"{pin.group(1)} moved 0.096 um", text[:pin.start()] + moved + text[pin.end():], "pin positions", pin.group(1)


def relayered_pin(text):
    pin = signal_pin(text, "M4")
    changed = pin.group(0).replace("+ LAYER M4 ", "+ LAYER M6 ")
    return f"{pin.group(1)} on M6", text[:pin.start()] + changed + text[pin.end():], "pin layers", pin.group(1)


def missing_pin(text):
    pin = signal_pin(text)
    return f"{pin.group(1)} removed", counted(text[:pin.start()] + text[pin.end():], "PINS", -1), "ports", pin.group(1)


def die_shifted(text):
    die = find(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, "die at the origin")
    width, height = int(die.group(1)), int(die.group(2))
    changed = f"DIEAREA ( 270 0 ) ( {width + 270} {height} ) ;"
    return "die 0.27 um east", text[:die.start()] + changed + text[die.end():], "die area", "against"


def die_resized(text):
    die = find(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, "die at the origin")
    width, height = int(die.group(1)), int(die.group(2))
    changed = f"DIEAREA ( 0 0 ) ( {width} {height + 540} ) ;"
    return "die 0.54 um taller", text[:die.start()] + changed + text[die.end():], "die area", "against"


def cell_in_keepout(text):
    cell = find(r"^    - (\S+) (\S+) \+ SOURCE TIMING \+ PLACED \( -?\d+ -?\d+ \) (\S+) ;$", text, "placed timing cell")
    changed = f"    - {cell.group(1)} {cell.group(2)} + SOURCE TIMING + PLACED ( 18036 129600 ) {cell.group(3)} ;"
    name = cell.group(1).replace("\\", "")
    return f"{name} moved into the keep-out", text[:cell.start()] + changed + text[cell.end():], \
        "keep-out free of cells and macros", name


def wire_in_keepout(text):
    net = find(r"^    - (\S+)( \(.*\))? \+ USE SIGNAL ;$", text, "net without wiring")
    changed = net.group(0)[:-2] + "\n      + ROUTED M3 ( 36018 120006 ) ( 36018 121950 ) ;"
    name = net.group(1).replace("\\", "")
    return f"{name} wired on M3 through the keep-out", text[:net.start()] + changed + text[net.end():], \
        "keep-out free of wires on M1 to M7", f"{name} on M3"


def keepout_shrunk(text):
    if text.count(KEEPOUT_RECT) != 8:
        raise CaseError("the keep-out is not blocked on placement and M1 to M7")
    changed = text.replace(KEEPOUT_RECT, "RECT ( 0 110970 ) ( 36990 147960 )")
    return "keep-out blocked at 36.99 um", changed, "keep-out blockages of the grade", "missing"


def macro_moved(text):
    macro = find(r"^    - (\S+) (fake\S+) \+ (?:SOURCE \S+ \+ )?FIXED \( (-?\d+) (-?\d+) \) (\S+) ;$", text, "fixed macro")
    x = int(macro.group(3))
    changed = macro.group(0).replace(f"( {x} {macro.group(4)} )", f"( {x + 10044} {macro.group(4)} )")
    return macro.group(1).replace("\\", ""), text[:macro.start()] + changed + text[macro.end():]


def run_check(def_file, args, extra=()):
    command = [sys.executable, str(CHECK), "--def", str(def_file), "--reference", args.reference, "--lef", args.lef]
    if args.reference.endswith(".lef"):
        command += ["--outline", args.outline]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    lines = result.stdout.splitlines()
    return result.returncode, lines


def judge(code, lines, expected_code, item=None, words=()):
    last = lines[-1] if lines else "no output"
    if item is None:
        ok = code == expected_code and last == ("MATCH PASS" if expected_code == 0 else "MATCH FAIL")
        ok = ok and (not words or any(all(word in line for word in words) for line in lines))
        return ok, last if ok or code == 2 else "; ".join(line for line in lines if line.startswith("FAIL")) or last
    hits = [line for line in lines if line.startswith(f"FAIL  {item}")]
    ok = code == expected_code and last == "MATCH FAIL" and any(all(word in line for word in words) for line in hits)
    return ok, hits[0] if hits else f"exit {code}, {last}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the speed grade's placed DEF")
    parser.add_argument("--reference", required=True, help="release 1.2's DEF or abstract LEF")
    parser.add_argument("--outline", default="flow/outline.mk", help="release 1.2's outline, for an abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # bad copies
    text = Path(args.def_file).read_text()
    cases = []
    copies = {"unchanged": text}
    for number, make in enumerate((shifted_pin, relayered_pin, missing_pin, die_shifted, die_resized, cell_in_keepout,
                                   wire_in_keepout, keepout_shrunk)):
        try:
            title, changed, item, word = make(text)
        except CaseError as error:
            print(f"FAIL  {make.__name__}: bad copy not made ({error})")
            return 1
        copies[make.__name__] = changed
        cases.append((title, make.__name__, item, word))
    macro, copies["macro_moved"] = macro_moved(text)
    copies["truncated"] = text[:text.index("\nEND DESIGN")]
    copies["unknown_line"] = text.replace("\nEND PINS", "\n    SHAPE RING\nEND PINS", 1)
    for name, changed in copies.items():
        (work / f"{name}.def").write_text(changed)

    # runs: (title, DEF, options, expected exit, item, words)
    runs = [("unchanged copy", "unchanged", (), 0, None, ())]
    runs += [(title, name, (), 1, item, (word,)) for title, name, item, word in cases]
    if args.reference.endswith(".def"):
        runs += [(f"{macro} moved 10.044 um east", "macro_moved", (), 0, None, (f"moved {macro}:",)),
                 (f"{macro} moved 10.044 um east, macros held", "macro_moved", ("--fixed-macros",), 1,
                  "macro places (held)", ("moved",))]
    runs += [("DEF without END DESIGN", "truncated", (), 2, "input", ("no END DESIGN",)),
             ("DEF with an unknown line in PINS", "unknown_line", (), 2, "input", ("cannot parse",)),
             ("missing DEF", "absent", (), 2, "input", ("absent.def",))]

    def run(entry):
        title, name, options, expected, item, words = entry
        code, lines = run_check(work / f"{name}.def", args, options)
        (work / f"{name}{'_held' if options else ''}.rpt").write_text("\n".join(lines) + "\n")
        ok, seen = judge(code, lines, expected, item, words)
        return f"{'PASS' if ok else 'FAIL'}  {title}: {seen}", ok

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(run, runs))
    for line, ok in results:
        print(line)
    failed = not all(ok for line, ok in results)
    print(f"{len(results)} cases, {sum(not ok for line, ok in results)} failed")
    print("MATCH FAULTS FAIL" if failed else "MATCH FAULTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
