#!/usr/bin/env python3
# Picture and summary of a router2 congestion-by-coordinate heatmap
import csv
import sys

from placement_png import write_png

SCALE = 4


# The heatmap has one line per grid column x, one value per row y: the sum of
# the demand on wires of that tile that carry more than one net.
def main():
    rows = []
    with open(sys.argv[1]) as f:
        for line in csv.reader(f):
            values = [int(v) for v in line if v.strip() != ""]
            if values:
                rows.append(values)
    if not rows:
        sys.exit(f"{sys.argv[1]}: no heatmap values")
    width = len(rows)
    height = max(len(r) for r in rows)
    grid = [[rows[x][y] if y < len(rows[x]) else 0 for x in range(width)] for y in range(height)]
    peak = max(max(r) for r in grid)
    total = sum(sum(r) for r in grid)
    if peak == 0:
        sys.exit(f"{sys.argv[1]}: no congested tile")

    # black to red to yellow by share of the peak
    def shade(v):
        if v == 0:
            return (24, 24, 24)
        t = v / peak
        return (min(255, int(80 + 350 * t)), max(0, int(400 * (t - 0.5))), 0)

    pixels = [[(24, 24, 24)] * (width * SCALE) for _ in range(height * SCALE)]
    for y in range(height):
        for x in range(width):
            for dy in range(SCALE - 1):
                for dx in range(SCALE - 1):
                    pixels[y * SCALE + dy][x * SCALE + dx] = shade(grid[y][x])
    write_png(sys.argv[2], width * SCALE, height * SCALE, pixels)

    # rows and columns that carry most of the overuse
    by_row = sorted(((sum(grid[y]), y) for y in range(height)), reverse=True)
    by_col = sorted(((sum(grid[y][x] for y in range(height)), x) for x in range(width)), reverse=True)
    print(f"heatmap: grid {width} x {height}, total overuse {total}, peak tile {peak}")
    print("rows with most overuse: " + ", ".join(f"Y{y} {v}" for v, y in by_row[:10]))
    print("columns with most overuse: " + ", ".join(f"X{x} {v}" for v, x in by_col[:10]))
    tiles = sorted(((grid[y][x], x, y) for y in range(height) for x in range(width)), reverse=True)
    print("tiles with most overuse: " + ", ".join(f"X{x}/Y{y} {v}" for v, x, y in tiles[:12]))


if __name__ == "__main__":
    main()
