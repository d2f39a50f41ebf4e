#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam"}
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({NAME})\s*(?:#\s*\(.*?\)\s*)?({NAME})\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)
MODULE = re.compile(rf"^module\s+({NAME})")


class ParseError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise ParseError(f"{path}: unreadable ({error})")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_cells(path):
    text = strip_comments(read_text(path))
    modules = {}
    current = None
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        while statement.startswith("`"):
            statement = statement.partition("\n")[2].strip()
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        header = MODULE.match(statement)
        if header:
            current = modules.setdefault(header.group(1), Counter())
            continue
        if current is None:
            raise ParseError(f"{path}: statement outside a module: {statement[:80]!r}")
        if statement.split(None, 1)[0].split("[")[0] in DECLARATIONS:
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ParseError(f"{path}: unparsed statement: {statement[:80]!r}")
        current[instance.group(1)] += 1
    if not modules:
        raise ParseError(f"{path}: no module")

    used = set()
    for counts in modules.values():
        used.update(name for name in counts if name in modules)
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")

    flat = Counter()

    def expand(module, factor, depth):
        if depth > 64:
            raise ParseError(f"{path}: module {module} instantiates itself")
        for cell, count in modules[module].items():
            if cell in modules:
                expand(cell, factor * count, depth + 1)
            else:
                flat[cell] += factor * count

    expand(tops[0], 1, 0)
    return tops[0], flat


def def_cells(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    counts = Counter()
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unparsed component: {entry[:80]!r}")
        counts[words[2]] += 1
    if sum(counts.values()) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared}, holds {sum(counts.values())}")
    return counts


def cells(path):
    name = str(path).removesuffix(".gz")
    if name.endswith(".def"):
        return "def", def_cells(path)
    if name.endswith((".v", ".sv")):
        return "verilog", verilog_cells(path)[1]
    raise ParseError(f"{path}: neither Verilog (.v) nor DEF (.def)")


# taps, fillers and decaps carry no logic, so they stay out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
SLVT = re.compile(r"_SL$")


def slvt_share(counts):
    logic = {cell: count for cell, count in counts.items() if not PHYSICAL.match(cell)}
    total = sum(logic.values())
    slvt = sum(count for cell, count in logic.items() if SLVT.search(cell))
    return total, slvt, sum(counts.values()) - total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="Verilog netlists (.v) or DEF files")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            kind, counts = cells(path)
        except ParseError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        total, slvt, physical = slvt_share(counts)
        if total == 0:
            print(f"FAIL {path}: no instances")
            failed = True
            continue
        share = 100.0 * slvt / total
        verdict = "pass" if share <= args.limit else "FAIL"
        print(f"{verdict} {path} ({kind}): {slvt} SLVT of {total} instances, {share:.2f}% "
              f"(limit {args.limit:g}%, {physical} tap and filler cells not counted)")
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
