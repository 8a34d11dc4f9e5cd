#!/usr/bin/env python3
"""Fault run of the memory self-test.

Builds the fault bench once around the design's sources, with the fault model
in place of the kit's macro model, and runs every case of the list. Each case
must give the MBIST_STATUS and MBIST_FAIL that predict.py gives, and predict.py
must agree with the case's worked expectation where the list has one.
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
sys.path.insert(0, str(HERE))
sys.dont_write_bytecode = True
import predict  # noqa: E402

# The compile command comes from the make include in tools/, which sets
# MBIST_COMPILE; the runs here take at most four threads.
THREADS = 4


def compiler():
    text = os.environ.get("MBIST_COMPILE", "").strip()
    if not text:
        raise RuntimeError("MBIST_COMPILE is not set; run the fault run through make")
    return shlex.split(text)


CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
BENCH_TOP = "fault_tb"
CASE_TIMEOUT_S = 120

FAULT_MODEL = HERE / "fault_sram.v"
FAULT_BENCH = HERE / "fault_tb.sv"
DEFAULT_CASES = HERE / "fault_cases.txt"


class Case:
    def __init__(self, name, plusargs, worked):
        self.name = name
        self.plusargs = plusargs
        self.worked = worked
        self.tables_clean = not any(argument.startswith(("+fault2=", "+fault3=")) for argument in plusargs)


def load_cases(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = [part.strip() for part in line.split("|")]
        if len(parts) != 3 or not re.fullmatch(r"\w+", parts[0]):
            raise ValueError(f"{path}:{number}: expected 'name | plusargs | expectation'")
        worked = None
        if parts[2] == "none":
            worked = {"valid": 0, "fail_bits": 0}
        elif parts[2]:
            worked = {}
            for item in parts[2].split():
                key, _, value = item.partition("=")
                if key not in ("macro", "address", "element", "background", "bit", "multiple", "fail_bits") or not value:
                    raise ValueError(f"{path}:{number}: unknown field '{item}'")
                worked[key] = int(value, 0)
            worked["valid"] = 1
            worked.setdefault("fail_bits", 1 << worked.get("macro", 0))
        cases.append(Case(parts[0], parts[1].split(), worked))
    if len({case.name for case in cases}) != len(cases):
        raise ValueError(f"{path}: a case name is used twice")
    return cases


def worked_disagreement(case, fail_bits, fail_word):
    """The fields where predict.py differs from the worked expectation."""
    if case.worked is None:
        return []
    fields = predict.decode(fail_word)
    fields["fail_bits"] = fail_bits
    return [f"{key} {fields[key]} (worked {value})" for key, value in case.worked.items() if fields[key] != value]


def modules_in(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))


def build(source, folder):
    """Compile the bench once. Returns the program, or raises RuntimeError."""
    design = json.loads((source / "design.json").read_text())
    model_modules = modules_in(FAULT_MODEL)
    macros = design.get("macros", [])
    if not macros:
        raise RuntimeError("design.json lists no macros")
    for macro in macros:
        if macro not in model_modules:
            raise RuntimeError(f"the fault model does not model {macro}")
    # a source that defines a macro would stand in for the fault model
    files = [source / name for name in design["files"] if not modules_in(source / name) & set(macros)]
    kit = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref"))
    cells = [kit / name for name in CELL_MODELS]
    for path in [*files, *cells]:
        if not path.is_file():
            raise RuntimeError(f"missing source {path}")

    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    command = [*compiler(), "--top-module", BENCH_TOP, "--Mdir", str(folder / "obj"), "-o", BENCH_TOP,
               *map(str, files), str(FAULT_MODEL), str(FAULT_BENCH), *map(str, cells)]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    program = folder / "obj" / BENCH_TOP
    if done.returncode or not program.is_file():
        errors = [line for line in (folder / "build.log").read_text().splitlines() if line.startswith("%Error")]
        raise RuntimeError(f"the bench does not build: {errors[0] if errors else 'see ' + str(folder / 'build.log')}")
    return program


def fault_count(plusargs):
    return sum(len([text for text in argument.split("=", 1)[1].split("/") if text]) for argument in plusargs)


def run_case(program, folder, name, plusargs, fail_bits, fail_word, contents):
    """One simulation. Returns (verdict, seen status, seen word, done window, seconds, note)."""
    arguments = [f"+case={name}", *plusargs, f"+expect_fail_bits={fail_bits:x}", f"+expect_fail_word={fail_word:08x}"]
    if contents:
        arguments.append("+contents")
    log_path = folder / f"{name}.log"
    started = time.monotonic()
    try:
        done = subprocess.run([str(program), *arguments], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=CASE_TIMEOUT_S, cwd=folder)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n", -1
    seconds = time.monotonic() - started
    log_path.write_text(output)

    seen = re.search(rf"case {name}: seen\s+status (\w+) fail (\w+)", output)
    window = re.search(r"done between core cycles (\d+) and (\d+)", output)
    armed = len(re.findall(r"^fault model: .* armed with ", output, re.M))
    passed = status == 0 and f"FAULT CASE PASS {name}" in output
    note = ""
    if armed != fault_count(plusargs):
        passed, note = False, f"{armed} faults armed"
    elif not passed:
        errors = re.findall(r"^FAULT BENCH ERROR \w+: (.*?) \(core cycle", output, re.M)
        note = "; ".join(errors[:2]) if errors else f"exit {status}, see {log_path}"
    return (passed, int(seen[1], 16) if seen else None, int(seen[2], 16) if seen else None,
            f"{window[1]}-{window[2]}" if window else "-", seconds, note)


def fault_run(source, folder, cases, jobs=THREADS, report=print):
    """Build and run every case. Returns the failures, one line each, none when every case agrees."""
    folder = Path(folder).resolve()
    source = Path(source).resolve()
    started = time.monotonic()
    try:
        program = build(source, folder)
    except RuntimeError as error:
        report(f"fault run: {error}")
        return [f"build: {error}"]
    build_seconds = time.monotonic() - started
    report(f"fault run: built in {build_seconds:.1f} s")

    expectations = {}
    for case in cases:
        fail_bits, fail_word, _ = predict.predict(case.plusargs)
        expectations[case.name] = (fail_bits, fail_word, worked_disagreement(case, fail_bits, fail_word))

    # The bench must see a wrong expectation: the review's fault against the
    # fault-free result.
    check_name = "wrong_expectation"
    check_plusargs = ["+fault0=rise_set:200:3:100:3"]

    runs_started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(jobs, THREADS))) as pool:
        futures = {case.name: pool.submit(run_case, program, folder, case.name, case.plusargs,
                                          *expectations[case.name][:2], case.tables_clean) for case in cases}
        check = pool.submit(run_case, program, folder, check_name, check_plusargs, 0, 0, False)
        results = {name: future.result() for name, future in futures.items()}
        check_result = check.result()
    runs_seconds = time.monotonic() - runs_started

    failures = []
    report(f"{'case':<18} {'expected':<52} {'seen':<52} {'done':<12} {'s':>5}  result")
    for case in cases:
        fail_bits, fail_word, disagreement = expectations[case.name]
        passed, seen_status, seen_word, window, seconds, note = results[case.name]
        expected = f"{fail_bits:x} {predict.describe(fail_word)}"
        seen = "-" if seen_word is None else f"{(seen_status >> 4) & 15:x} {predict.describe(seen_word)}"
        if disagreement:
            passed, note = False, "predictor against worked: " + ", ".join(disagreement)
        if not passed:
            failures.append(f"{case.name}: {note or 'differs'} (expected {expected}, seen {seen})")
        report(f"{case.name:<18} {expected:<52} {seen:<52} {window:<12} {seconds:5.2f}  "
               f"{'pass' if passed else 'FAIL'}{'  ' + note if note else ''}")
    check_passed, _, check_word, _, check_seconds, _ = check_result
    check_seen = "-" if check_word is None else predict.describe(check_word)
    check_ok = not check_passed and check_word is not None
    report(f"{check_name:<18} {'0 no failure (wrong on purpose)':<52} {check_seen:<52} {'':<12} {check_seconds:5.2f}  "
           f"{'refused, as it must be' if check_ok else 'NOT REFUSED'}")
    if not check_ok:
        failures.append(f"{check_name}: the bench passed a wrong expectation")

    total = time.monotonic() - started
    report(f"fault run: build {build_seconds:.1f} s, {len(cases) + 1} runs {runs_seconds:.1f} s "
           f"({jobs} at a time), total {total:.1f} s")
    report("FAULT RUN FAIL" if failures else "FAULT RUN PASS")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--source", type=Path, default=HERE.parent.parent,
                        help="folder with design.json and the sources it names (default: the repository)")
    parser.add_argument("--build", type=Path, default=Path("build/mbist_faults"), help="build and log folder")
    parser.add_argument("--cases", type=Path, default=DEFAULT_CASES)
    parser.add_argument("--only", nargs="*", help="run only these cases")
    parser.add_argument("--jobs", type=int, default=THREADS, help=f"cases run at once, at most {THREADS}")
    arguments = parser.parse_args()
    try:
        cases = load_cases(arguments.cases)
    except (OSError, ValueError) as error:
        print(f"fault run: {error}")
        return 1
    if arguments.only:
        missing = set(arguments.only) - {case.name for case in cases}
        if missing:
            print(f"fault run: no case {', '.join(sorted(missing))}")
            return 1
        cases = [case for case in cases if case.name in arguments.only]
    for case in cases:
        try:
            predict.parse_plusargs(case.plusargs)
        except ValueError as error:
            print(f"fault run: case {case.name}: {error}")
            return 1
    return 1 if fault_run(arguments.source, arguments.build, cases, arguments.jobs) else 0


if __name__ == "__main__":
    sys.exit(main())
