import re
import sys
from pathlib import Path

EXCEPTIONS = re.compile(r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\b")


def loop_section(report):
    text = Path(report).read_text()
    start = text.find("\nmodel loop\n")
    if start < 0:
        raise SystemExit(f"loop check: FAIL, no model loop path in {report}")
    end = text.find("slack (", start)
    if end < 0:
        raise SystemExit(f"loop check: FAIL, the model loop path in {report} has no slack line")
    line_end = text.find("\n", end)
    return text[start:line_end]


def main(report, constraints, least=0.0):
    section = loop_section(report)
    start = re.search(r"Startpoint: (\S+)", section)
    end = re.search(r"Endpoint: (\S+)", section)
    corner = re.search(r"Corner: (\S+)", section)
    slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", section)
    if not (start and end and slack):
        raise SystemExit("loop check: FAIL, the model loop path could not be read")
    if corner and corner.group(1) != "slow":
        raise SystemExit(f"loop check: FAIL, the path is at corner {corner.group(1)}, not slow")

    # no exception may name the model unit
    named = []
    for sdc in constraints:
        for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
            if EXCEPTIONS.match(line) and "u_model" in line:
                named.append(f"{sdc}:{number}")

    print(f"model loop: {start.group(1)} to {end.group(1)}, slack {slack.group(1)} ns at the slow corner")
    if named:
        raise SystemExit(f"loop check: FAIL, exceptions name the model unit at {', '.join(named)}")
    if slack.group(2) != "MET" or float(slack.group(1)) < 0.0:
        raise SystemExit("loop check: FAIL, the model loop misses the period")
    if float(slack.group(1)) < least:
        raise SystemExit(f"loop check: FAIL, the model loop's slack is below {least:.3f} ns")
    print("loop check: PASS")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    least = 0.0
    if arguments[:1] == ["--min-slack"]:
        least = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        raise SystemExit("usage: loop_check.py [--min-slack NS] TIMING_REPORT SDC...")
    main(arguments[0], arguments[1:], least)
