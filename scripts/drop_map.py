#!/usr/bin/env python3
"""Drop map of one supply net as a PNG, from a static IR run's voltage file (one row a pin)."""

import argparse
import csv
import struct
import zlib


def colour(fraction):
    # dark blue, cyan, green, yellow, red
    stops = [(0.0, (20, 30, 110)), (0.25, (0, 160, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=1.2, help="net voltage in V (0 for ground)")
    parser.add_argument("--die", type=float, nargs=2, default=[3840.0, 2411.64], help="die size in um")
    parser.add_argument("--full-scale", type=float, default=25.0, help="drop in mV shown red")
    parser.add_argument("--bin", type=float, default=10.0, help="um a pixel")
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    rows = int(args.die[1] / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    peak = 0.0
    with open(args.voltage_csv, newline="") as table:
        reader = csv.reader(table)
        header = next(reader)
        x_field = header.index("X location")
        y_field = header.index("Y location")
        v_field = header.index("Voltage")
        for record in reader:
            drop = abs(args.supply - float(record[v_field])) * 1e3
            column = int(float(record[x_field]) / args.bin)
            row = rows - 1 - int(float(record[y_field]) / args.bin)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            peak = max(peak, drop)

    # Bins without a pin (macros, the spine) stay grey; a scale bar runs along the bottom.
    pixels = [[(200, 200, 200) if drop is None else colour(drop / args.full_scale) for drop in line]
              for line in worst]
    for _ in range(4):
        pixels.append([(255, 255, 255)] * columns)
    for _ in range(8):
        pixels.append([colour(column / (columns - 1)) for column in range(columns)])
    write_png(args.png, pixels)
    print(f"{args.png}: worst {peak:.1f} mV, scale 0 to {args.full_scale:.0f} mV, {columns} x {rows} bins")


if __name__ == "__main__":
    main()
