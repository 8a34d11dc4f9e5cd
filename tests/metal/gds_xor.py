"""Layer-by-layer XOR of two GDS files of the block."""

import argparse
import re
import sys

import klayout.db as db

def layer_names(path):
    """Layer names from the kit's layer properties (name and source pairs)."""
    names = {}
    text = open(path).read()
    for match in re.finditer(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1).replace(".drawing", "")
    return names


def region(layout, top, index):
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", nargs="*", default=[], help="layer names that may change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties file")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"gds_xor: {path} has no top cell")
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    names = layer_names(arguments.layers)
    if not names:
        sys.exit(f"gds_xor: no layer names in {arguments.layers}")
    changed = []
    rows = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region() if index is None else region(layout, layout.top_cell(), index))
        before, after = regions
        difference = before ^ after
        area = difference.area() / 1e6
        name = names.get(key, f"{key[0]}/{key[1]}")
        status = "changed" if not difference.is_empty() else "same"
        rows.append(f"{key[0]}/{key[1]}\t{name}\t{before.count()}\t{after.count()}\t{area:.3f}\t{status}")
        if status == "changed":
            changed.append(name)

    with open(arguments.report, "w") as report:
        report.write("layer\tname\tshapes_before\tshapes_after\txor_um2\tstatus\n")
        report.write("\n".join(rows) + "\n")
    print(f"gds_xor: {len(changed)} of {len(rows)} layers changed: {' '.join(changed)}")
    outside = [name for name in changed if name.split(".")[0] not in arguments.allow]
    if outside:
        print(f"gds_xor: changed outside the allowed layers: {' '.join(outside)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
