"""Nets of release 1.7 that the retention pause joins, found by function and written as a Tcl dict."""

import argparse
import itertools
import sys

from metal_query import Cone, Netlist, check, cubes_of, liberty_functions


def q_net(netlist, pattern):
    return netlist.cells[netlist.register(pattern)][1]["Q"]


def start_net(netlist, functions):
    """The start strobe, low active: busy's D is start, or busy held until the last read leaves the pipeline."""
    busy = netlist.register(r"u_mbist\.busy_q\$\S*")
    data = netlist.cells[busy][1]["D"]
    busy_q = netlist.cells[busy][1]["Q"]
    last = q_net(netlist, r"u_mbist\.last_q\[1\]\$\S*")
    for candidate in Cone(netlist, functions, data).gates:
        net = candidate[0]
        if net == data:
            continue
        cone = Cone(netlist, functions, data, cuts={net})
        if {net, busy_q, last} <= set(cone.inputs) and check(cone, lambda v, n=net: not v[n] or (v[busy_q] and not v[last])):
            return net
    sys.exit("retention_query: no start strobe in the D cone of busy_q")


def cube_nets(netlist, functions, variables, target, shared):
    """Nets whose function is a product of target literals, positive, and present in the synthesized netlist."""
    found = []
    for net in netlist.pins:
        if netlist.driver(net) is None or net not in shared:
            continue
        for polarity, literals in cubes_of(netlist, functions, net, variables):
            if polarity and len(literals) >= 2 and all(target.get(v) == value for v, value in literals.items()):
                found.append((net, literals))
    return found


def cover(candidates, needed, count):
    """The fewest-loaded choice of count nets whose literals together are the needed ones."""
    best = None
    for choice in itertools.combinations(candidates, count):
        joined = set()
        for _, literals in choice:
            joined |= set(literals)
        if joined != needed:
            continue
        names = tuple(sorted(net for net, _ in choice))
        if best is None or names < best:
            best = names
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synth", required=True, help="the synthesized netlist, whose nets the edits may name")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    synth = Netlist(arguments.synth)
    shared = set(synth.pins)
    found = {}

    # sequencer
    stepping = netlist.register(r"u_mbist\.stepping_q\$\S*")
    found["stepping_register"] = stepping
    found["stepping"] = netlist.cells[stepping][1]["Q"]
    element = {bit: netlist.register(rf"u_mbist\.element_q\[{bit}\]\$\S*") for bit in range(3)}
    for bit, name in element.items():
        found[f"element_{bit}"] = netlist.cells[name][1]["Q"]
    found["element_register"] = element[0]
    found["background"] = q_net(netlist, r"u_mbist\.background_q\$\S*")

    # element 2 or 3 and above: element_q[1] feeds eight loads already
    bits = [found[f"element_{bit}"] for bit in range(3)]
    later = [net for net in netlist.pins if netlist.driver(net) and net in shared and len(netlist.loads(net)) < 8
             and (False, {bits[1]: False, bits[2]: False}) in cubes_of(netlist, functions, net, bits)]
    if not later:
        sys.exit("retention_query: no net with room is element_q[2] or element_q[1]")
    found["element_later"] = sorted(later)[0]
    found["start_n"] = start_net(netlist, functions)
    if found["start_n"] not in shared:
        sys.exit(f"retention_query: the start strobe {found['start_n']} is not in the synthesized netlist")
    found["gate"] = netlist.register(r"u_mbist\.u_gate\.u_cell")

    # write data, strobe and address of the request
    data = {bit: q_net(netlist, rf"u_bridge\.req_wdata\[{bit}\]\$\S*") for bit in range(3)}
    for bit, net in data.items():
        found[f"write_data_{bit}"] = net
    strobe = q_net(netlist, r"u_bridge\.req_wstrb\[0\]\$\S*")
    found["write_strobe_0"] = strobe
    address = {bit: q_net(netlist, rf"u_bridge\.req_addr\[{bit}\]\$\S*") for bit in range(2, 13)}
    table_wait = q_net(netlist, r"u_regs\.table_wait_q\$\S*")
    found["table_wait"] = table_wait

    # resume: an access that writes MBIST_CTRL (0x80) under byte strobe 0,
    # with data bit 2 set and bit 0 clear; the strobe and data bits are taken
    # from their registers, the rest from three decode nets
    access = {q_net(netlist, r"u_regs\.u_req_sync\.stage2_q\$\S*"): True, q_net(netlist, r"u_bridge\.req_write\$\S*"): True,
              q_net(netlist, r"u_regs\.ack_q\$\S*"): False, q_net(netlist, r"u_regs\.table_pending_q\$\S*"): False,
              table_wait: False}
    resume = {net: bit == 7 for bit, net in address.items()}
    resume.update(access)
    candidates = cube_nets(netlist, functions, list(resume), resume, shared)
    choice = cover(candidates, set(resume), 3)
    if choice is None:
        sys.exit("retention_query: no three nets decode an MBIST_CTRL write")
    for index, net in enumerate(choice):
        found[f"resume_decode_{index}"] = net

    # MBIST_STATUS (0x84) read: the address decode, outside a table read
    status = {net: bit in (2, 7) for bit, net in address.items()}
    candidates = cube_nets(netlist, functions, list(status), status, shared)
    choice = cover(candidates, set(status), 1)
    if choice is None:
        sys.exit("retention_query: no net decodes MBIST_STATUS")
    found["status_decode"] = choice[0]
    response = netlist.register(r"u_regs\.rsp_rdata_q\[2\]\$\S*")
    found["read_register"] = response

    with open(arguments.output, "w") as output:
        for key, value in found.items():
            output.write(f"dict set pause_objects {key} {{{value}}}\n")
            print(f"retention_query: {key} {value}")


if __name__ == "__main__":
    main()
