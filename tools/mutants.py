#!/usr/bin/env python3
"""Planted-fault check of the project's own checks.

  mutants.py draw GROUP COUNT SEED   append COUNT rows for GROUP to the table
  mutants.py run [--build DIR]       run each group's check on an unchanged
                                     copy of the tree, where it must pass,
                                     then plant each row's fault in a copy of
                                     its own and run the row's check there,
                                     where it must fail (MUTANT_JOBS copies
                                     at a time, 4 by default)

The table is tests/mutants.tsv. A row names the file, the line's text, the
operator and the check that must fail. Rows are only ever added; a row whose
line is moved keeps its fault, because the line is found by its text. A row
whose line can no longer be found, or whose operator no longer applies,
fails the run until the row is updated by hand. A row shown to be equivalent
to the unchanged design carries the reason in its last column; it stays in
the table and is reported as equivalent, its line and operator are still
checked, and another row is drawn in its place.
"""
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"

# group: files to draw from, check command run in the mutated copy
GROUPS = {
    "constraints": (["constraints/slm_top.lpf"], "make pins"),
    "model": (["model/slm_model.cpp"], "make model-test"),
    "halftone": (["rtl/lane/dose_halftone.sv", "rtl/lane/halftone_levels.sv",
                  "rtl/lane/halftone_pick.sv"], "make unit-halftone"),
    "frame_asm": (["rtl/out/out_link.sv", "rtl/out/frame_asm.sv"], "make unit-tx"),
    "sbuf": (["rtl/sbuf/sbuf_ctrl.sv", "rtl/sbuf/sbuf_rows.sv", "rtl/sbuf/sbuf_rx.sv"],
             "make unit-sbuf"),
    "yaw": (["rtl/ctrl/yaw_calc.sv"], "make unit-yaw"),
    "spi": (["rtl/ctrl/spi_slave.sv"], "make unit-ctrl"),
    "geometry": (["rtl/sbuf/sbuf_rx.sv"], "make unit-sbuf-geometry"),
    "data_check": (["rtl/sbuf/sbuf_check.sv"], "make unit-sbuf"),
    "lane_mark": (["rtl/lane/lane.sv"], "make unit-lane"),
}


def op_invert_condition(line):
    m = re.search(r"\bif \((.+)\)", line)
    if not m or "else" in line[:m.start()]:
        return None
    return line[:m.start(1)] + "!(" + m.group(1) + ")" + line[m.end(1):]


def op_swap_plus_minus(line):
    for old, new in ((" + ", " - "), (" - ", " + ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_off_by_one(line):
    m = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not m:
        return None
    return line[:m.start()] + str(int(m.group(1)) + 1) + line[m.end():]


def op_flip_compare(line):
    # "<=" is left alone, since in RTL it is mostly the nonblocking assignment
    for old, new in ((" >= ", " > "), (" < ", " <= "), (" > ", " >= "),
                     (" == ", " != "), (" != ", " == ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_move_site(line):
    m = re.match(r'(LOCATE COMP "[^"]+" SITE ")([A-Z]+)(\d+)(";.*)', line)
    if not m:
        return None
    return f"{m.group(1)}{m.group(2)}{int(m.group(3)) + 1}{m.group(4)}"


def op_change_iotype(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


OPERATORS = {
    "invert_condition": op_invert_condition,
    "swap_plus_minus": op_swap_plus_minus,
    "off_by_one": op_off_by_one,
    "flip_compare": op_flip_compare,
    "move_site": op_move_site,
    "change_iotype": op_change_iotype,
}
GROUP_OPERATORS = {
    "constraints": ["move_site", "change_iotype"],
    "model": ["invert_condition", "swap_plus_minus", "off_by_one", "flip_compare"],
}
RTL_OPERATORS = ["invert_condition", "swap_plus_minus", "off_by_one", "flip_compare"]


DECLARATIONS = ("logic ", "wire ", "reg ", "localparam ", "parameter ", "input ", "output ",
                "int ", "typedef ", "const ", "static ", "struct ", "using ", "#include")


def is_code(line):
    # comments and declarations are skipped; a wider declaration is rarely a fault
    stripped = line.strip()
    return bool(stripped) and not stripped.startswith(("//", "#", "*", "/*") + DECLARATIONS)


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{TABLE}: row with {len(fields)} fields, 6 expected: {line}")
        ident, group, path, operator, text, equivalent = fields
        rows.append({"id": ident, "group": group, "path": path, "operator": operator, "text": text,
                     "equivalent": equivalent})
    return rows


def draw(group, count, seed):
    rows = read_table()
    files, _ = GROUPS[group]
    operators = GROUP_OPERATORS.get(group, RTL_OPERATORS)
    rng = random.Random(f"{group}/{seed}")
    candidates = []
    for path in files:
        for line in (ROOT / path).read_text().splitlines():
            if not is_code(line) or "\t" in line:
                continue
            for operator in operators:
                if OPERATORS[operator](line) is not None:
                    candidates.append((path, operator, line))
    taken = {(r["path"], r["text"]) for r in rows}
    new = []
    while len(new) < count and candidates:
        path, operator, line = candidates.pop(rng.randrange(len(candidates)))
        if (path, line) in taken:
            continue
        taken.add((path, line))
        new.append(f"M{len(rows) + len(new) + 1:03d}\t{group}\t{path}\t{operator}\t{line}\t")
    if not TABLE.exists():
        TABLE.write_text("id\tgroup\tpath\toperator\tline\tequivalent\n")
    with TABLE.open("a") as table:
        for row in new:
            table.write(row + "\n")
            print(row)


def make_copy(build, name, tracked):
    copy = Path(build).resolve() / name
    shutil.rmtree(copy, ignore_errors=True)
    for path in tracked:
        target = copy / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / path).is_file():
            shutil.copy2(ROOT / path, target)
    (copy / "build").mkdir()
    return copy


def run_check(copy, group):
    # The copy has no .git of its own, and the model check compares against
    # release 1.0 taken from the repository's history.
    command = GROUPS[group][1]
    try:
        result = subprocess.run(command, shell=True, cwd=copy, capture_output=True, text=True,
                                timeout=1800, env=dict(os.environ, GIT_DIR=str(ROOT / ".git")))
    except subprocess.TimeoutExpired:
        (copy / "check.log").write_text("timed out after 1800 s\n")
        return None
    (copy / "check.log").write_text(result.stdout + result.stderr)
    return result.returncode


def baseline(build, group, tracked):
    """Run a group's check on an unchanged copy; it must pass, or a caught fault proves nothing."""
    copy = make_copy(build, f"baseline_{group}", tracked)
    code = run_check(copy, group)
    if code == 0:
        return True, f"baseline {group}: {GROUPS[group][1]} passes on the unchanged copy"
    what = "timed out" if code is None else f"failed with status {code}"
    return False, f"baseline {group}: {GROUPS[group][1]} {what} on the unchanged copy ({copy / 'check.log'})"


def mutant(build, row, tracked):
    copy = make_copy(build, row["id"], tracked)
    source = copy / row["path"]
    lines = source.read_text().split("\n")
    if row["text"] not in lines:
        return False, f"{row['id']}: line not found in {row['path']}: {row['text'].strip()}"
    index = lines.index(row["text"])
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated is None:
        return False, f"{row['id']}: operator {row['operator']} no longer applies"
    if row["equivalent"]:
        shutil.rmtree(copy, ignore_errors=True)
        return None, f"{row['id']} {row['group']} {row['path']}:{index + 1} {row['operator']}: equivalent ({row['equivalent']})"
    lines[index] = mutated
    source.write_text("\n".join(lines))
    code = run_check(copy, row["group"])
    # a time-out is not a catch
    verdict = "caught" if code not in (0, None) else ("TIMED OUT" if code is None else "MISSED")
    return code not in (0, None), f"{row['id']} {row['group']} {row['path']}:{index + 1} {row['operator']}: {verdict}"


def run(build):
    rows = read_table()
    if len(rows) < 3:
        sys.exit(f"{TABLE} holds {len(rows)} rows; at least three are needed")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()
    groups = sorted({row["group"] for row in rows})
    jobs = int(os.environ.get("MUTANT_JOBS", "4"))
    # Each group's check runs once on an unchanged copy and each row's on its
    # mutated copy, side by side; the results are printed in table order.
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        base = [pool.submit(baseline, build, group, tracked) for group in groups]
        planted = [pool.submit(mutant, build, row, tracked) for row in rows]
        base = [future.result() for future in base]
        planted = [future.result() for future in planted]
    for _, line in base:
        print(line)
    for _, line in planted:
        print(line)
    clean = sum(ok for ok, _ in base)
    equivalent = sum(ok is None for ok, _ in planted)
    caught = sum(ok is True for ok, _ in planted)
    missed = len(rows) - equivalent - caught
    print(f"mutants: {clean} of {len(groups)} baselines pass, {caught} caught, {missed} missed, "
          f"{equivalent} listed as equivalent")
    sys.exit(0 if clean == len(groups) and missed == 0 and caught >= 3 else 1)


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "draw" and len(sys.argv) == 5:
        draw(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
    elif len(sys.argv) >= 2 and sys.argv[1] == "run":
        build = sys.argv[3] if len(sys.argv) == 4 and sys.argv[2] == "--build" else "build/mutants"
        run(build)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
