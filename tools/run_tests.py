#!/usr/bin/env python3
"""Run top-level tests side by side and count them.

Usage: run_tests.py SIMULATOR CASES_DIR LOG_DIR TEST:CASE[:ARG,...] [...]
CASE may name several cases joined by commas. The optional third field gives
plusargs without their plus signs, joined by commas: sram_release:zero:start_us=0
runs the simulator with +start_us=0. An item --sim=PATH or --logs=DIR applies
to the tests after it, so that the tests of two simulators share one pool.
Tests start in the order given.
A test passes only if the simulator exits 0 and prints "PASS <test>". A
crash, a timeout or a missing PASS line counts as a failure. JOBS sets how many
tests run at once (12 by default).
"""
import concurrent.futures
import os
import subprocess
import sys
import time

TIMEOUT = 3600


def run(simulator, cases, logs, spec):
    fields = spec.split(":")
    if len(fields) not in (2, 3) or not all(fields):
        return spec, False, 0.0, None
    test, case = fields[:2]
    args = [f"+{arg}" for arg in fields[2].split(",")] if len(fields) == 3 else []
    name = "_".join([test, case] + ([fields[2]] if args else []))
    log = os.path.join(logs, name.replace(",", "_").replace("=", "") + ".log")
    start = time.time()
    try:
        folders = ",".join(f"{cases}/{name}" for name in case.split(","))
        result = subprocess.run([simulator, f"+case={folders}", f"+test={test}"] + args,
                                capture_output=True, text=True, timeout=TIMEOUT)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode() + "\ntimeout\n", -1
    open(log, "w").write(output)
    passed = code == 0 and f"PASS {test}" in output
    return spec, passed, time.time() - start, log


def main():
    simulator, cases, logs = sys.argv[1:4]
    jobs = []
    for item in sys.argv[4:]:
        if item.startswith("--sim="):
            simulator = item[len("--sim="):]
        elif item.startswith("--logs="):
            logs = item[len("--logs="):]
        else:
            os.makedirs(logs, exist_ok=True)
            jobs.append((simulator, logs, item))
    if not jobs:
        print("FAIL no tests given")
        sys.exit(1)
    passed = failed = 0
    workers = int(os.environ.get("JOBS", "12"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for spec, ok, seconds, log in pool.map(lambda job: run(job[0], cases, job[1], job[2]), jobs):
            if log is None:
                print(f"FAIL {spec}: not of the form TEST:CASE[:ARG,...]")
            else:
                print(f"{'PASS' if ok else 'FAIL'} {spec} ({seconds:.0f} s, {log})")
            if not ok and log is not None:
                for line in open(log).read().splitlines()[-15:]:
                    print("    " + line)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
