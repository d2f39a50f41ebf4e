#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import cell_count  # noqa: E402

# planned cells of each unit: the four-engine block's synthesized count, three engines
cell_count.UNITS = [
    ("capture", r"u_capture\.", 3583),
    ("engine 0", r"g_engine\[0\]\.", 7426),
    ("engine 1", r"g_engine\[1\]\.", 7383),
    ("engine 2", r"g_engine\[2\]\.", 7434),
    ("readout", r"u_readout\.", 24633),
    ("fit", r"u_fit\.", 33066),
    ("core registers", r"u_core_regs\.", 3575),
    ("AHB registers", r"u_ahb\.", 503),
    ("reset synchronizers", r"u_(core|bus)_reset\.", None),
]
cell_count.PLANNED_TOTAL = 87639

if __name__ == "__main__":
    cell_count.main()
