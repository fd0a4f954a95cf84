#!/usr/bin/env python3
"""Summarize nextpnr runs: achieved frequency of every clock, utilization, the
worst paths, the SRAM related-clock transfers, the clock crossings and the
far-reset paths, one markdown section a run.

Usage: pnr_report.py [--spec RST] [--lpf LPF] [--rtl FILE] [--lsr-to-q NS] PNR_DIR SEED [SEED ...]
Reads report_SEED.json, pnr_SEED.log, routed_SEED.sdf and routed_SEED.json in
PNR_DIR. A run without one of them, or a check that cannot run, fails the script.
"""
import argparse
import json
import os
import re
import sys

import crossing_check
import far_reset_check
from hold_check import SdfError

TARGETS = {  # clock, target MHz
    "clk_sram": 133.33, "clk_sram_rd": 133.33, "clk_pix": 75.0, "clk_ctrl": 50.0,
    "clk_tx": 120.0, "eclk_tx": 240.0, "clk_rxa": 120.0, "clk_rxb": 120.0,
}
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "TRELLIS_IO", "EHXPLLL", "IOLOGIC"]


def clock_name(net):
    name = net.replace("$glbnet$", "")
    for clock in sorted(TARGETS, key=len, reverse=True):
        if clock in name:
            return clock
    return name


def main():
    parser = argparse.ArgumentParser(description="Markdown summary of nextpnr runs.")
    parser.add_argument("--spec", default=crossing_check.SPECIFICATION,
                        help="specification with the clock and crossing tables")
    parser.add_argument("--lpf", default=crossing_check.CONSTRAINTS, help="constraints with the pad clock frequencies")
    parser.add_argument("--rtl", action="append", metavar="FILE",
                        help="RTL source whose reset_sync_req instances every routed netlist must hold "
                             "(default: rtl/files.f)")
    parser.add_argument("--lsr-to-q", type=float, metavar="NS",
                        help="assumed LSR-to-Q delay of an asynchronous clear "
                             "(default: the largest slice flop clock-to-Q in each SDF)")
    parser.add_argument("folder")
    parser.add_argument("seeds", nargs="+")
    options = parser.parse_args()
    folder = options.folder
    failed = False
    for seed in options.seeds:
        try:
            report = json.load(open(f"{folder}/report_{seed}.json"))
            log = open(f"{folder}/pnr_{seed}.log").read()
        except OSError as error:
            print(f"seed {seed}: no result ({error})")
            failed = True
            continue
        print(f"## Seed {seed}\n")
        print("| Clock | Target (MHz) | Achieved (MHz) | Result |")
        print("|---|---|---|---|")
        # A run that reloads a placed netlist loses the derived clock
        # constraints, so every clock is judged against its own target.
        for net, values in sorted(report["fmax"].items()):
            clock = clock_name(net)
            achieved = values["achieved"]
            if clock not in TARGETS:
                print(f"seed {seed}: clock {net} has no target")
                failed = True
                continue
            target = TARGETS[clock]
            result = "met" if achieved >= target else "MISSED"
            failed |= achieved < target
            print(f"| {clock} | {target:.2f} | {achieved:.2f} | {result} |")
        print("\n| Resource | Used | Available |")
        print("|---|---|---|")
        for resource in RESOURCES:
            if resource in report["utilization"]:
                use = report["utilization"][resource]
                print(f"| {resource} | {use['used']} | {use['available']} |")
        print("\nWorst paths:\n")
        for path in report["critical_paths"][:6]:
            delay = sum(step["delay"] for step in path["path"])
            start = path["path"][0]["from"]["cell"] if path["path"] else "?"
            end = path["path"][-1]["to"]["cell"] if path["path"] else "?"
            print(f"- {path['from']} -> {path['to']}: {delay:.2f} ns, {start} -> {end}")
        routed = re.search(r"Routing complete", log)
        print(f"\nRouting {'complete' if routed else 'NOT complete'}.\n")
        failed |= not routed

        # SRAM transfers and crossings from the routed delays, which nextpnr's summary leaves unjudged
        sdf = os.path.join(folder, f"routed_{seed}.sdf")
        netlist = os.path.join(folder, f"routed_{seed}.json")
        try:
            rows, routed, design = crossing_check.load(sdf, netlist, options.spec, options.lpf)
            lines, missed = crossing_check.report(rows, routed, design)
        except (crossing_check.CheckError, SdfError) as error:
            print(f"seed {seed}: SRAM transfer and crossing checks could not run: {error}\n")
            failed = True
            continue
        print("\n".join(lines))
        failed |= missed

        # nextpnr times no path through an asynchronous clear
        try:
            lines, missed = far_reset_check.check(rows, routed, design, options.rtl, options.lsr_to_q)
        except (crossing_check.CheckError, SdfError) as error:
            print(f"seed {seed}: far-reset check could not run: {error}\n")
            failed = True
            continue
        finally:
            del rows, routed, design
        print("\n".join(lines))
        failed |= missed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
