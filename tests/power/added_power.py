import argparse
import hashlib
import math
import os
import re
from collections import Counter, deque
from pathlib import Path

import breakdown
import tables

GROUPS = ["sequential", "combinational", "clock", "macro"]
REPORT_ROWS = {"Sequential": "sequential", "Combinational": "combinational", "Clock": "clock",
               "Macro": "macro", "Pad": "pad", "Total": "total"}
SIGNOFF_FIGURES = {"sequential": "sequential_power_mw", "combinational": "combinational_power_mw",
                   "clock": "clock_power_mw", "macro": "macro_power_mw"}
TSV_HEADER = ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"]

SELF_TEST = "u_mbist"
GATE = "u_mbist.u_gate.u_cell"
CAPTURE = {"u_delay": re.compile(r"u_delay\.word_(even|odd)\[\d+\]$"),
           "u_fraction": re.compile(r"u_fraction\.phasor\[[01]\]\[\d+\]$")}
# units that the patch changes, and "rest", where logic shared with the self-test
# lands when the self-test registers are its nearest endpoints
PATCHED_UNITS = ["u_delay", "u_fraction", "u_regs", "rest"]
CORE_CLOCK = "core_clk"

# sign-off's share of pins that must carry simulated activity
ANNOTATED_MIN = 0.95
# instance table against the report, per group
GROUP_TOLERANCE_W = 1e-6
# the two runs must cover the same workload, at the given core_clk period
DURATION_TOLERANCE = 1e-2
PERIOD_TOLERANCE = 1e-2
PERIOD_NS = 7.143

# operating point of the hand estimate: a routed clock's slew, and a small load
ESTIMATE_SLEW_NS = 0.1
ESTIMATE_LOAD_PF = 0.005


def fail(message):
    raise SystemExit(f"added power: FAIL, {message}")


def borrowed(function, *arguments):
    # breakdown.py's readers fail with their own prefix
    try:
        return function(*arguments)
    except SystemExit as error:
        fail(str(error).replace("power breakdown: FAIL, ", ""))


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{what} {path} cannot be read ({error.strerror})")


# power run: report, instance table and activity

def read_report(path):
    text = read_text(path, "power log")
    if not re.search(r"^POWER FINISHED$", text, flags=re.M):
        fail(f"{path} has no POWER FINISHED line (the power run stopped early)")
    groups = {}
    for label, group in REPORT_ROWS.items():
        row = re.search(rf"^{label}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", text, flags=re.M)
        if not row:
            fail(f"{path} has no {label} row in its power report")
        try:
            groups[group] = [float(value) for value in row.groups()]
        except ValueError:
            fail(f"{path}: the {label} row holds a figure that is not a number")
    pins = re.search(r"^PINS (\d+) ANNOTATED (\d+)$", text, flags=re.M)
    if not pins or int(pins.group(1)) == 0:
        fail(f"{path} does not give its annotated pins")
    share = int(pins.group(2)) / int(pins.group(1))
    if share < ANNOTATED_MIN:
        fail(f"{path}: {100 * share:.1f}% of pins carry simulated activity, under {100 * ANNOTATED_MIN:.0f}%")
    return groups, share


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
        if fields[2] not in GROUPS:
            fail(f"{path} line {number} has the group '{fields[2]}'")
        try:
            figures = [float(value) for value in fields[3:]]
        except ValueError:
            fail(f"{path} line {number} has a figure that is not a number")
        if not all(math.isfinite(value) for value in figures):
            fail(f"{path} line {number} has a figure that is not finite")
        if fields[0] in table:
            fail(f"{path} line {number} repeats instance {fields[0]}")
        table[fields[0]] = (fields[1], fields[2], figures[3])
    return table


def read_activity(path):
    text = read_text(path, "activity file")
    duration = re.search(r"^\(DURATION (\d+)\)$", text, flags=re.M)
    if not re.search(r"^\(TIMESCALE 1 ps\)$", text, flags=re.M) or not duration:
        fail(f"{path} gives no duration in ps")
    if text.count("(") != text.count(")"):
        fail(f"{path} has unbalanced parentheses (cut short?)")
    nets = {}
    for name, high, toggles in re.findall(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$",
                                          text, flags=re.M):
        nets[name.replace("\\", "")] = int(toggles)
    if not nets:
        fail(f"{path} holds no nets")
    return int(duration.group(1)) * 1e-12, nets


class Release:
    def __init__(self, label, run, netlist, cells):
        self.label = label
        self.report, self.annotated = read_report(f"{run}/power.log")
        self.table = read_instances(f"{run}/instances.tsv")
        self.duration, self.toggles = read_activity(f"{run}/activity.saif")
        ports, instances = borrowed(breakdown.read_netlist, netlist)
        self.digest = hashlib.sha256(Path(netlist).read_bytes()).hexdigest()[:16]
        self.design = borrowed(breakdown.Design, ports, instances, cells)

        missing = sorted(set(instances) - set(self.table))
        extra = sorted(set(self.table) - set(instances))
        if missing or extra:
            fail(f"{label}: the instance table and {netlist} differ by {len(missing)} missing and "
                 f"{len(extra)} extra instances (first {(missing + extra)[0]})")
        for instance, (cell, _) in instances.items():
            if self.table[instance][0] != cell:
                fail(f"{label}: {instance} is {cell} in the netlist and {self.table[instance][0]} in the table")
        for group in GROUPS:
            if abs(self.group_power(group) - self.report[group][3]) > GROUP_TOLERANCE_W:
                fail(f"{label}: {group} adds up to {self.group_power(group) * 1e3:.4f} mW in the table, "
                     f"the report gives {self.report[group][3] * 1e3:.4f} mW")

        clock = self.toggles.get(CORE_CLOCK)
        if not clock:
            fail(f"{label}: no {CORE_CLOCK} activity")
        self.core_hz = clock / 2 / self.duration

    def group_power(self, group, instances=None):
        rows = self.table.items() if instances is None else ((name, self.table[name]) for name in instances)
        return sum(row[2] for name, row in rows if row[1] == group)

    def power(self, instances):
        return sum(self.table[name][2] for name in instances)


# self-test cells: the sequencer by name, and every cell whose outputs reach
# only self-test cells

def self_test_cells(design):
    cells = {name for name in design.instances if name.startswith(f"{SELF_TEST}.")}
    changed = True
    while changed:
        changed = False
        for name, kind in design.kind.items():
            if name in cells or kind not in ("logic", "clock_gate", "tie"):
                continue
            loads = [load for _, net in design.pins(name, "output") for load, _ in design.loads.get(net, [])]
            if loads and all(load != "port" and load in cells for load in loads):
                cells.add(name)
                changed = True
    return cells


def capture_units(design, name):
    # the units whose capture registers this cell's logic cone starts from
    found = set()
    seen = {name}
    queue = deque([name])
    while queue:
        current = queue.popleft()
        for _, net in design.pins(current, "input"):
            source = design.driver.get(net)
            if source is None or source[0] == "port":
                continue
            driver = source[0]
            if design.kind[driver] == "register":
                for unit, pattern in CAPTURE.items():
                    if pattern.match(net):
                        found.add(unit)
            elif design.kind[driver] == "logic" and driver not in seen:
                seen.add(driver)
                queue.append(driver)
    return found


def self_test_parts(design, cells):
    parts = {"clock gate": set(), "sequencer registers": set(), "sequencer logic": set(),
             "bank compares": set(), "table compares": set()}
    for name in cells:
        kind = design.kind[name]
        if kind == "clock_gate":
            parts["clock gate"].add(name)
        elif kind == "register":
            parts["sequencer registers"].add(name)
        else:
            units = capture_units(design, name)
            if units == {"u_delay"}:
                parts["bank compares"].add(name)
            elif units == {"u_fraction"}:
                parts["table compares"].add(name)
            else:
                parts["sequencer logic"].add(name)
    return parts


def named(name):
    return not re.fullmatch(r"_\d+_|clockgate\$_\d+", name)


def unit_of_name(name):
    return re.split(r"[.\[]", name, maxsplit=1)[0]


def logic_units(design):
    network, _ = borrowed(breakdown.trace_clocks, design)
    units = {}
    for name, kind in design.kind.items():
        if name in network:
            units[name] = "clock_tree"
        elif kind in ("filler", "tie"):
            units[name] = "rest"
        elif kind in ("register", "macro", "clock_gate"):
            units[name] = breakdown.named_unit(name) or "rest"
        elif breakdown.named_unit(name):
            units[name] = breakdown.named_unit(name)
    below = borrowed(breakdown.clocked_units, design, network, units)
    borrowed(breakdown.attribute_logic, design, units, network, below)
    return units


# liberty tables for the hand estimate

def read_liberty_cells(path, wanted, found):
    # the named cells' groups, and the library's nominal voltage
    text = re.sub(r"/\*.*?\*/", " ", read_text(path, "Liberty file"), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*\(([^()]*)\)\s*;|(\})|'
                       r'(\w+)\s*:\s*("[^"]*"|[^;{}\n]*)\s*;?')
    stack = [{"kind": "root", "name": "", "attributes": {}, "children": []}]
    for match in token.finditer(text):
        if match.group(1):
            stack.append({"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                          "attributes": {}, "children": []})
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4)
        elif match.group(5):
            if len(stack) < 2:
                fail(f"unbalanced braces in {path}")
            group = stack.pop()
            if group["kind"] == "cell":
                if group["name"] in wanted:
                    found[group["name"]] = group
            else:
                stack[-1]["children"].append(group)
        else:
            stack[-1]["attributes"][match.group(6)] = match.group(7).strip().strip('"')
    if len(stack) != 1:
        fail(f"{path} ends inside a group")
    for library in stack[0]["children"]:
        if library["kind"] == "library" and "nom_voltage" in library["attributes"]:
            return float(library["attributes"]["nom_voltage"])
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text.replace("\\", " "))]


def lookup(group, slew, load):
    # linear in each index, clamped at the table's edges
    values = numbers(group["attributes"].get("values", ""))
    index_1 = numbers(group["attributes"].get("index_1", ""))
    index_2 = numbers(group["attributes"].get("index_2", ""))
    if not values:
        fail(f"a {group['kind']} table has no values")
    if not index_1:
        if len(values) != 1:
            fail(f"a {group['kind']} table has {len(values)} values and no index")
        return values[0]

    def weights(axis, point):
        if len(axis) == 1 or point <= axis[0]:
            return 0, 0, 0.0
        for position in range(1, len(axis)):
            if point <= axis[position]:
                share = (point - axis[position - 1]) / (axis[position] - axis[position - 1])
                return position - 1, position, share
        return len(axis) - 1, len(axis) - 1, 0.0

    low_1, high_1, share_1 = weights(index_1, slew)
    if not index_2:
        return values[low_1] + share_1 * (values[high_1] - values[low_1])
    width = len(index_2)
    if len(values) != width * len(index_1):
        fail(f"a {group['kind']} table has {len(values)} values for {len(index_1)} x {width} indices")
    low_2, high_2, share_2 = weights(index_2, load)

    def row(position):
        start = position * width
        return values[start + low_2] + share_2 * (values[start + high_2] - values[start + low_2])

    return row(low_1) + share_1 * (row(high_1) - row(low_1))


def pin_group(cell, name):
    for child in cell["children"]:
        if child["kind"] == "pin" and child["name"] == name:
            return child
    fail(f"{cell['name']} has no pin {name}")


def energy(power, slew, load):
    # rise and fall energy of one internal_power group, in pJ
    return {child["kind"]: lookup(child, slew, load) for child in power["children"]
            if child["kind"] in ("rise_power", "fall_power")}


def passive_energy(cell, pin):
    # a clock pin's own energy over one rise and one fall
    for power in pin_group(cell, pin)["children"]:
        if power["kind"] == "internal_power" and "related_pin" not in power["attributes"]:
            found = energy(power, ESTIMATE_SLEW_NS, ESTIMATE_LOAD_PF)
            if len(found) == 2:
                return found["rise_power"] + found["fall_power"]
    fail(f"{cell['name']} pin {pin} has no internal power of its own")


def input_toggle_energy(cell, pin):
    # energy of an output transition caused by the pin, averaged over its
    # conditions and both edges
    figures = []
    for output in cell["children"]:
        if output["kind"] != "pin" or output["attributes"].get("direction") != "output":
            continue
        for power in output["children"]:
            if power["kind"] == "internal_power" and power["attributes"].get("related_pin") == pin:
                found = energy(power, ESTIMATE_SLEW_NS, ESTIMATE_LOAD_PF)
                figures.extend(found.values())
    return sum(figures) / len(figures) if figures else 0.0


def capacitance(cell, pin):
    value = pin_group(cell, pin)["attributes"].get("capacitance")
    try:
        return float(value)
    except (TypeError, ValueError):
        fail(f"{cell['name']} pin {pin} has no capacitance")


# output

def uw(watts):
    return f"{watts * 1e6:.2f}"


def mw(watts):
    return f"{watts * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser(description="power added by release 1.7's self-test at the workload run, "
                                                 "from power runs of both releases' synthesized netlists")
    parser.add_argument("old_run", help="release 1.6's run folder (power.log, instances.tsv, activity.saif)")
    parser.add_argument("old_netlist", help="release 1.6's synthesized netlist")
    parser.add_argument("new_run", help="release 1.7's run folder")
    parser.add_argument("new_netlist", help="release 1.7's synthesized netlist")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file (default: the kit's typical standard cells and 1P SRAM)")
    parser.add_argument("--period", type=float, default=PERIOD_NS, help=f"core_clk period in ns ({PERIOD_NS})")
    parser.add_argument("--signoff", help="release 1.6's sign-off report.json, to scale the figure by group")
    parser.add_argument("--rst", action="store_true", help="print list-tables")
    arguments = parser.parse_args()

    libraries = arguments.liberty
    if not libraries:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            fail("PDK_ROOT is not set and no --liberty was given")
        libraries = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                     f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]
    cells = {}
    for library in libraries:
        borrowed(breakdown.read_liberty, library, cells)

    old = Release("release 1.6", arguments.old_run, arguments.old_netlist, cells)
    new = Release("release 1.7", arguments.new_run, arguments.new_netlist, cells)
    if abs(new.duration - old.duration) > DURATION_TOLERANCE * old.duration:
        fail(f"the runs last {old.duration * 1e9:.0f} ns and {new.duration * 1e9:.0f} ns, not the same workload")
    for release in (old, new):
        period = 1e9 / release.core_hz
        if abs(period - arguments.period) > PERIOD_TOLERANCE * arguments.period:
            fail(f"{release.label} runs {CORE_CLOCK} at {period:.3f} ns, not {arguments.period} ns")
    if any(name.startswith(f"{SELF_TEST}.") for name in old.table):
        fail(f"{arguments.old_netlist} already holds {SELF_TEST} cells")
    if GATE not in new.table:
        fail(f"{arguments.new_netlist} has no {GATE}")

    design = new.design
    test_cells = self_test_cells(design)
    parts = self_test_parts(design, test_cells)

    # registers and instantiated gates that keep their names
    shared = [name for name in new.table if named(name) and name not in test_cells and name in old.table]
    capture_load = [name for name in shared if unit_of_name(name) in CAPTURE]
    elsewhere = [name for name in shared if unit_of_name(name) not in CAPTURE]
    capture_power = new.power(capture_load) - old.power(capture_load)
    elsewhere_power = new.power(elsewhere) - old.power(elsewhere)

    # the rest by the unit of the endpoints it reaches
    old_units = logic_units(old.design)
    new_units = logic_units(design)
    rest = Counter()
    for name, row in old.table.items():
        if not named(name):
            rest[old_units.get(name, "rest")] -= row[2]
    for name, row in new.table.items():
        if not named(name) and name not in test_cells:
            rest[new_units.get(name, "rest")] += row[2]
    patched = sum(rest[unit] for unit in PATCHED_UNITS)
    untouched = sum(value for unit, value in rest.items() if unit not in PATCHED_UNITS)

    added = {group: new.group_power(group) - old.group_power(group) for group in GROUPS}
    total = sum(added.values())
    own = new.power(test_cells) + capture_power

    output = [f"release 1.6: netlist sha256 {old.digest}, {old.duration * 1e9:,.0f} ns, {CORE_CLOCK} "
              f"{1e9 / old.core_hz:.3f} ns, {100 * old.annotated:.1f}% of pins annotated\n"
              f"release 1.7: netlist sha256 {new.digest}, {new.duration * 1e9:,.0f} ns, {CORE_CLOCK} "
              f"{1e9 / new.core_hz:.3f} ns, {100 * new.annotated:.1f}% of pins annotated\n"]
    render = tables.rst if arguments.rst else tables.text

    # by group
    headers = ["group", "release 1.6 mW", "release 1.7 mW", "added uW"]
    scale = None
    if arguments.signoff:
        report = borrowed(breakdown.read_report, arguments.signoff)
        scale = {group: report[SIGNOFF_FIGURES[group]] * 1e-3 / old.group_power(group) for group in GROUPS}
        headers.append("scaled uW")
    rows = []
    for group in GROUPS:
        row = [group, mw(old.group_power(group)), mw(new.group_power(group)), uw(added[group])]
        if scale:
            row.append(uw(added[group] * scale[group]))
        rows.append(row)
    row = ["total", mw(sum(old.group_power(group) for group in GROUPS)),
           mw(sum(new.group_power(group) for group in GROUPS)), uw(total)]
    if scale:
        row.append(uw(sum(added[group] * scale[group] for group in GROUPS)))
    rows.append(row)
    output.append(render(headers, rows, "Power at the workload run, synthesized netlists, typical corner"))

    # by part
    headers = ["part", "cells", "uW"]
    rows = [[f"self-test {part}", len(names), uw(new.power(names))] for part, names in parts.items()]
    rows.append(["capture registers of u_delay and u_fraction (the compares' load)", len(capture_load),
                 uw(capture_power)])
    rows.append(["self-test and its load", "", uw(own)])
    rows.append(["other named registers and gates", len(elsewhere), uw(elsewhere_power)])
    rows.append(["other logic in the patched units and shared with the self-test", "", uw(patched)])
    rows.append(["other logic in the other units (new synthesis)", "", uw(untouched)])
    rows.append(["added", "", uw(total)])
    output.append(render(headers, rows, "Added power by part (release 1.7 minus release 1.6)"))
    headers = ["unit", "added uW"]
    rows = [[unit, uw(rest[unit])] for unit in breakdown.UNITS if unit in rest]
    output.append(render(headers, rows, "Logic and inferred gates outside the self-test, by unit"))

    # hand estimate
    wanted = {design.instances[name][0] for name in test_cells}
    library = {}
    voltages = [read_liberty_cells(path, wanted, library) for path in libraries]
    voltage = next((value for value in voltages if value is not None), None)
    if voltage is None:
        fail("no Liberty file gives nom_voltage")
    missing = sorted(wanted - set(library))
    if missing:
        fail(f"cell {missing[0]} is in no Liberty file given")
    gate_cell = library[design.instances[GATE][0]]
    clock_pin = cells[gate_cell["name"]]["gate_pins"].get("clock_gate_clock_pin")
    gate_energy = passive_energy(gate_cell, clock_pin) + capacitance(gate_cell, clock_pin) * voltage ** 2
    gate_power = gate_energy * 1e-12 * new.core_hz

    compare_power = 0.0
    compare_pins = 0
    capture_toggles = 0.0
    for unit, pattern in CAPTURE.items():
        for net, loads in design.loads.items():
            if not pattern.match(net):
                continue
            rate = new.toggles.get(net)
            if rate is None:
                fail(f"no activity for the capture net {net}")
            capture_toggles += rate / new.duration
            for load, pin in loads:
                if load == "port" or load not in test_cells:
                    continue
                cell = library[design.instances[load][0]]
                toggle = capacitance(cell, pin) * voltage ** 2 / 2 + input_toggle_energy(cell, pin)
                compare_power += rate / new.duration * toggle * 1e-12
                compare_pins += 1
    if compare_pins == 0:
        fail("no self-test cell reads a capture register")
    compares = new.power(parts["bank compares"] | parts["table compares"]) + capture_power
    headers = ["part", "estimate", "uW", "power run uW"]
    rows = [["self-test clock gate", f"{gate_energy:.4f} pJ a cycle at {new.core_hz / 1e6:.1f} MHz",
             uw(gate_power), uw(new.power(parts["clock gate"]))],
            ["compares, first gate level", f"{capture_toggles / 1e6:.0f} M toggles/s on {compare_pins} pins",
             uw(compare_power), uw(compares)]]
    output.append(render(headers, rows, f"Hand estimate from the Liberty ({ESTIMATE_SLEW_NS} ns slew, "
                                        f"{ESTIMATE_LOAD_PF * 1e3:.0f} fF load, {voltage} V)"))

    output.append(f"added power: {total * 1e3:.4f} mW (release 1.7 minus release 1.6); "
                  f"the self-test and its load {own * 1e3:.4f} mW\n")
    if scale:
        signoff_power = report["power_mw"]
        output.append(f"release 1.6's sign-off power {signoff_power:.3f} mW; with the added power scaled "
                      f"{signoff_power + sum(added[group] * scale[group] for group in GROUPS) * 1e3:.3f} mW\n")
    output.append("ADDED_POWER PASS\n")
    print("\n".join(output), end="")


if __name__ == "__main__":
    main()
