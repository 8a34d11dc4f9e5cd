"""Compare two synthesized netlists of one design register by register.

Each register, macro input and output port is given a hash of its fan-in
cone: the masters, the pins and, at the cone's edge, the names of registers,
ports and named cells. Generated gate and net names play no part. A unit (the
first part of a register's name) is the same gate for gate when every cone
in it hashes the same in both netlists.
"""

import argparse
import collections
import hashlib
import re
import sys

sys.setrecursionlimit(100000)


def directions(liberty_files):
    pins = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    pins.setdefault(cell, {})
                    continue
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and cell and pin:
                    pins[cell][pin] = found.group(1)
    return pins


def parse(path, pins):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"unit-compare: no module in {path}")
    body = module.group(3)
    ports = set()
    for kind, rest in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in rest.split(","):
            ports.add((kind, name.strip()))
    cells = {}
    for master, name, connections in re.findall(
            r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("wire", "input", "output", "assign"):
            continue
        if master not in pins:
            raise SystemExit(f"unit-compare: no Liberty view of {master} ({name})")
        pinmap = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            pinmap[pin] = net.strip()
        cells[name.lstrip("\\").strip()] = (master, pinmap)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        assigns[left.strip()] = right.strip()
    return ports, cells, assigns


def sequential(master):
    return (master.startswith("RM_") or "dfr" in master or "sdf" in master or master.startswith("sg13g2_dl")
            or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp") or master.startswith("sg13g2_tie"))


def named(name):
    return not re.match(r"^_\d+_$", name)


class Cones:
    def __init__(self, pins, ports, cells, assigns, through_buffers=False):
        self.through_buffers = through_buffers
        self.pins = pins
        self.cells = cells
        self.assigns = assigns
        self.driver = {}
        for name, (master, pinmap) in cells.items():
            for pin, net in pinmap.items():
                if pins[master].get(pin) == "output" and net:
                    self.driver[net] = (name, pin)
        self.inputs = {name for kind, name in ports if kind == "input"}
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop"
        if re.match(r"^\d+'[bh][0-9a-fA-F]+$", net):
            value = "const:" + net
        elif net in self.assigns:
            value = self.net(self.assigns[net])
        elif net in self.driver:
            name, pin = self.driver[net]
            master, pinmap = self.cells[name]
            if master.startswith("sg13g2_tie") and not named(name):
                value = "tie:" + master
            elif sequential(master) or named(name):
                value = f"cell:{name}/{pin}"
            elif self.through_buffers and master.startswith("sg13g2_buf_"):
                value = self.net(pinmap["A"])
            else:
                parts = [master, pin]
                for input_pin in sorted(pinmap):
                    if self.pins[master].get(input_pin) == "input":
                        parts.append(f"{input_pin}={self.net(pinmap[input_pin])}")
                value = hashlib.sha256("|".join(parts).encode()).hexdigest()[:16]
        else:
            value = "port:" + net.split("[")[0].lstrip("\\") + ("[" + net.split("[", 1)[1] if "[" in net else "")
        self.memo[net] = value
        return value

    def ends(self):
        found = {}
        for name, (master, pinmap) in self.cells.items():
            if sequential(master) or named(name):
                for pin, net in sorted(pinmap.items()):
                    if self.pins[master].get(pin) == "input":
                        found[f"{name}/{pin}"] = self.net(net)
        return found


def unit_of(end):
    name = end.split("/")[0]
    return re.split(r"[.\[]", name, maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    pins = directions(arguments.liberty)
    sides = []
    for path in (arguments.first, arguments.second):
        ports, cells, assigns = parse(path, pins)
        sides.append((Cones(pins, ports, cells, assigns).ends(),
                      Cones(pins, ports, cells, assigns, through_buffers=True).ends(), len(cells)))
    (first, first_logic, first_cells), (second, second_logic, second_cells) = sides
    units = collections.defaultdict(lambda: [0, 0, 0, 0])
    for end in sorted(set(first) | set(second)):
        unit = units[re.sub(r"\[\d+\]$", "[*]", unit_of(end))]
        unit[0] += 1
        if end not in first or end not in second:
            unit[3] += 1
            continue
        if first[end] != second[end]:
            unit[1] += 1
        if first_logic[end] != second_logic[end]:
            unit[2] += 1
    print(f"cells: {first_cells} and {second_cells}")
    print("unit\tcone ends\tcones that differ\tcones that differ in more than buffers\tends in one netlist only")
    same = []
    for unit in sorted(units):
        total, changed, logic, missing = units[unit]
        print(f"{unit}\t{total}\t{changed}\t{logic}\t{missing}")
        if changed == 0 and missing == 0:
            same.append(unit)
    print("the same gate for gate: " + (", ".join(same) if same else "none"))


if __name__ == "__main__":
    main()
