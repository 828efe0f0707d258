#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py
# Static IR drop map of one rail
# ----------------------------------------------------------------------

import argparse
import math
import struct
import sys
import zlib
from array import array
from pathlib import Path

# ----------------------------------------------------------------------
# Table and picture settings
# ----------------------------------------------------------------------

COLUMNS         = ("Instance", "X location", "Y location", "Voltage")
VOLTAGE_LOW_V   = 0.0
VOLTAGE_HIGH_V  = 2.0
DROP_TOLERANCE_V  = 1e-4

BIN_PIXELS      = 4
MARGIN_PIXELS   = 8
GAP_PIXELS      = 12
BAR_PIXELS      = 14
MARK_PIXELS     = 2

# Viridis, sampled at tenths
SCALE_ANCHORS = (
    (0x44, 0x01, 0x54),
    (0x48, 0x28, 0x78),
    (0x3e, 0x4a, 0x89),
    (0x31, 0x68, 0x8e),
    (0x26, 0x82, 0x8e),
    (0x1f, 0x9e, 0x89),
    (0x35, 0xb7, 0x79),
    (0x6d, 0xcd, 0x59),
    (0xb4, 0xde, 0x2c),
    (0xfd, 0xe7, 0x25),
)

SCALE_LEVELS    = 240
EMPTY_INDEX     = 240
PAGE_INDEX      = 241
INK_INDEX       = 242
MARK_INDEX      = 243

EMPTY_COLOUR    = (0xd8, 0xd8, 0xd8)
PAGE_COLOUR     = (0xff, 0xff, 0xff)
INK_COLOUR      = (0x00, 0x00, 0x00)
MARK_COLOUR     = (0xff, 0xff, 0xff)


def fail(message):
    print(f"ir_map: FAIL: {message}")
    sys.exit(1)


def die_size(text):
    try:
        width, height = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected W,H in um, got {text!r}")
    if not (width > 0.0 and height > 0.0 and math.isfinite(width) and math.isfinite(height)):
        raise argparse.ArgumentTypeError(f"die size {text!r} is not positive")
    return width, height


# ----------------------------------------------------------------------
# Voltage table
# ----------------------------------------------------------------------

def read_table(path, nominal, ground):
    xs = array("d")
    ys = array("d")
    drops = array("d")
    worst = (-math.inf, None, 0.0, 0.0)

    try:
        handle = open(path, encoding="ascii", newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    with handle:
        try:
            header_line = handle.readline()
            if not header_line:
                fail(f"{path}: empty file")
            header = header_line.rstrip("\r\n").split(",")
            for name in COLUMNS:
                if name not in header:
                    fail(f"{path}: no column {name!r} in the header")
            width = len(header)
            instance_column, x_column, y_column, voltage_column = (header.index(name) for name in COLUMNS)

            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\r\n").split(",")
                if len(fields) != width:
                    fail(f"{path}: unparsed line {number}: {line.rstrip()!r}")
                try:
                    x = float(fields[x_column])
                    y = float(fields[y_column])
                    voltage = float(fields[voltage_column])
                except ValueError:
                    fail(f"{path}: unparsed line {number}: {line.rstrip()!r}")
                if not (math.isfinite(x) and math.isfinite(y)):
                    fail(f"{path}: line {number} has no finite location")
                if not VOLTAGE_LOW_V <= voltage <= VOLTAGE_HIGH_V:
                    fail(f"{path}: line {number} has {fields[voltage_column]} V, outside "
                         f"{VOLTAGE_LOW_V:g} to {VOLTAGE_HIGH_V:g} V")

                drop = voltage - nominal if ground else nominal - voltage

                # A node beyond the pad voltage by more than rounding means that
                # the nominal given does not belong to this rail.
                if drop < -DROP_TOLERANCE_V:
                    fail(f"{path}: line {number} is {-drop * 1e3:.2f} mV beyond the nominal "
                         f"{nominal:g} V, check --nominal")
                drop = max(drop, 0.0)

                if drop > worst[0]:
                    worst = (drop, fields[instance_column], x, y)
                xs.append(x)
                ys.append(y)
                drops.append(drop)
        except UnicodeDecodeError as error:
            fail(f"{path}: unparsed bytes at offset {error.start}")

    if not drops:
        fail(f"{path}: no rows")
    return xs, ys, drops, worst


# ----------------------------------------------------------------------
# Binning
# ----------------------------------------------------------------------

def bin_drops(xs, ys, drops, extent, bins):
    left, bottom, right, top = extent
    pitch = max(right - left, top - bottom) / bins
    columns = max(1, math.ceil((right - left) / pitch - 1e-9))
    rows = max(1, math.ceil((top - bottom) / pitch - 1e-9))
    grid = [-1.0] * (columns * rows)

    for x, y, drop in zip(xs, ys, drops):
        column = min(columns - 1, int((x - left) / pitch))
        row = min(rows - 1, int((top - y) / pitch))
        index = row * columns + column
        if drop > grid[index]:
            grid[index] = drop
    return grid, columns, rows, pitch


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

def scale_colour(fraction):
    position = fraction * (len(SCALE_ANCHORS) - 1)
    low = min(int(position), len(SCALE_ANCHORS) - 2)
    weight = position - low
    return tuple(round(a + (b - a) * weight) for a, b in zip(SCALE_ANCHORS[low], SCALE_ANCHORS[low + 1]))


def palette():
    colours = [scale_colour(level / (SCALE_LEVELS - 1)) for level in range(SCALE_LEVELS)]
    colours += [EMPTY_COLOUR, PAGE_COLOUR, INK_COLOUR, MARK_COLOUR]
    return b"".join(bytes(colour) for colour in colours)


def level(drop, maximum):
    if maximum <= 0.0:
        return 0
    return min(SCALE_LEVELS - 1, round(drop / maximum * (SCALE_LEVELS - 1)))


def outline(pixels, width, height, left, top, right, bottom, index):
    for x in range(max(left, 0), min(right, width - 1) + 1):
        for y in (top, bottom):
            if 0 <= y < height:
                pixels[y * width + x] = index
    for y in range(max(top, 0), min(bottom, height - 1) + 1):
        for x in (left, right):
            if 0 <= x < width:
                pixels[y * width + x] = index


def draw(grid, columns, rows, maximum, worst_bin):
    map_width = columns * BIN_PIXELS
    map_height = rows * BIN_PIXELS
    bar_left = MARGIN_PIXELS + map_width + GAP_PIXELS
    width = bar_left + BAR_PIXELS + MARGIN_PIXELS
    height = 2 * MARGIN_PIXELS + map_height
    pixels = bytearray([PAGE_INDEX]) * (width * height)

    # Bins
    for row in range(rows):
        line = bytearray()
        for column in range(columns):
            drop = grid[row * columns + column]
            index = EMPTY_INDEX if drop < 0.0 else level(drop, maximum)
            line += bytes([index]) * BIN_PIXELS
        for step in range(BIN_PIXELS):
            start = (MARGIN_PIXELS + row * BIN_PIXELS + step) * width + MARGIN_PIXELS
            pixels[start:start + map_width] = line

    # Legend bar, zero at the bottom
    for y in range(map_height):
        index = level((map_height - 1 - y) / max(map_height - 1, 1), 1.0)
        start = (MARGIN_PIXELS + y) * width + bar_left
        pixels[start:start + BAR_PIXELS] = bytes([index]) * BAR_PIXELS

    # Frames
    outline(pixels, width, height, MARGIN_PIXELS - 1, MARGIN_PIXELS - 1,
            MARGIN_PIXELS + map_width, MARGIN_PIXELS + map_height, INK_INDEX)
    outline(pixels, width, height, bar_left - 1, MARGIN_PIXELS - 1,
            bar_left + BAR_PIXELS, MARGIN_PIXELS + map_height, INK_INDEX)

    # Worst bin marker
    # The white ring sits between two black ones, so that it shows on the
    # yellow of the worst bin and on the light grey of empty bins alike.
    column, row = worst_bin
    left = MARGIN_PIXELS + column * BIN_PIXELS
    top = MARGIN_PIXELS + row * BIN_PIXELS
    right = left + BIN_PIXELS - 1
    bottom = top + BIN_PIXELS - 1
    for distance, index in ((MARK_PIXELS, INK_INDEX), (MARK_PIXELS + 1, MARK_INDEX), (MARK_PIXELS + 2, INK_INDEX)):
        outline(pixels, width, height, left - distance, top - distance,
                right + distance, bottom + distance, index)
    return pixels, width, height


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


def write_png(path, pixels, width, height, text):
    raw = bytearray()
    for y in range(height):
        raw.append(0)
        raw += pixels[y * width:(y + 1) * width]

    chunks = [png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)),
              png_chunk(b"PLTE", palette())]
    for keyword, value in text:
        chunks.append(png_chunk(b"tEXt", keyword.encode("latin-1") + b"\0" + value.encode("latin-1", "replace")))
    chunks.append(png_chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    chunks.append(png_chunk(b"IEND", b""))

    data = b"\x89PNG\r\n\x1a\n" + b"".join(chunks)
    try:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(data)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")
    return len(data)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--voltage", required=True, metavar="FILE")
parser.add_argument("--rail", required=True, metavar="NAME")
parser.add_argument("--nominal", required=True, type=float, metavar="VOLTS")
parser.add_argument("--supply", type=float, metavar="VOLTS")
parser.add_argument("--output", required=True, metavar="PNG")
parser.add_argument("--title", metavar="TEXT")
parser.add_argument("--size", type=int, default=480, metavar="PIXELS")
parser.add_argument("--die", type=die_size, metavar="W,H")
arguments = parser.parse_args()

if not VOLTAGE_LOW_V <= arguments.nominal <= VOLTAGE_HIGH_V:
    fail(f"nominal {arguments.nominal:g} V is outside {VOLTAGE_LOW_V:g} to {VOLTAGE_HIGH_V:g} V")
if arguments.size < 16 * BIN_PIXELS:
    fail(f"size {arguments.size} is below {16 * BIN_PIXELS} pixels")

# A ground rail rises above 0 V, and its drop is taken against the supply.
ground = arguments.nominal == 0.0
supply = arguments.supply if arguments.supply is not None else arguments.nominal
if not supply > 0.0:
    fail(f"supply {supply:g} V is not above 0 V, a ground rail needs --supply for its percentage")

# Remove an earlier picture first, so that a failed run leaves none to
# be mistaken for its result.
output = Path(arguments.output)
try:
    output.unlink(missing_ok=True)
except OSError as error:
    fail(f"cannot replace {output}: {error.strerror}")

rail = arguments.rail
xs, ys, drops, worst = read_table(arguments.voltage, arguments.nominal, ground)
worst_drop, worst_instance, worst_x, worst_y = worst
mean_drop = math.fsum(drops) / len(drops)

# Die extent
if arguments.die is not None:
    extent = (0.0, 0.0) + arguments.die
    if min(xs) < 0.0 or min(ys) < 0.0 or max(xs) > extent[2] or max(ys) > extent[3]:
        fail(f"{arguments.voltage}: instances lie outside the {extent[2]:g} x {extent[3]:g} um die")
else:
    extent = (min(xs), min(ys), max(xs), max(ys))
    if extent[2] - extent[0] <= 0.0 and extent[3] - extent[1] <= 0.0:
        fail(f"{arguments.voltage}: every instance lies at one point")

bins = arguments.size // BIN_PIXELS
grid, columns, rows, pitch = bin_drops(xs, ys, drops, extent, bins)
worst_bin = (min(columns - 1, int((worst_x - extent[0]) / pitch)),
             min(rows - 1, int((extent[3] - worst_y) / pitch)))

pixels, width, height = draw(grid, columns, rows, worst_drop, worst_bin)

title = arguments.title if arguments.title else f"{rail} static IR drop"
description = (f"{rail} static drop, colour scale 0 to {worst_drop * 1e3:.2f} mV, "
               f"worst bin marked, empty bins grey, {columns} x {rows} bins of {pitch:.1f} um")
size = write_png(output, pixels, width, height, (("Title", title), ("Description", description)))

# Figures
label = f"ir_map: {rail}"
print(f"{label} {'worst drop':<14} {worst_drop * 1e3:.2f} mV ({100.0 * worst_drop / supply:.2f}% of {supply:g} V) "
      f"at {worst_x:.1f} {worst_y:.1f} um, instance {worst_instance}")
print(f"{label} {'mean drop':<14} {mean_drop * 1e3:.2f} mV ({100.0 * mean_drop / supply:.2f}% of {supply:g} V) "
      f"over {len(drops)} terminals")
print(f"{label} {'scale maximum':<14} {worst_drop * 1e3:.2f} mV, {columns} x {rows} bins of {pitch:.1f} um")
print(f"{label} {'picture':<14} {output} ({width} x {height} pixels, {size} bytes)")
