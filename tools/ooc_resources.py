#!/usr/bin/env python3
"""Resource budget of the stage-yaw change from out-of-context runs before and after."""
import argparse
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]
COORD_GENERATORS = 8
FINISHED = "Info: Program finished normally."
UTILISATION_LINE = re.compile(r"^Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+\d+%$")

# each DPR16X4 packs as four DPRAM combs plus two RAMW_BLOCK combs under its RAMW, so TRELLIS_COMB already counts the write port
COMBS_PER_RAMW = 6


class ReadError(Exception):
    pass


def log_utilisation(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    if FINISHED not in lines:
        raise ReadError(f"{path}: nextpnr did not finish normally")
    headers = [number for number, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if len(headers) != 1:
        raise ReadError(f"{path}: {len(headers)} device utilisation sections, expected 1")

    figures = {}
    for number in range(headers[0] + 1, len(lines)):
        line = lines[number].rstrip()
        if line in ("Info:", ""):
            break
        match = UTILISATION_LINE.match(line)
        if match is None:
            raise ReadError(f"{path}:{number + 1}: unparsed line in the utilisation section: {line!r}")
        figures[match.group(1)] = int(match.group(2))
    return figures


def run_figures(folder, seed):
    log_path = os.path.join(folder, f"pnr_{seed}.log")
    report_path = os.path.join(folder, f"report_{seed}.json")
    logged = log_utilisation(log_path)
    try:
        report = json.load(open(report_path))
        reported = {name: entry["used"] for name, entry in report["utilization"].items()}
    except OSError as error:
        raise ReadError(f"{report_path}: {error.strerror}")
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise ReadError(f"{report_path}: no utilization table ({error})")

    # the log's figures are from packing and the report's from the routed design, and they must agree
    figures = {}
    for resource in RESOURCES:
        if resource not in reported:
            raise ReadError(f"{report_path}: no {resource} figure")
        if resource not in logged:
            raise ReadError(f"{log_path}: no {resource} figure")
        if reported[resource] != logged[resource]:
            raise ReadError(f"{folder}: {resource} is {logged[resource]} in the log and "
                            f"{reported[resource]} in the report")
        figures[resource] = reported[resource]

    lut_ram = COMBS_PER_RAMW * figures["TRELLIS_RAMW"]
    if lut_ram > figures["TRELLIS_COMB"]:
        raise ReadError(f"{folder}: {figures['TRELLIS_RAMW']} TRELLIS_RAMW need {lut_ram} combs, "
                        f"only {figures['TRELLIS_COMB']} placed")
    figures["LUT sites"] = figures["TRELLIS_COMB"]
    figures["LUT RAM"] = lut_ram
    figures["logic"] = figures["TRELLIS_COMB"] - lut_ram
    return figures


def signed(value):
    return f"{value:+,}" if value else "0"


def main():
    parser = argparse.ArgumentParser(
        description="Resource budget of the stage-yaw change. Each folder holds pnr_SEED.log and report_SEED.json.",
        epilog="Exit status 0 within budget, 1 over budget, 2 when a figure cannot be read.")
    parser.add_argument("--coord-gen", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--ctrl", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--seed", default="1")
    parser.add_argument("--before", default="release 1.0", help="name of the tree before")
    parser.add_argument("--after", default="working tree", help="name of the tree after")
    parser.add_argument("--output", help="markdown file to write")
    options = parser.parse_args()

    # a stale table must not outlive a run that cannot be read
    if options.output and os.path.exists(options.output):
        os.remove(options.output)

    units = {"coord_gen": options.coord_gen, "slm_ctrl": options.ctrl}
    try:
        figures = {(unit, tree): run_figures(folder, options.seed)
                   for unit, folders in units.items() for tree, folder in zip(("before", "after"), folders)}
    except ReadError as error:
        print(f"ooc_resources: {error}", file=sys.stderr)
        return 2

    names = {"before": options.before, "after": options.after}
    columns = ["LUT sites", "logic", "LUT RAM", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]
    text = [f"# Resource budget of the stage-yaw change\n",
            f"Out-of-context runs of seed {options.seed}. LUT sites are nextpnr's TRELLIS_COMB cells, "
            f"which include the {COMBS_PER_RAMW} sites of every LUT RAM (four of storage, two under its write port).\n",
            "| Unit | Tree | " + " | ".join(columns) + " |",
            "|---|---|" + "---:|" * len(columns)]
    for (unit, tree), values in figures.items():
        text.append(f"| {unit} | {names[tree]} | " + " | ".join(f"{values[c]:,}" for c in columns) + " |")

    # budget against the eight coordinate generators of the tree before
    basis = figures[("coord_gen", "before")]
    rows = []
    failed = False
    for label, resource in (("LUT sites", "LUT sites"), ("Flops", "TRELLIS_FF")):
        change = sum(figures[(unit, "after")][resource] - figures[(unit, "before")][resource] for unit in units)
        # a tenth of the eight units, compared in integers
        within = change * 10 <= COORD_GENERATORS * basis[resource]
        failed |= not within
        rows.append(f"| {label} | 0.10 x {COORD_GENERATORS} x {basis[resource]:,} = "
                    f"{COORD_GENERATORS * basis[resource] / 10:,.1f} | {signed(change)} | "
                    f"{'pass' if within else 'FAIL'} |")
    for resource in ("DP16KD", "MULT18X18D"):
        added = {unit: figures[(unit, "after")][resource] - figures[(unit, "before")][resource] for unit in units}
        within = all(value <= 0 for value in added.values())
        failed |= not within
        rows.append(f"| {resource} | none added in any unit | {signed(sum(added.values()))} | "
                    f"{'pass' if within else 'FAIL'} |")
    text += ["", "| Figure | Budget | Change over both units | Result |", "|---|---|---:|---|"] + rows

    if figures[("coord_gen", "before")] != figures[("coord_gen", "after")]:
        text += ["", "Note that coord_gen differs between the trees, although its RTL must not change."]
    text += ["", f"Result: {'FAIL' if failed else 'PASS'}"]

    report = "\n".join(text) + "\n"
    print(report, end="")
    if options.output:
        with open(options.output, "w") as output:
            output.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
