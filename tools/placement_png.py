#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG, one color a unit.

Usage: placement_png.py ROUTED_JSON OUT_PNG
"""
import json
import re
import struct
import sys
import zlib

UNITS = [  # name pattern, color, legend
    (r"u_lanes\.g_lane\[(\d)\]", None, "lane"),
    (r"u_rx[ab]|u_rx_link", (230, 120, 20), "link receivers"),
    (r"u_sbuf", (40, 160, 40), "stripe buffer controller"),
    (r"u_frame_asm|u_asm", (200, 40, 160), "frame assembler"),
    (r"u_ctrl", (20, 20, 20), "control plane"),
    (r"fifo|u_cross", (120, 120, 120), "crossings"),
]
LANE_COLORS = [(31, 119, 180), (23, 190, 207), (44, 100, 220), (100, 160, 240),
               (70, 70, 200), (0, 150, 150), (90, 130, 200), (20, 80, 140)]
SCALE = 4


def unit_color(name):
    for pattern, color, _ in UNITS:
        m = re.search(pattern, name)
        if m:
            return LANE_COLORS[int(m.group(1))] if color is None else color
    return (200, 200, 200)


def main():
    design = json.load(open(sys.argv[1]))
    module = design["modules"].get("slm_top") or next(iter(design["modules"].values()))
    cells = []
    width = height = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        x, y = int(m.group(1)), int(m.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        cells.append((x, y, unit_color(name)))
    if not cells:
        sys.exit("no placed cells in " + sys.argv[1])
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for x, y, color in cells:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = color
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(sys.argv[2], "wb").write(png)
    print(f"{len(cells)} placed cells drawn, {width} x {height} tiles")


if __name__ == "__main__":
    main()
