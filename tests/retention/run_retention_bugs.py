#!/usr/bin/env python3
"""Deliberate bugs of the self-test's data-retention pause.

Each patch in bugs/ and each of release 1.7's patches in ../mbist/bugs/ that
still applies goes into a fresh copy of release 1.8's sources, and the
retention fault run must fail on the copy. The unpatched copy must pass it
first. With --bench, the copy's own bench also runs on every copy.
"""

import argparse
import shutil
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "mbist"))
sys.dont_write_bytecode = True
import run_bugs  # noqa: E402
import run_retention  # noqa: E402

# what each bug breaks
BUGS = {
    "pause_on_checkerboard": "a third pause, after element 0 of the checkerboard",
    "pause_element_late": "the first pause in cycle 1,537, and a 0 cell's decay found in element 3",
    "read_while_paused": "the compares take a read in every paused cycle, and every macro fails",
    "access_while_paused": "the macros are read in every cycle of a pause",
    "request_kept": "the start without the pause bit after a paused test pauses",
    "paused_not_reset": "paused reads 1 after a core reset during a pause",
    "resume_remembered": "a resume in cycle 512 skips the first pause",
    "resume_first_cycle_ignored": "a resume in the first paused cycle waits a cycle, and done comes late",
    "ported_arm_after_done": "the table word written after done does not read back",
    "ported_element_skipped": "done 1,024 cycles early",
}

MBIST_BUGS = HERE.parent / "mbist" / "bugs"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--source", type=Path, required=True, help="release 1.8's sources")
    parser.add_argument("--build", type=Path, default=Path("build/retention_bugs"), help="copies, builds and logs")
    parser.add_argument("--cases", type=Path, default=run_retention.DEFAULT_CASES)
    parser.add_argument("--jobs", type=int, default=run_retention.THREADS)
    parser.add_argument("--bench", action="store_true", help="also run the copy's own bench on every copy")
    arguments = parser.parse_args()

    started = time.monotonic()
    source = arguments.source.resolve()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    cases = run_retention.mbist_cases() + run_retention.load_cases(arguments.cases)
    patches = sorted((HERE / "bugs").glob("*.patch"))
    names = [patch.stem for patch in patches]
    if not patches or set(names) != set(BUGS):
        print(f"bugs: the patches {names} do not match the list {sorted(BUGS)}")
        return 1
    mbist_patches = sorted(MBIST_BUGS.glob("*.patch"))
    if not mbist_patches:
        print(f"bugs: no patches in {MBIST_BUGS}")
        return 1

    failed = False
    rows = []

    copy = build / "unpatched"
    run_bugs.fresh_copy(source, copy)
    with open(build / "unpatched.txt", "w") as log:
        failures = run_retention.fault_run(copy, copy / "build", cases, arguments.jobs,
                                           report=lambda line: print(line, file=log))
    if failures:
        failed = True
        print(f"bugs: the unpatched sources fail the fault run: {failures[0]}")
    else:
        print("bugs: the unpatched sources pass the fault run")
    if arguments.bench:
        bench_failures = run_bugs.bench_run(copy, build / "unpatched_bench")
        if bench_failures:
            failed = True
            print(f"bugs: the unpatched sources fail the bench: {bench_failures[0]}")
        else:
            print("bugs: the unpatched sources pass the bench")

    not_applied = []
    for patch in patches + mbist_patches:
        release = "1.8" if patch.parent == HERE / "bugs" else "1.7"
        name = patch.stem if release == "1.8" else f"mbist_{patch.stem}"
        bug_started = time.monotonic()
        copy = build / name
        run_bugs.fresh_copy(source, copy)
        applied, message = run_bugs.apply(patch, copy)
        if not applied:
            shutil.rmtree(copy, ignore_errors=True)
            if release == "1.8":
                failed = True
                rows.append((name, "does not apply", "-", "FAIL"))
            else:
                not_applied.append(f"{patch.name} ({message.splitlines()[-1] if message else 'rejected'})")
            continue
        with open(build / f"{name}.txt", "w") as log:
            failures = run_retention.fault_run(copy, copy / "build", cases, arguments.jobs,
                                               report=lambda line: print(line, file=log))
        fault_verdict = f"{len(failures)} failures, first {failures[0]}" if failures else "passes"
        bench_verdict = "-"
        caught = bool(failures)
        if arguments.bench:
            bench = run_bugs.bench_run(copy, build / f"{name}_bench")
            bench_verdict = f"{len(bench)} runs fail, first {bench[0]}" if bench else "passes"
            caught = caught or bool(bench)
        failed |= not caught
        rows.append((name, fault_verdict, bench_verdict,
                     f"caught ({time.monotonic() - bug_started:.0f} s)" if caught else "NOT CAUGHT"))

    for name, fault_verdict, bench_verdict, verdict in rows:
        print(f"{name}: {verdict}")
        if name in BUGS:
            print(f"  breaks: {BUGS[name]}")
        print(f"  fault run: {fault_verdict}")
        if arguments.bench:
            print(f"  bench: {bench_verdict}")
    for text in not_applied:
        print(f"release 1.7's {text} does not apply to release 1.8's sources")
    print(f"bugs: total {time.monotonic() - started:.0f} s, logs in {build}")
    print("BUGS FAIL" if failed else "BUGS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
