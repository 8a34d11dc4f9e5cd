#!/usr/bin/env python3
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
BENCH = HERE / "reset_tb.sv"
BENCH_TOP = "reset_tb"
THREADS = 4
BUILD_TIMEOUT_S = 900
CASE_TIMEOUT_S = 300

CASES = ("snapshot_held", "snapshot_wait", "snapshot_drain", "reset_running", "reset_table_write")

CELL_MODELS = ("sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v")
MACRO_CORES = {
    "RM_IHPSG13_1P_": "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


def compiler():
    text = os.environ.get("RESET_COMPILE", "").strip()
    if not text:
        raise RuntimeError("RESET_COMPILE is not set; run the cases through make")
    return shlex.split(text)


def sources(source):
    design = json.loads((source / "design.json").read_text())
    kit = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref"))
    if not kit.is_dir():
        raise RuntimeError(f"no PDK libraries at {kit}")
    macros = design.get("macros", [])
    if not macros:
        raise RuntimeError("design.json lists no macros")
    models = []
    for macro in macros:
        models.append(kit / "sg13g2_sram" / "verilog" / f"{macro}.v")
        core = next((path for prefix, path in MACRO_CORES.items() if macro.startswith(prefix)), None)
        if core is None:
            raise RuntimeError(f"no behavioural core known for {macro}")
        if kit / core not in models:
            models.append(kit / core)
    files = [source / name for name in design["files"]] + models + [kit / name for name in CELL_MODELS] + [BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing source {missing[0]}")
    return files


def build(source, folder):
    files = sources(source)
    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    command = [*compiler(), "--top-module", BENCH_TOP, "--Mdir", str(folder / "obj"), "-o", BENCH_TOP,
               *map(str, files)]
    (folder / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        try:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the bench did not build in {BUILD_TIMEOUT_S} s")
    program = folder / "obj" / BENCH_TOP
    if done.returncode or not program.is_file():
        raise RuntimeError(f"the bench does not build, exit {done.returncode}, see {folder / 'build.log'}")
    return program


def run_case(program, folder, name):
    """One simulation. Returns (verdict, note, detail lines, seconds); verdict is PASS, FAIL or ERROR."""
    log_path = folder / f"{name}.log"
    started = time.monotonic()
    try:
        done = subprocess.run([str(program), f"+test={name}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=CASE_TIMEOUT_S, cwd=folder)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else expired.stdout or ""
        log_path.write_text(output)
        return "ERROR", f"no result after {CASE_TIMEOUT_S} s", [], time.monotonic() - started
    seconds = time.monotonic() - started
    log_path.write_text(output)

    # a case fails only by a complete run that ends in BENCH FAIL; anything else is an error
    details = re.findall(rf"^reset_tb: {name} ((?:offset|write edge) .*)$", output, re.M)
    timed_out = re.search(r"^reset_tb: case \w+ TIMEOUT (.*)$", output, re.M)
    result = re.search(rf"^reset_tb: case {name} (PASS|FAIL)(.*)$", output, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL)$", output, re.M)
    if timed_out:
        return "ERROR", f"bench time-out {timed_out[1]}", details, seconds
    if not result or not verdict:
        return "ERROR", f"no verdict, exit {status}, see {log_path}", details, seconds
    if result[1] == "PASS" and verdict[1] == "PASS" and status == 0:
        return "PASS", "", details, seconds
    if result[1] == "FAIL" and verdict[1] == "FAIL" and status != 0:
        return "FAIL", result[2].lstrip(", "), details, seconds
    return "ERROR", f"verdicts disagree (case {result[1]}, bench {verdict[1]}, exit {status})", details, seconds


def main():
    parser = argparse.ArgumentParser(description="Snapshot and core-reset cases of reset_tb.sv on one source tree.")
    parser.add_argument("--source", type=Path, required=True, help="source tree with design.json")
    parser.add_argument("--build", type=Path, required=True, help="build and log folder")
    parser.add_argument("--expect-fail", action="store_true", help="every case must fail")
    parser.add_argument("--only", nargs="+", choices=CASES, help="run only these cases")
    arguments = parser.parse_args()
    source = arguments.source.resolve()
    folder = arguments.build.resolve()
    cases = arguments.only or list(CASES)

    started = time.monotonic()
    try:
        program = build(source, folder)
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"reset: build ERROR: {error}")
        print(f"reset: {len(cases)} cases not run, the bench does not build")
        return 1
    print(f"reset: built in {time.monotonic() - started:.1f} s from {source}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = {name: pool.submit(run_case, program, folder, name) for name in cases}
        results = {name: future.result() for name, future in futures.items()}

    counts = {"PASS": 0, "FAIL": 0, "ERROR": 0}
    for name in cases:
        verdict, note, details, seconds = results[name]
        counts[verdict] += 1
        print(f"reset: {name} {verdict} {seconds:.1f} s{': ' + note if note else ''}")
        for line in details:
            print(f"reset:   {line}")

    total = time.monotonic() - started
    if arguments.expect_fail:
        met = counts["FAIL"] == len(cases)
        print(f"reset: expected to fail: {counts['FAIL']} of {len(cases)} cases failed, {counts['PASS']} passed, "
              f"{counts['ERROR']} errors, {total:.0f} s, {'as expected' if met else 'NOT AS EXPECTED'}")
        return 0 if met else 1
    print(f"reset: {counts['PASS']} passed, {counts['FAIL'] + counts['ERROR']} failed")
    return 0 if counts["PASS"] == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
