"""The abstract of a derivative in its parent's slot: the same size and the same shapes of every signal pin."""

import argparse
import re
import sys


def fail(message):
    print(f"lef-same: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;\s*$", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                if layer is None:
                    fail(f"pin {name} of {path} has a shape before any layer")
                shapes.append((layer,) + tuple(round(float(value), 4) for value in rect.groups()))
        direction = re.search(r"DIRECTION (\S+)", body)
        if not shapes:
            fail(f"pin {name} of {path} has no shape")
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        fail(f"no signal pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("parent")
    parser.add_argument("derivative")
    arguments = parser.parse_args()

    parent_size, parent_pins = read(arguments.parent)
    size, pins = read(arguments.derivative)
    if size != parent_size:
        fail(f"size {size[0]} x {size[1]} um, the parent's {parent_size[0]} x {parent_size[1]} um")
    missing = sorted(set(parent_pins) - set(pins))
    added = sorted(set(pins) - set(parent_pins))
    if missing or added:
        fail(f"pins missing {missing[:5]}, pins added {added[:5]}")
    changed = [name for name in sorted(pins) if pins[name] != parent_pins[name]]
    if changed:
        name = changed[0]
        fail(f"{len(changed)} pins differ, first {name}: {pins[name]} against {parent_pins[name]}")
    print(f"lef-same: {size[0]} x {size[1]} um and {len(pins)} signal pins, each with its parent's shapes")
    print("lef-same: PASS")


if __name__ == "__main__":
    main()
