#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import traceback

CLUSTER_CELLS = {
    "u_ff_0": "sg13g2_sdfrbpq_1",
    "u_ff_1": "sg13g2_sdfrbpq_1",
    "u_cg": "sg13g2_slgcp_1",
    "u_nand_0": "sg13g2_nand2_1",
    "u_nand_1": "sg13g2_nand2_1",
    "u_nand_2": "sg13g2_nand2_1",
    "u_nor_0": "sg13g2_nor2_1",
    "u_nor_1": "sg13g2_nor2_1",
    "u_nor_2": "sg13g2_nor2_1",
    "u_inv_0": "sg13g2_inv_1",
    "u_inv_1": "sg13g2_inv_1",
    "u_mux": "sg13g2_mux2_1",
    "u_xor": "sg13g2_xor2_1",
    "u_aoi": "sg13g2_a21oi_1",
    "u_oai": "sg13g2_o21ai_1",
    "u_buf": "sg13g2_buf_4",
    "u_tiehi": "sg13g2_tiehi",
    "u_tielo_0": "sg13g2_tielo",
    "u_tielo_1": "sg13g2_tielo",
    "u_tielo_2": "sg13g2_tielo",
    "u_tielo_3": "sg13g2_tielo",
}

TIE_HIGH = "sg13g2_tiehi"
TIE_LOW = "sg13g2_tielo"
TIE_PINS = {TIE_HIGH: "L_HI", TIE_LOW: "L_LO"}

# spare inputs that must sit at logic one, every other input at zero
HIGH_INPUTS = {("sg13g2_sdfrbpq_1", "RESET_B"), ("sg13g2_nand2_1", "A"), ("sg13g2_nand2_1", "B")}

REVISION_BITS = 8
REVISION_PREFIX = "u_regs.u_revision."
SPARE_PATTERN = re.compile(r"^u_spare\[(\d+)\]\.(.+)$")
REVISION_PATTERN = re.compile(r"^u_regs\.u_revision\.g_bit\[(\d+)\]\.(u_high|u_low)$")
PAIR_PATTERN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
NET_HEAD_PATTERN = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)")
PLACEMENT_KEYWORDS = ("PLACED", "FIXED", "COVER", "UNPLACED")
ROTATED = ("E", "W", "FE", "FW")
PRINT_LIMIT = 40


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} not found")
        macro = None
        pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[macro]["pins"][pin]["use"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macros[macro]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"LEF {path}: bad SIZE line for {macro}: {line.strip()}")
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                        pin = None
    if not macros:
        raise InputError("no MACRO in the LEF")
    return macros


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if match is None:
        return None
    return int(match.group(1)), match.group(2)


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} not found")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        raise InputError(f"{path} has no DESIGN statement, not a DEF")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise InputError("no UNITS DISTANCE MICRONS statement")
    scale = float(units.group(1))

    die = None
    die_match = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if die_match:
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_match.group(1))]
        xs = [x / scale for x, _ in points]
        ys = [y / scale for _, y in points]
        die = (min(xs), min(ys), max(xs), max(ys))

    found = section(text, "COMPONENTS")
    if found is None:
        raise InputError("no COMPONENTS section")
    declared, body = found
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component statement: {' '.join(words[:8])}")
        name = unescape(words[1])
        status = "UNPLACED"
        x = y = None
        orient = None
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENT_KEYWORDS:
                status = words[index + 1]
                if status == "UNPLACED":
                    break
                place = words[index + 2:index + 7]
                if len(place) < 5 or place[0] != "(" or place[3] != ")":
                    raise InputError(f"unparsed placement of {name}: {' '.join(words)}")
                try:
                    x = int(place[1]) / scale
                    y = int(place[2]) / scale
                except ValueError:
                    raise InputError(f"unparsed placement of {name}: {' '.join(words)}")
                orient = place[4]
                break
        if name in components:
            raise InputError(f"component {name} appears twice")
        components[name] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient}
    if len(components) != declared:
        raise InputError(f"COMPONENTS declares {declared} and holds {len(components)}")

    nets = None
    found = section(text, "NETS")
    if found is not None:
        declared, body = found
        nets = {}
        count = 0
        for statement in body.split(";"):
            if not statement.strip():
                continue
            count += 1
            if "u_spare" not in statement and "u_revision" not in statement:
                continue
            head = NET_HEAD_PATTERN.match(statement)
            if head is None:
                raise InputError(f"unparsed net statement: {statement.strip()[:120]}")
            pairs = [(unescape(instance), unescape(pin)) for instance, pin in PAIR_PATTERN.findall(head.group(2))]
            nets[unescape(head.group(1))] = pairs
        if count != declared:
            raise InputError(f"NETS declares {declared} and holds {count}")
    return scale, die, components, nets


def size_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        return height, width
    return width, height


def main():
    parser = argparse.ArgumentParser(description="spare cell clusters and revision field on a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest distance to a cluster, um")
    parser.add_argument("--version", required=True, help="revision value, for example 0x03")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pair-gap", type=float, default=2.0, help="largest gap in a revision pair, um")
    parser.add_argument("--tie-loads", type=int, default=8)
    parser.add_argument("--placed-only-spares", action="store_true",
                        help="for a DEF whose standard cells are not placed yet: skip the distance check, "
                        "and let the revision cells wait for placement")
    parser.add_argument("--used", help="cells that a metal change took, with their function (cell, tab, function), "
                        "and any inputs held on the cluster's tie cells (tab, PIN=0 or PIN=1, comma-separated)")
    args = parser.parse_args()

    problems = []

    def problem(message):
        problems.append(message)
        if len(problems) <= PRINT_LIMIT:
            print(f"spare-check: problem: {message}")

    try:
        expected_version = int(args.version, 0)
    except ValueError:
        print(f"spare-check: --version {args.version} is not a number")
        print("spare-check: FAIL (1 problems)")
        return 1

    start = time.time()
    try:
        macros = read_lef(args.lef)
        scale, die, components, nets = read_def(args.def_path)
    except (InputError, OSError) as error:
        print(f"spare-check: {error}")
        print("spare-check: FAIL (1 problems)")
        return 1
    print(f"spare-check: {args.def_path}, {len(components)} components, read in {time.time() - start:.1f} s")

    # sort the cells
    spares = {}
    revision = {}
    others = []
    unknown_masters = collections.Counter()
    macro_masters = collections.Counter()
    for name, component in components.items():
        master = component["master"]
        if name.startswith("u_spare"):
            match = SPARE_PATTERN.match(name)
            if match is None:
                problem(f"{name} is not named u_spare[N].<cell>")
                continue
            spares[name] = (int(match.group(1)), match.group(2))
        elif name.startswith(REVISION_PREFIX):
            match = REVISION_PATTERN.match(name)
            if match is None:
                problem(f"{name} is not a revision cell g_bit[i].u_high or g_bit[i].u_low")
                continue
            revision[name] = (int(match.group(1)), match.group(2))
        elif master.startswith("sg13g2_"):
            if master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_"):
                continue
            others.append(name)
        else:
            macro_masters[master] += 1
            continue
        if master not in macros or macros[master]["size"] is None:
            unknown_masters[master] += 1
    for master, count in sorted(unknown_masters.items()):
        problem(f"master {master} ({count} cells) is not in the LEF")
    if unknown_masters:
        print(f"spare-check: FAIL ({len(problems)} problems)")
        return 1

    # spares that a metal change put to use
    used = {}
    constants = {}
    if args.used:
        try:
            with open(args.used) as listing:
                rows = [line.rstrip("\n").split("\t") for line in listing][1:]
        except OSError as error:
            print(f"spare-check: {error}")
            print("spare-check: FAIL (1 problems)")
            return 1
        for row in rows:
            if len(row) not in (2, 3) or not row[1]:
                problem(f"used-cell line {row} has no function")
                continue
            used[unescape(row[0])] = row[1]
            for item in (row[2].split(",") if len(row) == 3 and row[2] else []):
                pin, _, value = item.partition("=")
                if value not in ("0", "1"):
                    problem(f"used-cell line {row} holds {item}, not PIN=0 or PIN=1")
                    continue
                constants[(unescape(row[0]), pin)] = TIE_HIGH if value == "1" else TIE_LOW
        if not used:
            problem(f"{args.used} names no cell")
        for name in sorted(set(used) - set(spares)):
            problem(f"used cell {name} is not a spare cell")

    # report
    def report_key(name):
        if name in spares:
            return (0, spares[name][0], spares[name][1])
        return (1, revision[name][0], revision[name][1])

    try:
        with open(args.report, "w") as report:
            report.write("instance\tmaster\tx_um\ty_um\torientation\tstatus\tfunction\n")
            for name in sorted(list(spares) + list(revision), key=report_key):
                component = components[name]
                if component["x"] is None:
                    x = y = orient = "-"
                else:
                    x = f"{component['x']:.3f}"
                    y = f"{component['y']:.3f}"
                    orient = component["orient"]
                function = used.get(name, "tie" if components[name]["master"] in TIE_PINS else
                                    "spare, tied" if name in spares else "revision")
                report.write(f"{name}\t{component['master']}\t{x}\t{y}\t{orient}\t{component['status']}\t{function}\n")
    except OSError as error:
        problem(f"report {args.report} not written: {error}")

    # cluster contents
    expected_masters = collections.Counter()
    for master in CLUSTER_CELLS.values():
        expected_masters[master] += args.clusters
    found_masters = collections.Counter(component["master"] for name, component in components.items()
                                        if name.startswith("u_spare"))
    for master in sorted(set(expected_masters) | set(found_masters)):
        if found_masters[master] != expected_masters[master]:
            problem(f"{found_masters[master]} spare {master}, expected {expected_masters[master]}")

    clusters = collections.defaultdict(dict)
    for name, (index, cell) in spares.items():
        clusters[index][cell] = name
    for index in range(args.clusters):
        if index not in clusters:
            problem(f"cluster {index} is missing")
            continue
        for cell, master in CLUSTER_CELLS.items():
            if cell not in clusters[index]:
                problem(f"cluster {index} lacks {cell}")
            elif components[clusters[index][cell]]["master"] != master:
                problem(f"cluster {index} {cell} is {components[clusters[index][cell]]['master']}, expected {master}")
    for index in sorted(clusters):
        if index >= args.clusters:
            problem(f"cluster {index} is beyond the {args.clusters} expected")
        for cell in sorted(set(clusters[index]) - set(CLUSTER_CELLS)):
            problem(f"cluster {index} has an extra cell {cell}")

    # placement status
    revision_waiting = 0
    for name in sorted(list(spares) + list(revision), key=report_key):
        component = components[name]
        if name in revision and component["x"] is None and args.placed_only_spares:
            revision_waiting += 1
        elif component["status"] != "FIXED":
            problem(f"{name} is {component['status']}, not FIXED")
        elif die is not None:
            width, height = size_of(component, macros)
            if (component["x"] < die[0] or component["y"] < die[1]
                    or component["x"] + width > die[2] or component["y"] + height > die[3]):
                problem(f"{name} at ({component['x']:.3f}, {component['y']:.3f}) is outside the die")

    # connections
    pin_nets = collections.defaultdict(list)
    if nets is None:
        problem("no NETS section, so no connection was checked")
        nets = {}
    for net, pairs in nets.items():
        for instance, pin in pairs:
            pin_nets[(instance, pin)].append(net)
            if instance != "PIN" and instance not in components:
                problem(f"net {net} names {instance}, which is not a component")
    for (instance, pin), names in pin_nets.items():
        if len(names) > 1 and (instance in spares or instance in revision):
            problem(f"{instance} {pin} is on {len(names)} nets: {' '.join(sorted(names))}")

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        component = components.get(instance)
        if component is None or component["master"] not in macros:
            return None
        entry = macros[component["master"]]["pins"].get(pin)
        return entry["direction"] if entry else None

    def loads(instance, pin):
        found = []
        for net in pin_nets.get((instance, pin), []):
            found.extend(pair for pair in nets[net] if pair != (instance, pin))
        return found

    # A used cell has every input driven by logic, not by a tie cell, and a
    # load on every output.
    for name in sorted(used):
        if name not in spares or components[name]["master"] not in macros:
            continue
        master = components[name]["master"]
        for pin, entry in sorted(macros[master]["pins"].items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net_names = pin_nets.get((name, pin), [])
            if entry["direction"] == "OUTPUT":
                if not loads(name, pin):
                    problem(f"used cell {name} {pin} has no load")
                continue
            if not net_names:
                problem(f"used cell {name} {pin} is not connected")
                continue
            drivers = [pair for pair in nets[net_names[0]]
                       if pair != (name, pin) and direction(*pair) in ("OUTPUT", "INOUT", "PORT")]
            if len(drivers) != 1:
                problem(f"used cell {name} {pin} is on net {net_names[0]} with {len(drivers)} drivers")
            elif (name, pin) in constants:
                driver = drivers[0][0]
                if spares.get(driver, (None,))[0] != spares[name][0] or components[driver]["master"] != constants[(name, pin)]:
                    problem(f"used cell {name} {pin} is held by {driver}, expected a {constants[(name, pin)]} of its cluster")
            elif drivers[0][0] in components and components[drivers[0][0]]["master"] in TIE_PINS:
                problem(f"used cell {name} {pin} is still tied by {drivers[0][0]}")

    tie_nets = {}
    for name, (index, cell) in sorted(spares.items(), key=lambda item: item[1]):
        master = components[name]["master"]
        if master not in macros or name in used:
            continue
        for pin, entry in sorted(macros[master]["pins"].items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            if entry["direction"] == "OUTPUT":
                connected = loads(name, pin)
                if master in TIE_PINS:
                    for net in pin_nets.get((name, pin), []):
                        tie_nets[net] = (index, name)
                elif connected:
                    problem(f"{name} {pin} has a load: {connected[0][0]} {connected[0][1]}")
                continue
            net_names = pin_nets.get((name, pin), [])
            if not net_names:
                problem(f"{name} {pin} is not connected")
                continue
            drivers = [pair for pair in nets[net_names[0]]
                       if pair != (name, pin) and direction(*pair) in ("OUTPUT", "INOUT", "PORT")]
            wanted = TIE_HIGH if (master, pin) in HIGH_INPUTS else TIE_LOW
            if len(drivers) != 1:
                problem(f"{name} {pin} is on net {net_names[0]} with {len(drivers)} drivers")
                continue
            driver = drivers[0][0]
            if spares.get(driver, (None,))[0] != index or components[driver]["master"] not in TIE_PINS:
                problem(f"{name} {pin} is driven by {driver} {drivers[0][1]}, not a tie cell of cluster {index}")
            elif components[driver]["master"] != wanted:
                problem(f"{name} {pin} is tied by {driver} ({components[driver]['master']}), expected {wanted}")
    for net, (index, tie) in sorted(tie_nets.items()):
        connected = [pair for pair in nets[net] if pair[0] != tie]
        if len(connected) > args.tie_loads:
            problem(f"tie net {net} of {tie} has {len(connected)} loads, more than {args.tie_loads}")
        for instance, pin in connected:
            if instance in used and (instance, pin) not in constants:
                problem(f"tie net {net} of {tie} still loads used cell {instance} {pin}")
            elif spares.get(instance, (None,))[0] != index:
                problem(f"tie net {net} of {tie} loads {instance} {pin}, outside cluster {index}")

    # revision field
    value = 0
    value_known = True
    pairs = collections.defaultdict(dict)
    for name, (bit, side) in revision.items():
        pairs[bit][side] = name
    for bit in sorted(pairs):
        if bit >= REVISION_BITS:
            problem(f"revision bit {bit} is beyond the {REVISION_BITS} expected")
    for bit in range(REVISION_BITS):
        high = pairs[bit].get("u_high")
        low = pairs[bit].get("u_low")
        if high is None or low is None:
            problem(f"revision bit {bit} lacks {'u_high' if high is None else 'u_low'}")
            value_known = False
            continue
        wrong = False
        for name, master in ((high, TIE_HIGH), (low, TIE_LOW)):
            if components[name]["master"] != master:
                problem(f"{name} is {components[name]['master']}, expected {master}")
                wrong = True
        if wrong:
            value_known = False
            continue
        left, right = sorted((components[high], components[low]), key=lambda component: component["x"] or 0)
        if left["x"] is None or right["x"] is None:
            pass
        elif abs(left["y"] - right["y"]) > 1e-6:
            problem(f"revision bit {bit} pair is in two rows (y {components[high]['y']:.3f} and {components[low]['y']:.3f})")
        else:
            gap = right["x"] - (left["x"] + size_of(left, macros)[0])
            if gap < -1e-6:
                problem(f"revision bit {bit} pair overlaps by {-gap:.3f} um")
            elif gap > args.pair_gap:
                problem(f"revision bit {bit} pair is {gap:.3f} um apart, more than {args.pair_gap} um")
        high_loaded = bool(loads(high, TIE_PINS[TIE_HIGH]))
        low_loaded = bool(loads(low, TIE_PINS[TIE_LOW]))
        if high_loaded == low_loaded:
            problem(f"revision bit {bit} has {'both' if high_loaded else 'neither'} of its pair loaded")
            value_known = False
        elif high_loaded:
            value |= 1 << bit
    if value_known:
        revision_text = f"0x{value:02x}"
        if value != expected_version:
            problem(f"revision reads {revision_text}, expected 0x{expected_version:02x}")
    else:
        revision_text = "unknown"

    # distance to the nearest cluster
    centres = []
    for index in sorted(clusters):
        boxes = []
        for name in clusters[index].values():
            component = components[name]
            if component["x"] is None:
                continue
            width, height = size_of(component, macros)
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        if boxes:
            left = min(box[0] for box in boxes)
            bottom = min(box[1] for box in boxes)
            right = max(box[2] for box in boxes)
            top = max(box[3] for box in boxes)
            centres.append((index, (left + right) / 2, (bottom + top) / 2, right - left, top - bottom))
    worst = None
    unplaced = [name for name in others if components[name]["x"] is None]
    if args.placed_only_spares:
        distance_text = (f"not checked, as --placed-only-spares was given ({len(unplaced)} of {len(others)} "
                         "standard cells unplaced)")
    elif unplaced:
        problem(f"{len(unplaced)} of {len(others)} standard cells are unplaced (first {unplaced[0]}), "
                "so the distance needs a placed DEF")
        distance_text = "not measured"
    elif not others or not centres:
        problem("no standard cell or no placed cluster, so no distance was measured")
        distance_text = "not measured"
    else:
        beyond = 0
        for name in others:
            component = components[name]
            width, height = size_of(component, macros)
            x = component["x"] + width / 2
            y = component["y"] + height / 2
            nearest = min(centres, key=lambda centre: abs(centre[1] - x) + abs(centre[2] - y))
            distance = abs(nearest[1] - x) + abs(nearest[2] - y)
            if distance > args.bound:
                beyond += 1
            if worst is None or distance > worst[0]:
                worst = (distance, name, x, y, nearest[0])
        distance_text = (f"{worst[0]:.1f} um from {worst[1]} at ({worst[2]:.2f}, {worst[3]:.2f}) "
                         f"to cluster {worst[4]}, over {len(others)} standard cells")
        if beyond:
            problem(f"{beyond} standard cells are more than {args.bound:g} um from every cluster, the farthest "
                    f"{worst[1]} at ({worst[2]:.2f}, {worst[3]:.2f}), {worst[0]:.1f} um from cluster {worst[4]}")

    # clusters within reach of each unit's named cells, for the integration notes
    reach = {}
    if worst is not None:
        for name in others:
            hierarchical = re.match(r"(u_\w+?)[.\[]", name)
            if not hierarchical:
                continue
            unit = hierarchical.group(1)
            component = components[name]
            width, height = size_of(component, macros)
            x = component["x"] + width / 2
            y = component["y"] + height / 2
            found = reach.setdefault(unit, [0, set()])
            found[0] += 1
            for centre in centres:
                if abs(centre[1] - x) + abs(centre[2] - y) <= args.bound:
                    found[1].add(centre[0])

    # summary
    if len(problems) > PRINT_LIMIT:
        print(f"spare-check: {len(problems) - PRINT_LIMIT} more problems not printed")
    print(f"clusters: {len(clusters)} found, {args.clusters} expected, {len(spares)} spare cells")
    for name in sorted(used):
        held = [f"{pin}={int(master == TIE_HIGH)}" for (cell, pin), master in sorted(constants.items()) if cell == name]
        print(f"used: {name}, {used[name]}" + (f" ({', '.join(held)} held on a tie cell)" if held else ""))
    if args.used:
        tied = len([name for name in spares if name not in used and components[name]["master"] not in TIE_PINS])
        print(f"used: {len(used)} cells, {tied} other spare cells checked as tied")
    print("cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(found_masters.items())))
    if centres:
        print(f"largest cluster footprint: {max(centre[3] for centre in centres):.2f} x "
              f"{max(centre[4] for centre in centres):.2f} um")
    print(f"revision: {revision_text}, expected 0x{expected_version:02x}")
    if revision_waiting:
        print(f"revision placement: not checked for {revision_waiting} unplaced cells, as --placed-only-spares was given")
    print(f"worst distance: {distance_text}, bound {args.bound:g} um")
    for unit in sorted(reach):
        print(f"reach: {unit}, {reach[unit][0]} named cells, {len(reach[unit][1])} clusters within {args.bound:g} um")
    if macro_masters:
        print("not measured: " + ", ".join(f"{count} {master}" for master, count in sorted(macro_masters.items())))
    print(f"spare-check: {time.time() - start:.1f} s")
    if problems:
        print(f"spare-check: FAIL ({len(problems)} problems)")
        return 1
    print("spare-check: PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("spare-check: FAIL (the check stopped)")
        status = 1
    sys.exit(status)
