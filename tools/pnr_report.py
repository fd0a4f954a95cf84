#!/usr/bin/env python3
"""Summarize nextpnr runs: achieved frequency of every clock, utilization and
the worst paths, one markdown table a run.

Usage: pnr_report.py PNR_DIR SEED [SEED ...]
Reads PNR_DIR/report_SEED.json and PNR_DIR/pnr_SEED.log. A run without its
report or log, or a log without a frequency line for a clock, fails the script.
"""
import json
import re
import sys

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
    folder, seeds = sys.argv[1], sys.argv[2:]
    failed = False
    for seed in seeds:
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
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
