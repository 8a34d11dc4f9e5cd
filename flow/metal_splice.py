"""Routed nets of the scratch session put into the patched DEF."""

import re
import sys


def entries(path):
    found = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            found[current] = []
        found[current].append(line)
    return found


def main():
    patched, routed, names, output = sys.argv[1:5]
    wanted = [line.strip() for line in open(names) if line.strip()]
    new = entries(routed)
    missing = [name for name in wanted if name not in new]
    if missing:
        sys.exit(f"metal_splice: {len(missing)} nets missing in the routed DEF, first {missing[0]}")
    unrouted = [name for name in wanted if not any("ROUTED" in line for line in new[name])
                and "".join(new[name]).count("(") > 1]
    if unrouted:
        sys.exit(f"metal_splice: {len(unrouted)} nets have no wires, first {unrouted[0]}")
    wanted = set(wanted)
    replaced = 0
    with open(output, "w") as out:
        inside = False
        skipping = False
        for line in open(patched):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    skipping = match.group(1) in wanted
                    if skipping:
                        out.writelines(new[match.group(1)])
                        replaced += 1
                if skipping:
                    continue
            out.write(line)
    if replaced != len(wanted):
        sys.exit(f"metal_splice: {replaced} of {len(wanted)} nets replaced")
    print(f"metal_splice: {replaced} nets spliced")


if __name__ == "__main__":
    main()
