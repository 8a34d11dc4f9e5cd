"""Nets of release 1.3 that the metal change joins, found by function and written as a Tcl dict."""

import argparse
import itertools
import random
import re
import sys

OUTPUTS = {"Q", "Y", "X", "GCLK", "L_HI", "L_LO"}


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            expression = pin.group(2)
            for old, new in (("!", " not "), ("*", " and "), ("+", " or "), ("^", " != ")):
                expression = expression.replace(old, new)
            expression = re.sub(r"\)\s*\(", ") and (", expression)
            functions[(match.group(1), pin.group(1))] = compile(expression.strip(), pin.group(2), "eval")
    return functions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.pins = {}
        pattern = r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);"
        for match in re.finditer(pattern, text, re.S | re.M):
            master, name, body = match.groups()
            name = name.lstrip("\\")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
                net = pin.group(2).strip().lstrip("\\")
                connections[pin.group(1)] = net
                self.pins.setdefault(net, []).append((name, pin.group(1)))
            self.cells[name] = (master, connections)

    def driver(self, net):
        for name, pin in self.pins.get(net, []):
            if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                return name, pin
        return None

    def loads(self, net):
        source = self.driver(net)
        return [entry for entry in self.pins.get(net, []) if entry != source]

    def register(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"metal_query: {len(found)} cells match {pattern}")
        return found[0]


class Cone:
    """The combinational cone of a net back to registers, ports and cut nets."""

    def __init__(self, netlist, functions, net, cuts=()):
        self.net = net
        self.inputs = []
        self.gates = []
        seen = set()

        def visit(current):
            if current in seen:
                return
            seen.add(current)
            source = netlist.driver(current)
            if current in cuts or source is None:
                self.inputs.append(current)
                return
            name, pin = source
            master, connections = netlist.cells[name]
            if (master, pin) not in functions or "dfrbp" in master or "lgcp" in master:
                self.inputs.append(current)
                return
            for input_pin, input_net in connections.items():
                if input_pin not in OUTPUTS:
                    visit(input_net)
            self.gates.append((current, functions[(master, pin)], connections))

        visit(net)

    def value(self, assignment):
        values = dict(assignment)
        for net, function, connections in self.gates:
            scope = {pin: values[input_net] for pin, input_net in connections.items() if input_net in values}
            values[net] = bool(eval(function, {}, scope))
        return values[self.net]


def check(cone, rule, trials=4000, seed=1):
    generator = random.Random(seed)
    if len(cone.inputs) <= 14:
        assignments = (dict(zip(cone.inputs, bits)) for bits in itertools.product([False, True], repeat=len(cone.inputs)))
    else:
        assignments = ({net: generator.random() < 0.5 for net in cone.inputs} for _ in range(trials))
    return all(cone.value(assignment) == rule(assignment) for assignment in assignments)


def cubes_of(netlist, functions, net, variables):
    """The literals of a net, or of its complement, whose function is one product term."""
    cone = Cone(netlist, functions, net)
    if not cone.inputs or not set(cone.inputs) <= set(variables) or len(cone.inputs) > 14:
        return []
    table = [(bits, cone.value(dict(zip(cone.inputs, bits))))
             for bits in itertools.product([False, True], repeat=len(cone.inputs))]
    found = []
    for polarity in (True, False):
        ones = [bits for bits, value in table if value == polarity]
        if not ones:
            continue
        literals = {}
        for index, variable in enumerate(cone.inputs):
            values = {bits[index] for bits in ones}
            if len(values) == 1:
                literals[variable] = values.pop()
        if len(ones) == 2 ** (len(cone.inputs) - len(literals)):
            found.append((polarity, literals))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    found = {}

    # run_q: its hold form, enable and write data
    run = netlist.register(r"u_regs\.run_q\$\S*")
    run_pins = netlist.cells[run][1]
    run_q = run_pins["Q"]
    wdata_0 = netlist.cells[netlist.register(r"u_bridge\.req_wdata\[0\]\$\S*")][1]["Q"]
    wdata_1 = netlist.cells[netlist.register(r"u_bridge\.req_wdata\[1\]\$\S*")][1]["Q"]
    enable = None
    for candidate in Cone(netlist, functions, run_pins["D"]).gates:
        net = candidate[0]
        if net == run_pins["D"]:
            continue
        cone = Cone(netlist, functions, run_pins["D"], cuts={net})
        if net in cone.inputs and check(cone, lambda v, n=net: v[wdata_0] if v[n] else v[run_q]):
            enable = net
            break
    if enable is None:
        sys.exit("metal_query: no enable net found in the D cone of run_q")
    found.update(run_register=run, run_clock=run_pins["CLK"], run_reset=run_pins["RESET_B"],
                 control_write=enable, write_data_1=wdata_1)

    # CONTROL read: bit 1 of the response register, and a decode of the
    # CONTROL offset in the control space outside a table read
    response = netlist.register(r"u_regs\.rsp_rdata_q\[1\]\$\S*")
    address = {bit: netlist.cells[netlist.register(rf"u_bridge\.req_addr\[{bit}\]\$\S*")][1]["Q"] for bit in range(2, 13)}
    table_wait = netlist.cells[netlist.register(r"u_regs\.table_wait_q\$\S*")][1]["Q"]
    target = {address[bit]: False for bit in range(3, 13)}
    target[address[2]] = True
    target[table_wait] = False
    variables = list(address.values()) + [table_wait]
    cubes = []
    for net in netlist.pins:
        if netlist.driver(net) is None:
            continue
        for polarity, literals in cubes_of(netlist, functions, net, variables):
            if all(target.get(variable) == value for variable, value in literals.items()):
                cubes.append((net, polarity, literals))
    decode = None
    for (positive, sign_p, literals_p), (negative, sign_n, literals_n) in itertools.permutations(cubes, 2):
        if sign_p and not sign_n and set(literals_p) | set(literals_n) == set(target):
            decode = (positive, negative)
            break
    if decode is None:
        sys.exit("metal_query: no pair of nets decodes the CONTROL offset")
    found.update(read_register=response, read_data=netlist.cells[response][1]["D"],
                 read_select=decode[0], read_select_n=decode[1])

    # output stage: chan_tvalid's D is f_valid behind the synchronous reset,
    # and frame start reaches chan_tuser[4]'s D
    for port, source, key in (("chan_tvalid", r"u_fraction\.f_valid\$\S*", "valid"),
                              (r"chan_tuser\[4\]", r"u_fraction\.f_frame_start\$\S*", "frame_start")):
        register = netlist.register(rf"u_output\.{port}\$\S*")
        data = netlist.cells[register][1]["D"]
        source_net = netlist.cells[netlist.register(source)][1]["Q"]
        cone = Cone(netlist, functions, data)
        held = check(cone, lambda v, s=source_net: cone.value(v) and v[s])
        if source_net not in cone.inputs or not held or len(cone.inputs) > 8:
            sys.exit(f"metal_query: {register}'s D is not {source_net} behind a reset gate")
        found[f"{key}_register"] = register
        found[f"{key}_data"] = data
        found[f"{key}_source"] = source_net

    with open(arguments.output, "w") as output:
        for key, value in found.items():
            output.write(f"dict set metal_objects {key} {{{value}}}\n")
            print(f"metal_query: {key} {value}")


if __name__ == "__main__":
    main()
