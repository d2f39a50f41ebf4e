#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_slvt import ParseError, cells, read_text

WITHDRAWN = "fakeregfile_128x64"


def scan_text(path, name):
    kind, counts = cells(path)
    text = read_text(path)
    hits = text.count(name)
    types = sorted(cell for cell in counts if name in cell)
    summary = f"{kind}, {sum(counts.values())} instances of {len(counts)} cell types"
    return summary, hits, types


def scan_gds(path, name):
    try:
        import klayout.db as layout_db
    except ImportError as error:
        raise ParseError(f"{path}: the klayout module is missing ({error})")
    if not Path(path).is_file():
        raise ParseError(f"{path}: no such file")
    layout = layout_db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ParseError(f"{path}: unreadable ({error})")
    names = [cell.name for cell in layout.each_cell()]
    if not names:
        raise ParseError(f"{path}: no cells")
    types = sorted(cell for cell in names if name in cell)
    tops = ", ".join(cell.name for cell in layout.top_cells())
    summary = f"gds, {len(names)} cells under {tops}"
    return summary, len(types), types


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="Verilog netlists (.v), DEF or GDS files")
    parser.add_argument("--name", default=WITHDRAWN, help="the withdrawn macro")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        plain = path.removesuffix(".gz")
        try:
            if plain.endswith((".gds", ".gds2", ".gdsii")):
                summary, hits, types = scan_gds(path, args.name)
            else:
                summary, hits, types = scan_text(path, args.name)
        except ParseError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        if hits:
            found = ", ".join(types) if types else "in names or text"
            print(f"FAIL {path} ({summary}): {args.name} appears {hits} times ({found})")
            failed = True
        else:
            print(f"pass {path} ({summary}): no {args.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
