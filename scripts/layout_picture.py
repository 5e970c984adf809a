"""Draws a placed or routed database as a PNG: macros, and cells colored by their unit."""

import argparse
import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

UNITS = [
    ("u_engine_0", (230, 80, 60)),
    ("u_engine_1", (240, 160, 40)),
    ("u_engine_2", (90, 170, 60)),
    ("u_engine_3", (60, 130, 220)),
    ("u_feeder_", (170, 90, 200)),
    ("u_color_counter.u_palette", (200, 50, 110)),
    ("u_color_counter", (220, 200, 60)),
    ("u_pixel_in", (120, 200, 200)),
    ("u_config_regs", (120, 200, 200)),
    ("u_rect_buffer_", (200, 120, 160)),
    ("u_scheduler", (150, 150, 150)),
    ("u_formatter", (60, 200, 150)),
    ("u_output_fifo", (40, 90, 120)),
    ("u_enc_out", (40, 90, 120)),
]
OTHER = (110, 110, 110)
MACRO = (30, 30, 30)
BACKGROUND = (250, 250, 250)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    height = int(die.dy() * scale) + 1
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def fill(box, color):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
        image[height - y1:height - y0, x0:x1] = color

    drawn = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or not instance.isPlaced():
            continue
        name = instance.getName()
        color = next((color for prefix, color in UNITS if name.startswith(prefix)), OTHER)
        fill(instance.getBBox(), color)
        drawn += 1
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            fill(instance.getBBox(), MACRO)

    if drawn == 0:
        sys.exit(f"no placed cells in {args.odb}")
    write_png(args.out, image)
    print(f"{drawn} cells drawn into {args.out}")


main()
