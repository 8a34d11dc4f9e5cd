import argparse
import glob
import itertools
import json
import os
import re
from pathlib import Path

import tables

MACROS = ["u_delay.u_bank_even", "u_delay.u_bank_odd", "u_fraction.u_table_0", "u_fraction.u_table_1"]
BANKS = ["u_delay.u_bank_even", "u_delay.u_bank_odd"]
TOGGLE_PINS = ["ADDR", "DIN", "BM", "MEN", "WEN", "REN"]
ENABLES = ["MEN", "WEN", "REN"]

# pin states by index {MEN, WEN, REN}, as the monitor counts them
STATES = [dict(zip(ENABLES, bits)) for bits in itertools.product((0, 1), repeat=3)]

# the two changes to the delay banks, as fractions of today's accesses
CHANGES = [("write each word once", "A", "110", 0.5, "writes_upper"),
           ("read a bank only on an address change", "B", "101", 0.25, "reads_new_address")]


def fail(message):
    raise SystemExit(f"macro energy: FAIL, {message}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{what} {path} cannot be read ({error.strerror})")


# liberty: scalar internal power of each pin, with its when condition

def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path, "Liberty file"), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*\(([^()]*)\)\s*;|(\})|'
                       r'(\w+)\s*:\s*("[^"]*"|[^;{}\n]*)\s*;?')
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append({"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                          "attributes": {}, "children": []})
        elif match.group(3):
            if stack:
                stack[-1]["attributes"][match.group(3)] = match.group(4)
        elif match.group(5):
            if not stack:
                fail(f"unbalanced braces in {path}")
            group = stack.pop()
            if stack:
                stack[-1]["children"].append(group)
            if group["kind"] == "cell":
                cells[group["name"]] = cell_power(group)
        elif stack:
            stack[-1]["attributes"][match.group(6)] = match.group(7).strip().strip('"')
    if stack:
        fail(f"{path} ends inside a group")


def scalar(group, kind):
    for child in group["children"]:
        if child["kind"] == kind:
            values = child["attributes"].get("values", "").replace("\\", " ").strip().strip('"')
            try:
                return float(values)
            except ValueError:
                return None
    return 0.0


def cell_power(cell):
    pins = {}
    for pin in cell["children"]:
        if pin["kind"] not in ("pin", "bus"):
            continue
        groups = []
        for child in [pin] + [inner for inner in pin["children"] if inner["kind"] == "pin"]:
            for power in child["children"]:
                if power["kind"] != "internal_power":
                    continue
                rise = scalar(power, "rise_power")
                fall = scalar(power, "fall_power")
                if rise is None or fall is None:
                    continue
                groups.append((power["attributes"].get("when"), rise, fall))
        pins[pin["name"]] = groups
    return pins


def clock_ports(cell):
    return sorted(pin[0] for pin in cell if re.fullmatch(r"[A-Z]_CLK", pin))


def condition(text, port):
    # a when condition over the port's enables, as a function of one pin state
    if text is None:
        return lambda state: True
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    allowed = {f"{port}_{enable}" for enable in ENABLES}
    if not names <= allowed:
        fail(f"the condition '{text}' names pins other than {port}'s enables")
    python = text.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    python = python.replace("|", " or ").replace("+", " or ")
    try:
        code = compile(python.strip(), "when", "eval")
    except SyntaxError:
        fail(f"cannot read the condition '{text}'")
    return lambda state: bool(eval(code, {}, {f"{port}_{enable}": state[enable] for enable in ENABLES}))


def probability(test, duties, fixed=None):
    # chance of a condition with each enable independent at its duty
    total = 0.0
    for state in STATES:
        if fixed and any(state[name] != value for name, value in fixed.items()):
            continue
        chance = 1.0
        for enable in ENABLES:
            if fixed and enable in fixed:
                continue
            chance *= duties[enable] if state[enable] else 1.0 - duties[enable]
        if test(state):
            total += chance
    return total


class Port:
    def __init__(self, counts, macro, port, cycles):
        self.prefix = f"{macro}.{port}"
        self.states = [counts[f"{self.prefix}.state_{index:03b}"] for index in range(8)]
        self.cycles = cycles
        self.toggles = {pin: (counts[f"{self.prefix}.toggles_men.{pin.lower()}"],
                              counts[f"{self.prefix}.toggles_idle.{pin.lower()}"]) for pin in TOGGLE_PINS}
        self.new_address = counts[f"{self.prefix}.reads_new_address"]
        self.writes_upper = counts[f"{self.prefix}.writes_upper"]

    def duties(self):
        return {enable: sum(count for count, state in zip(self.states, STATES) if state[enable]) / self.cycles
                for enable in ENABLES}

    def moved(self, state_bits, count):
        # the same port with some edges of one state moved to the idle state
        other = Port.__new__(Port)
        other.__dict__ = dict(self.__dict__)
        other.states = list(self.states)
        index = int(state_bits, 2)
        other.states[0] += other.states[index] - count
        other.states[index] = count
        return other


def clock_energy(port, groups, name):
    # pJ over the window: rise and fall of every cycle under its condition
    tests = [(condition(when, name), rise + fall) for when, rise, fall in groups]
    duties = port.duties()
    at_states = sum(count * sum(energy for test, energy in tests if test(state))
                    for count, state in zip(port.states, STATES))
    independent = port.cycles * sum(energy * probability(test, duties) for test, energy in tests)
    return at_states, independent


def pin_energy(port, pins, name, only=None):
    # pJ over the window: each toggle at the mean of rise and fall
    duties = port.duties()
    at_states = 0.0
    independent = 0.0
    for pin in TOGGLE_PINS if only is None else [only]:
        groups = pins.get(f"{name}_{pin}", [])
        tests = [(condition(when, name), (rise + fall) / 2.0) for when, rise, fall in groups]
        with_men, without_men = port.toggles[pin]
        for test, energy in tests:
            at_states += with_men * energy * probability(test, duties, {"MEN": 1})
            at_states += without_men * energy * probability(test, duties, {"MEN": 0})
            independent += (with_men + without_men) * energy * probability(test, duties)
    return at_states, independent


def main():
    parser = argparse.ArgumentParser(description="macro energy from access counts and the typical Liberty")
    parser.add_argument("activity", help="activity.json from the workload run")
    parser.add_argument("report", nargs="?", help="the sign-off run's report.json")
    parser.add_argument("instances", nargs="?", help="the sign-off run's power/instances.tsv")
    parser.add_argument("--liberty", action="append", default=[],
                        help="macro Liberty files (default: the macro*.lib beside the instance table, or "
                             "without a sign-off run the kit's typical 512x32 libraries)")
    parser.add_argument("--rst", action="store_true", help="print list-tables")
    arguments = parser.parse_args()
    render = tables.rst if arguments.rst else tables.text
    if (arguments.report is None) != (arguments.instances is None):
        fail("give both the report and the instance table, or neither")
    predicted = arguments.report is None

    try:
        counts = json.loads(read_text(arguments.activity, "activity file"))
        cycles = float(counts["edges.window"])
        run_ns = float(counts["time.end_ns"])
    except (ValueError, KeyError, TypeError):
        fail(f"{arguments.activity} holds no window count")

    libraries = arguments.liberty
    if not libraries and predicted:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            fail("PDK_ROOT is not set and no --liberty was given")
        libraries = sorted(glob.glob(f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
                                     "RM_IHPSG13_*P_512x32_c2_bm_bist_typ_1p20V_25C.lib"))
    elif not libraries:
        libraries = sorted(str(path) for path in Path(arguments.instances).parent.glob("macro*.lib"))
    if not libraries:
        fail("no macro Liberty file found")
    cells = {}
    for library in libraries:
        read_liberty(library, cells)

    # sign-off figures of the macro instances
    signoff = {}
    if predicted:
        # Without a layout each macro takes the cell whose clock ports are the
        # ones that the workload run counted.
        workload_ns = run_ns
        for macro in MACROS:
            counted = [port for port in "AB" if f"{macro}.{port}.state_000" in counts]
            matches = [name for name in cells if clock_ports(cells[name]) == counted]
            if len(matches) != 1:
                fail(f"{macro} has ports {counted} in the run and {len(matches)} cells with those clock ports")
            signoff[macro] = (matches[0], 0.0, 0.0, 0.0, 0.0)
    else:
        try:
            figures = json.loads(read_text(arguments.report, "report"))["figures"]
            workload_ns = float(figures["workload_ns"])
            macro_mw = float(figures["macro_power_mw"])
        except (ValueError, KeyError, TypeError):
            fail(f"{arguments.report} gives no workload_ns or macro_power_mw")
        lines = read_text(arguments.instances, "instance table").split("\n")
        if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
            fail(f"{arguments.instances} does not start with the instance table's header")
        for line in lines[1:]:
            fields = line.split("\t")
            instance = fields[0].removesuffix(".u_macro")
            if instance in MACROS:
                if len(fields) != 6:
                    fail(f"the row of {fields[0]} is cut short")
                signoff[instance] = (fields[1], *(float(value) for value in fields[2:]))
        if set(signoff) != set(MACROS):
            fail(f"{arguments.instances} lacks rows for {sorted(set(MACROS) - set(signoff))}")
        total_mw = sum(row[4] for row in signoff.values()) * 1e3
        if abs(total_mw - macro_mw) > 1e-3 * macro_mw:
            fail(f"the macro rows add up to {total_mw:.3f} mW, the report gives {macro_mw:.3f} mW")

    # ports of each macro from its cell, all of them counted in the run
    ports_of = {}
    for macro in MACROS:
        cell_name = signoff[macro][0]
        if cell_name not in cells:
            fail(f"cell {cell_name} is in no Liberty file given")
        ports_of[macro] = clock_ports(cells[cell_name])
        for port in ports_of[macro]:
            if f"{macro}.{port}.state_000" not in counts:
                fail(f"{macro} is {cell_name}, but {arguments.activity} has no counts for its port {port}")
    two_port_banks = all(ports_of[bank] == ["A", "B"] for bank in BANKS)

    output = []

    # energy of one access at the clock pin
    headers = ["cell", "port", "access", "condition", "rise pJ"]
    rows = []
    for cell_name in sorted({row[0] for row in signoff.values()}):
        ports = sorted({port for macro, ports in ports_of.items() if signoff[macro][0] == cell_name for port in ports})
        for port in ports:
            groups = cells[cell_name].get(f"{port}_CLK")
            if not groups:
                fail(f"{cell_name} has no internal power on {port}_CLK")
            for when, rise, fall in groups:
                test = condition(when, port)
                accesses = [label for label, bits in (("read", "101"), ("write", "110"), ("read and write", "111"))
                            if test(STATES[int(bits, 2)]) and sum(test(state) for state in STATES) == 1]
                if accesses:
                    rows.append([cell_name, port, accesses[0], when, f"{rise:.4f}"])
    output.append(render(headers, rows, "Energy of one access at the typical corner (clock pin rise)"))

    # each macro, both views
    headers = ["macro", "sign-off nJ", "clock at pin states nJ", "pins at pin states nJ", "total at pin states nJ",
               "clock independent nJ", "pins independent nJ", "total independent nJ"]
    rows = []
    sums = [0.0] * 7
    energies = {}
    for macro, ports in ports_of.items():
        cell_name, internal = signoff[macro][0], signoff[macro][1]
        figures = [internal * workload_ns, 0.0, 0.0, 0.0, 0.0]
        for port in ports:
            state = Port(counts, macro, port, cycles)
            clock = clock_energy(state, cells[cell_name][f"{port}_CLK"], port)
            pins = pin_energy(state, cells[cell_name], port)
            figures[1] += clock[0] * 1e-3
            figures[2] += pins[0] * 1e-3
            figures[3] += clock[1] * 1e-3
            figures[4] += pins[1] * 1e-3
        row = [figures[0], figures[1], figures[2], figures[1] + figures[2], figures[3], figures[4],
               figures[3] + figures[4]]
        energies[macro] = row
        sums = [total + value for total, value in zip(sums, row)]
        rows.append([macro] + [f"{value:.1f}" for value in row])
    rows.append(["all four"] + [f"{value:.1f}" for value in sums])
    if predicted:
        headers.pop(1)
        rows = [row[:1] + row[2:] for row in rows]
    output.append(render(headers, rows, f"Internal energy of the macros over the workload ({int(cycles):,} cycles)"))
    if not predicted:
        closer = "independent enables" if abs(sums[6] - sums[0]) < abs(sums[3] - sums[0]) else "pin states"
        output.append(f"The sign-off figure of all four macros is {sums[0]:.1f} nJ: {sums[3]:.1f} nJ at the pin "
                      f"states ({100.0 * (sums[3] / sums[0] - 1.0):+.1f}%), {sums[6]:.1f} nJ with independent "
                      f"enables ({100.0 * (sums[6] / sums[0] - 1.0):+.1f}%). It is closer to {closer}.\n")

    # pin toggles of the banks and tables
    headers = ["macros", "port", "pin", "toggles", "at pin states nJ", "independent nJ"]
    rows = []
    for label, members in (("delay banks", BANKS), ("phase tables", ["u_fraction.u_table_0", "u_fraction.u_table_1"])):
        for port_name in ports_of[members[0]]:
            for pin in TOGGLE_PINS:
                toggles = 0
                energy = [0.0, 0.0]
                for macro in members:
                    port = Port(counts, macro, port_name, cycles)
                    toggles += int(sum(port.toggles[pin]))
                    for index, value in enumerate(pin_energy(port, cells[signoff[macro][0]], port_name, pin)):
                        energy[index] += value
                if toggles:
                    rows.append([label, port_name, pin, toggles, f"{energy[0] * 1e-3:.1f}", f"{energy[1] * 1e-3:.1f}"])
    output.append(render(headers, rows, "Pin toggles between clock edges"))

    # the banks as sign-off scores them, with enables independent
    if predicted or not two_port_banks:
        headers = ["bank", "cell", "port", "MEN %", "WEN %", "REN %", "clock pJ/cycle", "pins pJ/cycle",
                   "total nJ", "mW"]
        if not predicted:
            headers += ["sign-off internal nJ", "sign-off internal mW"]
        rows = []
        total = [0.0] * 5
        for bank in BANKS:
            duties = [Port(counts, bank, port, cycles).duties() for port in ports_of[bank]]
            clock, pins, energy = (energies[bank][4], energies[bank][5], energies[bank][6])
            signed = signoff[bank][1] * workload_ns
            figures = [clock * 1e3 / cycles, pins * 1e3 / cycles, energy, energy / workload_ns * 1e3, signed]
            total = [sum(pair) for pair in zip(total, figures)]
            row = [bank, signoff[bank][0], "/".join(ports_of[bank])] + \
                  [" / ".join(f"{100.0 * duty[enable]:.2f}" for duty in duties) for enable in ENABLES] + \
                  [f"{figures[0]:.3f}", f"{figures[1]:.3f}", f"{figures[2]:.1f}", f"{figures[3]:.4f}"]
            if not predicted:
                row += [f"{signed:.1f}", f"{signoff[bank][1] * 1e3:.4f}"]
            rows.append(row)
        row = ["both banks", "", "", "", "", "", f"{total[0]:.3f}", f"{total[1]:.3f}", f"{total[2]:.1f}",
               f"{total[3]:.4f}"]
        if not predicted:
            row += [f"{total[4]:.1f}", f"{total[4] / workload_ns * 1e3:.4f}"]
        rows.append(row)
        source = "the workload run's length" if predicted else "sign-off's workload_ns"
        output.append(render(headers, rows, f"Delay banks with independent enables, over {workload_ns:,.3f} ns "
                                            f"({source}) and {int(cycles):,} counted cycles"))

    # the two bank changes, clock pin only
    if not predicted and two_port_banks:
        headers = ["change", "accesses per bank now", "after", "saving at pin states nJ", "saving independent nJ"]
        rows = []
        for label, port_name, bits, fraction, measured in CHANGES:
            for variant, share in (("exactly", None), ("as counted", measured)):
                before = [0.0, 0.0]
                after = [0.0, 0.0]
                now = []
                later = []
                for macro in BANKS:
                    cell_name = signoff[macro][0]
                    port = Port(counts, macro, port_name, cycles)
                    count = port.states[int(bits, 2)]
                    if share is None:
                        kept = count * fraction
                    else:
                        kept = port.writes_upper if share == "writes_upper" else port.new_address
                    groups = cells[cell_name][f"{port_name}_CLK"]
                    for index, value in enumerate(clock_energy(port, groups, port_name)):
                        before[index] += value
                    for index, value in enumerate(clock_energy(port.moved(bits, kept), groups, port_name)):
                        after[index] += value
                    now.append(int(count))
                    later.append(int(round(kept)))
                rows.append([f"{label} ({variant})", " / ".join(map(str, now)), " / ".join(map(str, later)),
                             f"{(before[0] - after[0]) * 1e-3:.1f}", f"{(before[1] - after[1]) * 1e-3:.1f}"])
        output.append(render(headers, rows,
                             "Predicted saving of the two bank changes at the clock pins (both banks)"))
    print("\n".join(output), end="")


if __name__ == "__main__":
    main()
