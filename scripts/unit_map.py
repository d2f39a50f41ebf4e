#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

# unit colours, first match wins
UNITS = [
    (r"u_capture\.", (230, 160, 40)),
    (r"g_engine\[0\]\.", (60, 120, 230)),
    (r"g_engine\[1\]\.", (60, 200, 230)),
    (r"g_engine\[2\]\.", (90, 220, 120)),
    (r"g_engine\[3\]\.", (40, 150, 80)),
    (r"u_readout\.", (220, 80, 200)),
    (r"u_fit\.", (230, 70, 70)),
    (r"u_core_regs\.", (240, 240, 90)),
    (r"u_ahb\.", (255, 255, 255)),
]
OTHER = (110, 110, 110)
MACRO = (170, 170, 170)
KEEPOUT = (90, 30, 50)
SPARE = (0, 255, 255)
USED = (255, 0, 0)
JOINED = (0, 0, 0)
BACKGROUND_CELL = (80, 80, 80)


def png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
    parser.add_argument("--spares", action="store_true", help="draw the spare groups over the cells in grey")
    parser.add_argument("--used", help="ECO plan whose spares are drawn in red, with the cells they join in black")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    check_floorplan.LEF_FOLDER = args.lef
    design = check_floorplan.parse(args.def_file, check_floorplan.lef_sizes(args.lef))
    die = design["die"]
    width = int((die[2] - die[0]) / args.pixel) + 1
    height = int((die[3] - die[1]) / args.pixel) + 1
    area = [dict() for _ in range(width * height)]
    pixels = [0] * (width * height * 3)

    def paint(box, colour):
        for y in range(int((box[1] - die[1]) / args.pixel), min(height, int((box[3] - die[1]) / args.pixel) + 1)):
            for x in range(int((box[0] - die[0]) / args.pixel), min(width, int((box[2] - die[0]) / args.pixel) + 1)):
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = colour

    for kind, box in design["blockages"]:
        if kind == "placement":
            paint(box, KEEPOUT)
    for name, (master, status, orient, box) in design["components"].items():
        if box is None:
            continue
        if master.startswith("fake"):
            paint(box, MACRO)
            continue
        colour = next((colour for pattern, colour in UNITS if re.match(pattern, name)), OTHER)
        if args.spares:
            colour = BACKGROUND_CELL
        x = int(((box[0] + box[2]) / 2 - die[0]) / args.pixel)
        y = int(((box[1] + box[3]) / 2 - die[1]) / args.pixel)
        cell = area[(height - 1 - y) * width + x]
        cell[colour] = cell.get(colour, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
    for index, cell in enumerate(area):
        if cell:
            pixels[index * 3:index * 3 + 3] = max(cell, key=cell.get)
    if args.spares:
        for name, (master, status, orient, box) in design["components"].items():
            if box is not None and name.startswith("spare_g"):
                paint((box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5), SPARE)
    if args.used:
        plan = json.loads(Path(args.used).read_text())
        joined = {move["instance"] for move in plan["moves"]}
        for name in sorted(joined):
            box = design["components"].get(name, (None, None, None, None))[3]
            if box is not None:
                paint((box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5), JOINED)
        for cell in plan["cells"]:
            box = design["components"][cell["spare"]][3]
            paint((box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0), USED)
    png(args.out, width, height, pixels)
    print(f"unit map: {width} x {height} pixels of {args.pixel} um")


if __name__ == "__main__":
    main()
