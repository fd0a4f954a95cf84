#!/usr/bin/env python3
"""Check the LPF of slm_top against the top-level ports and the package's pin table.

Usage: check_pins.py IODB_JSON LPF TOP_SV
Fails (exit 1) on any port without a site or I/O standard, a ball used twice,
a bank with mixed supply voltages, a link port that is not LVDS, an LVDS port
off the true side of an A/B pair, an LVDS output off the left or right side, a
link clock off a PCLK ball, or the reference off a PLL input ball.
"""
import json
import re
import sys

PACKAGE = "CABGA554"
VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}


def top_ports(path):
    text = open(path).read()
    header = text[text.index("(", text.index("module slm_top")):text.index(");")]
    ports = []
    for direction, width, names in re.findall(
            r"(input|output|inout)\s+(?:logic|wire)\s*(\[\d+:\d+\])?\s*([\w\s,]+?)(?=,\s*(?:input|output|inout)|\s*$)",
            header + "\n", re.S):
        for name in re.findall(r"\w+", names):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
            else:
                ports.append((name, direction))
    return ports


def main():
    database = json.load(open(sys.argv[1]))
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    for ball, loc in database["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        balls[ball] = dict(m, ball=ball)
    site, io_type = {}, {}
    for line in open(sys.argv[2]):
        line = line.split("#")[0].strip()
        if not line:
            continue
        m = re.match(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', line)
        if m:
            site[m.group(1)] = m.group(2)
            continue
        m = re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', line)
        if m:
            io_type[m.group(1)] = m.group(2)
            continue
        if line.startswith("FREQUENCY"):
            continue
        sys.exit(f"unparsed LPF line: {line}")
    ports = top_ports(sys.argv[3])
    errors = []
    if len(ports) < 100:
        errors.append(f"only {len(ports)} ports parsed from {sys.argv[3]}")
    used, bank_volts = {}, {}
    for port, direction in ports:
        if port not in site or port not in io_type:
            errors.append(f"{port}: no site or no I/O standard")
            continue
        ball, standard = site[port], io_type[port]
        if ball not in balls:
            errors.append(f"{port}: {ball} is not a ball of {PACKAGE}")
            continue
        pin = balls[ball]
        claimed = [ball]
        if standard == "LVDS":
            if pin["pio"] != "A":
                errors.append(f"{port}: LVDS on {ball}, which is not the true side of an A/B pair")
            if direction == "output" and pin["bank"] not in (2, 3, 6, 7):
                errors.append(f"{port}: LVDS output in bank {pin['bank']}, not on the left or right side")
            partner = [b for b, p in balls.items()
                       if p["row"] == pin["row"] and p["col"] == pin["col"] and p["pio"] == "B"]
            claimed += partner
        for b in claimed:
            if b in used:
                errors.append(f"{port}: ball {b} already used by {used[b]}")
            used[b] = port
        volts = VCCIO.get(standard)
        if volts is None:
            errors.append(f"{port}: unknown I/O standard {standard}")
        elif bank_volts.setdefault(pin["bank"], volts) != volts:
            errors.append(f"{port}: {standard} in bank {pin['bank']} with VCCIO {bank_volts[pin['bank']]} V")
        if port.startswith(("rx", "tx")) and standard != "LVDS":
            errors.append(f"{port}: link port with {standard}, not LVDS")
        if port in ("rxa_clk", "rxb_clk") and not pin.get("function", "").startswith("PCLKT"):
            errors.append(f"{port}: {ball} is not a PCLK ball")
        if port == "ref_clk" and "GPLL" not in pin.get("function", ""):
            errors.append(f"{port}: {ball} is not a PLL input ball")
    for port, ball in site.items():
        if port not in dict(ports):
            errors.append(f"{port}: in the LPF but not a port of slm_top")
    if errors:
        print("\n".join(errors))
        print(f"pin check: {len(errors)} errors")
        sys.exit(1)
    print(f"pin check: {len(ports)} ports, {len(used)} balls, banks "
          + ", ".join(f"{b}={v} V" for b, v in sorted(bank_volts.items())) + ", no errors")


if __name__ == "__main__":
    main()
