import re
import sys
from pathlib import Path

TITLE = "\ntable read to phasor\n"


def fail(message):
    raise SystemExit(f"table read check: FAIL, {message}")


def table_section(report):
    try:
        text = Path(report).read_text()
    except OSError as error:
        fail(f"{report} cannot be read ({error.strerror})")
    start = text.find(TITLE)
    if start < 0:
        fail(f"no table read path in {report}")
    if not text[start + len(TITLE):].lstrip().startswith("Startpoint:"):
        fail(f"the table read section in {report} holds no path")
    end = text.find("slack (", start)
    if end < 0 or text.count("Startpoint:", start, end) != 1:
        fail(f"the table read path in {report} has no slack line of its own")
    return text[start:text.find("\n", end)]


def main(report):
    section = table_section(report)
    start = re.search(r"Startpoint: (\S+)", section)
    end = re.search(r"Endpoint: (\S+)", section)
    corner = re.search(r"Corner: (\S+)", section)
    slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", section)
    if not (start and end and corner and slack):
        fail("the table read path could not be read")
    if not re.match(r"u_fraction\.u_table_[01]\.", start.group(1)):
        fail(f"the path starts at {start.group(1)}, not at a phase table")
    if not re.match(r"u_fraction\.phasor\[", end.group(1)):
        fail(f"the path ends at {end.group(1)}, not at a phasor register")
    if corner.group(1) != "slow":
        fail(f"the path is at corner {corner.group(1)}, not slow")

    # the launch edge at the macro's clock pin, which comes before the capture side
    clock = re.search(r"(-?\d+\.\d+)\s+\^\s+" + re.escape(start.group(1)) + r"/(\w*CLK)\s+\(", section)
    if not clock:
        fail(f"no clock arrival at {start.group(1)} in the path")

    print(f"table read: {start.group(1)} to {end.group(1)}, macro clock {clock.group(2)} at {clock.group(1)} ns, "
          f"slack {slack.group(1)} ns at the slow corner")
    if slack.group(2) != "MET" or float(slack.group(1)) < 0.0:
        fail("the table read misses the period")
    print("table read check: PASS")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: table_read_check.py TIMING_REPORT")
    main(sys.argv[1])
