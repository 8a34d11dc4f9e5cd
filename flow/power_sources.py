"""Feed points of the supply check: where the chip's TopMetal2 straps cross the
block's TopMetal1 straps. Prints the [power] table for signoff/agrigento_chan.toml."""
import re
import sys

# chip TopMetal2 straps: horizontal, a VDD and VSS pair every 200 um, VSS 100 um above VDD
CHIP_PITCH = 200.0
CHIP_OFFSET = {"VDD": 50.0, "VSS": 150.0}


def straps(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    found = {"VDD": [], "VSS": []}
    net = None
    for line in special.splitlines():
        name = re.match(r"\s*-\s+(\S+)", line)
        if name:
            net = name.group(1)
        for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line):
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            if net in found and x1 == x2:
                found[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    return found


def main(def_file):
    found = straps(def_file)
    print("[power]")
    for net in ("VDD", "VSS"):
        if not found[net]:
            raise SystemExit(f"power sources: no TopMetal1 strap of {net} in {def_file}")
        points = []
        for x, low, high in sorted(found[net]):
            y = CHIP_OFFSET[net]
            while y <= high:
                if y >= low:
                    points.append(f'["TopMetal1", {x:.3f}, {y:.1f}]')
                y += CHIP_PITCH
        print(f"sources.{net} = [")
        for point in points:
            print(f"  {point},")
        print("]")


if __name__ == "__main__":
    main(sys.argv[1])
