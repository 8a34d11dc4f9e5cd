#!/usr/bin/env python3
"""Fault run of the self-test with the data-retention pause.

Builds retention_tb.sv around release 1.8's sources, or around a netlist with
the kit's cell models, with the project's fault model in place of the kit's
macro model, and runs release 1.7's fault cases and the cases of
retention_cases.txt. Each case must give the result of predict_retention.py,
which must agree with the case's worked expectation where the list has one.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
MBIST = HERE.parent / "mbist"
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(MBIST))
sys.dont_write_bytecode = True
import predict  # noqa: E402
import predict_retention  # noqa: E402
import run_faults  # noqa: E402

THREADS = 4
BENCH_TOP = "retention_tb"
CASE_TIMEOUT_S = 300
NETLIST_CASE_TIMEOUT_S = 3600

FAULT_MODEL = MBIST / "fault_sram.v"
BENCH = HERE / "retention_tb.sv"
DEFAULT_CASES = HERE / "retention_cases.txt"
MBIST_CASES = MBIST / "fault_cases.txt"
# bench plusargs that need the sources
SOURCE_ONLY = ("+force_resume", "+early_resume")

FIELDS = ("macro", "address", "element", "background", "bit", "multiple", "fail_bits")


def compiler(netlist):
    text = os.environ.get("RETENTION_NETLIST_COMPILE" if netlist else "RETENTION_COMPILE", "").strip()
    if not text and netlist:
        text = os.environ.get("RETENTION_COMPILE", "").strip()
    if not text:
        raise RuntimeError("RETENTION_COMPILE is not set; run the fault run through make")
    return shlex.split(text)


class Case:
    def __init__(self, name, faults, bench, worked, miss=False):
        self.name = name
        self.faults = faults
        self.bench = bench
        self.worked = worked
        self.miss = miss
        self.tables_clean = not any(argument.startswith(("+fault2=", "+fault3=")) for argument in faults)
        self.retention = any(re.search(r"retain[01]:", argument) for argument in faults)


def parse_worked(text, where):
    if text == "none":
        return {"valid": 0, "fail_bits": 0}, False
    if text == "miss":
        return {"valid": 0, "fail_bits": 0}, True
    if not text:
        return None, False
    worked = {}
    for item in text.split():
        key, _, value = item.partition("=")
        if key not in FIELDS or not value:
            raise ValueError(f"{where}: unknown field '{item}'")
        worked[key] = int(value, 0)
    worked["valid"] = 1
    worked.setdefault("fail_bits", 1 << worked.get("macro", 0))
    return worked, False


def load_cases(path):
    """name | fault plusargs | bench plusargs | expectation (none, miss, fields, or empty)."""
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = [part.strip() for part in line.split("|")]
        if len(parts) != 4 or not re.fullmatch(r"\w+", parts[0]):
            raise ValueError(f"{path}:{number}: expected 'name | fault plusargs | bench plusargs | expectation'")
        worked, miss = parse_worked(parts[3], f"{path}:{number}")
        cases.append(Case(parts[0], parts[1].split(), parts[2].split(), worked, miss))
    return cases


def mbist_cases():
    return [Case(case.name, case.plusargs, [], case.worked) for case in run_faults.load_cases(MBIST_CASES)]


def disagreement(case, fail_bits, fail_word):
    if case.worked is None:
        return []
    fields = predict.decode(fail_word)
    fields["fail_bits"] = fail_bits
    return [f"{key} {fields[key]} (worked {value})" for key, value in case.worked.items() if fields[key] != value]


def build(source, folder, netlist=None):
    """Compile the bench once, around the sources or a netlist. Returns the program."""
    kit = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref"))
    cells = [kit / name for name in run_faults.CELL_MODELS]
    defines = []
    if netlist:
        files = [Path(netlist).resolve()]
        defines = ["-DFAULT_NETLIST"]
    else:
        design = json.loads((source / "design.json").read_text())
        macros = design.get("macros", [])
        if not macros:
            raise RuntimeError("design.json lists no macros")
        model_modules = run_faults.modules_in(FAULT_MODEL)
        for macro in macros:
            if macro not in model_modules:
                raise RuntimeError(f"the fault model does not model {macro}")
        files = [source / name for name in design["files"] if not run_faults.modules_in(source / name) & set(macros)]
    for path in [*files, *cells]:
        if not path.is_file():
            raise RuntimeError(f"missing source {path}")

    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    command = [*compiler(bool(netlist)), *defines, "--top-module", BENCH_TOP, "--Mdir", str(folder / "obj"),
               "-o", BENCH_TOP, str(FAULT_MODEL), *map(str, files), str(BENCH), *map(str, cells)]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    program = folder / "obj" / BENCH_TOP
    if done.returncode or not program.is_file():
        errors = [line for line in (folder / "build.log").read_text().splitlines() if line.startswith("%Error")]
        raise RuntimeError(f"the bench does not build: {errors[0] if errors else 'see ' + str(folder / 'build.log')}")
    return program


def run_case(program, folder, case, fail_bits, fail_word, timeout):
    """One simulation. Returns (passed, seen status, seen word, note, seconds, counts)."""
    arguments = [f"+case={case.name}", *case.faults, *case.bench, f"+expect_fail_bits={fail_bits:x}",
                 f"+expect_fail_word={fail_word:08x}"]
    if case.tables_clean and "+core_reset_in_pause" not in case.bench:
        arguments.append("+contents")
    if "+expect_accesses" in case.bench:
        arguments.append("+count_accesses")
    log_path = folder / f"{case.name}.log"
    started = time.monotonic()
    try:
        done = subprocess.run([str(program), *arguments], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=timeout, cwd=folder)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output, status = output + "\ntimed out\n", -1
    seconds = time.monotonic() - started
    log_path.write_text(f"arguments: {' '.join(arguments)}\n{output}")

    seen = re.search(rf"case {case.name}: seen\s+status (\w+) fail (\w+)", output)
    armed = len(re.findall(r"^fault model: .* armed with ", output, re.M))
    counts = re.findall(r"^macro (\d): (\d+) accesses, (\d+) while paused", output, re.M)
    timing = re.search(r"^done from cycle (\d+)(, R1 (\d+) R2 (\d+))?", output, re.M)
    passed = status == 0 and f"FAULT CASE PASS {case.name}" in output
    note = ""
    if armed != run_faults.fault_count(case.faults):
        passed, note = False, f"{armed} faults armed"
    elif not passed:
        errors = re.findall(r"^FAULT BENCH ERROR \w+: (.*?) \(core cycle", output, re.M)
        note = "; ".join(errors[:2]) if errors else f"exit {status}, see {log_path}"
    extra = []
    if timing:
        extra.append(f"done {timing[1]}" + (f" R1 {timing[3]} R2 {timing[4]}" if timing[2] else ""))
    if counts:
        extra.append("accesses " + "/".join(f"{made}+{paused}p" for _, made, paused in counts))
    return (passed, int(seen[1], 16) if seen else None, int(seen[2], 16) if seen else None, note, seconds,
            ", ".join(extra))


def fault_run(source, folder, cases, jobs=THREADS, netlist=None, report=print):
    """Build and run every case. Returns the failures, one line each."""
    folder = Path(folder).resolve()
    source = Path(source).resolve() if source else None
    started = time.monotonic()
    try:
        program = build(source, folder, netlist)
    except RuntimeError as error:
        report(f"retention fault run: {error}")
        return [f"build: {error}"]
    build_seconds = time.monotonic() - started
    report(f"retention fault run: built in {build_seconds:.1f} s{' from ' + str(netlist) if netlist else ''}")

    expectations = {}
    done_cycles = {}
    for case in cases:
        fail_bits, fail_word, done_cycle = predict_retention.predict_case(case.faults + case.bench)
        expectations[case.name] = (fail_bits, fail_word, disagreement(case, fail_bits, fail_word))
        # the predicted done cycle holds where every resume is performed in its exact cycle
        if not netlist and ("+pause" not in case.bench or "+force_resume" in case.bench):
            done_cycles[case.name] = done_cycle

    # The bench must refuse a wrong expectation: a retention fault found in a
    # pause, against the fault-free result.
    checks = [Case("wrong_expectation", ["+fault1=retain1:300:5:4000"], ["+pause", "+hold=5000:100"], None)]
    timeout = NETLIST_CASE_TIMEOUT_S if netlist else CASE_TIMEOUT_S

    runs_started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(jobs, THREADS))) as pool:
        futures = {case.name: pool.submit(run_case, program, folder, case, *expectations[case.name][:2], timeout)
                   for case in cases}
        check_futures = [pool.submit(run_case, program, folder, check, 0, 0, timeout) for check in checks]
        results = {name: future.result() for name, future in futures.items()}
        check_results = [future.result() for future in check_futures]
    runs_seconds = time.monotonic() - runs_started

    failures = []
    report(f"{'case':<22} {'expected':<50} {'seen':<50} {'s':>6}  result")
    for case in cases:
        fail_bits, fail_word, worked_off = expectations[case.name]
        passed, seen_status, seen_word, note, seconds, extra = results[case.name]
        expected = f"{fail_bits:x} {predict.describe(fail_word)}"
        seen = "-" if seen_word is None else f"{(seen_status >> 4) & 15:x} {predict.describe(seen_word)}"
        if worked_off:
            passed, note = False, "predictor against worked: " + ", ".join(worked_off)
        seen_done = re.match(r"done (\d+)", extra)
        if passed and case.name in done_cycles and (not seen_done or int(seen_done[1]) != done_cycles[case.name]):
            passed, note = False, f"done not in the predicted cycle {done_cycles[case.name]}"
        if passed and case.miss:
            if not case.retention or fail_word:
                passed, note = False, "a miss is expected only of a retention fault"
            else:
                note = "expected miss: no cell waits longer than its retention time"
        if not passed:
            failures.append(f"{case.name}: {note or 'differs'} (expected {expected}, seen {seen})")
        details = "  ".join(text for text in (note, extra) if text)
        report(f"{case.name:<22} {expected:<50} {seen:<50} {seconds:6.2f}  "
               f"{'pass' if passed else 'FAIL'}{'  ' + details if details else ''}")
    for check, (check_passed, _, check_word, _, check_seconds, _) in zip(checks, check_results):
        check_seen = "-" if check_word is None else predict.describe(check_word)
        check_ok = not check_passed and check_word is not None
        report(f"{check.name:<22} {'0 no failure (wrong on purpose)':<50} {check_seen:<50} {check_seconds:6.2f}  "
               f"{'refused, as it must be' if check_ok else 'NOT REFUSED'}")
        if not check_ok:
            failures.append(f"{check.name}: the bench passed a wrong expectation")

    total = time.monotonic() - started
    report(f"retention fault run: build {build_seconds:.1f} s, {len(cases) + len(checks)} runs {runs_seconds:.1f} s "
           f"({jobs} at a time), total {total:.1f} s")
    report("RETENTION FAULT RUN FAIL" if failures else "RETENTION FAULT RUN PASS")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--source", type=Path, help="release 1.8's sources: design.json and the files it names")
    parser.add_argument("--netlist", type=Path, help="a netlist of release 1.8 in place of the sources")
    parser.add_argument("--build", type=Path, default=Path("build/retention_faults"), help="build and log folder")
    parser.add_argument("--cases", type=Path, default=DEFAULT_CASES)
    parser.add_argument("--no-mbist-cases", action="store_true", help="leave out release 1.7's fault cases")
    parser.add_argument("--only", nargs="*", help="run only these cases")
    parser.add_argument("--jobs", type=int, default=THREADS, help=f"cases run at once, at most {THREADS}")
    arguments = parser.parse_args()
    if not arguments.source and not arguments.netlist:
        parser.error("give --source or --netlist")
    try:
        cases = load_cases(arguments.cases)
        if not arguments.no_mbist_cases:
            cases = mbist_cases() + cases
    except (OSError, ValueError) as error:
        print(f"retention fault run: {error}")
        return 1
    if len({case.name for case in cases}) != len(cases):
        print("retention fault run: a case name is used twice")
        return 1
    if arguments.only:
        missing = set(arguments.only) - {case.name for case in cases}
        if missing:
            print(f"retention fault run: no case {', '.join(sorted(missing))}")
            return 1
        cases = [case for case in cases if case.name in arguments.only]
    if arguments.netlist:
        skipped = [case.name for case in cases if any(argument.split("=")[0] in SOURCE_ONLY for argument in case.bench)]
        if skipped:
            print(f"retention fault run: on a netlist, without {', '.join(skipped)}, whose resumes are forced")
        cases = [case for case in cases if case.name not in skipped]
        if not cases:
            print("retention fault run: no case runs on a netlist")
            return 1
    for case in cases:
        try:
            predict_retention.parse(case.faults + case.bench)
        except ValueError as error:
            print(f"retention fault run: case {case.name}: {error}")
            return 1
    failures = fault_run(arguments.source, arguments.build, cases, arguments.jobs, arguments.netlist)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
