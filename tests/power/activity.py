import argparse
import json
import re
from pathlib import Path

import tables

PORT_KEYS = ["state_000", "state_001", "state_010", "state_011", "state_100", "state_101", "state_110",
             "state_111", "unknown", "men_high", "wen_high", "ren_high", "reads_new_address", "writes_lower",
             "writes_upper", "writes_full", "writes_other", "outside_window"] + \
            [f"toggles_{when}.{pin}" for pin in ("addr", "din", "bm", "men", "wen", "ren")
             for when in ("men", "idle")]
KEYS = ["time.first_edge_ns", "time.window_start_ns", "time.end_ns", "edges.all", "edges.window",
        "edges.in_reset", "beats.real", "beats.drain", "input.valid", "input.gap_cycles_running",
        "input.gaps_running", "run.low", "regs.access", "regs.write", "regs.coef_write", "regs.table_access",
        "regs.table_write", "done"] + \
       [f"state.{state}" for state in ("held", "wait_start", "running", "draining")] + \
       [f"class.{name}{part}" for name in ("sample_pair", "drain_pair", "held", "wait_start", "running",
                                           "draining", "unknown") for part in ("", ".request")]
CLASSES = [("sample_pair", "valid beat into the delay buffer (sample pair)"),
           ("drain_pair", "valid beat into the delay buffer (drain pair)"),
           ("running", "no beat, running (input-valid gap)"),
           ("wait_start", "no beat, waiting for the start"),
           ("draining", "no beat, draining"),
           ("held", "no beat, held"),
           ("unknown", "no beat, state unknown")]
PORTS = {"u_delay.u_bank_even": ["A", "B"], "u_delay.u_bank_odd": ["A", "B"],
         "u_fraction.u_table_0": ["A"], "u_fraction.u_table_1": ["A"]}
BANKS = ["u_delay.u_bank_even", "u_delay.u_bank_odd"]
WRITE_KEYS = ["waits_0", "waits_1", "waits_2", "waits_3", "waits_more", "waits_longest", "loads", "writes",
              "write_through", "dropped"]


def fail(message):
    raise SystemExit(f"activity: FAIL, {message}")


def read_log(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if not re.search(r"^BENCH PASS$", text, flags=re.M):
        fail(f"the bench did not pass in {path}")
    counts = {}
    for line in text.splitlines():
        if not line.startswith("ACTIVITY "):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"cannot read '{line}'")
        try:
            value = float(fields[2])
        except ValueError:
            fail(f"cannot read '{line}'")
        if fields[1] in counts:
            fail(f"{fields[1]} is given twice")
        counts[fields[1]] = value
    # a monitor built for one-port banks says so, and counts their write registers
    if counts.get("banks.ports", 2) == 1:
        for bank in BANKS:
            PORTS[bank] = ["A"]
    expected = list(KEYS)
    if PORTS[BANKS[0]] == ["A"]:
        expected += [f"{bank}.write.{key}" for bank in BANKS for key in WRITE_KEYS]
    for macro, ports in PORTS.items():
        expected += [f"{macro}.{port}.{key}" for port in ports for key in PORT_KEYS]
    missing = [key for key in expected if key not in counts]
    if missing:
        fail(f"{len(missing)} counts are missing from {path} (first {missing[0]})")
    return counts


def check(counts):
    window = counts["edges.window"]
    if window <= 0 or counts["time.window_start_ns"] < 0.0:
        fail("the window never opened (no core reset release seen)")
    for macro, ports in PORTS.items():
        for port in ports:
            prefix = f"{macro}.{port}"
            states = sum(counts[f"{prefix}.state_{index:03b}"] for index in range(8))
            if counts[f"{prefix}.unknown"] > 0:
                fail(f"{prefix} has unknown enables on {int(counts[prefix + '.unknown'])} edges")
            if states != window:
                fail(f"{prefix} counts {int(states)} edges, the window {int(window)}")
    classes = sum(counts[f"class.{name}"] for name, _ in CLASSES)
    if classes != window:
        fail(f"the time classes add up to {int(classes)} cycles, the window has {int(window)}")


def main():
    parser = argparse.ArgumentParser(description="workload activity from the monitor's counts")
    parser.add_argument("log", help="the simulation log with the monitor's ACTIVITY lines")
    parser.add_argument("--period", type=float, required=True, help="core_clk period of the run in ns")
    parser.add_argument("--report", help="a sign-off report.json to compare the run's length with")
    parser.add_argument("--json", help="write the counts to this file")
    parser.add_argument("--rst", action="store_true", help="print list-tables")
    arguments = parser.parse_args()

    counts = read_log(arguments.log)
    check(counts)
    render = tables.rst if arguments.rst else tables.text
    window = int(counts["edges.window"])
    output = []

    # the window against the sign-off's run
    window_ns = counts["time.end_ns"] - counts["time.window_start_ns"]
    headers = ["run", "from ns", "to ns", "length ns", "core_clk cycles"]
    rows = [["window (first edge after reset release to the end)", f"{counts['time.window_start_ns']:,.3f}",
             f"{counts['time.end_ns']:,.3f}", f"{window_ns:,.3f}", f"{window:,}"],
            ["whole run", "0.000", f"{counts['time.end_ns']:,.3f}", f"{counts['time.end_ns']:,.3f}",
             f"{int(counts['edges.all']):,}"]]
    if arguments.report:
        try:
            figures = json.loads(Path(arguments.report).read_text())["figures"]
            workload_ns = float(figures["workload_ns"])
        except (OSError, ValueError, KeyError, TypeError):
            fail(f"{arguments.report} gives no workload_ns")
        rows.append(["sign-off workload", "0.000", f"{workload_ns:,.3f}", f"{workload_ns:,.3f}",
                     f"{int(workload_ns / arguments.period):,}"])
    output.append(render(headers, rows, f"Workload window at {arguments.period} ns"))

    # time classes
    headers = ["cycles of the window", "cycles", "share %", "with a register request"]
    rows = []
    for name, label in CLASSES:
        cycles = int(counts[f"class.{name}"])
        rows.append([label, cycles, f"{100.0 * cycles / window:.1f}", int(counts[f"class.{name}.request"])])
    requests = sum(row[3] for row in rows)
    rows.append(["total", window, "100.0", requests])
    output.append(render(headers, rows, "Time"))
    output.append(
        f"input-valid gaps while running: {int(counts['input.gaps_running'])} gaps, "
        f"{int(counts['input.gap_cycles_running'])} cycles\n"
        f"run low (held or idle): {int(counts['run.low'])} cycles\n"
        f"core reset asserted inside the window: {int(counts['edges.in_reset'])} cycles\n"
        f"register port: request pending on {requests} cycles, "
        f"{int(counts['regs.access'])} accesses ({int(counts['regs.write'])} writes, "
        f"{int(counts['regs.coef_write'])} coefficient writes, {int(counts['regs.table_access'])} table "
        f"accesses, {int(counts['regs.table_write'])} table writes)\n")

    # macros at their pins
    headers = ["macro port", "MEN and read", "MEN and write", "MEN only", "MEN high", "reads at a new address",
               "writes of a second half", "MEN outside the window"]
    rows = []
    for macro, ports in PORTS.items():
        for port in ports:
            prefix = f"{macro}.{port}"
            reads = counts[f"{prefix}.state_101"]
            writes = counts[f"{prefix}.state_110"] + counts[f"{prefix}.state_111"]
            rows.append([f"{macro} {port}", int(reads), int(writes), int(counts[f"{prefix}.state_100"]),
                         int(counts[f"{prefix}.men_high"]), int(counts[f"{prefix}.reads_new_address"]),
                         int(counts[f"{prefix}.writes_upper"]), int(counts[f"{prefix}.outside_window"])])
    output.append(render(headers, rows, f"Macro accesses over {window:,} cycles"))

    # one-port banks: enable duties and the write register
    if PORTS[BANKS[0]] == ["A"]:
        headers = ["bank", "MEN %", "REN %", "WEN %", "reads", "writes", "write-throughs", "waited 0", "1", "2",
                   "3", "more", "longest", "lost to a reset"]
        rows = []
        for bank in BANKS:
            port = f"{bank}.A"
            write = f"{bank}.write"
            if counts[f"{write}.writes"] != counts[f"{port}.state_110"] + counts[f"{port}.state_111"]:
                fail(f"{bank} writes {int(counts[write + '.writes'])} words from its write register and "
                     f"{int(counts[port + '.state_110'] + counts[port + '.state_111'])} at its pins")
            duties = [f"{100.0 * counts[f'{port}.{pin}_high'] / window:.2f}" for pin in ("men", "ren", "wen")]
            rows.append([bank] + duties + [int(counts[f"{port}.state_101"] + counts[f"{port}.state_111"]),
                                           int(counts[f"{write}.writes"]), int(counts[f"{write}.write_through"])] +
                        [int(counts[f"{write}.{key}"]) for key in WRITE_KEYS[:6]] + [int(counts[f"{write}.dropped"])])
        output.append(render(headers, rows, f"One-port delay banks over {window:,} cycles "
                                            "(waits in cycles from the first cycle a word waits)"))
    print("\n".join(output), end="")

    if arguments.json:
        counts["period_ns"] = arguments.period
        Path(arguments.json).write_text(json.dumps(counts, indent=1, sort_keys=True) + "\n")


if __name__ == "__main__":
    main()
