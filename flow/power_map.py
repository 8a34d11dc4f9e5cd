#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import struct
import sys
import zlib

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROTATED = ("E", "W", "FE", "FW")

WIDTH = 700
MARGIN = 10
TITLE_HEIGHT = 30
FOOTER_HEIGHT = 30
BAR_WIDTH = 18
BAR_GAP = 16
LABEL_WIDTH = 76
TEXT_SCALE = 2

BACKGROUND = (0, 0, 0)
TEXT = (255, 255, 255)
OUTLINE = (255, 255, 255)
DIE = (128, 128, 128)

# dark to bright, so that empty bins stay black
COLOUR_STOPS = [
    (0.00, (0, 0, 4)),
    (0.15, (40, 11, 84)),
    (0.35, (120, 28, 109)),
    (0.55, (187, 55, 84)),
    (0.75, (237, 105, 37)),
    (0.90, (251, 180, 26)),
    (1.00, (252, 255, 164)),
]

# 5 x 7 glyphs, one row a byte, the left column in bit 4
GLYPHS = {
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 0c 04 08",
    "-": "00 00 00 1f 00 00 00", "_": "00 00 00 00 00 00 1f", "/": "00 01 02 04 08 10 00",
    ":": "00 0c 0c 00 0c 0c 00", "%": "18 19 02 04 08 13 03", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "+": "00 04 04 1f 04 04 00", "=": "00 00 1f 00 1f 00 00",
    ">": "08 04 02 01 02 04 08", "<": "02 04 08 10 08 04 02",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    "A": "0e 11 11 1f 11 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e",
    "d": "01 01 0d 13 11 11 0f", "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 0f 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e",
    "j": "02 00 06 02 02 12 0c", "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e",
    "p": "00 00 1e 11 1e 10 10", "q": "00 00 0d 13 0f 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0e 10 0e 01 1e", "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d",
    "v": "00 00 11 11 11 0a 04", "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11",
    "y": "00 00 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
}


class InputError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"instance table {path} not found")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise InputError(f"{path}: header is {' '.join(header)}, expected {' '.join(TABLE_COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS) or not fields[0]:
                raise InputError(f"{path} line {number} is not parsed: {line.strip()[:120]}")
            try:
                total = float(fields[5])
            except ValueError:
                raise InputError(f"{path} line {number} is not parsed: {line.strip()[:120]}")
            if not math.isfinite(total):
                raise InputError(f"{path} line {number} gives a power of {fields[5]}")
            if fields[0] in power:
                raise InputError(f"{path} line {number}: {fields[0]} appears twice")
            power[fields[0]] = (fields[1], total)
    if not power:
        raise InputError(f"{path} holds no instance")
    return power


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} not found")
        macro = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] in ("PIN", "OBS", "END"):
                    macro = None
                elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE":
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}: SIZE of {macro} is not parsed: {line.strip()}")
    if not sizes:
        raise InputError("no MACRO with a SIZE in the LEF files")
    return sizes, blocks


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} not found")
    scale = None
    die = None
    components = {}
    declared = None
    statement = ""
    inside = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not inside:
                try:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        scale = float(words[3])
                    elif words[:1] == ["COMPONENTS"]:
                        declared = int(words[1])
                        inside = True
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number} is not parsed: {line.strip()}")
                if words[:1] == ["DIEAREA"]:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise InputError(f"{path} line {number}: DIEAREA is not a rectangle: {line.strip()}")
                    die = [int(value) for point in points for value in point]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement.strip():
                    raise InputError(f"{path}: COMPONENTS ends inside a statement: {statement.strip()[:120]}")
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            if match is None:
                raise InputError(f"{path} line {number}: component is not parsed: {statement.strip()[:120]}")
            name = match.group(1).replace("\\", "")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b(.*)", match.group(3))
            if place is None or place.group(1) == "UNPLACED":
                raise InputError(f"{path} line {number}: {name} is not placed")
            point = re.match(r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", place.group(2))
            if point is None:
                raise InputError(f"{path} line {number}: placement of {name} is not parsed: {statement.strip()[:120]}")
            if name in components:
                raise InputError(f"{path} line {number}: {name} appears twice")
            components[name] = (match.group(2), int(point.group(1)), int(point.group(2)), point.group(3))
            statement = ""
    if scale is None or die is None:
        raise InputError(f"{path} has no UNITS or no DIEAREA before COMPONENTS")
    if declared is None or not inside:
        raise InputError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return scale, [value / scale for value in die], components


def nice_step(top):
    raw = top / 5
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if raw <= factor * power:
            return factor * power
    return 10 * power


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return COLOUR_STOPS[-1][1]


def text_width(text):
    return len(text) * 6 * TEXT_SCALE - TEXT_SCALE


def check_text(text, room):
    for char in text:
        if char not in GLYPHS:
            raise InputError(f"no glyph for {char!r} in {text!r}")
    if text_width(text) > room:
        raise InputError(f"{text!r} is wider than the picture")


def draw_text(pixels, x, y, text, rgb=TEXT):
    check_text(text, len(pixels[0]) // 3 - x)
    for char in text:
        for row, bits in enumerate(GLYPHS[char].split()):
            bits = int(bits, 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    for dy in range(TEXT_SCALE):
                        for dx in range(TEXT_SCALE):
                            put(pixels, x + column * TEXT_SCALE + dx, y + row * TEXT_SCALE + dy, rgb)
        x += 6 * TEXT_SCALE


def put(pixels, x, y, rgb):
    if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]) // 3:
        pixels[y][3 * x:3 * x + 3] = bytes(rgb)


def rectangle(pixels, left, top, right, bottom, rgb):
    for x in range(left, right + 1):
        put(pixels, x, top, rgb)
        put(pixels, x, bottom, rgb)
    for y in range(top, bottom + 1):
        put(pixels, left, y, rgb)
        put(pixels, right, y, rgb)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def default_lefs():
    flow = os.environ.get("FLOW_HOME")
    kit = os.environ.get("PDK_ROOT")
    if not flow or not kit:
        raise InputError("FLOW_HOME or PDK_ROOT is not set, and no --lef was given")
    srams = sorted(glob.glob(f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    if not srams:
        raise InputError(f"no SRAM LEF under {kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    return [f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + srams


def main():
    parser = argparse.ArgumentParser(description="power density map of a layout from a sign-off instance table")
    parser.add_argument("table", help="sign-off power/instances.tsv")
    parser.add_argument("def_path", metavar="def", help="the layout's DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the platform's cells and the kit's SRAMs)")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size, um")
    parser.add_argument("--max", type=float, help="top of the colour scale, mW/mm2 (default: the peak bin)")
    parser.add_argument("--title", default="", help="line above the map")
    args = parser.parse_args()

    if args.bin <= 0 or (args.max is not None and args.max <= 0):
        raise InputError("--bin and --max must be positive")
    table = read_table(args.table)
    sizes, blocks = read_lef(args.lef or default_lefs())
    scale, die, components = read_def(args.def_path)
    check_text(args.title, WIDTH - 2 * MARGIN - text_width("mW/mm2") - 20)

    # the table and the layout must hold the same cells
    missing = sorted(set(table) - set(components))
    if missing:
        raise InputError(f"{len(missing)} instances of the table are not in the DEF, first {missing[0]}")
    unlisted = sorted(set(components) - set(table))
    if unlisted:
        raise InputError(f"{len(unlisted)} components of the DEF have no row in the table, first {unlisted[0]}")
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        raise InputError(f"{len(unknown)} masters have no SIZE in the LEF files, first {unknown[0]}")
    changed = sorted(name for name, (cell, _) in table.items() if components[name][0] != cell)
    if changed:
        raise InputError(f"{len(changed)} instances have another cell in the DEF than in the table, first {changed[0]}")

    # each cell's power spread evenly over its area
    left, bottom, right, top = die
    columns = math.ceil((right - left) / args.bin - 1e-9)
    rows = math.ceil((top - bottom) / args.bin - 1e-9)
    bins = [[0.0] * columns for _ in range(rows)]
    outlines = []
    macro_power = 0.0
    for name, (master, x, y, orient) in components.items():
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        x0 = x / scale
        y0 = y / scale
        x1 = x0 + width
        y1 = y0 + height
        power = table[name][1]
        if master in blocks:
            outlines.append((x0, y0, x1, y1))
            macro_power += power
        if power == 0.0:
            continue
        area = width * height
        for row in range(max(int((y0 - bottom) // args.bin), 0), min(int((y1 - bottom) // args.bin), rows - 1) + 1):
            low = bottom + row * args.bin
            overlap_y = min(y1, low + args.bin) - max(y0, low)
            if overlap_y <= 0:
                continue
            for column in range(max(int((x0 - left) // args.bin), 0),
                                min(int((x1 - left) // args.bin), columns - 1) + 1):
                start = left + column * args.bin
                overlap_x = min(x1, start + args.bin) - max(x0, start)
                if overlap_x > 0:
                    bins[row][column] += power * overlap_x * overlap_y / area

    # mW/mm2, with edge bins over their part inside the die
    density = [[0.0] * columns for _ in range(rows)]
    peak = (0.0, 0, 0)
    for row in range(rows):
        height = min(top, bottom + (row + 1) * args.bin) - (bottom + row * args.bin)
        for column in range(columns):
            width = min(right, left + (column + 1) * args.bin) - (left + column * args.bin)
            value = bins[row][column] * 1e3 / (width * height * 1e-6)
            density[row][column] = value
            if value > peak[0]:
                peak = (value, column, row)
    total = sum(power for _, power in table.values())
    mapped = sum(sum(row) for row in bins)
    if abs(mapped - total) > 1e-6 * max(abs(total), 1e-12):
        raise InputError(f"the bins hold {mapped * 1e3:.4f} mW of the table's {total * 1e3:.4f} mW")
    mean = total * 1e3 / ((right - left) * (top - bottom) * 1e-6)
    top_of_scale = args.max or nice_step(peak[0]) * math.ceil(peak[0] / nice_step(peak[0]))
    clipped = sum(1 for row in density for value in row if value > top_of_scale)

    # picture: title, map with the bar on its right, footer
    map_width = WIDTH - 2 * MARGIN - BAR_GAP - BAR_WIDTH - LABEL_WIDTH
    map_height = round(map_width * (top - bottom) / (right - left))
    height = TITLE_HEIGHT + map_height + FOOTER_HEIGHT
    pixels = [bytearray(bytes(BACKGROUND) * WIDTH) for _ in range(height)]
    um_per_pixel = (right - left) / map_width
    for py in range(map_height):
        row = min(int((top - (py + 0.5) * um_per_pixel - bottom) // args.bin), rows - 1)
        line = pixels[TITLE_HEIGHT + py]
        for px in range(map_width):
            column = min(int(((px + 0.5) * um_per_pixel) // args.bin), columns - 1)
            line[3 * (MARGIN + px):3 * (MARGIN + px) + 3] = bytes(colour(density[row][column] / top_of_scale))

    def to_pixel(x, y):
        return MARGIN + round((x - left) / um_per_pixel), TITLE_HEIGHT + round((top - y) / um_per_pixel)

    rectangle(pixels, *to_pixel(left, top), *to_pixel(right, bottom), DIE)
    for x0, y0, x1, y1 in outlines:
        rectangle(pixels, *to_pixel(x0, y1), *to_pixel(x1, y0), OUTLINE)

    bar_left = MARGIN + map_width + BAR_GAP
    for py in range(map_height):
        for px in range(BAR_WIDTH):
            put(pixels, bar_left + px, TITLE_HEIGHT + py, colour(1.0 - py / (map_height - 1)))
    step = nice_step(top_of_scale)
    tick = 0.0
    while tick <= top_of_scale + 1e-9:
        y = TITLE_HEIGHT + round((1.0 - tick / top_of_scale) * (map_height - 1))
        for px in range(4):
            put(pixels, bar_left + BAR_WIDTH + px, y, TEXT)
        label = f"{tick:g}"
        draw_text(pixels, bar_left + BAR_WIDTH + 8, min(max(y - 7, TITLE_HEIGHT), TITLE_HEIGHT + map_height - 14), label)
        tick += step
    unit = "mW/mm2"
    draw_text(pixels, WIDTH - MARGIN - text_width(unit), 8, unit)
    draw_text(pixels, MARGIN, 8, args.title)
    footer = f"{args.bin:g} um bins, {total * 1e3:.2f} mW, peak {peak[0]:.0f}, mean {mean:.1f} mW/mm2"
    draw_text(pixels, MARGIN, TITLE_HEIGHT + map_height + 10, footer)
    write_png(args.png, pixels)

    print(f"power map: {len(components)} cells, {total * 1e3:.3f} mW, of which macros {macro_power * 1e3:.3f} mW")
    print(f"power map: {columns} x {rows} bins of {args.bin:g} um, peak {peak[0]:.1f} mW/mm2 at "
          f"({left + (peak[1] + 0.5) * args.bin:.0f}, {bottom + (peak[2] + 0.5) * args.bin:.0f}) um, "
          f"mean over the die {mean:.1f} mW/mm2")
    print(f"power map: scale 0 to {top_of_scale:g} mW/mm2, {clipped} bins above it")
    print(f"power map: wrote {args.png}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (InputError, OSError) as error:
        print(f"power map: FAIL, {error}")
        status = 1
    except Exception as error:
        print(f"power map: FAIL, the script stopped: {error!r}")
        status = 1
    sys.exit(status)
