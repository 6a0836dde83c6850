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


# Digits and the letters of "mV" as 3 x 5 bitmaps, for the scale's figures
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "110", "111", "101"], "V": ["101", "101", "101", "101", "010"],
}


def draw_text(pixels, text, left, top, scale=2, ink=(0, 0, 0)):
    """Draws text into the pixel rows, each glyph 3 x 5 at the given scale, one column apart."""
    x = left
    for char in text:
        glyph = GLYPHS[char]
        for gy, line in enumerate(glyph):
            for gx, bit in enumerate(line):
                if bit != "1":
                    continue
                for dy in range(scale):
                    for dx in range(scale):
                        row = top + gy * scale + dy
                        column = x + gx * scale + dx
                        if 0 <= row < len(pixels) and 0 <= column < len(pixels[row]):
                            pixels[row][column] = ink
        x += 4 * scale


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
    # Figures under the scale bar, in mV: a tick and its value at each fifth of the full scale
    label_top = len(pixels) + 4
    for _ in range(16):
        pixels.append([(255, 255, 255)] * columns)
    for step in range(6):
        value = args.full_scale * step / 5
        column = round(step * (columns - 1) / 5)
        for row in range(label_top - 4, label_top - 1):
            pixels[row][column] = (0, 0, 0)
        text = f"{value:g}" + (" mV" if step == 5 else "")
        width = len(text) * 8 - 2
        left = min(max(column - width // 2, 0), columns - width)
        draw_text(pixels, text, left, label_top)
    write_png(args.png, pixels)
    print(f"{args.png}: worst {peak:.1f} mV, scale 0 to {args.full_scale:.0f} mV, {columns} x {rows} bins")


if __name__ == "__main__":
    main()
