#!/usr/bin/env python3
# ============================================================================
# placement_png.py  Small placement picture from a routed netlist
# ============================================================================

import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 4

# ---- Unit colours -----------------------------------------------------------
# First match wins; cells are named by their instance path.
GROUPS = [
    (r"engine\[?_?0|g_engine\[0\]", (230, 25, 75)),
    (r"engine\[?_?1|g_engine\[1\]", (245, 130, 48)),
    (r"engine\[?_?2|g_engine\[2\]", (255, 225, 25)),
    (r"engine\[?_?3|g_engine\[3\]", (210, 245, 60)),
    (r"engine\[?_?4|g_engine\[4\]", (60, 180, 75)),
    (r"engine\[?_?5|g_engine\[5\]", (70, 240, 240)),
    (r"engine\[?_?6|g_engine\[6\]", (0, 130, 200)),
    (r"engine\[?_?7|g_engine\[7\]", (145, 30, 180)),
    (r"cluster|vertex_detail|details", (250, 190, 212)),
    (r"grid|admission|bank", (240, 50, 230)),
    (r"link|receiver|decoder|g_side", (0, 128, 128)),
    (r"store|scheduler", (170, 110, 40)),
    (r"mgmt|regproto|management", (128, 128, 0)),
    (r"met_|^met\.|builder|output_link|out_link|event_timing|^timing\.", (255, 215, 180)),
]
OTHER = (128, 128, 128)


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((list(p) for p in row), [])) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.routed) as handle:
        design = json.load(handle)
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top") or len(design["modules"]) == 1)
    places = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            places.append((int(match.group(1)), int(match.group(2)), name))
    if not places:
        print("placement_png: no placed cells found")
        return 1

    width = max(x for x, _, _ in places) + 1
    height = max(y for _, y, _ in places) + 1
    tiles = {}
    for x, y, name in places:
        colour = next((rgb for pattern, rgb in GROUPS if re.search(pattern, name)), OTHER)
        tiles.setdefault((x, y), {}).setdefault(colour, 0)
        tiles[(x, y)][colour] += 1
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    with open(arguments.output, "wb") as handle:
        handle.write(png(width * SCALE, height * SCALE, pixels))
    print(f"placement_png: {len(places)} cells on {len(tiles)} tiles, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
