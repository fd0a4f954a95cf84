#!/usr/bin/env python3
"""Print the cell counts of the synthesized design against the device.

Usage: synth_report.py SYNTH_LOG
Fails when the log has no statistics of slm_top or reports an error.
"""
import re
import sys

DEVICE = {"LUT4 equivalents": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def main():
    text = open(sys.argv[1]).read()
    if "ERROR" in text:
        sys.exit("synthesis log reports an error")
    blocks = text.split("=== slm_top ===")
    if len(blocks) < 2:
        sys.exit("no statistics of slm_top in the synthesis log")
    counts = {name: int(number) for number, name in
              re.findall(r"^\s+(\d+)\s+(\$?\w+)\s*$", blocks[-1], re.M)}
    luts = (counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
            + 2 * counts.get("TRELLIS_DPR16X4", 0))
    used = {"LUT4 equivalents": luts, "TRELLIS_FF": counts.get("TRELLIS_FF", 0),
            "DP16KD": counts.get("DP16KD", 0), "MULT18X18D": counts.get("MULT18X18D", 0)}
    print("| Resource | Used | Device | Share |")
    print("|---|---|---|---|")
    for name, available in DEVICE.items():
        print(f"| {name} | {used[name]} | {available} | {100 * used[name] / available:.0f}% |")
    print(f"\nLUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)} (two LUT4 each), "
          f"TRELLIS_DPR16X4 {counts.get('TRELLIS_DPR16X4', 0)} (two LUT4 each)")


if __name__ == "__main__":
    main()
