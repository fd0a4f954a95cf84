#!/usr/bin/env python3
"""Line coverage of the RTL from verilator_coverage's annotated sources.

Usage: coverage_report.py ANNOTATE_DIR FILES_F [--minimum PERCENT] [--list]
Paths in FILES_F are relative to the folder above it, as in rtl/files.f.
Exit 0 when the total meets the minimum, 1 when it does not, 2 when a file of
FILES_F has no annotation or a line cannot be parsed.
"""
import argparse
import os
import re
import sys

HEADER = "//      // verilator_coverage annotation"
POINTED = re.compile(r"^([ ~%])(\d{6,}) (.*)$")
PLAIN = re.compile(r"^        (.*)$")
REGION = re.compile(r"^\s*//\s*(?:pragma|synopsys|synthesis)\s+translate_(off|on)\b")

# Files that carry no coverage point at all. Verilator instruments neither
# package functions nor continuous assignments without a conditional operator,
# so these never appear in the annotation. Each is checked for procedural
# blocks, which always get a point, to keep this list honest.
NO_POINTS = {
    "rtl/slm_pkg.sv": "types and constants",
    "rtl/common/crc32_pkg.sv": "package functions",
    "rtl/sbuf/sbuf_pkg.sv": "types and constants",
    "rtl/ctrl/ctrl_pkg.sv": "types and constants",
    "rtl/common/ebr_sdp.sv": "assignments and block RAM instances",
}
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final)\b")


class InputError(Exception):
    pass


def read_list(path):
    names = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            names.append(line)
    return names


def has_procedural(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return PROCEDURAL.search(text) is not None


def count_file(path):
    """Return covered, partly covered, coverable, excluded and the uncovered line numbers."""
    lines = open(path).read().splitlines()
    if not lines or lines[0] != HEADER:
        raise InputError(f"{path}:1: not a verilator_coverage annotation")

    covered = partial = coverable = excluded = 0
    uncovered = []
    region_start = 0
    for number, line in enumerate(lines[1:], start=1):
        pointed = POINTED.match(line)
        plain = None if pointed else PLAIN.match(line)
        if not pointed and not plain and line != "":
            raise InputError(f"{path}:{number + 1}: cannot parse {line!r}")
        source = pointed.group(3) if pointed else plain.group(1) if plain else ""

        # translate_off regions
        region = REGION.match(source)
        if region and region.group(1) == "off":
            if region_start:
                raise InputError(f"{path}:{number + 1}: translate_off inside the region from line {region_start}")
            region_start = number
            continue
        if region and region.group(1) == "on":
            if not region_start:
                raise InputError(f"{path}:{number + 1}: translate_on without translate_off")
            region_start = 0
            continue
        if not pointed:
            continue
        if region_start:
            excluded += 1
            continue

        # A line with several points counts only when all of them were hit.
        # Verilator marks a line with some points hit by "~", for example an
        # if whose condition never changed, and it counts as uncovered here.
        coverable += 1
        if pointed.group(1) == " ":
            covered += 1
        else:
            uncovered.append(number)
            partial += pointed.group(1) == "~"

    if region_start:
        raise InputError(f"{path}:{region_start + 1}: translate_off without translate_on")
    return covered, partial, coverable, excluded, uncovered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("annotate_dir")
    parser.add_argument("files_f")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--list", action="store_true", help="print every uncovered line")
    args = parser.parse_args()

    names = read_list(args.files_f)
    bases = [os.path.basename(name) for name in names]
    duplicates = sorted({base for base in bases if bases.count(base) > 1})
    if duplicates:
        print(f"error: annotated files are named by base name, and {', '.join(duplicates)} "
              f"occurs twice in {args.files_f}")
        return 2

    rows, problems = [], []
    total_covered = total_partial = total_coverable = total_excluded = 0
    for name in names:
        path = os.path.join(args.annotate_dir, os.path.basename(name))
        if not os.path.exists(path):
            source = os.path.join(os.path.dirname(os.path.abspath(args.files_f)), "..", name)
            if name in NO_POINTS and os.path.exists(source) and not has_procedural(source):
                rows.append((name, 0, 0, 0, 0, NO_POINTS[name]))
            elif name in NO_POINTS and os.path.exists(source):
                problems.append(f"{name} has procedural blocks but no coverage data")
            else:
                problems.append(f"{name} has no coverage data ({path} missing)")
            continue
        try:
            covered, partial, coverable, excluded, uncovered = count_file(path)
        except InputError as error:
            problems.append(str(error))
            continue
        rows.append((name, covered, partial, coverable, excluded, ""))
        total_covered += covered
        total_partial += partial
        total_coverable += coverable
        total_excluded += excluded
        if args.list:
            for number in uncovered:
                print(f"uncovered {name}:{number}")

    width = max(len(name) for name in names) if names else 4
    print(f"{'file':<{width}}  {'covered':>7}  {'partly':>6}  {'lines':>5}  {'share':>6}  note")
    for name, covered, partial, coverable, excluded, note in rows:
        share = f"{100.0 * covered / coverable:5.1f}%" if coverable else "     -"
        extra = note or (f"{excluded} in translate_off" if excluded else "")
        print(f"{name:<{width}}  {covered:>7}  {partial:>6}  {coverable:>5}  {share:>6}  {extra}")

    for problem in problems:
        print(f"error: {problem}")
    if problems:
        return 2
    if total_coverable == 0:
        print("error: no coverable line found")
        return 2

    share = 100.0 * total_covered / total_coverable
    print(f"{'total':<{width}}  {total_covered:>7}  {total_partial:>6}  {total_coverable:>5}  {share:5.1f}%  "
          f"{total_excluded} in translate_off")
    if share < args.minimum:
        print(f"FAIL line coverage {share:.1f}% is below {args.minimum:.0f}%")
        return 1
    print(f"PASS line coverage {share:.1f}%, at least {args.minimum:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
