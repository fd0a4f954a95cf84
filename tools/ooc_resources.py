#!/usr/bin/env python3
"""Resource budgets of the stage-yaw change and of the stripe buffer data check, from out-of-context runs."""
import argparse
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]
COORD_GENERATORS = 8
FINISHED = "Info: Program finished normally."
UTILISATION_LINE = re.compile(r"^Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+\d+%$")
MISSED_CLOCK = re.compile(r"^ERROR: Max frequency for clock .*\(FAIL at [0-9.]+ MHz\)$")

# data check limits, summed over every instance
DATA_LUT_SITES = 2000
DATA_DP16KD = 34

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

    # A missed clock is an error to nextpnr but leaves the routed figures valid, so it is only noted.
    missed = [line for line in lines if MISSED_CLOCK.match(line)]
    for number, line in enumerate(lines):
        if line.startswith("ERROR") and line not in missed:
            raise ReadError(f"{path}:{number + 1}: {line}")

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
    return figures, bool(missed)


def run_figures(folder, seed):
    log_path = os.path.join(folder, f"pnr_{seed}.log")
    report_path = os.path.join(folder, f"report_{seed}.json")
    logged, missed = log_utilisation(log_path)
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
    return figures, missed


def signed(value):
    return f"{value:+,}" if value else "0"


def read_runs(units, seed):
    figures, missed = {}, {}
    for unit, folders in units.items():
        for tree, folder in zip(("before", "after"), folders):
            figures[(unit, tree)], missed[(unit, tree)] = run_figures(folder, seed)
    return figures, missed


def missed_note(missed, names):
    runs = [f"{unit} on {names[tree]}" for (unit, tree), flag in missed.items() if flag]
    if not runs:
        return []
    return ["", f"The out-of-context clock was missed in {', '.join(runs)}. "
                "Its figures come from a finished route and are counted."]


def yaw_budget(options, names):
    units = {"coord_gen": options.coord_gen, "slm_ctrl": options.ctrl}
    figures, missed = read_runs(units, options.seed)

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
    text += missed_note(missed, names)
    text += ["", f"Result: {'FAIL' if failed else 'PASS'}"]
    return text, failed


def data_budget(options, names, parser):
    units, instances = {}, {}
    for unit, count, before, after in options.unit:
        if unit in units:
            parser.error(f"unit {unit} given twice")
        if not count.isdigit() or int(count) < 1:
            parser.error(f"unit {unit}: instances must be a positive integer, not {count!r}")
        units[unit] = (before, after)
        instances[unit] = int(count)
    figures, missed = read_runs(units, options.seed)

    columns = ["LUT sites", "logic", "LUT RAM", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]
    text = ["# Resource budget of the stripe buffer data check\n",
            f"Out-of-context runs of seed {options.seed}, {names['before']} before and {names['after']} after. "
            f"A LUT site is a TRELLIS_COMB cell of nextpnr's utilisation. Every LUT RAM takes {COMBS_PER_RAMW} of them, "
            "four of storage and two under its write port (one TRELLIS_RAMW), so the count holds the write ports "
            "that a LUT4 count would miss. The logic column is TRELLIS_COMB less those LUT RAM sites. "
            "A unit's change counts once for each of its instances in the design.\n",
            "| Unit | Instances | Tree | " + " | ".join(columns) + " |",
            "|---|---:|---|" + "---:|" * len(columns)]
    for unit in units:
        for tree in ("before", "after"):
            values = figures[(unit, tree)]
            text.append(f"| {unit} | {instances[unit]} | {names[tree]} | "
                        + " | ".join(f"{values[c]:,}" for c in columns) + " |")

    changes = {}
    for resource in ("LUT sites", "DP16KD", "MULT18X18D"):
        changes[resource] = {unit: figures[(unit, "after")][resource] - figures[(unit, "before")][resource]
                             for unit in units}
        text += ["", f"## {resource}\n",
                 "| Unit | Instances | Before | After | Change | Total |",
                 "|---|---:|---:|---:|---:|---:|"]
        for unit in units:
            change = changes[resource][unit]
            text.append(f"| {unit} | {instances[unit]} | {figures[(unit, 'before')][resource]:,} | "
                        f"{figures[(unit, 'after')][resource]:,} | {signed(change)} | "
                        f"{signed(change * instances[unit])} |")
        total = sum(changes[resource][unit] * instances[unit] for unit in units)
        text.append(f"| Sum | | | | | {signed(total)} |")

    # a multiplier added in one unit is not offset by one removed in another
    lut_sites = sum(changes["LUT sites"][unit] * instances[unit] for unit in units)
    blocks = sum(changes["DP16KD"][unit] * instances[unit] for unit in units)
    multipliers = sum(changes["MULT18X18D"][unit] * instances[unit] for unit in units)
    results = [("LUT sites", lut_sites, f"+{DATA_LUT_SITES:,}", lut_sites <= DATA_LUT_SITES),
               ("DP16KD", blocks, f"+{DATA_DP16KD}", blocks <= DATA_DP16KD),
               ("MULT18X18D", multipliers, "none added in any unit",
                all(change <= 0 for change in changes["MULT18X18D"].values()))]
    failed = not all(met for *_, met in results)
    text += ["", "## Budget\n", "| Resource | Change | Limit | Result |", "|---|---:|---|---|"]
    text += [f"| {resource} | {signed(change)} | {limit} | {'met' if met else 'missed'} |"
             for resource, change, limit, met in results]
    text += missed_note(missed, names)
    text += ["", f"Result: {'FAIL' if failed else 'PASS'}"]
    return text, failed


def main():
    parser = argparse.ArgumentParser(
        description="Resource budget of the stage-yaw change (--coord-gen and --ctrl) or of the stripe buffer "
                    "data check (--unit). Each folder holds pnr_SEED.log and report_SEED.json.",
        epilog="Exit status 0 within budget, 1 over budget, 2 when a figure cannot be read.")
    parser.add_argument("--coord-gen", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--ctrl", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--unit", nargs=4, action="append", metavar=("NAME", "INSTANCES", "BEFORE", "AFTER"))
    parser.add_argument("--seed", default="1")
    parser.add_argument("--before", default="release 1.0", help="name of the tree before")
    parser.add_argument("--after", default="working tree", help="name of the tree after")
    parser.add_argument("--output", help="markdown file to write")
    options = parser.parse_args()
    yaw = options.coord_gen is not None or options.ctrl is not None
    if yaw == (options.unit is not None):
        parser.error("give either --coord-gen and --ctrl, or --unit")
    if yaw and (options.coord_gen is None or options.ctrl is None):
        parser.error("the stage-yaw budget needs both --coord-gen and --ctrl")

    # a stale table must not outlive a run that cannot be read
    if options.output and os.path.exists(options.output):
        os.remove(options.output)

    names = {"before": options.before, "after": options.after}
    try:
        if yaw:
            text, failed = yaw_budget(options, names)
        else:
            text, failed = data_budget(options, names, parser)
    except ReadError as error:
        print(f"ooc_resources: {error}", file=sys.stderr)
        return 2

    report = "\n".join(text) + "\n"
    print(report, end="")
    if options.output:
        with open(options.output, "w") as output:
            output.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
