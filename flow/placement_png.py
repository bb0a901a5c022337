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
COLUMNS = 3
LINE = 12

# Unit names of the top-level instances
UNITS = {
    "(top)": "top level and I/O",
    "engine": "engine",
    "left": "left link side",
    "right": "right link side",
    "conditioning": "conditioner",
    "coherence": "coherence factor",
    "detector": "envelope detector",
    "buffer": "frame buffer",
    "pulses": "frame control",
    "banks": "trace banks",
    "bridge": "usb bridge",
    "registers": "register file",
    "frames": "framer",
    "sequencer": "laser sequencer",
    "training_ctrl": "link training",
    "link_clocks": "link clock monitors",
    "resets": "resets",
}

# 5 x 7 glyphs, one five-bit row each, top row first
GLYPHS = {
    "a": (0,0,14,1,15,17,15),
    "b": (16,16,22,25,17,17,30),
    "c": (0,0,14,16,16,17,14),
    "d": (1,1,13,19,17,17,15),
    "e": (0,0,14,17,31,16,14),
    "f": (6,9,8,28,8,8,8),
    "g": (0,15,17,17,15,1,14),
    "h": (16,16,22,25,17,17,17),
    "i": (4,0,12,4,4,4,14),
    "j": (2,0,6,2,2,18,12),
    "k": (16,16,18,20,24,20,18),
    "l": (12,4,4,4,4,4,14),
    "m": (0,0,26,21,21,17,17),
    "n": (0,0,22,25,17,17,17),
    "o": (0,0,14,17,17,17,14),
    "p": (0,0,30,17,30,16,16),
    "q": (0,0,13,19,15,1,1),
    "r": (0,0,22,25,16,16,16),
    "s": (0,0,14,16,14,1,30),
    "t": (8,8,28,8,8,9,6),
    "u": (0,0,17,17,17,19,13),
    "v": (0,0,17,17,17,10,4),
    "w": (0,0,17,17,21,21,10),
    "x": (0,0,17,10,4,10,17),
    "y": (0,0,17,17,15,1,14),
    "z": (0,0,31,2,4,8,31),
    "0": (14,17,19,21,25,17,14),
    "1": (4,12,4,4,4,4,14),
    "2": (14,17,1,2,4,8,31),
    "3": (31,2,4,2,1,17,14),
    "4": (2,6,10,18,31,2,2),
    "5": (31,16,30,1,1,17,14),
    "6": (6,8,16,30,17,17,14),
    "7": (31,1,2,4,8,8,8),
    "8": (14,17,17,14,17,17,14),
    "9": (14,17,17,15,1,2,12),
    "(": (2,4,8,8,8,4,2),
    ")": (8,4,2,2,2,4,8),
    "_": (0,0,0,0,0,0,31),
    "-": (0,0,0,31,0,0,0),
    ",": (0,0,0,0,12,4,8),
    ".": (0,0,0,0,0,12,12),
    "%": (24,25,2,4,8,19,3),
    "/": (0,1,2,4,8,16,0),
    " ": (0,0,0,0,0,0,0),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as f:
        f.write(png)


def draw_text(pixels, left, top, text):
    for i, char in enumerate(text.lower()):
        if char not in GLYPHS:
            sys.exit(f"placement: no glyph for {char!r} in {text!r}")
        for row, bits in enumerate(GLYPHS[char]):
            for col in range(5):
                if bits >> (4 - col) & 1:
                    pixels[top + row][left + 6 * i + col] = (235, 235, 235)


def unit_of(name):
    # Reset copies and the core reset belong to the reset group
    if "." not in name:
        return "(top)"
    top = name.split(".")[0]
    if top.startswith("core_reset") or top in ("ring_error_s", "ref_reset", "core_monitor"):
        return "resets"
    return top


def net_units(module):
    # Unit of every net bit that carries a hierarchical name
    units = {}
    for name, net in module["netnames"].items():
        if "." in name and not name.startswith("$"):
            for bit in net["bits"]:
                units.setdefault(bit, unit_of(name))
    return units


def main():
    with open(sys.argv[1]) as f:
        design = json.load(f)
    module = next(iter(design["modules"].values()))
    by_net = net_units(module)
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        unit = unit_of(name)

        # Carry cells renamed in packing take the unit most of their nets belong to
        if unit == "(top)" and cell["type"] == "TRELLIS_COMB":
            votes = {}
            for bits in cell["connections"].values():
                for bit in bits:
                    if bit in by_net:
                        votes[by_net[bit]] = votes.get(by_net[bit], 0) + 1
            if votes:
                unit = max(votes, key=votes.get)
        placed.append([int(m.group(1)), int(m.group(2)), unit, cell])

    # Chain feed-in cells have only their carry net, so follow it to a placed neighbour
    by_cell_net = {}
    for _, _, unit, cell in placed:
        if unit != "(top)":
            for bits in cell["connections"].values():
                for bit in bits:
                    by_cell_net.setdefault(bit, unit)
    for entry in placed:
        if entry[2] == "(top)" and entry[3]["type"] == "TRELLIS_COMB":
            for bits in entry[3]["connections"].values():
                units = [by_cell_net[bit] for bit in bits if bit in by_cell_net]
                if units:
                    entry[2] = units[0]
                    break
    placed = [(x, y, unit) for x, y, unit, _ in placed]
    if not placed:
        sys.exit("placement: no placed cells found")

    # Assign colours by cell count, one colour per unit
    counts = {}
    for _, _, unit in placed:
        counts[unit] = counts.get(unit, 0) + 1
    units = sorted(counts, key=lambda u: -counts[u])
    if len(units) > len(PALETTE):
        sys.exit(f"placement: {len(units)} units but {len(PALETTE)} colours")
    colour = {u: PALETTE[i] for i, u in enumerate(units)}

    # Paint each tile with its majority unit
    width = max(x for x, _, _ in placed) + 1
    height = max(y for _, y, _ in placed) + 1
    tiles = {}
    for x, y, unit in placed:
        tiles.setdefault((x, y), {}).setdefault(unit, 0)
        tiles[(x, y)][unit] += 1
    legend = LINE * ((len(units) + COLUMNS - 1) // COLUMNS) + 4
    pixels = [[(24, 24, 24)] * (width * SCALE) for _ in range(height * SCALE + legend)]
    for (x, y), members in tiles.items():
        unit = max(members, key=members.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[unit]

    # Write the legend, a swatch and the unit name with its cell count
    column_width = width * SCALE // COLUMNS
    for i, unit in enumerate(units):
        top = height * SCALE + LINE * (i // COLUMNS) + 3
        left = (i % COLUMNS) * column_width + 2
        for dy in range(8):
            for dx in range(8):
                pixels[top + dy][left + dx] = colour[unit]
        label = f"{UNITS.get(unit, unit)} {counts[unit]}"
        if 12 + 6 * len(label) > column_width:
            sys.exit(f"placement: legend label {label!r} too long")
        draw_text(pixels, left + 12, top, label)
    write_png(sys.argv[2], width * SCALE, height * SCALE + legend, pixels)
    with open(sys.argv[2] + ".legend.txt", "w") as f:
        for unit in units:
            f.write(f"{UNITS.get(unit, unit)}\t{unit}\t{counts[unit]}\trgb{colour[unit]}\n")
    print(f"placement: {len(placed)} cells, {len(units)} units, picture {sys.argv[2]}")


if __name__ == "__main__":
    main()
