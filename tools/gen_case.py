#!/usr/bin/env python3
"""Write a reference-model case folder from a tests/cases/*.cfg file."""

import math
import os
import random
import sys

ONE = 1 << 24
MIRROR_COLS = 1024
GRID_COLS = 33
GRID_ROWS = 9
LEVELS = 32
PIXELS_PER_WORD = 18
BUFFER_WORDS = 1 << 20
YAW_MAX = 16777

KEYS = {
    "seed": "1",
    "stripe_num": "1",
    "frames": "1",
    "frame_rows": "16",
    "stripe_words": "58",
    "rotation_mrad": "0",
    "x0_px": "10",
    "y0_px": None,            # margin_rows
    "margin_rows": "16",
    "pitch_rows": None,       # frame_rows
    "row_ofs": "auto",
    "row_count": "auto",
    "stripe_rows": None,      # frames, pitch and margin
    "grid": "zero",
    "levels": "linear",
    "gain_spread": "0",
    "offset_spread": "0",
    "extreme_every": "0",
    "image": "gradient",
    "yaw": "zero",
}

# gain and offset given to every extreme_every-th column, in turn
EXTREME_DOSE = [(65535, 0), (0, 0), (16384, 32767), (16384, -32768),
                (65535, 32767), (0, -32768)]


class CaseError(Exception):
    pass


def read_config(path):
    values = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if "=" not in line:
                raise CaseError(f"{path}:{number}: expected 'key = value'")
            key, value = (part.strip() for part in line.split("=", 1))
            if key not in KEYS:
                raise CaseError(f"{path}:{number}: unknown key '{key}'")
            if key in values:
                raise CaseError(f"{path}:{number}: '{key}' given twice")
            values[key] = value
    for key, default in KEYS.items():
        values.setdefault(key, default)
    return values


def to_int(values, key, lo=None, hi=None):
    try:
        v = int(values[key])
    except ValueError:
        raise CaseError(f"{key} = {values[key]} is not an integer") from None
    if (lo is not None and v < lo) or (hi is not None and v > hi):
        raise CaseError(f"{key} = {v} is outside {lo}..{hi}")
    return v


def to_float(values, key):
    try:
        return float(values[key])
    except ValueError:
        raise CaseError(f"{key} = {values[key]} is not a number") from None


def q24(pixels):
    return int(round(pixels * ONE))


# Distortion grid

def make_grid(spec, rng):
    words = spec.split()
    kind = words[0] if words else ""
    if kind == "zero" and len(words) == 1:
        return [0] * (GRID_COLS * GRID_ROWS * 2)
    if kind not in ("smooth", "random", "extreme") or len(words) != 2:
        raise CaseError(f"grid = {spec}: expected zero, smooth A, random A "
                        "or extreme A")
    amplitude = float(words[1])
    if not 0 <= amplitude <= 4:
        raise CaseError(f"grid amplitude {amplitude} px is outside 0..4")

    fields = []
    for _ in range(2):
        if kind == "smooth":
            waves = [(rng.uniform(0.3, 1.5), rng.uniform(0.2, 1.0),
                      rng.uniform(0, 2 * math.pi), rng.uniform(0.5, 1.0))
                     for _ in range(3)]
            field = [[sum(w * math.sin(2 * math.pi * (u * gc / 32 + v * gr / 8)
                                       + phase)
                          for u, v, phase, w in waves)
                      for gc in range(GRID_COLS)] for gr in range(GRID_ROWS)]
            peak = max(abs(x) for row in field for x in row) or 1.0
            field = [[x * amplitude / peak for x in row] for row in field]
        elif kind == "random":
            field = [[rng.uniform(-amplitude, amplitude)
                      for _ in range(GRID_COLS)] for _ in range(GRID_ROWS)]
        else:
            field = [[amplitude if rng.random() < 0.5 else -amplitude
                      for _ in range(GRID_COLS)] for _ in range(GRID_ROWS)]
        fields.append(field)

    limit = min(16384, int(amplitude * 4096))
    grid = []
    for gr in range(GRID_ROWS):
        for gc in range(GRID_COLS):
            for comp in range(2):
                v = int(round(fields[comp][gr][gc] * 4096))
                grid.append(max(-limit, min(limit, v)))
    return grid


# Dose table

def make_levels(spec):
    words = spec.replace(",", " ").split()
    if len(words) == LEVELS:
        levels = [int(w) for w in words]
    elif words and words[0] == "linear" and len(words) <= 2:
        top = int(words[1]) if len(words) == 2 else 4095
        levels = [int(round(q * top / 31)) for q in range(LEVELS)]
    elif words and words[0] == "gamma" and len(words) in (2, 3):
        gamma = float(words[1])
        top = int(words[2]) if len(words) == 3 else 4095
        levels = [int(round(top * (q / 31) ** gamma)) for q in range(LEVELS)]
        for q in range(1, LEVELS):
            levels[q] = max(levels[q], levels[q - 1] + 1)
    else:
        raise CaseError(f"levels = {spec}: expected linear [TOP], "
                        "gamma G [TOP] or 32 values")
    if any(not 0 <= v <= 4095 for v in levels):
        raise CaseError("levels must lie in 0..4095")
    if any(levels[q] <= levels[q - 1] for q in range(1, LEVELS)):
        raise CaseError("levels must be strictly increasing")
    return levels


def make_dose(values, rng):
    gain_spread = to_float(values, "gain_spread")
    offset_spread = to_float(values, "offset_spread")
    every = to_int(values, "extreme_every", 0, MIRROR_COLS)
    gain, offset = [], []
    for c in range(MIRROR_COLS):
        g = int(round(16384 * (1 + gain_spread * (2 * rng.random() - 1))))
        o = int(round(offset_spread * (2 * rng.random() - 1)))
        if every and c % every == every - 1:
            g, o = EXTREME_DOSE[(c // every) % len(EXTREME_DOSE)]
        gain.append(max(0, min(65535, g)))
        offset.append(max(-32768, min(32767, o)))
    return gain, offset


# Yaw table

def yaw_value(text):
    try:
        v = int(text)
    except ValueError:
        raise CaseError(f"yaw value '{text}' is not an integer") from None
    if abs(v) > YAW_MAX:
        raise CaseError(f"yaw value {v} is beyond the specification's limit "
                        f"of {YAW_MAX} (1 mrad)")
    return v


def make_yaw(spec, frames, rng):
    words = spec.split()
    kind = words[0] if words else ""
    args = [yaw_value(w) for w in words[1:]]
    if kind == "zero" and not args:
        return [0] * frames
    if kind == "values" and 1 <= len(args) <= frames:
        return args + [args[-1]] * (frames - len(args))
    if kind == "alternate" and len(args) == 1:
        return [args[0] if k % 2 == 0 else -args[0] for k in range(frames)]
    if kind == "ramp" and len(args) == 2:
        first, last = args
        if frames == 1:
            return [first]
        # nearest integer, halves rounded up
        span = frames - 1
        return [(2 * (first * span + (last - first) * k) + span) // (2 * span)
                for k in range(frames)]
    if kind == "random" and len(args) == 1 and args[0] >= 0:
        return [rng.randint(-args[0], args[0]) for _ in range(frames)]
    raise CaseError(f"yaw = {spec}: expected zero, values V0 V1 ... (at most "
                    f"{frames}), alternate A, ramp A B or random A")


# Stripe image

def parse_region(text, cols, rows):
    parts = text.split()
    if len(parts) != 2:
        raise CaseError(f"region '@ {text}': expected C0:C1 R0:R1")
    bounds = []
    for part, size in zip(parts, (cols, rows)):
        if ":" not in part:
            raise CaseError(f"region bound '{part}': expected A:B")
        lo, hi = part.split(":", 1)
        lo = max(0, int(lo)) if lo else 0
        hi = min(size, int(hi)) if hi else size
        bounds.append((lo, hi))
    return bounds


def paint_layer(image, spec, rng):
    rows, cols = len(image), len(image[0])
    (c0, c1), (r0, r1) = (0, cols), (0, rows)
    if "@" in spec:
        spec, region = spec.split("@", 1)
        (c0, c1), (r0, r1) = parse_region(region, cols, rows)
    words = spec.split()
    if not words:
        raise CaseError("empty image layer")
    kind = words[0]
    args = words[1:] if kind == "gradient" else [float(w) for w in words[1:]]
    width, height = c1 - c0, r1 - r0
    if width <= 0 or height <= 0:
        return

    def arg(i, default):
        return args[i] if len(args) > i else default

    if kind == "solid":
        v = int(arg(0, 63))
        for r in range(r0, r1):
            image[r][c0:c1] = bytes([v]) * width
    elif kind == "gradient":
        axis = arg(0, "x")
        if axis not in ("x", "y"):
            raise CaseError(f"gradient axis '{axis}': expected x or y")
        for r in range(r0, r1):
            for c in range(c0, c1):
                t = (c - c0) / max(1, width - 1) if axis == "x" else \
                    (r - r0) / max(1, height - 1)
                image[r][c] = int(round(63 * t))
    elif kind == "lines":
        period, line, v = int(arg(0, 16)), int(arg(1, 2)), int(arg(2, 63))
        for r in range(r0, r1):
            across = (r - r0) % period < line
            for c in range(c0, c1):
                if across or (c - c0) % period < line:
                    image[r][c] = v
    elif kind == "bands":
        period, band, v = int(arg(0, 16)), int(arg(1, 8)), int(arg(2, 63))
        for r in range(r0, r1):
            if (r - r0) % period < band:
                image[r][c0:c1] = bytes([v]) * width
    elif kind == "checker":
        size = int(arg(0, 4))
        for r in range(r0, r1):
            for c in range(c0, c1):
                odd = ((c - c0) // size + (r - r0) // size) % 2
                image[r][c] = 63 if odd else 0
    elif kind == "random":
        for r in range(r0, r1):
            for c in range(c0, c1):
                image[r][c] = int(rng.random() * 64)
    elif kind == "disk":
        radius = arg(0, 0.45 * min(width, height))
        cx, cy = (c0 + c1) / 2, (r0 + r1) / 2
        for r in range(max(r0, int(cy - radius) - 1),
                       min(r1, int(cy + radius) + 2)):
            for c in range(max(c0, int(cx - radius) - 1),
                           min(c1, int(cx + radius) + 2)):
                d = math.hypot(c + 0.5 - cx, r + 0.5 - cy)
                if d <= radius - 1:
                    cover = 1.0
                elif d >= radius + 1:
                    continue
                else:
                    # edge pixels get their 4 x 4 sampled coverage
                    inside = sum(math.hypot(c + (i + 0.5) / 4 - cx,
                                            r + (j + 0.5) / 4 - cy) < radius
                                 for i in range(4) for j in range(4))
                    cover = inside / 16
                image[r][c] = int(round(63 * cover + image[r][c] * (1 - cover)))
    else:
        raise CaseError(f"unknown image layer '{kind}'")
    for r in range(r0, r1):
        if max(image[r][c0:c1]) > 63:
            raise CaseError(f"image layer '{spec.strip()}' exceeds 63")


def make_image(spec, rows, cols, rng):
    image = [bytearray(cols) for _ in range(rows)]
    for layer in spec.split(";"):
        paint_layer(image, layer, rng)
    return image


# Row window

def frame_coords(p, yaw, k):
    """COS_k, SIN_k and the shift of YB_k from Y0 + k*PITCH."""
    dc = (yaw[k] * p["COS"]) >> 24
    ds = (yaw[k] * p["SIN"]) >> 24
    return p["COS"] - ds, p["SIN"] + dc, -512 * dc + 128 * ds


def needed_rows(p, grid, yaw, frame_rows):
    """Lowest and highest source row of each frame, relative to
    (Y0 + k*PITCH) >> 24."""
    gy = grid[1::2]
    spans = []
    for k in range(p["FRAMES"]):
        # the window follows Y0 + k*PITCH, the coordinates follow YB_k
        base = p["Y0"] + k * p["PITCH"]
        cos_k, sin_k, shift = frame_coords(p, yaw, k)
        frac = base - ((base >> 24) << 24) + shift
        lo = frac + min(0, 1023 * sin_k) + 4096 * min(gy)
        hi = (frac + max(0, 1023 * sin_k) + (frame_rows - 1) * cos_k
              + 4096 * max(gy))
        spans.append((lo >> 24, (hi >> 24) + 1))
    return min(s[0] for s in spans), max(s[1] for s in spans)


# Register writes

def spi_writes(p, levels, grid, gain, offset, yaw, bank):
    base = 0x0100 + 0x40 * bank
    writes = []

    def split40(v):
        return [v & 0xFFFF, (v >> 16) & 0xFFFF, (v >> 32) & 0xFF]

    per_stripe = [p["STRIPE_NUM"], p["FRAMES"], p["STRIPE_ROWS"],
                  p["COS"] & 0xFFFF, (p["COS"] >> 16) & 0xFFFF,
                  p["SIN"] & 0xFFFF, (p["SIN"] >> 16) & 0xFFFF]
    per_stripe += split40(p["X0"]) + split40(p["Y0"]) + split40(p["PITCH"])
    per_stripe += [p["ROW_OFS"] & 0xFFFF, p["ROW_COUNT"]]
    writes += [(base + i, v) for i, v in enumerate(per_stripe)]
    writes += [(0x0200 + 0x20 * bank + q, v) for q, v in enumerate(levels)]
    writes += [(0x0400 * (1 + bank) + i, v & 0xFFFF) for i, v in enumerate(grid)]
    writes += [(0x1000 + 0x800 * bank + c, v) for c, v in enumerate(gain)]
    writes += [(0x1400 + 0x800 * bank + c, v & 0xFFFF)
               for c, v in enumerate(offset)]
    writes += [(0x0300 + 0x80 * bank + k, v & 0xFFFF) for k, v in enumerate(yaw)]
    writes.append((base + 0x1F, p["STRIPE_NUM"]))
    return writes


def write_lines(path, lines):
    with open(path, "w") as f:
        f.write("".join(line + "\n" for line in lines))


def build_case(values):
    seed = values["seed"]
    frames = to_int(values, "frames", 1, 70)
    frame_rows = to_int(values, "frame_rows", 8, 256)
    if frame_rows % 8:
        raise CaseError(f"frame_rows = {frame_rows} is not a multiple of 8")
    stripe_words = to_int(values, "stripe_words", 1, 64)
    margin = to_int(values, "margin_rows", 0, 1000)
    if values["y0_px"] is None:
        values["y0_px"] = str(margin)
    if values["pitch_rows"] is None:
        values["pitch_rows"] = str(frame_rows)

    angle = to_float(values, "rotation_mrad")
    if abs(angle) > 10:
        raise CaseError(f"rotation_mrad = {angle} is beyond 10")
    pitch = to_float(values, "pitch_rows")
    p = {
        "STRIPE_NUM": to_int(values, "stripe_num", 0, 65535),
        "FRAMES": frames,
        "STRIPE_WORDS": stripe_words,
        "COS": int(round(math.cos(angle / 1000) * ONE)),
        "SIN": int(round(math.sin(angle / 1000) * ONE)),
        "X0": q24(to_float(values, "x0_px")),
        "Y0": q24(to_float(values, "y0_px")),
        "PITCH": q24(pitch),
        "FRAME_ROWS": frame_rows,
    }
    if values["stripe_rows"] is None:
        p["STRIPE_ROWS"] = (math.ceil((frames - 1) * pitch) + frame_rows
                            + 2 * margin)
    else:
        p["STRIPE_ROWS"] = to_int(values, "stripe_rows", 0, 65535)
    rows_max = min(65535, BUFFER_WORDS // stripe_words)
    if p["STRIPE_ROWS"] > rows_max:
        raise CaseError(f"STRIPE_ROWS {p['STRIPE_ROWS']} exceeds {rows_max} "
                        f"for {stripe_words} words a row")

    grid = make_grid(values["grid"], random.Random(f"{seed}/grid"))
    levels = make_levels(values["levels"])
    gain, offset = make_dose(values, random.Random(f"{seed}/dose"))
    yaw = make_yaw(values["yaw"], frames, random.Random(f"{seed}/yaw"))

    # A window that holds every source row, or the usual one when that does
    lo, hi = needed_rows(p, grid, yaw, frame_rows)
    usual_ofs, usual_count = -16, frame_rows + 32
    if values["row_ofs"] == "auto":
        fits = lo >= usual_ofs and hi <= usual_ofs + usual_count - 1
        p["ROW_OFS"] = usual_ofs if fits else lo
    else:
        p["ROW_OFS"] = to_int(values, "row_ofs", -32768, 32767)
    if values["row_count"] == "auto":
        p["ROW_COUNT"] = max(usual_count if p["ROW_OFS"] == usual_ofs else 1,
                             hi - p["ROW_OFS"] + 1)
    else:
        p["ROW_COUNT"] = to_int(values, "row_count", 1, 1024)
    if not 1 <= p["ROW_COUNT"] <= 1024:
        raise CaseError(f"ROW_COUNT {p['ROW_COUNT']} is outside 1..1024")
    if lo < p["ROW_OFS"] or hi > p["ROW_OFS"] + p["ROW_COUNT"] - 1:
        print(f"note: the row window {p['ROW_OFS']}, {p['ROW_COUNT']} may miss "
              f"source rows {lo}..{hi}", file=sys.stderr)

    first_row = min((p["Y0"] + k * p["PITCH"] >> 24) for k in range(frames)) + lo
    last_row = max((p["Y0"] + k * p["PITCH"] >> 24) for k in range(frames)) + hi
    if first_row < 0 or last_row >= p["STRIPE_ROWS"]:
        print(f"note: source rows {first_row}..{last_row} reach beyond the "
              f"stripe's {p['STRIPE_ROWS']} rows and read as zero",
              file=sys.stderr)

    cols = PIXELS_PER_WORD * stripe_words
    image = make_image(values["image"], p["STRIPE_ROWS"], cols,
                       random.Random(f"{seed}/image"))
    return p, grid, levels, gain, offset, yaw, image


def write_case(outdir, p, grid, levels, gain, offset, yaw, image):
    os.makedirs(outdir, exist_ok=True)
    names = ["STRIPE_NUM", "FRAMES", "STRIPE_ROWS", "STRIPE_WORDS", "COS", "SIN",
             "X0", "Y0", "PITCH", "ROW_OFS", "ROW_COUNT", "FRAME_ROWS"]
    write_lines(os.path.join(outdir, "params.txt"),
                [f"{name} {p[name]}" for name in names])

    words = []
    for row in image:
        for w in range(p["STRIPE_WORDS"]):
            value = 0
            for px in range(PIXELS_PER_WORD):
                value |= row[w * PIXELS_PER_WORD + px] << (6 * px)
            words.append(f"{value:027x}")
    write_lines(os.path.join(outdir, "stripe.hex"), words)

    write_lines(os.path.join(outdir, "grid.txt"), [str(v) for v in grid])
    write_lines(os.path.join(outdir, "gain.txt"), [str(v) for v in gain])
    write_lines(os.path.join(outdir, "offset.txt"), [str(v) for v in offset])
    write_lines(os.path.join(outdir, "levels.txt"), [str(v) for v in levels])
    write_lines(os.path.join(outdir, "yaw.txt"), [str(v) for v in yaw])
    for bank in (0, 1):
        writes = spi_writes(p, levels, grid, gain, offset, yaw, bank)
        write_lines(os.path.join(outdir, f"spi_bank{bank}.hex"),
                    [f"{a:04x} {d:04x}" for a, d in writes])
    # STRIPE_WORDS is a global register, not part of a bank
    write_lines(os.path.join(outdir, "spi_global.hex"),
                [f"{0x000A:04x} {p['STRIPE_WORDS']:04x}"])


def main(argv):
    if len(argv) != 3:
        print("usage: gen_case.py CASE.cfg OUTDIR", file=sys.stderr)
        return 2
    try:
        values = read_config(argv[1])
        case = build_case(values)
    except (CaseError, OSError, ValueError) as error:
        print(f"gen_case.py: {argv[1]}: {error}", file=sys.stderr)
        return 2
    write_case(argv[2], *case)
    p, yaw = case[0], case[5]
    print(f"{argv[2]}: {p['FRAMES']} frames of {p['FRAME_ROWS']} rows, "
          f"{p['STRIPE_ROWS']} x {p['STRIPE_WORDS']} words, SIN {p['SIN']}, "
          f"YAW {min(yaw)}..{max(yaw)}, "
          f"row window {p['ROW_OFS']}, {p['ROW_COUNT']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
