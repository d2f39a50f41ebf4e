#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/reset_xcheck.sv"
CELL_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv"]


def source_list(netlist, cells):
    design = json.loads((ROOT / "design.json").read_text())
    memory_models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "memories/models").glob("*.sv"))
    if netlist:
        design_files = [cells, netlist]
    else:
        design_files = design["files"]
    files = [str(ROOT / name) for name in design_files + memory_models + CELL_MODELS + [BENCH]]
    missing = [name for name in files if not Path(name).is_file()]
    if not memory_models:
        missing.append("memories/models/*.sv")
    return files, missing


def write_files(out, netlist, cells):
    if bool(netlist) != bool(cells):
        print("reset_xcheck: a netlist needs its cell models", file=sys.stderr)
        return 1
    files, missing = source_list(netlist, cells)
    if missing:
        print("reset_xcheck: missing " + ", ".join(missing), file=sys.stderr)
        return 1
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(files) + "\n")
    print(f"reset_xcheck: {len(files)} files in {out}")
    return 0


def judge(logs):
    failed = 0
    for name in logs:
        path = Path(name)
        try:
            lines = path.read_text(errors="replace").splitlines()
        except OSError as error:
            print(f"FAIL {name}: {error.strerror}")
            failed += 1
            continue
        faults = [line for line in lines if "XCHECK FAIL" in line]
        passes = [line for line in lines if line.startswith("XCHECK PASS")]
        if not lines or lines[-1].strip() != "simulator exit 0":
            faults.append("the simulator did not exit with 0")
        if faults or len(passes) != 1:
            print(f"FAIL {name}")
            for line in (faults or ["no XCHECK PASS line"])[:10]:
                print("  " + line.strip())
            failed += 1
        else:
            print(f"pass {name}: {passes[0][len('XCHECK PASS: '):]}")
    if failed or not logs:
        print(f"reset_xcheck: {failed} of {len(logs)} runs failed")
        return 1
    print(f"reset_xcheck: all {len(logs)} runs passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="write the source list")
    files.add_argument("--out", required=True)
    files.add_argument("--netlist", help="a gate netlist in place of the RTL")
    files.add_argument("--cells", help="simulation models of the netlist's cells")
    verdict = commands.add_parser("judge", help="judge the run logs")
    verdict.add_argument("logs", nargs="*")
    args = parser.parse_args()
    if args.command == "files":
        return write_files(args.out, args.netlist, args.cells)
    return judge(args.logs)


if __name__ == "__main__":
    sys.exit(main())
