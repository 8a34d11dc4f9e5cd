#!/usr/bin/env python3
"""Deliberate bugs of the memory self-test.

Each patch in bugs/ goes into a fresh copy of release 1.7's sources, and the
fault run must fail on the copy. The unpatched copy must pass it first. With
--bench, the copy's own bench also runs on the unpatched copy and on the bugs
that it is meant to catch.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.dont_write_bytecode = True
import run_faults  # noqa: E402

# what each bug breaks, and what catches it in the fault run
BUGS = {
    "element_skipped": "done about 1,024 cycles early, and a fault that element 5 finds first is missed",
    "descending_up": "the review's coupling is found on the checkerboard in element 2, not in element 3",
    "compare_bit_ignored": "a bit 31 fault of bank even, table 0 or table 1 is missed",
    "fail_not_sticky": "table 1's fail bit is clear at done",
    "start_outside_held": "the start in WAIT_START answers OKAY and runs a test",
    "arm_after_done": "the table word written after done does not read back",
    "survivor_encoder_bit": "a table word failing in bits 3 and 31 loses the multi-bit flag",
}

# bugs that the copy's bench catches as well, by its refused starts and its
# table check after a test
BENCH_BUGS = ("start_outside_held", "arm_after_done")

KIT_MACRO_MODELS = ["sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
                    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
# The bench's long processes take many minutes to compile with optimization.
BENCH_MAKE_FLAGS = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
BENCH_TIMEOUT_S = 900


def fresh_copy(source, folder):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder, ignore=shutil.ignore_patterns("build", "obj", "obj_dir"))


def apply(patch, folder):
    done = subprocess.run(["patch", "-p1", "-s", "-F0", "-d", str(folder), "-i", str(patch)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return done.returncode == 0, done.stdout.strip()


def bench_run(copy, folder):
    """Build the copy's own bench with the kit's macro model and run every run of its design.json.

    Returns the failed runs, or a one-line reason why the bench could not run.
    """
    design = json.loads((copy / "design.json").read_text())
    bench = design.get("bench", {})
    kit = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref"))
    files = [copy / name for name in design["files"] + bench.get("files", [])]
    models = [kit / name for name in KIT_MACRO_MODELS + run_faults.CELL_MODELS]
    folder.mkdir(parents=True, exist_ok=True)
    command = [*run_faults.compiler(), *BENCH_MAKE_FLAGS, "--top-module", bench["top"], "--Mdir", str(folder / "obj"),
               "-o", "bench", *map(str, files + models)]
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        return [f"the bench does not build, see {folder / 'build.log'}"]

    # the cases come from the copy's own model, as the bench expects them
    generator = copy / "model" / "gen_cases.py"
    if generator.is_file():
        with open(folder / "gen_cases.log", "w") as log:
            if subprocess.run([sys.executable, str(generator)], stdout=log, stderr=subprocess.STDOUT, cwd=copy).returncode:
                return [f"the cases are not made, see {folder / 'gen_cases.log'}"]

    period = design["clocks"][0]["period_ns"]
    failed = []
    for number, run in enumerate(bench.get("plusargs", [])):
        arguments = [*run.split(), f"+period_ns={period}"]
        log = folder / f"run{number}.log"
        try:
            done = subprocess.run([str(folder / "obj" / "bench"), *arguments], stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, cwd=copy, timeout=BENCH_TIMEOUT_S)
            output, status = done.stdout, done.returncode
        except subprocess.TimeoutExpired:
            output, status = "timed out\n", -1
        log.write_text(output)
        if status != 0 or "BENCH PASS" not in output:
            first = next((line for line in output.splitlines() if "BENCH FAIL" in line), f"exit {status}")
            failed.append(f"{run}: {first[:160]}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--source", type=Path, required=True,
                        help="release 1.7's sources: design.json, rtl/ and, for --bench, tb/ and tests/")
    parser.add_argument("--build", type=Path, default=Path("build/mbist_bugs"), help="copies, builds and logs")
    parser.add_argument("--cases", type=Path, default=run_faults.DEFAULT_CASES)
    parser.add_argument("--jobs", type=int, default=run_faults.THREADS)
    parser.add_argument("--bench", action="store_true", help="also run the copy's bench on the bugs it should catch")
    arguments = parser.parse_args()

    started = time.monotonic()
    source = arguments.source.resolve()
    build = arguments.build.resolve()
    cases = run_faults.load_cases(arguments.cases)
    patches = sorted((HERE / "bugs").glob("*.patch"))
    names = [patch.stem for patch in patches]
    if not patches or set(names) != set(BUGS):
        print(f"bugs: the patches {names} do not match the list {sorted(BUGS)}")
        return 1

    failed = False
    rows = []

    # unpatched
    copy = build / "unpatched"
    fresh_copy(source, copy)
    with open(build / "unpatched.txt", "w") as log:
        failures = run_faults.fault_run(copy, copy / "build", cases, arguments.jobs, report=lambda line: print(line, file=log))
    if failures:
        failed = True
        print(f"bugs: the unpatched sources fail the fault run: {failures[0]}")
    else:
        print("bugs: the unpatched sources pass the fault run")
    bench_failures = None
    if arguments.bench:
        bench_failures = bench_run(copy, build / "unpatched_bench")
        if bench_failures:
            failed = True
            print(f"bugs: the unpatched sources fail the bench: {bench_failures[0]}")
        else:
            print("bugs: the unpatched sources pass the bench")

    for patch in patches:
        name = patch.stem
        bug_started = time.monotonic()
        copy = build / name
        fresh_copy(source, copy)
        applied, message = apply(patch, copy)
        if not applied:
            failed = True
            rows.append((name, "does not apply: " + message.splitlines()[0] if message else "does not apply", "-", "FAIL"))
            continue
        with open(build / f"{name}.txt", "w") as log:
            failures = run_faults.fault_run(copy, copy / "build", cases, arguments.jobs,
                                            report=lambda line: print(line, file=log))
        fault_verdict = f"{len(failures)} failures, first {failures[0]}" if failures else "passes"
        bench_verdict = "not run (--bench)" if name in BENCH_BUGS else "-"
        caught = bool(failures)
        if arguments.bench and name in BENCH_BUGS:
            bench = bench_run(copy, build / f"{name}_bench")
            bench_verdict = f"{len(bench)} runs fail, first {bench[0]}" if bench else "passes"
            caught = caught or bool(bench)
        failed |= not caught
        rows.append((name, fault_verdict, bench_verdict, f"caught ({time.monotonic() - bug_started:.0f} s)"
                     if caught else "NOT CAUGHT"))

    for name, fault_verdict, bench_verdict, verdict in rows:
        print(f"{name}: {verdict}")
        print(f"  breaks: {BUGS[name]}")
        print(f"  fault run: {fault_verdict}")
        print(f"  bench: {bench_verdict}")
    print(f"bugs: total {time.monotonic() - started:.0f} s, logs in {build}")
    print("BUGS FAIL" if failed else "BUGS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
