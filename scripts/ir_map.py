#!/usr/bin/env python3
# ============================================================================
# ir_map.py : generates IR drop map pictures from sign-off voltages
# ============================================================================

# Generator of the committed drop maps, one PNG a rail:
#   $PYTHON_EXE scripts/ir_map.py build/signoff/gmu/ir/VDD.voltage.csv \
#     build/signoff/gmu/ir/VSS.voltage.csv --out-dir runs/pictures --name gmu \
#     --die 494.64 262.44 --outline u_lane0 15.12 4.32 419.04 64.8 ...
# A hardened block is a single row of the voltage file, so an outline named
# after an instance is filled with that instance's drop.

import argparse
import collections
import csv
import os
import struct
import sys
import zlib

import numpy as np

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

BACKGROUND = (225, 225, 225)
OUTLINE = (0, 0, 0)
TEXT = (0, 0, 0)
MARK = (255, 255, 255)

# Dark blue at no drop through green and yellow to red at the top of the scale
ANCHORS = np.array([
    (0.00, 48, 18, 59),
    (0.15, 65, 105, 225),
    (0.35, 27, 190, 210),
    (0.55, 90, 220, 90),
    (0.75, 250, 210, 40),
    (1.00, 200, 30, 20),
], dtype=float)

# ----------------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------------

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Voltage file
# ----------------------------------------------------------------------------

def read_voltages(path):
    """Rows of the voltage file as (instance, x, y, volts) and the rail's name."""
    if not os.path.exists(path):
        raise MapError(f"{path} does not exist")
    rows = []
    terminals = collections.Counter()
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise MapError(f"{path} lacks the columns {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise MapError(f"{path}:{number}: unreadable row {row}")
            rows.append((row["Instance"].replace("\\", ""), x, y, volts))
            terminals[row["Terminal"]] += 1
    if not rows:
        raise MapError(f"{path} holds no rows")
    return rows, terminals.most_common(1)[0][0]


def drops_in_mv(rows, supply):
    """Drop of each row in mV. A rail whose median lies above half the supply is a power rail."""
    volts = np.array([row[3] for row in rows])
    if np.median(volts) > supply / 2:
        return 1e3 * (supply - volts)
    return 1e3 * volts


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def colour(values, top):
    share = np.clip(values / top if top > 0 else values * 0, 0.0, 1.0)
    channels = [np.interp(share, ANCHORS[:, 0], ANCHORS[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, text, left, top, scale):
    for index, character in enumerate(text.upper()):
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise MapError(f"no glyph for {character!r} in {text!r}")
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = TEXT


def draw_box(image, x0, y0, x1, y1, width):
    image[y0:y0 + width, x0:x1] = OUTLINE
    image[y1 - width:y1, x0:x1] = OUTLINE
    image[y0:y1, x0:x0 + width] = OUTLINE
    image[y0:y1, x1 - width:x1] = OUTLINE


def render(rows, drops, die, outlines, pixel, scale, top_mv, title):
    """The map as an RGB array: title, die map and colour scale from top to bottom."""
    columns = int(np.ceil(die[0] / pixel))
    lines = int(np.ceil(die[1] / pixel))

    # Worst drop in each bin
    grid = np.full((lines, columns), np.nan)
    xs = np.clip((np.array([row[1] for row in rows]) / pixel).astype(int), 0, columns - 1)
    ys = np.clip((np.array([row[2] for row in rows]) / pixel).astype(int), 0, lines - 1)
    flat = np.full(lines * columns, -np.inf)
    np.maximum.at(flat, ys * columns + xs, drops)
    filled = np.isfinite(flat)
    grid.flat[filled] = flat[filled]

    # Blocks shown at their instance's drop
    by_name = {row[0]: drop for row, drop in zip(rows, drops)}
    for name, x0, y0, x1, y1 in outlines:
        if name in by_name:
            grid[int(y0 / pixel):int(np.ceil(y1 / pixel)), int(x0 / pixel):int(np.ceil(x1 / pixel))] = by_name[name]

    picture = np.empty((lines, columns, 3), dtype=np.uint8)
    picture[:] = BACKGROUND
    known = ~np.isnan(grid)
    picture[known] = colour(grid[known], top_mv)
    picture = picture[::-1].repeat(scale, axis=0).repeat(scale, axis=1)

    for name, x0, y0, x1, y1 in outlines:
        draw_box(picture, int(x0 / pixel * scale), int((die[1] - y1) / pixel * scale),
                 int(x1 / pixel * scale), int((die[1] - y0) / pixel * scale), max(1, scale // 2))

    # Worst point
    worst = int(np.argmax(drops))
    x = int(rows[worst][1] / pixel * scale)
    y = int((die[1] - rows[worst][2]) / pixel * scale)
    arm = 4 * scale
    picture[max(0, y - arm):y + arm + 1, max(0, x - 1):x + 2] = MARK
    picture[max(0, y - 1):y + 2, max(0, x - arm):x + arm + 1] = MARK

    # Title and scale
    font = 2
    margin = 6
    band = 7 * font + 2 * margin
    width = picture.shape[1]
    head = np.empty((band, width, 3), dtype=np.uint8)
    head[:] = (255, 255, 255)
    draw_text(head, title, margin, margin, font)
    foot = np.empty((2 * band, width, 3), dtype=np.uint8)
    foot[:] = (255, 255, 255)
    bar_left = margin + 6 * font * 4
    bar_right = width - margin - 6 * font * 10
    ramp = np.linspace(0.0, top_mv, max(1, bar_right - bar_left))
    foot[margin:margin + band, bar_left:bar_right] = colour(ramp, top_mv)[np.newaxis, :, :]
    draw_text(foot, "0", margin, margin + (band - 7 * font) // 2, font)
    draw_text(foot, f"{top_mv:.1f} MV", bar_right + margin, margin + (band - 7 * font) // 2, font)
    return np.concatenate([head, picture, foot], axis=0)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR drop map pictures from sign-off voltage files")
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--name", required=True, help="pictures are NAME_RAIL.png")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um (default: the extent of the rows)")
    parser.add_argument("--outline", nargs=5, action="append", default=[],
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"), help="block outline in um")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a bin")
    parser.add_argument("--scale", type=int, default=2, help="picture pixels a bin")
    parser.add_argument("--top-mv", type=float, help="top of the colour scale (default: the worst drop)")
    options = parser.parse_args()

    outlines = []
    for name, *corners in options.outline:
        try:
            outlines.append((name, *map(float, corners)))
        except ValueError:
            parser.error(f"--outline {name}: corners must be numbers")

    os.makedirs(options.out_dir, exist_ok=True)
    try:
        for path in options.voltages:
            rows, rail = read_voltages(path)
            drops = drops_in_mv(rows, options.supply)
            die = options.die or (max(row[1] for row in rows), max(row[2] for row in rows))
            worst = int(np.argmax(drops))
            top_mv = options.top_mv or float(drops[worst])
            share = 100.0 * drops[worst] / (1e3 * options.supply)
            title = (f"{rail} WORST {drops[worst]:.1f} MV ({share:.2f}%) AT "
                     f"{rows[worst][1]:.1f}, {rows[worst][2]:.1f}")
            image = render(rows, drops, die, outlines, options.pixel, options.scale, top_mv, title)
            output = os.path.join(options.out_dir, f"{options.name}_{rail}.png")
            write_png(output, image)
            print(f"{output}: {rail} worst {drops[worst]:.2f} mV ({share:.2f}%) at "
                  f"{rows[worst][0]} ({rows[worst][1]:g}, {rows[worst][2]:g}), {len(rows)} rows")
    except MapError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
