#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_floorplan  # noqa: E402

# four histogram macros for each of the three engines
check_floorplan.MACROS = {"fakeregfile_64x64": 12, "fakeram_256x64": 2}

if __name__ == "__main__":
    check_floorplan.main()
