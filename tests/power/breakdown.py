import argparse
import json
import math
import os
import re
from collections import Counter, defaultdict
from pathlib import Path

import tables

UNITS = ["u_input", "u_model", "u_delay", "u_rotator", "u_pfb", "u_fft", "u_fraction", "u_output",
         "u_frame_bus", "u_regs", "u_mbist", "clock_tree", "rest"]
LABELS = {"u_regs": "u_regs and bridge", "u_mbist": "u_mbist and compares", "clock_tree": "clock tree",
          "rest": "rest"}

# hierarchy that joins another unit's row
JOINED = {"u_bridge": "u_regs", "u_core_reset": "u_regs", "u_axi_reset": "u_regs", "u_spare": "rest"}

# ports by name prefix
INPUT_PORTS = [("ddc_", "u_input"), ("fb_in_", "u_frame_bus"), ("s_axil_", "u_regs"),
               ("axi_rst_n", "u_regs"), ("core_rst_n", "u_regs"), ("scan_", "rest"),
               ("test_mode", "rest")]
OUTPUT_PORTS = [("chan_", "u_output"), ("fb_out_", "u_frame_bus"), ("s_axil_", "u_regs"),
                ("scan_out", "rest")]

GROUPS = ["clock network", "sequential", "combinational", "macros"]
REPORT_GROUPS = {"clock network": "clock_power_mw", "sequential": "sequential_power_mw",
                 "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "workload_ns", "workload_energy_nj"]
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# the instance table and the report must agree this closely
TOTAL_TOLERANCE = 1e-3
GROUP_TOLERANCE = 2e-2


def fail(message):
    raise SystemExit(f"power breakdown: FAIL, {message}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{what} {path} cannot be read ({error.strerror})")


# liberty: pin directions and the kind of each cell

def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path, "Liberty file"), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*)\s*;?')
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        if match.group(1):
            kind = match.group(1)
            name = match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "clock_pins": set(), "sequential": False, "clock_gate": False,
                        "memory": False, "gate_pins": {}}
                cells[name] = cell
            elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                pin = name
                cell["pins"].setdefault(pin, "input")
            elif cell is not None and kind in ("ff", "latch"):
                cell["sequential"] = True
            elif cell is not None and kind == "memory":
                cell["memory"] = True
        elif match.group(3):
            if not stack:
                fail(f"unbalanced braces in {path}")
            kind = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            if kind in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif cell is not None:
            attribute = match.group(4)
            value = match.group(5).strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            if pin is None or len(stack) != 3:
                continue
            if attribute == "direction":
                cell["pins"][pin] = value
            elif attribute == "clock" and value == "true":
                cell["clock_pins"].add(pin)
            elif attribute.startswith("clock_gate_") and attribute.endswith("_pin") and value == "true":
                cell["gate_pins"][attribute] = pin
    if stack:
        fail(f"{path} ends inside a group")


def cell_kind(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if cell["memory"]:
        return "macro"
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["sequential"]:
        return "register"
    if not outputs:
        return "filler"
    if not inputs:
        return "tie"
    return "logic"


# netlist: one flat module

def read_netlist(path):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    escaped = []

    def hide(match):
        escaped.append(match.group(1))
        return f" __escaped{len(escaped) - 1}__ "

    text = re.sub(r"\\(\S+)\s", hide, text)

    def name(token):
        found = re.fullmatch(r"__escaped(\d+)__", token)
        return escaped[int(found.group(1))] if found else token

    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    body_start = text.find(";", text.find("module")) + 1
    body_end = text.find("endmodule")
    if body_end < 0:
        fail(f"{path} has no endmodule (cut short?)")

    ports = {}
    instances = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in text[body_start:body_end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not width:
                fail(f"cannot read the declaration '{statement[:60]}' in {path}")
            base = name(width.group(4))
            if width.group(2) is None:
                ports[base] = words[0]
            else:
                high, low = int(width.group(2)), int(width.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = words[0]
            continue
        if words[0] in ("wire", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            fail(f"{path} holds an assign statement, which this reader does not follow")
        header = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not header:
            fail(f"cannot read the statement '{statement[:60]}' in {path}")
        connections = {}
        for pin, expression in pin_pattern.findall(header.group(3)):
            if expression.startswith("{"):
                nets = [name(part.strip()) for part in expression.strip("{}").split(",")]
            elif expression:
                nets = [name(expression)]
            else:
                nets = []
            connections[pin] = [net for net in nets if not re.fullmatch(r"\d*'[bhdo][0-9a-fA-FxzXZ_]+", net)]
        instance = name(header.group(2))
        if instance in instances:
            fail(f"instance {instance} appears twice in {path}")
        instances[instance] = (header.group(1), connections)
    return ports, instances


# instance power table

def read_instances(path):
    lines = read_text(path, "instance table").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path} does not end with a newline (cut short?)")
    if not lines or lines[0].split("\t") != TSV_HEADER:
        fail(f"{path} does not start with the header {' '.join(TSV_HEADER)}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TSV_HEADER):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(TSV_HEADER)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path} line {number} has a figure that is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number} has a figure that is not finite")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            fail(f"{path} line {number}: the parts do not add up to total_w")
        if fields[0] in table:
            fail(f"{path} line {number} repeats instance {fields[0]}")
        table[fields[0]] = (fields[1], internal, switching, leakage, total)
    return table


def read_report(path):
    try:
        report = json.loads(read_text(path, "report"))
        figures = report["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} is not a report with a figures table")
    values = {}
    for key in REPORT_FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no figure {key}")
        values[key] = float(value)
    if values["workload_ns"] <= 0.0:
        fail(f"{path} gives workload_ns {values['workload_ns']}")
    return values


# design graph

class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.kind = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for instance, (cell_name, connections) in instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"cell {cell_name} of {instance} is in no Liberty file given")
            self.kind[instance] = cell_kind(cell)
            for pin, nets in connections.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail(f"pin {pin} of {instance} is not a pin of {cell_name}")
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers ({self.driver[net][0]} and {instance})")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def pins(self, instance, direction):
        cell = self.cell(instance)
        for pin, nets in self.instances[instance][1].items():
            if cell["pins"][pin] == direction:
                for net in nets:
                    yield pin, net

    def clock_pins(self, instance):
        cell = self.cell(instance)
        if cell["clock_gate"]:
            return {cell["gate_pins"].get("clock_gate_clock_pin")}
        return cell["clock_pins"]


def named_unit(instance):
    top = re.split(r"[.\[]", instance, maxsplit=1)[0]
    if top in JOINED:
        return JOINED[top]
    if top in UNITS:
        return top
    return None


def port_unit(port, table):
    for prefix, unit in table:
        if port.startswith(prefix):
            return unit
    return None


def trace_clocks(design):
    # walk back from every clock pin of a register, macro or gate through
    # single-input cells and gates to a port
    network = set()
    origin = {}
    memo = {}

    def walk(net, seen):
        if net in memo:
            return memo[net]
        if net in seen:
            return (None, None, "loop")
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            result = (None, None, "undriven")
        elif source[0] == "port":
            result = (source[1], None, "port")
        else:
            instance, pin = source
            kind = design.kind[instance]
            inputs = list(design.pins(instance, "input"))
            if kind == "tie":
                result = (None, None, "tied")
            elif kind == "clock_gate":
                network.add(instance)
                clock_pin = design.cell(instance)["gate_pins"].get("clock_gate_clock_pin")
                upstream = [net for pin, net in inputs if pin == clock_pin]
                root = walk(upstream[0], seen) if upstream else (None, None, "open")
                result = (root[0], instance, root[2])
            elif kind == "logic" and len(inputs) == 1:
                network.add(instance)
                result = walk(inputs[0][1], seen)
            else:
                result = (None, None, f"{design.instances[instance][0]} {instance}")
        memo[net] = result
        return result

    for instance, kind in design.kind.items():
        if kind not in ("register", "macro", "clock_gate"):
            continue
        clock_pins = design.clock_pins(instance)
        for pin, net in design.pins(instance, "input"):
            if pin in clock_pins:
                origin.setdefault(instance, walk(net, set()))
    return network, origin


def clocked_units(design, network, units):
    # the registers and macros below each clock-network cell, by unit
    below = {}

    def visit(instance):
        if instance in below:
            return below[instance]
        below[instance] = Counter()
        tally = Counter()
        for pin, net in design.pins(instance, "output"):
            for load, load_pin in design.loads.get(net, []):
                if load == "port":
                    continue
                if load in network:
                    if design.kind[load] == "clock_gate" and load_pin not in design.clock_pins(load):
                        continue
                    tally.update(visit(load))
                elif design.kind[load] in ("register", "macro") and load_pin in design.clock_pins(load):
                    tally[units.get(load) or "rest"] += 1
        below[instance] = tally
        return tally

    for instance in network:
        visit(instance)
    return below


def majority(tally):
    best = max(tally.values())
    for unit in UNITS:
        if tally.get(unit) == best:
            return unit
    return None


def attribute_logic(design, units, network, below):
    # nearest endpoints forward, else nearest drivers. A gate's enable counts
    # for the unit that the gate clocks.
    endpoint_kinds = ("register", "macro", "clock_gate")
    method = {}
    gate_units = {}
    for instance in network:
        if design.kind[instance] == "clock_gate":
            gate_units[instance] = majority(below[instance]) if below.get(instance) else "rest"

    def forward(instance):
        seen = {instance}
        frontier = [instance]
        while frontier:
            tally = Counter()
            following = []
            for current in frontier:
                for pin, net in design.pins(current, "output"):
                    for load, load_pin in design.loads.get(net, []):
                        if load == "port":
                            unit = port_unit(load_pin, OUTPUT_PORTS)
                            if unit:
                                tally[unit] += 1
                        elif load in gate_units and load_pin not in design.clock_pins(load):
                            tally[gate_units[load]] += 1
                        elif load in network:
                            tally["clock_tree"] += 1
                        elif design.kind[load] in endpoint_kinds or named_unit(load) == "rest":
                            tally[units.get(load) or "rest"] += 1
                        elif load not in seen and design.kind[load] == "logic":
                            seen.add(load)
                            following.append(load)
            if tally:
                return majority(tally)
            frontier = following
        return None

    def backward(instance):
        seen = {instance}
        frontier = [instance]
        while frontier:
            tally = Counter()
            following = []
            for current in frontier:
                for pin, net in design.pins(current, "input"):
                    source = design.driver.get(net)
                    if source is None:
                        continue
                    if source[0] == "port":
                        unit = port_unit(source[1], INPUT_PORTS)
                        tally[unit or "clock_tree"] += 1
                    elif source[0] in network:
                        tally["clock_tree"] += 1
                    elif design.kind[source[0]] in endpoint_kinds:
                        tally[units.get(source[0]) or "rest"] += 1
                    elif source[0] not in seen and design.kind[source[0]] == "logic":
                        seen.add(source[0])
                        following.append(source[0])
            if tally:
                return majority(tally)
            frontier = following
        return None

    for instance, kind in design.kind.items():
        if kind != "logic" or instance in network or instance in units:
            continue
        unit = forward(instance)
        method[instance] = "outputs"
        if unit is None:
            unit = backward(instance)
            method[instance] = "drivers"
        if unit is None:
            method[instance] = "none"
            continue
        units[instance] = unit
    return method


def fold(instance):
    name = re.sub(r"\$_[A-Z0-9_]+$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


# output

def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group, unit and register group")
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("instances", help="the run's power/instances.tsv")
    parser.add_argument("netlist", help="the final flat netlist")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file for pin directions (default: the kit's typical library and "
                             "the macro*.lib beside the instance table)")
    parser.add_argument("--map", help="write instance<TAB>unit for every instance to this file")
    parser.add_argument("--rst", action="store_true", help="print list-tables")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    table = read_instances(arguments.instances)
    ports, instances = read_netlist(arguments.netlist)

    libraries = arguments.liberty
    if not libraries:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            fail("PDK_ROOT is not set and no --liberty was given")
        libraries = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
        libraries += sorted(str(path) for path in Path(arguments.instances).parent.glob("macro*.lib"))
    cells = {}
    for library in libraries:
        read_liberty(library, cells)

    # the table and the netlist must hold the same instances
    missing = sorted(set(instances) - set(table))
    extra = sorted(set(table) - set(instances))
    if missing:
        fail(f"{len(missing)} netlist instances have no row in {arguments.instances} (first {missing[0]})")
    if extra:
        fail(f"{len(extra)} rows of {arguments.instances} name no netlist instance (first {extra[0]})")
    for instance, (cell_name, _) in instances.items():
        if table[instance][0] != cell_name:
            fail(f"{instance} is {cell_name} in the netlist and {table[instance][0]} in the table")

    design = Design(ports, instances, cells)
    network, clock_origin = trace_clocks(design)

    # units of named cells, then of the clock network, then of logic
    units = {}
    for instance, kind in design.kind.items():
        if instance in network:
            units[instance] = "clock_tree"
        elif kind in ("filler", "tie"):
            units[instance] = "rest"
        elif kind in ("register", "macro", "clock_gate"):
            units[instance] = named_unit(instance) or "rest"
        elif named_unit(instance):
            units[instance] = named_unit(instance)
    below = clocked_units(design, network, units)
    method = attribute_logic(design, units, network, below)

    # group figures
    group_of = {}
    for instance, kind in design.kind.items():
        if kind == "macro":
            group_of[instance] = "macros"
        elif instance in network:
            group_of[instance] = "clock network"
        elif kind == "register":
            group_of[instance] = "sequential"
        else:
            group_of[instance] = "combinational"
    sums = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for instance, row in table.items():
        for index in range(4):
            sums[group_of[instance]][index] += row[index + 1]
    total = [sum(sums[group][index] for group in GROUPS) for index in range(4)]

    workload_ns = report["workload_ns"]

    def nj(watts):
        return f"{watts * workload_ns:.1f}"

    if abs(total[3] * 1e3 - report["power_mw"]) > TOTAL_TOLERANCE * report["power_mw"]:
        fail(f"the instance table adds up to {total[3] * 1e3:.3f} mW, the report gives "
             f"{report['power_mw']:.3f} mW")
    for group in GROUPS:
        figure = report[REPORT_GROUPS[group]]
        if abs(sums[group][3] * 1e3 - figure) > GROUP_TOLERANCE * max(figure, 0.1 * report["power_mw"]):
            fail(f"{group} adds up to {sums[group][3] * 1e3:.3f} mW here, the report gives {figure:.3f} mW")
    energy = report["power_mw"] * workload_ns * 1e-3
    if abs(energy - report["workload_energy_nj"]) > TOTAL_TOLERANCE * energy:
        fail(f"power_mw times workload_ns is {energy:.1f} nJ, the report gives "
             f"{report['workload_energy_nj']:.1f} nJ")

    output = []
    render = tables.rst if arguments.rst else tables.text

    headers = ["group", "internal mW", "switching mW", "leakage mW", "total mW", "report mW", "energy nJ"]
    rows = []
    for group in GROUPS:
        figures = sums[group]
        rows.append([group, mw(figures[0]), mw(figures[1]), mw(figures[2]), mw(figures[3]),
                     f"{report[REPORT_GROUPS[group]]:.3f}", nj(figures[3])])
    rows.append(["total", mw(total[0]), mw(total[1]), mw(total[2]), mw(total[3]), f"{report['power_mw']:.3f}",
                 nj(total[3])])
    rows.append(["report", f"{report['internal_power_mw']:.3f}", f"{report['switching_power_mw']:.3f}",
                 f"{report['leakage_power_mw']:.3f}", f"{report['power_mw']:.3f}", "",
                 f"{report['workload_energy_nj']:.1f}"])
    output.append(render(headers, rows, f"Power by group over {workload_ns:,.3f} ns"))

    # by unit
    columns = ["register", "logic", "macro", "other"]
    by_unit = {unit: {column: 0.0 for column in columns} for unit in UNITS}
    counts = Counter()
    unattributed = [0, 0.0]
    for instance, row in table.items():
        unit = units.get(instance)
        if unit is None:
            unattributed[0] += 1
            unattributed[1] += row[4]
            continue
        kind = design.kind[instance]
        if kind == "register":
            column = "register"
        elif kind == "macro":
            column = "macro"
        elif kind == "logic" and instance not in network:
            column = "logic"
        else:
            column = "other"
        by_unit[unit][column] += row[4]
        counts[unit] += 1
    headers = ["unit", "cells", "registers mW", "combinational mW", "macros mW", "other mW", "total mW",
               "energy nJ", "share %"]
    rows = []
    for unit in UNITS:
        figures = by_unit[unit]
        unit_total = sum(figures.values())
        rows.append([LABELS.get(unit, unit), counts[unit], mw(figures["register"]), mw(figures["logic"]),
                     mw(figures["macro"]), mw(figures["other"]), mw(unit_total), nj(unit_total),
                     f"{100.0 * unit_total / total[3]:.1f}"])
    output.append(render(headers, rows, "Power by unit"))
    by_method = Counter()
    method_power = Counter()
    for instance, how in method.items():
        by_method[how] += 1
        method_power[how] += table[instance][4]
    output.append(
        f"Combinational cells take the unit of the endpoints that their output reaches through the fewest "
        f"cells (register, macro and clock-gate inputs, output ports), by majority. Cells that reach none "
        f"take the unit of their nearest drivers. Other holds clock buffers and gates, ties, fill and "
        f"antenna cells.\n\n"
        f"attributed by outputs: {by_method['outputs']} cells, {mw(method_power['outputs'])} mW\n"
        f"attributed by drivers: {by_method['drivers']} cells, {mw(method_power['drivers'])} mW\n"
        f"not attributed: {unattributed[0]} cells, {mw(unattributed[1])} mW\n")

    # clock network by the unit it clocks
    clocked = defaultdict(lambda: [0, 0.0, 0.0])
    for instance in network:
        tally = below.get(instance)
        unit = majority(tally) if tally else "rest"
        share = clocked[unit]
        share[0] += 1
        if design.kind[instance] == "clock_gate":
            share[2] += table[instance][4]
        else:
            share[1] += table[instance][4]
    headers = ["clocked unit", "cells", "buffers mW", "gates mW", "total mW", "energy nJ"]
    rows = []
    for unit in UNITS:
        if unit in clocked:
            cells_count, buffers, gates = clocked[unit]
            rows.append([LABELS.get(unit, unit), cells_count, mw(buffers), mw(gates), mw(buffers + gates),
                         nj(buffers + gates)])
    output.append(render(headers, rows, "Clock network by the unit of the registers and macros below it"))

    # registers without a clock gate
    ungated = defaultdict(lambda: [0, 0.0, set()])
    gated_power = 0.0
    ungated_power = 0.0
    broken = []
    tied = 0
    for instance, kind in design.kind.items():
        if kind != "register":
            continue
        root, gate, how = clock_origin.get(instance, (None, None, "no clock pin"))
        if how == "tied":
            tied += 1
            continue
        if how != "port":
            broken.append((instance, how))
            continue
        if gate:
            gated_power += table[instance][4]
            continue
        group = ungated[fold(instance)]
        group[0] += 1
        group[1] += table[instance][4]
        group[2].add(root)
        ungated_power += table[instance][4]
    if broken:
        fail(f"{len(broken)} register clocks end neither at a gate nor at a port "
             f"(first {broken[0][0]}: {broken[0][1]})")
    headers = ["register group", "bits", "clock", "mW", "energy nJ"]
    rows = []
    for name, (bits, power, roots) in sorted(ungated.items(), key=lambda item: -item[1][1]):
        rows.append([name, bits, " ".join(sorted(roots)), mw(power), nj(power)])
    output.append(render(headers, rows, "Registers with no clock gate on their clock path"))
    register_count = sum(1 for kind in design.kind.values() if kind == "register")
    output.append(f"ungated: {sum(group[0] for group in ungated.values())} of {register_count} registers, "
                  f"{mw(ungated_power)} mW; gated registers {mw(gated_power)} mW; {tied} with a tied clock\n")

    print("\n".join(output), end="")

    if arguments.map:
        with open(arguments.map, "w") as handle:
            for instance in sorted(table):
                handle.write(f"{instance}\t{units.get(instance, 'unattributed')}\n")


if __name__ == "__main__":
    main()
