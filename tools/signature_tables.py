#!/usr/bin/env python3
"""Row signature tables of the stripe buffer data check, with its worked example and checks."""

import argparse
import itertools
import sys

COLUMNS = 64
COLUMN_BITS = 6
DATA_BITS = 108
MESSAGE_BITS = COLUMN_BITS + DATA_BITS
PIXEL_BITS = 6
PIXELS = 18
ORDER = 255


def crc8(value, bits, poly, init=0):
    """Bit-serial CRC-8 of the low `bits` bits of value, most significant bit first."""
    crc = init
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def word_crc(column, data, poly):
    return crc8((column << DATA_BITS) | data, MESSAGE_BITS, poly)


def times_alpha(value, field):
    value <<= 1
    if value & 0x100:
        value ^= field
    return value


def gf_mul(a, b, field):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = times_alpha(a, field)
        b >>= 1
    return product


def weights(field, alpha, count):
    table = [1]
    for _ in range(count - 1):
        table.append(gf_mul(table[-1], alpha, field))
    return table


def contribution(column, data, tables):
    return gf_mul(word_crc(column, data, tables.poly), tables.weight[column], tables.field)


class Tables:
    def __init__(self, poly, field, alpha):
        self.poly = poly
        self.field = field
        self.alpha = alpha
        self.weight = weights(field, alpha, ORDER + 1)


def matrix(weight, field):
    """Rows out[7]..out[0], each as the input bits in[7]..in[0] that it XORs."""
    columns = [gf_mul(weight, 1 << j, field) for j in range(8)]
    rows = []
    for i in range(7, -1, -1):
        mask = 0
        for j in range(8):
            if (columns[j] >> i) & 1:
                mask |= 1 << j
        rows.append(mask)
    return rows


def message_bit_name(position):
    if position >= DATA_BITS:
        return "c[%d]" % (position - DATA_BITS)
    return "d[%d]" % position


def print_matrices(tables):
    print("Multiplication by alpha^c in GF(2^8), field polynomial 0x%03X, alpha 0x%02X" % (tables.field, tables.alpha))
    print("Row out[i] is the XOR of the inputs marked 1, in[7] first.")
    for column in range(COLUMNS):
        rows = matrix(tables.weight[column], tables.field)
        print()
        print("column %d, alpha^%d = 0x%02X" % (column, column, tables.weight[column]))
        for i, mask in zip(range(7, -1, -1), rows):
            print("  out[%d]  %s  0x%02X" % (i, format(mask, "08b"), mask))


def print_contributions(tables):
    print("Contribution of each message bit alone, CRC-8 0x%02X times alpha^c" % tables.poly)
    print("The contribution of a word is the XOR of the rows of its set bits.")
    single = [crc8(1 << position, MESSAGE_BITS, tables.poly) for position in range(MESSAGE_BITS)]
    for column in range(COLUMNS):
        print()
        print("column %d, alpha^%d = 0x%02X, column bits alone 0x%02X" %
              (column, column, tables.weight[column], contribution(column, 0, tables)))
        for position in range(MESSAGE_BITS - 1, -1, -1):
            value = gf_mul(single[position], tables.weight[column], tables.field)
            print("  %-6s %s  0x%02X" % (message_bit_name(position), format(value, "08b"), value))


def uniform_word(level):
    data = 0
    for pixel in range(PIXELS):
        data |= level << (PIXEL_BITS * pixel)
    return data


def row_entry(words, tables):
    entry = 0
    for column, data in words:
        entry ^= contribution(column, data, tables)
    return entry


def example(tables, columns=58, level=63, stuck_bit=5, escape_set=(0, 2, 3, 4, 8)):
    """SRAM0 DQ5 stuck at 0 in a uniform field: the figures that the specification shows."""
    good = uniform_word(level)
    read = good & ~(1 << stuck_bit)
    error = good ^ read
    error_crc = word_crc(0, error, tables.poly)
    pixel = stuck_bit // PIXEL_BITS
    pixel_read = (read >> (PIXEL_BITS * pixel)) & 0x3F

    print("Worked example: SRAM0 DQ%d stuck at 0, uniform field at level %d, %d columns" % (stuck_bit, level, columns))
    print("  written word   0x%027X" % good)
    print("  read word      0x%027X (pixel %d reads %d)" % (read, pixel, pixel_read))
    print("  error          0x%027X, CRC of the error alone 0x%02X" % (error, error_crc))
    print()
    print("  column  weight  CRC written  contribution  CRC read  contribution  difference")
    written_entry = read_entry = 0
    for column in range(columns):
        written = contribution(column, good, tables)
        got = contribution(column, read, tables)
        written_entry ^= written
        read_entry ^= got
        print("  %6d  0x%02X    0x%02X         0x%02X          0x%02X      0x%02X          0x%02X" %
              (column, tables.weight[column], word_crc(column, good, tables.poly), written,
               word_crc(column, read, tables.poly), got, written ^ got))
    run_sum = 0
    for column in range(columns):
        run_sum ^= tables.weight[column]
    difference = written_entry ^ read_entry
    print()
    print("  row entry written 0x%02X, read 0x%02X, difference 0x%02X" % (written_entry, read_entry, difference))
    print("  weights of columns 0..%d sum to 0x%02X, and 0x%02X x 0x%02X = 0x%02X" %
          (columns - 1, run_sum, error_crc, run_sum, gf_mul(error_crc, run_sum, tables.field)))

    print()
    print("Escaping pattern: the same error in columns %s" % ", ".join(str(c) for c in escape_set))
    set_sum = 0
    for column in escape_set:
        set_sum ^= tables.weight[column]
    print("  weights %s, sum 0x%02X" % (" ".join("0x%02X" % tables.weight[c] for c in escape_set), set_sum))
    written_words = [(c, good) for c in range(columns)]
    read_words = [(c, read if c in escape_set else good) for c in range(columns)]
    escape_difference = row_entry(written_words, tables) ^ row_entry(read_words, tables)
    print("  row entry written 0x%02X, read 0x%02X, difference 0x%02X" %
          (row_entry(written_words, tables), row_entry(read_words, tables), escape_difference))
    return difference, escape_difference


# Checks

def check_field(tables):
    value, order = tables.alpha, 1
    while value != 1 and order <= ORDER:
        value = gf_mul(value, tables.alpha, tables.field)
        order += 1
    return order == ORDER, "alpha 0x%02X has order %d in the field 0x%03X (255 for a primitive element)" % (
        tables.alpha, order, tables.field)


def check_runs(tables, longest):
    sums = []
    total = 0
    for length in range(1, longest + 1):
        total ^= tables.weight[length - 1]
        sums.append(total)
    zero = [length for length, value in zip(range(1, longest + 1), sums) if value == 0]
    runs = 0
    bad_runs = []
    for start in range(COLUMNS):
        for length in range(1, COLUMNS - start + 1):
            value = 0
            for column in range(start, start + length):
                value ^= tables.weight[column]
            runs += 1
            if value == 0:
                bad_runs.append((start, length))
    ok = not zero and not bad_runs
    return ok, "%d runs of consecutive columns inside 0..63 and 1 + alpha + ... + alpha^(n-1) for n = 1..%d, %s" % (
        runs, longest, "none sums to zero" if ok else "zero sums at n = %s, runs %s" % (zero[:8], bad_runs[:8]))


def check_distance(tables):
    single = [crc8(1 << position, MESSAGE_BITS, tables.poly) for position in range(MESSAGE_BITS)]
    cases = 0
    missed = []
    for a in range(MESSAGE_BITS):
        cases += 1
        if single[a] == 0:
            missed.append((a,))
    for a, b in itertools.combinations(range(MESSAGE_BITS), 2):
        cases += 1
        if single[a] == single[b]:
            missed.append((a, b))
    for a, b, c in itertools.combinations(range(MESSAGE_BITS), 3):
        cases += 1
        if single[a] ^ single[b] == single[c]:
            missed.append((a, b, c))
    detail = "" if not missed else ", missed %s" % ["+".join(message_bit_name(p) for p in m) for m in missed[:4]]
    return not missed, "%d errors of 1, 2 and 3 bits over %d bits, %d missed%s" % (
        cases, MESSAGE_BITS, len(missed), detail)


def check_bursts(tables):
    cases = 0
    missed = 0
    for span in range(1, 9):
        inner = max(span - 2, 0)
        for low in range(MESSAGE_BITS - span + 1):
            for middle in range(1 << inner):
                pattern = 1 if span == 1 else (1 | (middle << 1) | (1 << (span - 1)))
                cases += 1
                if crc8(pattern << low, MESSAGE_BITS, tables.poly) == 0:
                    missed += 1
    return missed == 0, "%d bursts of 1 to 8 bits over %d bits, %d missed" % (cases, MESSAGE_BITS, missed)


def check_known_answers(tables):
    # The SPI port's CRC uses the same polynomial with initial value 0xFF, and
    # the interface specification gives these values.
    cases = [
        ("command 0x8002", crc8(0x8002, 16, tables.poly, 0xFF), 0xE1),
        ("address 0x0002, data 0x0003", crc8((0x0002 << 16) | 0x0003, 31, tables.poly, 0xFF), 0x8C),
        ("31 zeros", crc8(0, 31, tables.poly, 0xFF), 0xE1),
        ("31 ones", crc8((1 << 31) - 1, 31, tables.poly, 0xFF), 0x5E),
    ]
    wrong = ["%s gives 0x%02X, not 0x%02X" % (name, got, want) for name, got, want in cases if got != want]
    return not wrong, "SPI CRC values of the interface specification%s" % (
        ", all match" if not wrong else ": " + "; ".join(wrong))


def check_example(tables):
    difference, escape_difference = example_quiet(tables)
    ok = difference != 0 and escape_difference == 0
    return ok, "worked example: stuck line difference 0x%02X (nonzero), escaping set difference 0x%02X (zero)" % (
        difference, escape_difference)


def example_quiet(tables):
    good = uniform_word(63)
    read = good & ~(1 << 5)
    written_words = [(c, good) for c in range(58)]
    stuck = [(c, read) for c in range(58)]
    escaping = [(c, read if c in (0, 2, 3, 4, 8) else good) for c in range(58)]
    written = row_entry(written_words, tables)
    return written ^ row_entry(stuck, tables), written ^ row_entry(escaping, tables)


def zero_sets(tables, size):
    """Sets of `size` columns in 0..63 whose weights sum to zero: the count and the first one."""
    log = {value: power for power, value in enumerate(tables.weight[:ORDER])}
    count = 0
    first = None
    for rest in itertools.combinations(range(COLUMNS), size - 1):
        partial = 0
        for column in rest:
            partial ^= tables.weight[column]
        last = log.get(partial)
        if last is not None and rest[-1] < last < COLUMNS:
            count += 1
            first = first or rest + (last,)
    return count, first


def run_checks(tables):
    results = [
        check_known_answers(tables),
        check_field(tables),
        check_runs(tables, ORDER - 1),
        check_distance(tables),
        check_bursts(tables),
        check_example(tables),
    ]
    failed = 0
    for ok, text in results:
        print("%s %s" % ("ok  " if ok else "FAIL", text))
        failed += not ok
    for size in (2, 3, 4):
        count, first = zero_sets(tables, size)
        total = len(list(itertools.combinations(range(COLUMNS), size)))
        print("info %d of %d sets of %d columns in 0..63 have weights summing to zero%s" %
              (count, total, size, ", the first %s" % (first,) if first else ""))
    return failed


def parse_int(text):
    return int(text, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--poly", type=parse_int, default=0x2F, help="CRC-8 polynomial without x^8 (0x2F)")
    parser.add_argument("--field", type=parse_int, default=0x11D, help="field polynomial (0x11D)")
    parser.add_argument("--alpha", type=parse_int, default=0x02, help="weight base (0x02)")
    parser.add_argument("--contributions", action="store_true", help="print the 114 x 8 contribution matrix of every column")
    parser.add_argument("--word", nargs=2, metavar=("COLUMN", "DATA"), help="signature of one word, data as 27 hex digits")
    parser.add_argument("--example", action="store_true", help="print the worked example of the specification")
    parser.add_argument("--check", action="store_true", help="run the checks, exit 1 if one fails")
    args = parser.parse_args()
    tables = Tables(args.poly & 0xFF, args.field, args.alpha)

    if args.word:
        column = int(args.word[0], 0)
        data = int(args.word[1], 16)
        if not 0 <= column < COLUMNS or not 0 <= data < (1 << DATA_BITS):
            parser.error("column must be 0..63 and data at most 108 bits")
        crc = word_crc(column, data, tables.poly)
        print("column %d data 0x%027X crc 0x%02X weight 0x%02X contribution 0x%02X" %
              (column, data, crc, tables.weight[column], gf_mul(crc, tables.weight[column], tables.field)))
    if args.example:
        example(tables)
    if args.check:
        return 1 if run_checks(tables) else 0
    if args.contributions:
        print_contributions(tables)
    elif not (args.word or args.example):
        print_matrices(tables)
    return 0


if __name__ == "__main__":
    sys.exit(main())
