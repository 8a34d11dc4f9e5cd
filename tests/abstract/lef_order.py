"""The abstract of a derivative against its parent's: size, and each signal pin's edge and order along it."""

import argparse
import re
import sys


def fail(message):
    print(f"lef-order: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(rects) != 1:
            fail(f"pin {name} of {path} has {len(rects)} shapes")
        x1, y1, x2, y2 = (float(value) for value in rects[0])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        edges = [edge for edge, on in (("west", x1 <= 1e-6), ("east", x2 >= width - 1e-6),
                                       ("south", y1 <= 1e-6), ("north", y2 >= height - 1e-6)) if on]
        if len(edges) != 1:
            fail(f"pin {name} of {path} at {x:.2f} {y:.2f} is on {len(edges)} edges")
        pins[name] = (edges[0], y if edges[0] in ("west", "east") else x)
    if not pins:
        fail(f"no signal pins in {path}")
    return width, height, pins


def order(pins):
    edges = {}
    for name, (edge, position) in sorted(pins.items(), key=lambda item: (item[1][0], item[1][1], item[0])):
        edges.setdefault(edge, []).append(name)
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("parent")
    parser.add_argument("derivative")
    parser.add_argument("--max-area", type=float, required=True, help="largest area of the derivative in um2")
    args = parser.parse_args()

    parent = read(args.parent)
    derivative = read(args.derivative)
    problems = []

    area = [width * height for width, height, _ in (parent, derivative)]
    print(f"lef-order: {parent[0]:.2f} x {parent[1]:.2f} um ({area[0]:,.0f} um2) against "
          f"{derivative[0]:.2f} x {derivative[1]:.2f} um ({area[1]:,.0f} um2), {100 * (1 - area[1] / area[0]):.1f} % smaller")
    if area[1] > args.max_area:
        problems.append(f"area {area[1]:,.0f} um2 over {args.max_area:,.0f} um2")

    names = set(parent[2]) | set(derivative[2])
    for name in sorted(names):
        if name not in parent[2] or name not in derivative[2]:
            problems.append(f"pin {name} is in one abstract only")
        elif parent[2][name][0] != derivative[2][name][0]:
            problems.append(f"pin {name} moved from the {parent[2][name][0]} edge to the {derivative[2][name][0]}")

    before, after = order(parent[2]), order(derivative[2])
    for edge in sorted(set(before) | set(after)):
        first = [name for name in before.get(edge, []) if name in after.get(edge, [])]
        second = [name for name in after.get(edge, []) if name in before.get(edge, [])]
        moved = sum(a != b for a, b in zip(first, second))
        print(f"lef-order: {edge} edge, {len(before.get(edge, []))} and {len(after.get(edge, []))} pins, "
              f"{moved} out of order")
        if moved:
            index = next(i for i, (a, b) in enumerate(zip(first, second)) if a != b)
            problems.append(f"{edge} edge: place {index} holds {first[index]} in the parent and {second[index]} here")

    for problem in problems[:20]:
        print(f"lef-order: {problem}")
    if problems:
        print("lef-order: FAIL")
        sys.exit(1)
    print(f"lef-order: PASS, {len(derivative[2])} pins on their edges in the parent's order")


if __name__ == "__main__":
    main()
