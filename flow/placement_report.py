"""Placed density by bin and the span of each unit, from a placed DEF."""

import argparse
import re
from collections import defaultdict


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, section):
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise SystemExit(f"placement report: no size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, width, height))
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, default=37.8, help="bin edge in um (ten rows)")
    parser.add_argument("--unit", action="append", default=[], help="instance name pattern (a regular expression from the start) whose span is reported")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells = read_def(args.def_file, sizes)
    physical = re.compile(r"sg13g2_(fill|decap|antenna)|TAP|tap")
    macros = [cell for cell in cells if cell[1].startswith("RM_")]
    logic = [cell for cell in cells if not cell[1].startswith("RM_") and not physical.search(cell[1])]

    # cell area against the free area of each bin; macros and their keep-out are not free
    columns = int((die[2] - die[0]) // args.bin)
    rows = int((die[3] - die[1]) // args.bin)
    used = defaultdict(float)
    for name, master, x, y, width, height in logic:
        column = int((x + width / 2 - die[0]) // args.bin)
        row = int((y + height / 2 - die[1]) // args.bin)
        used[(column, row)] += width * height
    blocked = defaultdict(float)
    for name, master, x, y, width, height in macros:
        for column in range(int((x - die[0]) // args.bin), int((x + width - die[0]) // args.bin) + 1):
            for row in range(int((y - die[1]) // args.bin), int((y + height - die[1]) // args.bin) + 1):
                left = max(x, die[0] + column * args.bin)
                right = min(x + width, die[0] + (column + 1) * args.bin)
                bottom = max(y, die[1] + row * args.bin)
                top = min(y + height, die[1] + (row + 1) * args.bin)
                if right > left and top > bottom:
                    blocked[(column, row)] += (right - left) * (top - bottom)
    densities = []
    for column in range(columns):
        for row in range(rows):
            free = args.bin * args.bin - blocked[(column, row)]
            if free >= 0.5 * args.bin * args.bin:
                densities.append((used[(column, row)] / free, column, row))
    densities.sort(reverse=True)
    peak, column, row = densities[0]
    print(f"cells {len(logic)}, bins of {args.bin:.1f} um: {len(densities)} at least half free")
    print(f"peak bin density {peak:.1%} at x {die[0] + column * args.bin:.0f}, y {die[1] + row * args.bin:.0f} um")
    share = sum(1 for density, column, row in densities if density > 0.8) / len(densities)
    print(f"bins over 80%: {share:.1%}")
    for percentile in (0.5, 0.9, 0.99):
        print(f"density at the {percentile:.0%} point: {densities[int(len(densities) * (1 - percentile))][0]:.1%}")

    for prefix in args.unit:
        members = [cell for cell in logic if re.match(prefix, cell[0])]
        if not members:
            raise SystemExit(f"placement report: no cell starts with {prefix}")
        xs = sorted(cell[2] + cell[4] / 2 for cell in members)
        ys = sorted(cell[3] + cell[5] / 2 for cell in members)
        low = int(0.05 * (len(members) - 1))
        high = int(0.95 * (len(members) - 1))
        print(f"{prefix}: {len(members)} cells, centre {sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f} um, "
              f"90% within x {xs[low]:.0f} to {xs[high]:.0f}, y {ys[low]:.0f} to {ys[high]:.0f} um, "
              f"all within x {xs[0]:.0f} to {xs[-1]:.0f}, y {ys[0]:.0f} to {ys[-1]:.0f} um")


if __name__ == "__main__":
    main()
