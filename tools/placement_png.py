#!/usr/bin/env python3
# ============================================================================
# placement_png.py : draws the placed cells of a routed image
# ============================================================================

import argparse
import json
import re
import struct
import sys
import zlib

# Unit colours, matched against the flattened cell names in order
UNITS = [
    ("position_engine", (230, 60, 50)),
    ("crossbar",        (250, 160, 30)),
    ("data_ring",       (240, 220, 40)),
    ("small_fold",      (150, 90, 200)),
    ("field_unit",      (60, 140, 230)),
    ("record_mux",      (40, 190, 180)),
    ("registers",       (120, 120, 120)),
    ("speed_bridge",    (60, 200, 80)),
    ("link_rx",         (20, 120, 40)),
    ("link_tx",         (200, 80, 160)),
    ("usb_bridge",      (130, 80, 40)),
    ("trace_capture",   (255, 120, 120)),
    ("trace_writer",    (255, 190, 150)),
    ("sdram_ctrl",      (90, 60, 20)),
    ("trigger_buffer",  (20, 40, 140)),
]
OTHER = (200, 200, 200)
SCALE = 4


def unit_colour(name):
    for key, colour in UNITS:
        if key in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    arguments = parser.parse_args()
    design = json.load(open(arguments.routed_json))
    if "modules" in design:
        top = next((module for module in design["modules"].values()
                    if module.get("attributes", {}).get("top")), None)
        if top is None:
            sys.exit("placement_png: no top module in the routed netlist")
        placement = {name: cell.get("attributes", {}).get("NEXTPNR_BEL")
                     for name, cell in top["cells"].items()}
    else:
        placement = design

    tiles = {}
    for name, bel in placement.items():
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        tiles.setdefault((x, y), []).append(unit_colour(name))
    if not tiles:
        sys.exit("placement_png: no placed cell found")

    width = (max(x for x, _ in tiles) + 1) * SCALE
    height = (max(y for _, y in tiles) + 1) * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), colours in tiles.items():
        counts = {}
        for colour in colours:
            counts[colour] = counts.get(colour, 0) + 1
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(arguments.png, width, height, pixels)
    print(f"placement_png: {len(tiles)} tiles drawn into {arguments.png} ({width} x {height})")


if __name__ == "__main__":
    main()
