#!/usr/bin/env python3
"""Take each checked-word and geometry check out of a copy of the RTL and show that its top-level test fails."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["rtl", "sim", "tb", "tests/system"]
BUILD_TIMEOUT = 7200

# Defines of the two short-frame simulators, as in the recipes of tests/system/Makefile
KINDS = {
    "main": ["+define+FRAME_ROWS=16"],
    "checked": ["+define+FRAME_ROWS=16", "+define+CHECKED_TESTS"],
}

SEQ = "rtl/ctrl/seq.sv"
SPI = "rtl/ctrl/spi_slave.sv"
REGS = "rtl/ctrl/reg_file.sv"
SBUF_RX = "rtl/sbuf/sbuf_rx.sv"
CHECK = "rtl/sbuf/sbuf_check.sv"
LANE = "rtl/lane/lane.sv"
FRAME_ASM = "rtl/out/frame_asm.sv"

# name, file, exact text, replacement, simulator, test
TAKEOUTS = [
    ("rows", SEQ,
     "(swap_committed && (size_over || rows_differ))",
     "(swap_committed && size_over)",
     "checked", "geometry_rows:short_rot,zero"),
    ("words_copy", SEQ,
     "assign geometry_fail  = fill_geometry_bad || words_changed || ",
     "assign geometry_fail  = fill_geometry_bad || ",
     "checked", "stripe_words:words1,words64"),
    ("marks", REGS,
     "    if (bus_fail) begin\n      mark = bus_fail_command",
     "    if (1'b0) begin\n      mark = bus_fail_command",
     "checked", "spi_marks:zero"),
    ("marks_reached", REGS,
     "mark = bus_fail_command ? 2'b11 : reached;",
     "mark = bus_fail_command ? 2'b11 : 2'b00;",
     "checked", "spi_marks:zero"),
    ("crc_compare", SPI,
     "assign crc_ok    = crc_in == crc_expect;",
     "assign crc_ok    = 1'b1;",
     "checked", "spi_check:zero"),
    ("partial_word", SPI,
     "bit_index != 5'd0 && (!command_done || write_txn);",
     "bit_index != 5'd0 && !command_done;",
     "checked", "spi_check:zero"),
    ("flag_ack", REGS,
     "assign ack_match = log_count != 0 && ack_hit;",
     "assign ack_match = log_count != 0;",
     "checked", "flag_read:zero"),
    ("address_sum", SBUF_RX,
     "if (rows_over || (words_match && !sums_match)) geometry_bad <= 1'b1;",
     "if (rows_over) geometry_bad <= 1'b1;",
     "checked", "geometry_tiles:zero"),
    ("column_bound", SBUF_RX,
     "      if (column_bad) geometry_bad <= 1'b1;\n",
     "",
     "checked", "geometry_tiles:zero"),
    ("row_bound", SBUF_RX,
     "if (rows_over || (words_match && !sums_match)) geometry_bad <= 1'b1;",
     "if (words_match && !sums_match) geometry_bad <= 1'b1;",
     "checked", "geometry_tiles:zero"),
    ("size", SEQ,
     "(swap_committed && (size_over || rows_differ))",
     "(swap_committed && rows_differ)",
     "checked", "geometry_half:zero"),
    ("start_over", SEQ,
     "if (swap_empty && !swap_committed && !fill_stripe_valid) begin",
     "if (swap_empty && !swap_committed) begin",
     "main", "sram_release:zero,short_rot"),
    ("row_compare", CHECK,
     "bad <= sum_valid && !flush && sum_last && !sum_zero && row_sum != read_data[check_half];",
     "bad <= 1'b0;",
     "checked", "sram_flip:zero,short_rot"),
    ("column_weights", CHECK,
     "matrix <= ALPHA_TABLE[64*column_q +: 64];",
     "matrix <= ALPHA_TABLE[63:0];",
     "checked", "sram_stuck:uniform,short_rot"),
    ("forwarding", CHECK,
     "forward          <= forward_early;",
     "forward          <= '0;",
     "checked", "data_one_word:zero,short_rot"),
    ("store_clear", CHECK,
     "write_data <= clearing[h] ? '0 : {1'b0, acc_new};",
     "write_data <= {1'b0, acc_new};",
     "checked", "data_long_short:zero,short1"),
    ("lane_mark", LANE,
     "if (marked) group_kind = CODE_BAD;",
     "if (1'b0) group_kind = CODE_BAD;",
     "checked", "sram_flip:zero,short_rot:target=last,in_band,verilator+error+limit+100"),
    ("data_abort", FRAME_ASM,
     "assign data_request = |link_bad && !kill_hold;",
     "assign data_request = 1'b0;",
     "checked", "sram_flip:zero,short_rot:target=last,in_band,verilator+error+limit+100"),
    ("sram_data_cause", SEQ,
     "expo_causes[CAUSE_SRAM_DATA]  = sram_data;",
     "expo_causes[CAUSE_SRAM_DATA]  = 1'b0;",
     "checked", "sram_flip:zero,short_rot"),
    ("held_writes", SPI,
     "bus_commit <= end_txn && active && !failed && !fail_end;",
     "bus_commit <= end_txn && active;",
     "checked", "held_writes:zero"),
]

# Control entry for --self-test: a comment changes, so its test must pass
CONTROLS = [
    ("harmless", SEQ,
     "  // Swap decision\n",
     "  // Swap decision at the end of a stripe\n",
     "checked", "flag_read:zero"),
]

print_lock = threading.Lock()


def say(line):
    with print_lock:
        print(line, flush=True)


def quiet_env(**extra):
    # Each build sets its own job count, so a jobserver of a calling make must not reach it
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    env.update(extra)
    return env


def make_value(src, name, build_jobs):
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-C", str(src / "tests/system"),
         "--eval=print-%: ; @echo $($*)", f"VERILATOR_JOBS={build_jobs}", f"print-{name}"],
        capture_output=True, text=True, env=quiet_env())
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError(f"cannot read {name} from tests/system/Makefile: {result.stderr.strip()}")
    return result.stdout.split()


def snapshot(build):
    # Every copy is taken from one snapshot, so the baselines and the take-outs
    # see the same sources even if the working tree changes during the run.
    src = build / "src"
    shutil.rmtree(src, ignore_errors=True)
    for folder in SOURCES:
        shutil.copytree(ROOT / folder, src / folder)
    return src


def make_cases(build, specs):
    names = sorted({case for spec in specs for case in spec.split(":")[1].split(",")})
    for name in names:
        result = subprocess.run(
            ["make", "-s", "-C", str(ROOT / "model"), f"BUILD={build / 'model'}", f"CASES={build / 'cases'}",
             str(build / "cases" / name / "stats.txt")],
            capture_output=True, text=True, env=quiet_env())
        if result.returncode != 0:
            raise RuntimeError(f"case {name} not made: {(result.stdout + result.stderr).strip()[-2000:]}")


def prepare(snap, folder, edit):
    shutil.rmtree(folder, ignore_errors=True)
    src = folder / "src"
    for name in SOURCES:
        shutil.copytree(snap / name, src / name)
    if edit is None:
        return None
    path, old, new = edit
    text = (src / path).read_text()
    count = text.count(old)
    if count != 1:
        return f"edit does not apply: its text is found {count} times in {path}"
    (src / path).write_text(text.replace(old, new))
    return None


def build_sim(folder, kind, build_jobs):
    src = folder / "src"
    try:
        flags = make_value(src, "VFLAGS", build_jobs)
        files = make_value(src, "SIM_MODELS", build_jobs) + make_value(src, "RTL", build_jobs) \
            + make_value(src, "TB", build_jobs)
    except RuntimeError as error:
        return None, str(error)
    log = folder / "build.log"
    command = ["verilator"] + flags + KINDS[kind] + ["-Mdir", str(folder / "obj"), "-o", "Vtb_system"] + files
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=src, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT, env=quiet_env())
    except subprocess.TimeoutExpired:
        return None, f"build timed out after {BUILD_TIMEOUT} s ({log})"
    sim = folder / "obj" / "Vtb_system"
    if result.returncode != 0 or not sim.is_file():
        return None, f"build failed with status {result.returncode} ({log})"
    return sim, None


def run_test(sim, build, logs, spec):
    """Run one test through tools/run_tests.py and sort the result into pass, fail or could not run."""
    shutil.rmtree(logs, ignore_errors=True)
    result = subprocess.run(
        [sys.executable, str(ROOT / "tools/run_tests.py"), str(sim), str(build / "cases"), str(logs), spec],
        capture_output=True, text=True, env=quiet_env(JOBS="1"))
    summary = re.search(r"^(PASS|FAIL) (\S+) \((\d+) s, (.+)\)$", result.stdout, re.M)
    if not summary or summary.group(2) != spec:
        return "error", f"run_tests.py gave no result: {result.stdout.strip()[-300:]} {result.stderr.strip()[-300:]}"
    seconds, log = summary.group(3), summary.group(4)
    if summary.group(1) == "PASS" and result.returncode == 0:
        return "pass", f"passes ({seconds} s)"
    test = spec.split(":")[0]
    text = Path(log).read_text(errors="replace")
    verdict = re.search(rf"^FAIL {re.escape(test)}: (\d+) errors$", text, re.M)
    if result.returncode != 1 or not verdict or int(verdict.group(1)) == 0 or text.rstrip().endswith("timeout"):
        tail = " | ".join(text.strip().splitlines()[-3:])
        return "error", f"test ended without its verdict ({seconds} s, {log}): {tail}"
    first = next((line.strip() for line in text.splitlines() if "ERROR:" in line), "no ERROR line")
    return "fail", f"{verdict.group(1)} errors, first: {first} ({seconds} s)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="build folder of the run")
    parser.add_argument("--only", help="comma-separated entry names")
    parser.add_argument("--self-test", action="store_true",
                        help="run the control entry, whose test must pass, so the run must end not caught")
    args = parser.parse_args()

    table = CONTROLS if args.self_test else TAKEOUTS
    if args.only:
        wanted = args.only.split(",")
        known = {entry[0] for entry in table}
        unknown = [name for name in wanted if name not in known]
        if unknown:
            sys.exit(f"takeout_top: no entry {', '.join(unknown)} in this table")
        table = [entry for entry in table if entry[0] in wanted]

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()

    snap = snapshot(build)
    try:
        make_cases(build, [entry[5] for entry in table])
    except RuntimeError as error:
        sys.exit(f"takeout_top: {error}")

    # A take-out counts as caught only if its test passes on the unchanged copy
    baselines = {}
    for entry in table:
        baselines.setdefault(entry[4], set()).add(entry[5])

    # JOBS builds or tests at a time, and VERILATOR_JOBS cores shared by the builds
    jobs = int(os.environ.get("JOBS", "4"))
    slots = threading.Semaphore(jobs)
    builds = len(table) + len(baselines)
    build_jobs = max(1, int(os.environ.get("VERILATOR_JOBS", "4")) // min(jobs, builds))

    def baseline(kind, pool):
        folder = build / f"baseline_{kind}"
        try:
            prepare(snap, folder, None)
            with slots:
                sim, problem = build_sim(folder, kind, build_jobs)
        except Exception as error:
            sim, problem = None, f"crashed: {error!r}"
        if problem:
            say(f"baseline {kind}: {problem}")
            return {spec: ("error", problem) for spec in baselines[kind]}

        def one(spec):
            try:
                with slots:
                    outcome = run_test(sim, build, folder / "logs" / spec.replace(":", "_").replace(",", "_"), spec)
            except Exception as error:
                outcome = ("error", f"crashed: {error!r}")
            say(f"baseline {kind} {spec}: {outcome[1]}")
            return spec, outcome

        return dict(pool.map(one, sorted(baselines[kind])))

    def takeout(entry):
        name, path, old, new, kind, spec = entry
        folder = build / name
        try:
            problem = prepare(snap, folder, (path, old, new))
            if problem is None:
                with slots:
                    sim, problem = build_sim(folder, kind, build_jobs)
            if problem is None:
                with slots:
                    return entry, run_test(sim, build, folder / "logs", spec)
        except Exception as error:
            problem = f"crashed: {error!r}"
        return entry, ("error", problem)

    with ThreadPoolExecutor(max_workers=len(table) + 16) as pool, ThreadPoolExecutor(max_workers=16) as tests:
        base_futures = {kind: pool.submit(baseline, kind, tests) for kind in baselines}
        entry_futures = [pool.submit(takeout, entry) for entry in table]
        base = {kind: future.result() for kind, future in base_futures.items()}
        results = [future.result() for future in entry_futures]

    # Verdicts in table order
    counts = {"caught": 0, "not caught": 0, "could not run": 0}
    width = max(len(entry[0]) for entry in table)
    for entry, (state, detail) in results:
        name, kind, spec = entry[0], entry[4], entry[5]
        base_state, base_detail = base[kind][spec]
        if base_state != "pass" and state != "error":
            verdict, detail = "could not run", f"baseline {'fails' if base_state == 'fail' else 'did not run'}: {base_detail}"
        elif state == "fail":
            verdict = "caught"
        elif state == "pass":
            verdict, detail = "not caught", f"the test {detail}"
        else:
            verdict = "could not run"
        counts[verdict] += 1
        print(f"{name:<{width}}  {verdict.upper():<13}  {spec}  {detail}")

    print(f"takeouts: {counts['caught']} caught, {counts['not caught']} not caught, "
          f"{counts['could not run']} could not run, of {len(table)} ({time.time() - start:.0f} s)")
    sys.exit(0 if counts["caught"] == len(table) else 1)


if __name__ == "__main__":
    main()
