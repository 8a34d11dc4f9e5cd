"""Every endpoint of a self-test access, found in a netlist by function, held at the function's value while paused."""

import argparse
import itertools
import random
import re
import sys

from metal_query import OUTPUTS, Cone, Netlist, liberty_functions

MACRO_PINS = ("A_MEN", "A_REN", "A_WEN", "A_ADDR", "A_DIN", "A_BM")


def macro_inputs(path):
    """Each macro's input pin bits with their nets; the netlist reader takes no bus connections."""
    found = []
    text = open(path).read()
    for match in re.finditer(r"^\s*RM_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", match.group(2), re.S):
            if not pin.group(1).startswith(MACRO_PINS):
                continue
            value = pin.group(2)
            nets = [n.strip().lstrip("\\") for n in value.strip("{}").split(",")] if value.startswith("{") else [value.strip().lstrip("\\")]
            for index, net in enumerate(reversed(nets)):
                found.append((name, f"{pin.group(1)}[{index}]" if len(nets) > 1 else pin.group(1), net))
    return found


def fanout_endpoints(netlist, functions, start):
    """Register D pins and clock-gate enables that the net reaches through gates."""
    endpoints = []
    seen = set()
    frontier = [start]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads(net):
            master, connections = netlist.cells[name]
            if "dfrbp" in master:
                if pin == "D":
                    endpoints.append((name, pin, connections[pin]))
            elif "lgcp" in master:
                if pin == "GATE":
                    endpoints.append((name, pin, connections[pin]))
            elif (master, next((p for p in connections if p in OUTPUTS), "")) in functions:
                frontier.extend(connections[p] for p in connections if p in OUTPUTS)
    return endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--stepping", default="u_mbist.stepping_q")
    parser.add_argument("--paused", default="pause_paused", help="the paused register's output net")
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--report", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    if arguments.paused not in netlist.pins:
        sys.exit(f"retention_idle: no net {arguments.paused} in {arguments.netlist}")
    stepping_register = netlist.driver(arguments.stepping)
    if stepping_register is None:
        sys.exit(f"retention_idle: no driver of {arguments.stepping}")

    # The stepping register holds itself and the spare registers hold the
    # pause, so their own D pins are left out.
    own = {stepping_register[0]} | {name for name in netlist.cells if name.startswith("u_spare[")}
    endpoints = [entry for entry in fanout_endpoints(netlist, functions, arguments.stepping) if entry[0] not in own]
    macros = macro_inputs(arguments.netlist)
    if len({name for name, _, _ in macros}) != 4:
        sys.exit(f"retention_idle: {len({name for name, _, _ in macros})} macros in {arguments.netlist}, not 4")
    for entry in macros:
        if entry[2] and arguments.stepping in Cone(netlist, functions, entry[2]).inputs:
            endpoints.append(entry)
    if not endpoints:
        sys.exit("retention_idle: the stepping register reaches no endpoint")

    generator = random.Random(1)
    failed = 0
    kinds = {}
    with open(arguments.report, "w") as report:
        report.write("endpoint\tpin\tinputs\tresult\n")
        for name, pin, net in sorted(set(endpoints)):
            if pin.startswith(MACRO_PINS):
                kind = "macro " + pin.rstrip("[]0123456789")
            elif pin == "GATE":
                kind = "clock gate enable"
            else:
                kind = "register D"
            cone = Cone(netlist, functions, net)
            inputs = [n for n in cone.inputs if n not in (arguments.stepping, arguments.paused)]
            if len(inputs) <= 12:
                assignments = (dict(zip(inputs, bits)) for bits in itertools.product([False, True], repeat=len(inputs)))
            else:
                assignments = ({n: generator.random() < 0.5 for n in inputs} for _ in range(arguments.trials))
            same = True
            for assignment in assignments:
                paused = dict(assignment, **{arguments.stepping: True, arguments.paused: True})
                idle = dict(assignment, **{arguments.stepping: False, arguments.paused: True})
                if cone.value(paused) != cone.value(idle):
                    same = False
                    break
            result = "idle" if same else "ACCESS"
            failed += not same
            kinds.setdefault(kind, [0, 0])[0 if same else 1] += 1
            report.write(f"{name}\t{pin}\t{len(cone.inputs)}\t{result}\n")
    for kind, (idle, active) in sorted(kinds.items()):
        print(f"retention_idle: {kind}: {idle} held at the function's value while paused, {active} not")
    if failed:
        sys.exit(f"retention_idle: {failed} endpoints of a test access are not idle while paused, see {arguments.report}")
    print(f"retention_idle: every one of {len(set(endpoints))} endpoints takes the function's value while paused")


if __name__ == "__main__":
    main()
