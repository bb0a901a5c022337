#!/usr/bin/env python3
# Placement picture from a routed nextpnr netlist
import json
import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
           (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128)]
SCALE = 4


# Colours every placed cell by the top-level instance it belongs to and
# writes a small PNG with a legend strip, using only the standard library.
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as f:
        f.write(png)


def main():
    with open(sys.argv[1]) as f:
        design = json.load(f)
    module = next(iter(design["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            unit = name.split(".")[0] if "." in name else "(top)"
            placed.append((int(m.group(1)), int(m.group(2)), unit))
    if not placed:
        sys.exit("no placed cells found")

    # assign colours by cell count
    counts = {}
    for _, _, unit in placed:
        counts[unit] = counts.get(unit, 0) + 1
    units = sorted(counts, key=lambda u: -counts[u])
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}

    # paint tiles with their majority unit
    width = max(x for x, _, _ in placed) + 1
    height = max(y for _, y, _ in placed) + 1
    tiles = {}
    for x, y, unit in placed:
        tiles.setdefault((x, y), {}).setdefault(unit, 0)
        tiles[(x, y)][unit] += 1
    legend = 12 * ((len(units) + 3) // 4)
    pixels = [[(24, 24, 24)] * (width * SCALE) for _ in range(height * SCALE + legend)]
    for (x, y), members in tiles.items():
        unit = max(members, key=members.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[unit]

    # legend swatches in rows of four
    for i, unit in enumerate(units):
        top = height * SCALE + 12 * (i // 4) + 2
        left = (i % 4) * (width * SCALE // 4) + 2
        for dy in range(8):
            for dx in range(8):
                pixels[top + dy][left + dx] = colour[unit]
    write_png(sys.argv[2], width * SCALE, height * SCALE + legend, pixels)
    with open(sys.argv[2] + ".legend.txt", "w") as f:
        for i, unit in enumerate(units):
            f.write(f"{i // 4} {i % 4} {unit} {counts[unit]} rgb{colour[unit]}\n")
    print(f"placement: {len(placed)} cells, {len(units)} units, picture {sys.argv[2]}")


if __name__ == "__main__":
    main()
