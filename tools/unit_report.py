#!/usr/bin/env python3
"""Utilization per unit of a synthesized netlist, against the customer's estimates.

Usage: unit_report.py SYNTH_JSON
Cells are assigned to units by their hierarchical names. LUT4 equivalents
count a LUT4 as one, and a carry cell (CCU2C) or a 16 x 4 distributed RAM as
two.
"""
import collections
import json
import re
import sys

# unit, name pattern, count, estimated LUTs, RAMs, multipliers (each)
UNITS = [
    ("Link receivers (both)", r"u_core\.u_rx[ab]\.", 1, 3000, 8, 0),
    ("Stripe buffer controller", r"u_core\.u_sbuf\.", 1, 3500, 12, 0),
    ("Coordinate generator", r"u_core\.u_lanes\.g_lane\[\d\]\.u_lane\.u_coord\.", 8, 1600, 2, 4),
    ("Bilinear interpolator", r"u_core\.u_lanes\.g_lane\[\d\]\.u_lane\.u_interp\.", 8, 1700, 8, 4),
    ("Dose correction and halftoner", r"u_core\.u_lanes\.g_lane\[\d\]\.u_lane\.u_dose\.", 8, 1500, 2, 2),
    ("Lane glue (packer, copies)", r"u_core\.u_lanes\.", 1, 0, 0, 0),
    ("Frame assembler", r"u_core\.u_frame_asm\.", 1, 3200, 8, 0),
    ("Sequencer, strobe, register bus", r"u_core\.u_ctrl\.", 1, 1800, 2, 0),
    ("Crossings and resets", r"u_core\.", 1, 0, 0, 0),
    ("Top level (I/O registers)", r"", 1, 0, 0, 0),
]
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}


def main():
    module = json.load(open(sys.argv[1]))["modules"]["slm_top"]
    totals = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        name = name.lstrip("\\$")
        for unit, pattern, *_ in UNITS:
            if re.search(pattern, name) if pattern else True:
                totals[unit][cell["type"]] += 1
                break
    print("| Unit | LUT4 eq. | Estimate | FF | EBR | Estimate | MULT | Estimate |")
    print("|---|---|---|---|---|---|---|---|")
    grand = collections.Counter()
    for unit, _, count, luts, rams, mults in UNITS:
        cells = totals[unit]
        lut = sum(WEIGHT.get(kind, 0) * number for kind, number in cells.items())
        row = {"lut": lut, "ff": cells["TRELLIS_FF"], "ebr": cells["DP16KD"], "mult": cells["MULT18X18D"]}
        grand.update(row)
        grand["est_lut"] += count * luts
        grand["est_ebr"] += count * rams
        grand["est_mult"] += count * mults
        est = lambda value: f"{count * value:,}" if value else "-"
        print(f"| {unit} | {lut:,} | {est(luts)} | {row['ff']:,} | {row['ebr']} | {est(rams)} "
              f"| {row['mult']} | {est(mults)} |")
    print(f"| Total | {grand['lut']:,} | {grand['est_lut']:,} | {grand['ff']:,} | {grand['ebr']} "
          f"| {grand['est_ebr']} | {grand['mult']} | {grand['est_mult']} |")
    if grand["lut"] == 0:
        sys.exit("no cells found")


if __name__ == "__main__":
    main()
