#!/usr/bin/env python3
"""Clock crossings and SRAM related-clock transfers of a routed design, from nextpnr's SDF and JSON."""

import argparse
import json
import os
import re
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_check  # noqa: E402
from hold_check import SdfError  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")
CONSTRAINTS = os.path.join(ROOT, "constraints", "slm_top.lpf")

# RTL modules that make up the crossings, by source file name
SYNC, RESET_SYNC, FIFO, COUNT, HANDSHAKE = "sync_bit", "reset_sync", "cdc_fifo", "cdc_count", "cdc_handshake"

STRUCTURES = [  # words of the table's Structure column, and the kind they name
    ("dual-clock fifo", "fifo"), ("gray-coded count", "count"), ("handshake", "handshake"),
    ("reset synchronizer", "reset"), ("two-flop synchronizer", "sync"), ("related clocks", "related"),
]
DATA_PINS = {"M", "DI", "D"}
ASYNC_PINS = {"LSR"}
# clock cells that pass their input clock on unchanged, and the input they take
PASS_THROUGH = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0"}

Endpoint = namedtuple("Endpoint", "cell pin launch capture late early start start_cell setup")


class CheckError(Exception):
    pass


# Netlist

def parameter(cell, name):
    """An integer or text parameter of a routed cell; nextpnr writes integers as 32-bit binary."""
    value = cell["parameters"].get(name)
    if value is None:
        raise CheckError(f"cell parameter {name} missing")
    value = value.strip()
    if re.fullmatch(r"[01]{32}", value):
        return int(value, 2)
    try:
        return float(value) if "." in value else int(value)
    except ValueError:
        return value


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
            modules = data["modules"]
            tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
            top = tops[0] if len(tops) == 1 else next(iter(modules.values()))
            self.cells = top["cells"]
            self.ports = top.get("ports", {})
            netnames = top["netnames"]
        except (OSError, ValueError, KeyError, StopIteration, TypeError) as error:
            raise CheckError(f"cannot read the routed netlist {path}: {error}")
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        # Names that synthesis made up after the logic a net feeds carry no hdlname
        self.aliases = {}
        self.rtl_aliases = {}
        for name, net in netnames.items():
            path = net.get("attributes", {}).get("hdlname")
            words = path.split() if path else re.sub(r"\[\d+\]$", "", name).split(".")
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.aliases.setdefault(bit, []).append(words)
                    if path:
                        self.rtl_aliases.setdefault(bit, []).append(words)

    def module(self, cell):
        """The RTL file a register came from (sync_bit, cdc_fifo, ...), or None."""
        entry = self.cells.get(cell)
        if entry is None:
            return None
        source = entry.get("attributes", {}).get("src", "").split("|")[0]
        found = re.match(r"(?:.*/)?([A-Za-z_]\w*)\.s?v:", source)
        return found.group(1) if found else None

    def instance(self, cell):
        """Hierarchical instance of a register, from the deepest name of the net it drives."""
        entry = self.cells.get(cell)
        if entry is None:
            return None
        best = None
        for port, bits in entry.get("connections", {}).items():
            if entry["port_directions"].get(port) != "output":
                continue
            for bit in bits:
                for words in self.aliases.get(bit, []):
                    if best is None or (len(words), words) > (len(best), best):
                        best = words
        return ".".join(best[:-1]) if best and len(best) > 1 else None

    def input_driver(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or bits[0] not in self.driver:
            raise CheckError(f"{cell}/{port} has no driver in the routed netlist")
        return self.driver[bits[0]]

    def pad_port(self, cell):
        bits = self.cells[cell]["connections"].get("B", [])
        for name, port in self.ports.items():
            if bits and bits[0] in port.get("bits", []):
                return name
        raise CheckError(f"pad {cell} is on no top-level port")


# Clock waveforms

def read_frequencies(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    frequencies = {}
    for name, value, unit in re.findall(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*(MHZ|KHZ|HZ)', text, re.I):
        scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[unit.upper()]
        frequencies[name] = float(value) * scale
    return frequencies


def waveform(netlist, cell, port, frequencies, depth=0):
    """(period, phase, source) in ns of the clock leaving cell/port, traced back to a pad."""
    if depth > 20:
        raise CheckError(f"clock path to {cell}/{port} is too deep")
    entry = netlist.cells.get(cell)
    if entry is None:
        raise CheckError(f"clock source {cell} is not in the routed netlist")
    kind = entry["type"]
    if kind == "TRELLIS_IO":
        name = netlist.pad_port(cell)
        if name not in frequencies:
            raise CheckError(f"clock pad {name} has no FREQUENCY in the constraints")
        return 1000.0 / frequencies[name], 0.0, f"pad {name}"
    if kind in PASS_THROUGH:
        return waveform(netlist, *netlist.input_driver(cell, PASS_THROUGH[kind]), frequencies, depth + 1)
    if kind == "CLKDIVF":
        period, _, source = waveform(netlist, *netlist.input_driver(cell, "CLKI"), frequencies, depth + 1)
        return period * float(parameter(entry, "DIV")), 0.0, f"{cell} from {source}"
    if kind == "EHXPLLL":
        return pll_output(netlist, cell, port, frequencies, depth)
    raise CheckError(f"clock source {cell} ({kind}) is not supported")


def pll_output(netlist, cell, port, frequencies, depth):
    entry = netlist.cells[cell]
    if parameter(entry, "FEEDBK_PATH") != "CLKOP":
        raise CheckError(f"{cell}: only CLKOP feedback is supported")
    reference, _, _ = waveform(netlist, *netlist.input_driver(cell, "CLKI"), frequencies, depth + 1)

    # CLKOP is locked to CLKI * CLKFB_DIV / CLKI_DIV, and the VCO runs CLKOP_DIV times faster
    clkop = reference * parameter(entry, "CLKI_DIV") / parameter(entry, "CLKFB_DIV")
    vco = clkop / parameter(entry, "CLKOP_DIV")

    # An output with CPHASE = DIV - 1 is in phase with the VCO edge that CLKOP
    # takes, and every further CPHASE step delays it by one VCO period (FPHASE
    # by an eighth), so phases are given against CLKOP.
    def phase(name):
        steps = (parameter(entry, f"{name}_CPHASE") - (parameter(entry, f"{name}_DIV") - 1)
                 + parameter(entry, f"{name}_FPHASE") / 8)
        return steps * vco

    if f"{port}_DIV" not in entry["parameters"]:
        raise CheckError(f"{cell}/{port} is not a PLL clock output")
    period = vco * parameter(entry, f"{port}_DIV")
    offset = (phase(port) - phase("CLKOP")) % period
    return period, offset, f"{cell}/{port}, VCO {1000 / vco:.1f} MHz"


# Specification table

def simple_table(text, heading):
    """Rows of the first RST simple table under a heading, as lists of column texts."""
    lines = text.splitlines()
    for number, line in enumerate(lines[:-1]):
        if line.strip() == heading and re.fullmatch(r"([~=\-^])\1+", lines[number + 1].strip()):
            break
    else:
        raise CheckError(f"the specification has no section '{heading}'")
    borders = []
    rows = []
    for line in lines[number + 2:]:
        if re.fullmatch(r"=+( +=+)+ *", line):
            borders.append(line)
            if len(borders) == 3:
                return rows
            continue
        if len(borders) == 2 and line.strip():
            spans = [match.start() for match in re.finditer(r"=+", borders[0])]
            cells = [line[start:stop].strip() for start, stop in zip(spans, spans[1:] + [len(line)])]
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
    raise CheckError(f"no complete table under '{heading}'")


Row = namedtuple("Row", "number text launch capture both kinds bound")


def phrase_domains(phrase, clocks):
    words = phrase.lower()
    if "pin" in words:
        return {"pins"}
    found = {clock for clock in clocks if re.search(rf"(?<![\w]){re.escape(clock)}(?![\w])", words)}
    if not found:
        found = {clock for clock in clocks
                 for word in re.findall(r"[a-z]+", words) if clock.startswith(word + "_")}
    if not found and "domain" in words:
        found = set(clocks)
    if not found:
        raise CheckError(f"crossing table names no known clock in '{phrase}'")
    return found


def read_specification(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    clocks = []
    for row in simple_table(text, "Clocks"):
        clocks += [name.strip() for name in row[0].split(",") if name.strip()]
    rows = []
    for cells in simple_table(text, "Crossing instances"):
        if len(cells) < 4:
            raise CheckError(f"crossing table row '{' '.join(cells)}' has fewer than four columns")
        crossing, _, structure, bound = cells[:4]
        both = "and back" in crossing
        parts = crossing.replace("and back", "").split(" to ")
        if len(parts) != 2:
            raise CheckError(f"crossing '{crossing}' is not 'A to B'")
        kinds = {kind for words, kind in STRUCTURES if words in structure.lower()}
        if not kinds:
            raise CheckError(f"crossing '{crossing}' has a structure the check does not know: '{structure}'")
        rows.append(Row(len(rows), crossing, phrase_domains(parts[0], clocks), phrase_domains(parts[1], clocks),
                        both, kinds, bound))
    if not rows:
        raise CheckError("the crossing table has no rows")
    return clocks, rows


def clock_key(name):
    return name.lower().removeprefix("clk_").replace("_", "")


# Timing graph

class Design:
    """The SDF timing graph with the clock of every register and arrival times per launching clock."""

    def __init__(self, sdf_path, netlist, spec_clocks, frequencies):
        try:
            with open(sdf_path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {sdf_path}: {error}")
        parser = hold_check.Parser(text, sdf_path)
        parser.parse()
        del text, parser.text
        self.graph = hold_check.Graph(parser)
        self.clocks = hold_check.Clocks(self.graph)
        self.arrival, unclocked = hold_check.propagate(self.graph, self.clocks)
        self.checks = hold_check.endpoint_checks(parser, self.graph)
        self.captures = []
        for cell, data, data_pin, clock, clock_pin, edge, setup, hold in self.checks:
            found = self.clocks.arrival(clock_pin) if clock_pin is not None else None
            if found is None:
                unclocked.append(clock_pin if clock_pin is not None else data_pin)
            self.captures.append((cell, data, data_pin, found, edge, setup, hold))
        if unclocked:
            raise CheckError(f"{len(unclocked)} register clock pins have no driver")
        self.clocks.name_domains()
        self.names = [domain["name"] for domain in self.clocks.domains]
        self.launch_clock = {}
        self.clock_to_output = {}
        for clock_pin, out, _, _, high in self.graph.launches:
            self.launch_clock.setdefault(out, []).append(clock_pin)
            self.clock_to_output[out] = max(high, self.clock_to_output.get(out, high))

        # names in the specification, and waveforms from the PLL settings
        by_key = {clock_key(name): name for name in spec_clocks}
        self.spec_name = []
        self.waveforms = []
        for name, domain in zip(self.names, self.clocks.domains):
            if clock_key(name) not in by_key:
                raise CheckError(f"clock {name} of the routed design is not in the specification's clock table")
            self.spec_name.append(by_key[clock_key(name)])
            cell, port = self.graph.names[domain["root"]]
            self.waveforms.append(waveform(netlist, cell, port, frequencies))

    def launch_arrival(self, out, domain):
        """Clock arrival (min, max) at the register that drives pin out."""
        for clock_pin in self.launch_clock.get(out, []):
            found = self.clocks.arrival(clock_pin)
            if found and found[0] == domain:
                return found[1], found[2]
        raise CheckError(f"no launching clock found for {self.graph.label(out)}")

    def crossing_endpoints(self):
        result = []
        for cell, data, data_pin, found, edge, setup, hold in self.captures:
            here = self.arrival[data_pin] if data_pin is not None else None
            if not here:
                continue
            capture = found[0]
            for key, (early, _, _, late, start, _) in here.items():
                launch = key // 2
                if launch == capture:
                    continue
                low, high = self.launch_arrival(start, launch)
                result.append(Endpoint(cell, data, launch, capture, late - high + (setup or 0.0),
                                       early - low, start, self.graph.names[start][0], setup or 0.0))
        return result


# SRAM transfers

def sram_transfers(design, related, skew):
    """Worst setup and hold of each launch and capture edge pair among the related clocks."""
    groups = {}
    for cell, data, data_pin, found, edge, setup, hold in design.captures:
        here = design.arrival[data_pin] if data_pin is not None else None
        if not here:
            continue
        capture, capture_low, capture_high = found
        if design.spec_name[capture] not in related:
            continue
        capture_falling = edge == "negedge"
        for key, (early, early_start, _, late, late_start, _) in here.items():
            launch, launch_falling = divmod(key, 2)
            if design.spec_name[launch] not in related:
                continue
            same = launch == capture
            if same and launch_falling == capture_falling:
                continue
            budget, hold_edge = hold_check.offsets(design.waveforms[launch][:2], design.waveforms[capture][:2],
                                                   bool(launch_falling), capture_falling, same)
            pair = (launch, launch_falling, capture, capture_falling)
            entry = groups.setdefault(pair, {"paths": 0, "budget": budget, "setup": None, "hold": None})
            entry["paths"] += 1
            if setup is not None:
                delay = late + setup - capture_low
                if entry["setup"] is None or delay > entry["setup"][0]:
                    entry["setup"] = (delay, late_start, data_pin)
            if hold is not None:
                slack = early - (capture_high + hold_edge + hold) - skew
                if entry["hold"] is None or slack < entry["hold"][0]:
                    entry["hold"] = (slack, early_start, data_pin)
    return groups


def report_sram(design, rows, skew, out):
    related = set()
    for row in rows:
        if "related" in row.kinds:
            related |= row.launch | row.capture
    if not related:
        out.append("### SRAM transfers\n\nThe crossing table lists no related clocks.\n")
        return False
    present = set(design.spec_name)
    if not related <= present:
        raise CheckError(f"related clock {', '.join(sorted(related - present))} is not in the routed design")
    groups = sram_transfers(design, related, skew)
    if not groups:
        raise CheckError("no transfer between the related clocks was found")

    out.append("### SRAM transfers\n")
    for number, name in enumerate(design.spec_name):
        if name in related:
            period, phase, source = design.waveforms[number]
            out.append(f"- {name}: {1000 / period:.2f} MHz, rising edge at {phase:.3f} ns ({source})")
    out.append(f"- clock skew allowance {skew:.3f} ns, assumed, taken from every slack\n")
    out.append("| Launch | Capture | Paths | Delay (ns) | Budget (ns) | Setup slack | Hold slack | Result "
               "| Longest path |")
    out.append("|---|---|---|---|---|---|---|---|---|")
    failed = False
    for (launch, launch_falling, capture, capture_falling), entry in sorted(
            groups.items(), key=lambda item: (design.spec_name[item[0][0]], item[0])):
        edge_from = f"{'fall' if launch_falling else 'rise'} {design.spec_name[launch]}"
        edge_to = f"{'fall' if capture_falling else 'rise'} {design.spec_name[capture]}"
        setup_text = hold_text = delay_text = path = "-"
        result = "met"
        if entry["setup"]:
            delay, start, end = entry["setup"]
            slack = entry["budget"] - delay - skew
            delay_text, setup_text = f"{delay:.3f}", f"{slack:.3f}"
            path = f"{design.graph.label(start)} -> {design.graph.label(end)}"
            if slack < 0:
                result = "MISSED"
        if entry["hold"]:
            hold_text = f"{entry['hold'][0]:.3f}"
            if entry["hold"][0] < 0:
                result = "MISSED"
        if not entry["setup"] and not entry["hold"]:
            result = "NOT CHECKED"
        if launch != capture and not any("related" in row.kinds and matches(row, design.spec_name[launch],
                                                                             design.spec_name[capture])
                                         for row in rows):
            result = "NOT IN THE TABLE"
        failed |= result != "met"
        out.append(f"| {edge_from} | {edge_to} | {entry['paths']} | {delay_text} | {entry['budget']:.3f} | "
                   f"{setup_text} | {hold_text} | {result} | {path} |")
    out.append("")
    return failed


# Crossings

class Group:
    def __init__(self, kind, instance):
        self.kind = kind
        self.instance = instance
        self.buses = {}
        self.data = []
        self.domains = set()

    def add(self, bus, endpoint):
        self.domains |= {endpoint.launch, endpoint.capture}
        if bus is None:
            self.data.append(endpoint)
        else:
            self.buses.setdefault(bus, []).append(endpoint)


def classify(design, netlist, related):
    """Group every crossing endpoint by the structure it belongs to."""
    groups = {}

    def group(kind, instance, extra=()):
        key = (kind, instance) + tuple(extra)
        if key not in groups:
            groups[key] = Group(kind, instance)
        return groups[key]

    for endpoint in design.crossing_endpoints():
        launch_name, capture_name = design.spec_name[endpoint.launch], design.spec_name[endpoint.capture]
        if launch_name in related and capture_name in related:
            continue
        capture_module = netlist.module(endpoint.cell)
        start_module = netlist.module(endpoint.start_cell)
        if endpoint.pin in ASYNC_PINS and capture_module == RESET_SYNC:
            # A reset output goes by many names in the netlist, so these are grouped by clocks alone
            group("reset", f"{launch_name} to {capture_name}", (endpoint.launch, endpoint.capture)).add(
                None, endpoint)
        elif endpoint.pin in DATA_PINS and capture_module == SYNC:
            bus = netlist.instance(endpoint.cell)
            parent = bus.rsplit(".", 1)[0] if bus and "." in bus else bus
            if start_module == FIFO:
                group("fifo", parent).add(bus, endpoint)
            elif start_module == COUNT:
                group("count", parent).add(bus, endpoint)
            elif start_module == HANDSHAKE:
                group("handshake", parent).add(bus, endpoint)
            else:
                group("sync", bus).add(bus, endpoint)
        elif capture_module == HANDSHAKE and start_module == HANDSHAKE:
            group("handshake", netlist.instance(endpoint.start_cell)).add(None, endpoint)
        else:
            group("none", endpoint.cell, (endpoint.launch,)).add(None, endpoint)
    return groups


def direct_from_register(design, endpoint):
    """True when the synchronizer input is wired straight to the launching register."""
    graph = design.graph
    pin = graph.index.get(endpoint.cell + "\0" + endpoint.pin)
    driver = graph.driver.get(pin)
    return driver is not None and driver[0] == endpoint.start


def synchronizer_stages(design, netlist):
    """Register-to-register stages inside every sync_bit and reset_sync, worst per clock."""
    graph = design.graph
    stages = {}
    for cell, data, data_pin, found, edge, setup, hold in design.captures:
        if data not in DATA_PINS or netlist.module(cell) not in (SYNC, RESET_SYNC):
            continue
        driver = graph.driver.get(data_pin)
        if driver is None:
            continue
        source, _, route = driver
        source_cell = graph.names[source][0]
        if netlist.module(source_cell) != netlist.module(cell) or source not in design.launch_clock:
            continue
        domain = found[0]
        if all(design.clocks.arrival(pin)[0] != domain for pin in design.launch_clock[source]):
            continue
        delay = design.clock_to_output[source] + route
        period = design.waveforms[domain][0]
        entry = stages.setdefault(domain, {"count": 0, "worst": None})
        entry["count"] += 1
        slack = period - (setup or 0.0) - delay
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, delay, period - (setup or 0.0), source, data_pin)
    return stages


def matches(row, launch, capture):
    if launch in row.launch and capture in row.capture:
        return True
    return row.both and capture in row.launch and launch in row.capture


def evaluate(design, group, rows):
    """(row, figure, bound, failures) of one crossing group, row None when the table lists none."""
    name = design.spec_name
    failures = []
    if group.kind == "none":
        return None, "-", "-", ["no synchronizer"]

    # the structure's direction: FIFO by either pointer, handshake by its data, others as found
    pairs = {(endpoint.launch, endpoint.capture) for bus in group.buses.values() for endpoint in bus}
    pairs |= {(endpoint.launch, endpoint.capture) for endpoint in group.data}
    if group.kind == "handshake" and group.data:
        forward = {(endpoint.launch, endpoint.capture) for endpoint in group.data}
        if len(forward) != 1:
            failures.append("data bus from more than one clock")
        launch, capture = next(iter(forward))
        if not pairs <= {(launch, capture), (capture, launch)}:
            failures.append("handshake spans more than two clocks")
        candidates = [(launch, capture)]
    else:
        candidates = sorted(pairs)
    # the most specific row that covers every clock pair of the group
    found = None
    for row in sorted(rows, key=lambda row: len(row.launch) + len(row.capture)):
        if group.kind not in row.kinds:
            continue
        # a FIFO's read pointer runs against the direction that the table names
        if group.kind == "fifo":
            fits = all(matches(row, name[a], name[b]) or matches(row, name[b], name[a]) for a, b in candidates)
        else:
            fits = all(matches(row, name[a], name[b]) for a, b in candidates)
        if fits:
            found = row
            break

    for bus in group.buses.values():
        for endpoint in bus:
            if not direct_from_register(design, endpoint):
                failures.append(f"logic in front of {endpoint.cell}/{endpoint.pin}")

    periods = {domain: design.waveforms[domain][0] for domain in group.domains}
    # Every Gray bit must arrive within one period of the faster clock, so the
    # reader never samples two steps of the pointer at once.
    if group.kind in ("fifo", "count"):
        bound = min(periods.values())
        worst_delay = worst_skew = 0.0
        for bus in group.buses.values():
            late = max(endpoint.late for endpoint in bus)
            skew = max(endpoint.late - endpoint.setup for endpoint in bus) - min(endpoint.early for endpoint in bus)
            worst_delay, worst_skew = max(worst_delay, late), max(worst_skew, skew)
        if worst_delay > bound:
            failures.append(f"Gray bit {worst_delay:.3f} ns")
        if worst_skew > bound:
            failures.append(f"bit skew {worst_skew:.3f} ns")
        figure = f"bits {worst_delay:.3f}, skew {worst_skew:.3f}"
        return found, figure, f"{bound:.3f} (faster clock)", failures
    # The word is held from the request edge, and the destination takes it two
    # of its cycles after the request reaches the first synchronizer flop.
    if group.kind == "handshake":
        if not group.data:
            return found, "no data bus", "-", failures
        capture = group.data[0].capture
        bound = 2 * periods[capture]
        late = max(endpoint.late for endpoint in group.data)
        if late > bound:
            failures.append(f"data bus {late:.3f} ns")
        return found, f"data {late:.3f}", f"{bound:.3f} (two {name[capture]} cycles)", failures
    late = max(endpoint.late for endpoints in [group.data] + list(group.buses.values()) for endpoint in endpoints)
    return found, f"input {late:.3f}", "stages below", failures


def report_crossings(design, netlist, rows, out):
    related = set()
    for row in rows:
        if "related" in row.kinds:
            related |= row.launch | row.capture
    groups = classify(design, netlist, related)
    name = design.spec_name
    listed = {}
    unlisted = []
    failed = False
    for group in sorted(groups.values(), key=lambda group: (group.kind, str(group.instance))):
        row, figure, bound, failures = evaluate(design, group, rows)
        if row is None:
            unlisted.append((group, failures))
            continue
        listed.setdefault(row.number, []).append((group, figure, bound, failures))

    out.append("### Clock crossings\n")
    out.append("| Crossing | Structure | Instances | Routed figure (ns) | Bound (ns) | Result |")
    out.append("|---|---|---|---|---|---|")
    for row in rows:
        entries = listed.get(row.number, [])
        if not entries:
            if "pins" in row.launch or "related" in row.kinds:
                note = "SRAM transfers above" if "related" in row.kinds else "no clocked launch"
                out.append(f"| {row.text} | {'/'.join(sorted(row.kinds))} | 0 | {note} | {row.bound} | - |")
            else:
                out.append(f"| {row.text} | {'/'.join(sorted(row.kinds))} | 0 | not found in the routed netlist "
                           f"| {row.bound} | MISSED |")
                failed = True
            continue
        for group, figure, bound, failures in entries:
            result = "met" if not failures else "MISSED: " + ", ".join(failures)
            failed |= bool(failures)
            pairs = sorted({f"{name[e.launch]}>{name[e.capture]}"
                            for e in group.data + [e for bus in group.buses.values() for e in bus]})
            out.append(f"| {row.text} | {group.kind} | {group.instance} ({', '.join(pairs)}) | {figure} | "
                       f"{bound} | {result} |")
    out.append("")

    if unlisted:
        failed = True
        out.append("Clock-to-clock paths that the crossing table does not list:\n")
        out.append("| Launch | Capture | Structure | Instance | Endpoints | Worst path |")
        out.append("|---|---|---|---|---|---|")
        for group, failures in unlisted:
            endpoints = group.data + [e for bus in group.buses.values() for e in bus]
            worst = max(endpoints, key=lambda endpoint: endpoint.late)
            launches = ", ".join(sorted({name[e.launch] for e in endpoints}))
            captures = ", ".join(sorted({name[e.capture] for e in endpoints}))
            structure = group.kind if group.kind != "none" else "none (unsynchronized)"
            out.append(f"| {launches} | {captures} | {structure} | {group.instance} | {len(endpoints)} | "
                       f"{design.graph.label(worst.start)} -> {worst.cell}/{worst.pin}, {worst.late:.3f} ns |")
        out.append("")

    stages = synchronizer_stages(design, netlist)
    out.append("Synchronizer stages (sync_bit and reset_sync, register to register):\n")
    out.append("| Clock | Stages | Worst delay (ns) | Bound: period less setup (ns) | Result |")
    out.append("|---|---|---|---|---|")
    for domain, entry in sorted(stages.items(), key=lambda item: name[item[0]]):
        slack, delay, bound, source, end = entry["worst"]
        result = "met" if slack >= 0 else "MISSED"
        failed |= slack < 0
        out.append(f"| {name[domain]} | {entry['count']} | {delay:.3f} | {bound:.3f} | {result} |")
    if not stages:
        out.append("| - | 0 | - | - | NOT FOUND |")
        failed = True
    out.append("")
    return failed


def load(sdf, netlist_path, spec=SPECIFICATION, constraints=CONSTRAINTS):
    """Crossing table rows, routed netlist and timing graph, read once for every check of a run."""
    clocks, rows = read_specification(spec)
    frequencies = read_frequencies(constraints)
    netlist = Netlist(netlist_path)
    design = Design(sdf, netlist, clocks, frequencies)
    return rows, netlist, design


def check(sdf, netlist_path, spec=SPECIFICATION, constraints=CONSTRAINTS, skew=None):
    """Markdown lines of both checks and whether any failed; CheckError or SdfError when they cannot run."""
    return report(*load(sdf, netlist_path, spec, constraints), skew)


def report(rows, netlist, design, skew=None):
    skew = hold_check.ASSUMED_SKEW if skew is None else skew
    out = []
    failed = report_sram(design, rows, skew, out)
    failed |= report_crossings(design, netlist, rows, out)
    return out, failed


def main():
    parser = argparse.ArgumentParser(description="Clock crossings and SRAM transfers of a routed design.")
    parser.add_argument("sdf")
    parser.add_argument("netlist", help="routed JSON that nextpnr wrote with the SDF")
    parser.add_argument("--spec", default=SPECIFICATION, help="specification with the clock and crossing tables")
    parser.add_argument("--lpf", default=CONSTRAINTS, help="constraints with the pad clock frequencies")
    parser.add_argument("--skew", type=float, help="clock skew allowance in ns (default: hold_check's assumed one)")
    parser.add_argument("--title", help="heading printed above the sections")
    options = parser.parse_args()
    try:
        lines, failed = check(options.sdf, options.netlist, options.spec, options.lpf, options.skew)
    except (CheckError, SdfError) as error:
        print(f"crossing_check: {error}", file=sys.stderr)
        return 2
    if options.title:
        print(f"## {options.title}\n")
    print("\n".join(lines))
    print(f"Result: {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
