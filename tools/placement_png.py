#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Draw the placed cells of a routed design
# ============================================================================
"""Usage: placement_png.py ROUTED_OR_PLACEMENT_JSON OUT_PNG [--scale N]

The input is a design written by nextpnr or the placement written by
flow/dump_placement.py before routing.

Each placed cell is drawn at its tile, coloured by the top-level instance it
belongs to (the first part of its hierarchical name). A legend is printed.
"""
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 190), (0, 128, 128),
           (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0), (0, 0, 128),
           (128, 128, 128)]


def group_of(name):
    name = name.lstrip("\\$")
    head = re.split(r"[./]", name, 1)[0]
    return head or "top"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    if "modules" in design:
        module = next(iter(design["modules"].values()))
        bels = {name: cell.get("attributes", {}).get("NEXTPNR_BEL", "")
                for name, cell in module["cells"].items()}
    else:
        bels = design
    points = []
    for name, bel in bels.items():
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            points.append((int(match.group(1)), int(match.group(2)), group_of(name)))
    if not points:
        sys.exit("placement_png.py: no placed cells in the design")
    width = max(p[0] for p in points) + 1
    height = max(p[1] for p in points) + 1
    counts = {}
    for _, _, group in points:
        counts[group] = counts.get(group, 0) + 1
    groups = sorted(counts, key=lambda g: -counts[g])
    colour = {g: PALETTE[i % len(PALETTE)] if i < len(PALETTE) - 1 else PALETTE[-1]
              for i, g in enumerate(groups)}
    tiles = {}
    for x, y, group in points:
        tiles.setdefault((x, y), {}).setdefault(group, 0)
        tiles[(x, y)][group] += 1
    scale = args.scale
    pixels = [[(255, 255, 255)] * (width * scale) for _ in range(height * scale)]
    for (x, y), members in tiles.items():
        group = max(members, key=members.get)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour[group]
    write_png(args.png, width * scale, height * scale, pixels)
    for group in groups[:len(PALETTE)]:
        print(f"{group:<24} {counts[group]:>7} cells  rgb{colour[group]}")


if __name__ == "__main__":
    sys.exit(main())
