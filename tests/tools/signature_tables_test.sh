#!/bin/sh
# tools/signature_tables.py against a reference of its own. Options after OUT go to every run of the tool, to plant a fault.

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/signature_tables/test}
[ $# -gt 0 ] && shift
mkdir -p "$out"
failures=0

. "$root/tests/tools/expect.sh"

tool="python3 $root/tools/signature_tables.py"

# checks of the code and the field
check checks 0 $tool --check "$@"
expect checks '^ok   SPI CRC values of the interface specification, all match$'
expect checks '^ok   alpha 0x02 has order 255 '
expect checks '^ok   2080 runs of consecutive columns .* none sums to zero$'
expect checks '^ok   247019 errors of 1, 2 and 3 bits over 114 bits, 0 missed$'
expect checks '^ok   13823 bursts of 1 to 8 bits over 114 bits, 0 missed$'
if grep -q '^FAIL' "$out/checks.log"; then
  echo "FAIL checks: a check of the tool failed"
  failures=$((failures + 1))
fi

# Reference values, computed here by polynomial division and carry-less
# multiplication rather than the tool's bit-serial loop
python3 - > "$out/reference.log" <<'EOF'
def remainder(value, divisor):
    top = divisor.bit_length() - 1
    while value.bit_length() > top:
        value ^= divisor << (value.bit_length() - 1 - top)
    return value

def crc(column, data):
    return remainder(((column << 108) | data) << 8, 0x12F)

def weight(column):
    return remainder(1 << column, 0x11D)

def multiply(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a << bit
    return remainder(product, 0x11D)

full = (1 << 108) - 1
stuck = full & ~(1 << 5)
entry = lambda words: __import__("functools").reduce(lambda x, y: x ^ y, [multiply(crc(c, d), weight(c)) for c, d in words], 0)
good = entry([(c, full) for c in range(58)])
bad = entry([(c, stuck) for c in range(58)])
escape = entry([(c, stuck if c in (0, 2, 3, 4, 8) else full) for c in range(58)])
print("error %02X" % crc(0, 1 << 5))
print("row %02X %02X %02X" % (good, bad, good ^ bad))
print("escape %02X" % (good ^ escape))
for c in (0, 17, 57):
    print("column %d %02X %02X %02X" % (c, weight(c), multiply(crc(c, full), weight(c)), multiply(crc(c, stuck), weight(c))))
data = 0x5A3C96E1F00FF0123456789ABCD
print("word %02X %02X %02X" % (crc(41, data), weight(41), multiply(crc(41, data), weight(41))))
rows = [sum(((multiply(weight(8), 1 << j) >> i) & 1) << j for j in range(8)) for i in range(7, -1, -1)]
print("matrix8 " + " ".join("%02X" % r for r in rows))
EOF
if [ $? -ne 0 ]; then
  echo "FAIL reference: the reference computation did not run"
  failures=$((failures + 1))
fi
ref() {
  grep "^$1 " "$out/reference.log" | cut -d' ' -f"$2"
}

check example 0 $tool --example "$@"
expect example "CRC of the error alone 0x$(ref error 2)\$"
expect example "^  row entry written 0x$(ref row 2), read 0x$(ref row 3), difference 0x$(ref row 4)\$"
expect example "^  weights 0x01 0x04 0x08 0x10 0x1D, sum 0x00\$"
expect example "^  row entry written 0x$(ref row 2), read 0x$(ref row 2), difference 0x$(ref escape 2)\$"
for column in 0 17 57; do
  line=$(grep "^column $column " "$out/reference.log")
  expect example "^ +$column  0x$(echo "$line" | cut -d' ' -f3) +0x.. +0x$(echo "$line" | cut -d' ' -f4) +0x.. +0x$(echo "$line" | cut -d' ' -f5) "
done

check word 0 $tool --word 41 5A3C96E1F00FF0123456789ABCD "$@"
expect word "crc 0x$(ref word 2) weight 0x$(ref word 3) contribution 0x$(ref word 4)\$"

check matrices 0 $tool "$@"
index=0
for row in $(grep '^matrix8 ' "$out/reference.log" | cut -d' ' -f2-); do
  bit=$((7 - index))
  if ! grep -A9 '^column 8, alpha^8 = 0x1D$' "$out/matrices.log" | grep -Eq "^  out\[$bit\]  [01]{8}  0x$row\$"; then
    echo "FAIL matrices: column 8 row out[$bit] is not 0x$row"
    failures=$((failures + 1))
  fi
  index=$((index + 1))
done

check contributions 0 $tool --contributions "$@"
expect contributions '^column 63, alpha\^63 = 0x'
if [ "$(grep -c '^  [cd]\[' "$out/contributions.log")" -ne 7296 ]; then
  echo "FAIL contributions: not 114 rows for each of 64 columns"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "signature_tables: $failures failures"
  exit 1
fi
echo "signature_tables: all passed"
