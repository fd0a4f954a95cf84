#!/usr/bin/env python3
"""Reset crossings of the synthesized netlist: asynchronously asserted resets reaching logic they do not hold,
and bus synchronizers that take a pointer moved by a reset or a clear."""

import argparse
import json
import re
import sys
import time
from collections import defaultdict, deque, namedtuple

# Reset synchronizers are found by the RTL file of their flops
SYNCHRONIZER_FILE = re.compile(r"(?:^|/)reset_sync\w*\.s?v:")

# Combinational cells: input pin and the outputs it reaches
COMBINATIONAL = {
    "LUT4": {pin: ("Z",) for pin in "ABCD"},
    "PFUMX": {"ALUT": ("Z",), "BLUT": ("Z",), "C0": ("Z",)},
    "L6MUX21": {"D0": ("Z",), "D1": ("Z",), "SD": ("Z",)},
    "DELAYG": {"A": ("Z",)},
    "CCU2C": {**{f"{pin}0": ("S0", "S1", "COUT") for pin in "ABCD"},
              **{f"{pin}1": ("S1", "COUT") for pin in "ABCD"}, "CIN": ("S0", "S1", "COUT")},
}
# The LUT RAM's read port and a multiplier without registers are
# combinational too, and the forward trace passes through them
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D"}
IO_REGISTERS = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}
CLOCKS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC", "TRELLIS_ECLKBUF"}
PADS = {"TRELLIS_IO"}
# formal properties and scope records carry no logic
IGNORED = {"$check", "$scopeinfo"}
KNOWN = set(COMBINATIONAL) | SEQUENTIAL | IO_REGISTERS | CLOCKS | PADS | IGNORED
MULTIPLIER_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK",
                        "REG_OUTPUT_CLK")

X = 2
CONSTANTS = {"0": 0, "1": 1}


class CheckError(Exception):
    pass


def pin_base(pin):
    return re.sub(r"\d+$", "", pin)


def parameter(cell, name, default):
    return str(cell.get("parameters", {}).get(name, default)).strip()


def synthesized(name):
    return "$" in name or re.search(r"_(LUT4|TRELLIS_FF|PFUMX|L6MUX21|CCU2C|TRELLIS_DPR16X4)_", name) is not None


def plain_flop(netlist, cell):
    return netlist.kind(cell) == "TRELLIS_FF" and parameter(netlist.cells[cell], "CEMUX", "1") == "1"


def lsr_net(netlist, cell):
    return netlist.cells[cell]["connections"].get("LSR", ["0"])[0]


# Ternary logic

def lut(init, inputs):
    """LUT4 output for inputs of 0, 1 or X (INIT as an integer, address D C B A)."""
    unknown = [index for index, value in enumerate(inputs) if value == X]
    base = sum(value << index for index, value in enumerate(inputs) if value != X)
    seen = set()
    for combination in range(1 << len(unknown)):
        address = base
        for position, index in enumerate(unknown):
            if combination >> position & 1:
                address |= 1 << index
        seen.add(init >> address & 1)
        if len(seen) > 1:
            return X
    return seen.pop()


def mux(select, one, zero):
    if select == 1:
        return one
    if select == 0:
        return zero
    return one if one == zero else X


def carry_half(init, inputs, inject):
    """Sum and carry out of one half of a CCU2C (the yosys ccu2c_sim.vh model)."""
    unknown = [index for index, value in enumerate(inputs) if value == X]
    values = list(inputs)
    sums, carries = set(), set()
    for combination in range(1 << len(unknown)):
        for position, index in enumerate(unknown):
            values[index] = combination >> position & 1
        a, b, c, d, carry_in = values
        lut4 = init >> (a | b << 1 | c << 2 | d << 3) & 1
        lut2 = init >> (a | b << 1) & 1
        sums.add(lut4 ^ (0 if inject else carry_in))
        carries.add(((1 - lut4) & (0 if inject else lut2)) | (lut4 & carry_in))
    return (sums.pop() if len(sums) == 1 else X), (carries.pop() if len(carries) == 1 else X)


# Netlist

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
            modules = data["modules"]
            tops = [module for module in modules.values()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
            if len(tops) != 1:
                raise CheckError(f"cannot read the netlist {path}: {len(tops)} top modules")
            top = tops[0]
            self.cells = top["cells"]
            ports = top.get("ports", {})
            netnames = top.get("netnames", {})
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            raise CheckError(f"cannot read the netlist {path}: {error}")

        unknown = defaultdict(list)
        for name, cell in self.cells.items():
            if cell.get("type") not in KNOWN:
                unknown[cell.get("type")].append(name)
        if unknown:
            listed = ", ".join(f"{kind} ({len(names)}, e.g. {names[0]})" for kind, names in sorted(unknown.items()))
            raise CheckError(f"unknown cell kind: {listed}")

        # drivers and loads of every net bit
        self.driver = {}
        self.loads = defaultdict(list)
        name = None
        try:
            for name, cell in self.cells.items():
                directions = cell["port_directions"]
                for port, bits in cell["connections"].items():
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, int):
                            continue
                        if directions[port] == "output":
                            self.driver[bit] = (name, port)
                        elif directions[port] == "input":
                            self.loads[bit].append((name, port if len(bits) == 1 else f"{port}{index}"))
        except (KeyError, TypeError, AttributeError) as error:
            raise CheckError(f"cannot read the netlist {path}: cell {name}: {error}")

        # RTL names of net bits, leaving out the names that synthesis made up
        self.aliases = defaultdict(list)
        for name, net in netnames.items():
            if net.get("hide_name") or "/share/yosys/" in net.get("attributes", {}).get("src", "") \
                    or synthesized(name):
                continue
            bits = net.get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.aliases[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
        self.port_bits = {}
        for name, port in ports.items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                self.port_bits[bit] = name if len(bits) == 1 else f"{name}[{index}]"

        self.registered = {name for name, cell in self.cells.items() if cell["type"] == "MULT18X18D"
                           and any(parameter(cell, key, "NONE") != "NONE" for key in MULTIPLIER_REGISTERS)}

    def kind(self, cell):
        return self.cells[cell]["type"]

    def bit(self, cell, pin):
        """The net on a pin (DI), or on one bit of a bus port (DIA3)."""
        connections = self.cells[cell]["connections"]
        if pin in connections:
            return connections[pin][0] if connections[pin] else None
        found = re.fullmatch(r"(.*?)(\d+)", pin)
        if found and found.group(1) in connections and int(found.group(2)) < len(connections[found.group(1)]):
            return connections[found.group(1)][int(found.group(2))]
        return None

    def output_bits(self, cell, port):
        return [bit for bit in self.cells[cell]["connections"].get(port, []) if isinstance(bit, int)]

    def passes(self, cell, pin):
        """Outputs that an input reaches within the cycle: combinational cells, the
        LUT RAM's read address, a multiplier without registers, and the
        asynchronous clear of a flop."""
        kind = self.kind(cell)
        if kind in COMBINATIONAL:
            return COMBINATIONAL[kind].get(pin, ())
        entry = self.cells[cell]
        if kind == "TRELLIS_DPR16X4" and pin_base(pin) == "RAD":
            return ("DO",)
        if kind == "MULT18X18D" and cell not in self.registered and pin_base(pin) in ("A", "B", "C", "SIGNEDA",
                                                                                       "SIGNEDB"):
            return tuple(port for port, direction in entry["port_directions"].items() if direction == "output")
        if kind == "TRELLIS_FF" and pin == "LSR" and parameter(entry, "SRMODE", "LSR_OVER_CE") == "ASYNC":
            return ("Q",)
        if kind == "DP16KD" and pin in ("RSTA", "RSTB") and parameter(entry, "RESETMODE", "SYNC") == "ASYNC":
            return (f"DO{pin[-1]}",)
        return ()

    def is_endpoint(self, cell, pin):
        kind = self.kind(cell)
        if kind in COMBINATIONAL or kind in PADS or kind in IGNORED:
            return False
        if kind == "TRELLIS_DPR16X4" and pin_base(pin) == "RAD":
            return False
        if kind == "MULT18X18D" and cell not in self.registered:
            return False
        return True

    def clock(self, cell, pin):
        """Clock net of the register that an input pin feeds."""
        kind = self.kind(cell)
        port = {"TRELLIS_FF": "CLK", "TRELLIS_DPR16X4": "WCK", "MULT18X18D": "CLK0"}.get(kind)
        if kind == "DP16KD":
            port = "CLKA" if pin_base(pin).endswith("A") else "CLKB"
        elif kind in IO_REGISTERS:
            port = "SCLK"
        bits = self.cells[cell]["connections"].get(port, []) if port else []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def location(self, cell):
        """RTL file and line of a cell, passing over the synthesis library's own files."""
        for source in self.cells[cell].get("attributes", {}).get("src", "").split("|"):
            found = re.match(r"(.*?):(\d+)", source)
            if found and "/share/yosys/" not in found.group(1):
                return f"{found.group(1)}:{found.group(2)}"
        return "no RTL line"

    def register(self, cell):
        """RTL name of the bit a flop holds, or None where synthesis kept none."""
        q = self.cells[cell]["connections"].get("Q", [None])[0]
        names = self.aliases.get(q, [])
        base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
        for name in names:
            if re.sub(r"\[\d+\]$", "", name) == base:
                return name
        if names:
            return max(names, key=lambda name: (name.count("."), -len(name)))
        return None

    def leaf_name(self, bit):
        if bit in self.port_bits:
            return self.port_bits[bit]
        if bit in self.driver:
            cell, port = self.driver[bit]
            kind = self.kind(cell)
            if kind == "TRELLIS_FF":
                return self.register(cell) or f"flop {cell} ({self.location(cell)})"
            if kind == "TRELLIS_IO":
                pads = self.cells[cell]["connections"].get("B", [])
                if pads and pads[0] in self.port_bits:
                    return self.port_bits[pads[0]]
            return f"{cell}/{port}"
        return (self.aliases.get(bit) or [f"net {bit}"])[0]


class Evaluator:
    """Ternary values of nets with one net forced to a level and every other leaf unknown."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {None: {}}
        self.cones = {}

    def cone(self, forced):
        """Nets that the forced net reaches through combinational cells."""
        if forced not in self.cones:
            reached = {forced}
            queue = deque([forced])
            while queue:
                bit = queue.popleft()
                for cell, pin in self.netlist.loads.get(bit, []):
                    for port in COMBINATIONAL.get(self.netlist.kind(cell), {}).get(pin, ()):
                        for out in self.netlist.output_bits(cell, port):
                            if out not in reached:
                                reached.add(out)
                                queue.append(out)
            self.cones[forced] = reached
        return self.cones[forced]

    def value(self, bit, forced=None, level=1):
        if not isinstance(bit, int):
            return CONSTANTS.get(bit, X)
        memo = self.memo.setdefault((forced, level) if forced is not None else None, {})
        if bit in memo:
            return memo[bit]
        cone = self.cone(forced) if forced is not None else None
        stack = [bit]
        opened = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if cone is not None and current not in cone:
                memo[current] = self.value(current)
                stack.pop()
                continue
            if current == forced:
                memo[current] = level
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or self.netlist.kind(driver[0]) not in COMBINATIONAL:
                memo[current] = X
                stack.pop()
                continue
            cell = self.netlist.cells[driver[0]]
            missing = [source for port, direction in cell["port_directions"].items() if direction == "input"
                       for source in cell["connections"].get(port, [])
                       if isinstance(source, int) and source not in memo]
            if missing and current not in opened:
                opened.add(current)
                stack.extend(missing)
                continue
            # a combinational loop leaves its nets unknown
            for source in missing:
                memo[source] = X
            self.evaluate(cell, memo)
            stack.pop()
        return memo[bit]

    @staticmethod
    def evaluate(cell, memo):
        connections = cell["connections"]

        def get(port):
            bits = connections.get(port) or ["x"]
            return memo.get(bits[0], X) if isinstance(bits[0], int) else CONSTANTS.get(bits[0], X)

        def put(port, value):
            for bit in connections.get(port, []):
                if isinstance(bit, int):
                    memo[bit] = value

        kind = cell["type"]
        if kind == "LUT4":
            put("Z", lut(int(parameter(cell, "INIT", "0" * 16), 2), [get(pin) for pin in "ABCD"]))
        elif kind == "PFUMX":
            put("Z", mux(get("C0"), get("ALUT"), get("BLUT")))
        elif kind == "L6MUX21":
            put("Z", mux(get("SD"), get("D1"), get("D0")))
        elif kind == "DELAYG":
            put("Z", get("A"))
        elif kind == "CCU2C":
            carry = get("CIN")
            for number in "01":
                init = int(parameter(cell, f"INIT{number}", "0" * 16), 2)
                inject = parameter(cell, f"INJECT1_{number}", "YES") == "YES"
                total, carry = carry_half(init, [get(f"{pin}{number}") for pin in "ABCD"] + [carry], inject)
                put(f"S{number}", total)
            put("COUT", carry)


def cone_leaves(netlist, bit):
    """Leaves of the combinational cone that drives a net: ports, flops, PLL LOCK and other cell outputs."""
    leaves = set()
    seen = {bit}
    queue = deque([bit])
    while queue:
        current = queue.popleft()
        driver = netlist.driver.get(current)
        if driver is None or netlist.kind(driver[0]) not in COMBINATIONAL:
            leaves.add(current)
            continue
        cell = netlist.cells[driver[0]]
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                for source in cell["connections"].get(port, []):
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        queue.append(source)
    return leaves



def flop_clears(netlist, evaluator, cell, candidates):
    """Candidate nets that, at the given level, hold a flop or I/O register at a
    constant, each marked True where it does so through an asynchronous clear."""
    entry = netlist.cells[cell]
    connections = entry["connections"]

    def value(pin, forced):
        bits = connections.get(pin) or ["0"]
        return evaluator.value(bits[0], *forced)

    if entry["type"] in IO_REGISTERS:
        return {forced[0]: True for forced in candidates if value("RST", forced) == 1}
    if entry["type"] != "TRELLIS_FF":
        return {}

    asynchronous = parameter(entry, "SRMODE", "LSR_OVER_CE") == "ASYNC"
    inverted = parameter(entry, "LSRMUX", "LSR") == "INV"
    cemux = parameter(entry, "CEMUX", "1")
    preload = parameter(entry, "LSRMODE", "LSR") == "PRLD"
    found = {}
    for forced in candidates:
        lsr = value("LSR", forced)
        if inverted and lsr != X:
            lsr = 1 - lsr
        if cemux in ("0", "1"):
            enable = int(cemux)
        else:
            enable = value("CE", forced)
            if cemux == "INV" and enable != X:
                enable = 1 - enable
        reset_value = value("M", forced) if preload else int(parameter(entry, "REGSET", "RESET") == "SET")
        running = value("DI", forced) if enable == 1 else X
        if mux(lsr, reset_value, running) != X:
            found[forced[0]] = found.get(forced[0], False) or (asynchronous and lsr == 1)
    return found


def reset_value(entry):
    return int(parameter(entry, "REGSET", "RESET") == "SET")


def next_state(netlist, evaluator, cell, forced, level=1):
    """Value a flop takes at its next clock edge with one net forced and every other leaf unknown."""
    entry = netlist.cells[cell]
    connections = entry["connections"]

    def value(pin):
        bits = connections.get(pin) or ["0"]
        return evaluator.value(bits[0], forced, level)

    lsr = value("LSR")
    if parameter(entry, "LSRMUX", "LSR") == "INV" and lsr != X:
        lsr = 1 - lsr
    cemux = parameter(entry, "CEMUX", "1")
    if cemux in ("0", "1"):
        enable = int(cemux)
    else:
        enable = value("CE")
        if cemux == "INV" and enable != X:
            enable = 1 - enable
    running = value("DI") if enable == 1 else X
    return mux(lsr, reset_value(entry), running)


def asynchronous_clear(netlist, cell):
    entry = netlist.cells[cell]
    lsr = entry["connections"].get("LSR", ["0"])[0]
    return entry["type"] == "TRELLIS_FF" and isinstance(lsr, int) \
        and parameter(entry, "SRMODE", "LSR_OVER_CE") == "ASYNC"


# Reset sources

class Source:
    def __init__(self, cell, name, bit, leaves, named):
        self.cell = cell
        self.name = name
        self.bit = bit
        self.leaves = leaves
        self.named = named
        self.origins = frozenset()


class Origins:
    """Leaves that assert a net between clock edges. A flop preset
    asynchronously passes on the leaves of its preset, and counts itself only
    when its data input can also raise it, so a synchronizer chain or a
    registered copy of a reset stands for the resets behind it."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.preset_only = {}

    def preset(self, bit):
        """The flop driving a net if an asynchronous preset sets it to 1, else None."""
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[1] != "Q" or self.netlist.kind(driver[0]) != "TRELLIS_FF":
            return None
        entry = self.netlist.cells[driver[0]]
        lsr = entry["connections"].get("LSR", ["0"])[0]
        if parameter(entry, "SRMODE", "LSR_OVER_CE") != "ASYNC" or not isinstance(lsr, int) \
                or parameter(entry, "REGSET", "RESET") != "SET" or parameter(entry, "LSRMODE", "LSR") == "PRLD":
            return None
        return driver[0]

    def rises_by_preset_only(self, cell, depth=0):
        """True when the flop's data input is 0 or a flop of the same preset that
        itself rises by its preset only, as along a synchronizer chain."""
        if cell not in self.preset_only:
            entry = self.netlist.cells[cell]
            data = entry["connections"].get("DI", ["0"])[0]
            if not isinstance(data, int):
                result = data == "0"
            else:
                source = self.preset(data)
                result = source is not None and depth < 16 and \
                    self.netlist.cells[source]["connections"]["LSR"] == entry["connections"]["LSR"] and \
                    self.rises_by_preset_only(source, depth + 1)
            self.preset_only[cell] = result
        return self.preset_only[cell]

    def of(self, bit, open_bits=frozenset()):
        if bit in self.memo:
            return self.memo[bit]
        cell = self.preset(bit)
        if cell is None or bit in open_bits:
            found = frozenset([bit])
        else:
            lsr = self.netlist.cells[cell]["connections"]["LSR"][0]
            found = set()
            for leaf in cone_leaves(self.netlist, lsr):
                found |= self.of(leaf, open_bits | {bit})
            if not self.rises_by_preset_only(cell):
                found.add(bit)
            found = frozenset(found)
        self.memo[bit] = found
        return found


def find_sources(netlist):
    """Outputs of the reset synchronizers, every flop of the synchronizers, and
    the instance of each flop where its RTL name shows it."""
    members = {name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"
               and SYNCHRONIZER_FILE.search(cell.get("attributes", {}).get("src", "").split("|")[0])}
    if not members:
        raise CheckError("no reset synchronizer in the netlist (no flop from rtl/common/reset_sync*.sv)")
    instance = {}
    unit = {}
    for cell in sorted(members):
        q = netlist.cells[cell]["connections"]["Q"][0]
        for name in sorted(netlist.aliases.get(q, [])):
            found = re.fullmatch(r"(.*)\.(clear_)?chain(\[\d+\])?", name)
            if found:
                unit.setdefault(cell, found.group(1))
                if not found.group(2):
                    instance.setdefault(q, found.group(1))

    sources = []
    for cell in sorted(members):
        entry = netlist.cells[cell]
        q = entry["connections"]["Q"][0]

        # a stage whose value goes on only to the data inputs of other stages is no output
        internal = True
        seen = {q}
        queue = deque([q])
        while queue and internal:
            for load, pin in netlist.loads.get(queue.popleft(), []):
                kind = netlist.kind(load)
                if kind in COMBINATIONAL:
                    for port in COMBINATIONAL[kind].get(pin, ()):
                        for out in netlist.output_bits(load, port):
                            if out not in seen:
                                seen.add(out)
                                queue.append(out)
                elif not (load in members and pin in ("DI", "M", "CE")):
                    internal = False
        if internal:
            continue

        # only what reaches the asynchronous preset asserts the reset between clock edges
        lsr = entry["connections"].get("LSR", ["0"])[0]
        leaves = frozenset(cone_leaves(netlist, lsr)) if asynchronous_clear(netlist, cell) else frozenset()
        sources.append(Source(cell, instance.get(q) or netlist.register(cell) or cell, q, leaves, q in instance))
    return sources, members, set(instance.values()), unit


# Requests

class FarReset:
    """A reset synchronizer whose output some request from another clock also
    asserts, after a synchronizer and without passing the chain, so the reset
    follows the request's edge at once."""

    def __init__(self, source, stages):
        self.source = source
        self.stages = stages
        self.bits = [source.bit] + [stage.bit for stage in stages]


# The net that asserts a clear (a request synchronizer's last stage, or a
# flop of the clear's own clock that sets its chain directly), the flop it
# samples, and the synchronizer's stages (0 for a flop of the same clock)
RequestStage = namedtuple("RequestStage", "bit request_bit stages")
Request = namedtuple("Request", "bit request_bit stages clock")
Clear = namedtuple("Clear", "request later through")


def driving_flop(netlist, cell, pin):
    """The flop whose output is the pin's net with nothing between, or None."""
    driver = netlist.driver.get(netlist.bit(cell, pin))
    if driver is None or driver[1] != "Q" or netlist.kind(driver[0]) != "TRELLIS_FF":
        return None
    return driver[0]


def request_stage(netlist, cell, members):
    """The flop as the last stage of a synchronizer of two or more flops of one
    clock without enable or reset, each fed straight from the one before, and
    the first from a flop of another clock, from a reset synchronizer's output
    or from a flop with an asynchronous clear, or None."""
    if not plain_flop(netlist, cell) or asynchronous_clear(netlist, cell):
        return None
    clock = netlist.clock(cell, "DI")
    chain = [cell]
    while len(chain) <= 8:
        previous = driving_flop(netlist, chain[-1], "DI")
        if previous is None:
            return None
        if netlist.clock(previous, "DI") != clock or previous in members or asynchronous_clear(netlist, previous):
            if len(chain) < 2:
                return None
            return RequestStage(netlist.bit(cell, "Q"), netlist.bit(previous, "Q"), len(chain))
        if not plain_flop(netlist, previous) or previous in chain:
            return None
        chain.append(previous)
    return None


def find_requests(netlist, members, instances):
    """Requests of the reset synchronizers and crossing clears. A request
    synchronizer's last stage counts where its RTL name lies inside a reset
    synchronizer or its value reaches an input of one of its flops, so a
    request that ends at data pins only is found too. Any other flop of the
    same clock that reaches a synchronizer's flop is a request of that clock
    without a synchronizer."""
    reaching = defaultdict(set)
    for cell in members:
        for pin in ("DI", "CE", "M", "LSR"):
            bit = netlist.cells[cell]["connections"].get(pin, ["0"])[0]
            if isinstance(bit, int):
                for leaf in cone_leaves(netlist, bit):
                    reaching[leaf].add(netlist.clock(cell, "DI"))
    prefixes = tuple(instance + "." for instance in instances)
    found = {}
    for cell in sorted(netlist.cells):
        if cell in members or netlist.kind(cell) != "TRELLIS_FF":
            continue
        stage = request_stage(netlist, cell, members)
        if stage is not None and (stage.bit in reaching
                                  or any(name.startswith(prefixes) for name in netlist.aliases.get(stage.bit, []))):
            found[stage.bit] = Request(stage.bit, stage.request_bit, stage.stages, netlist.clock(cell, "DI"))
    for bit, clocks in sorted(reaching.items()):
        driver = netlist.driver.get(bit)
        if bit in found or driver is None or driver[1] != "Q" or netlist.kind(driver[0]) != "TRELLIS_FF" \
                or driver[0] in members:
            continue
        clock = netlist.clock(driver[0], "DI")
        if clock in clocks:
            found[bit] = Request(bit, bit, 0, clock)
    return [found[bit] for bit in sorted(found)]


def far_resets(netlist, sources, members):
    """Walk each synchronizer's chain back from its output flop through the
    data cones, and keep the last stages of request synchronizers of the same
    clock found there."""
    found = []
    for source in sources:
        clock = netlist.clock(source.cell, "DI")
        chain = {source.cell}
        queue = deque([source.cell])
        stages = {}
        while queue:
            connections = netlist.cells[queue.popleft()]["connections"]
            for pin in ("DI", "CE", "M"):
                bit = connections.get(pin, ["0"])[0]
                if not isinstance(bit, int):
                    continue
                for leaf in cone_leaves(netlist, bit):
                    driver = netlist.driver.get(leaf)
                    if driver is None or driver[1] != "Q" or netlist.kind(driver[0]) != "TRELLIS_FF" \
                            or netlist.clock(driver[0], "DI") != clock:
                        continue
                    cell = driver[0]
                    if cell in members:
                        if cell not in chain:
                            chain.add(cell)
                            queue.append(cell)
                        continue
                    stage = request_stage(netlist, cell, members)
                    if stage is not None:
                        stages[cell] = stage
        if stages:
            found.append(FarReset(source, [stages[cell] for cell in sorted(stages)]))
    return found


def synchronous_clears(netlist, evaluator, requests, members):
    """Flops that a request holds at a constant at its clock's edges without
    their asynchronous clear: at the edge after the request's net rises, or
    one edge later through a reset synchronizer's flop that it sets."""
    clears = defaultdict(list)
    setters = defaultdict(set)

    def flops_from(bit, clock):
        found = set()
        for net in evaluator.cone(bit):
            for cell, pin in netlist.loads.get(net, []):
                if netlist.kind(cell) == "TRELLIS_FF" and pin in ("DI", "CE", "LSR", "M") \
                        and netlist.clock(cell, "DI") == clock:
                    found.add(cell)
        return found

    def holds(cell, bit, level):
        entry = netlist.cells[cell]
        if asynchronous_clear(netlist, cell):
            asserted = 0 if parameter(entry, "LSRMUX", "LSR") == "INV" else 1
            if evaluator.value(entry["connections"]["LSR"][0], bit, level) == asserted:
                return X
        return next_state(netlist, evaluator, cell, bit, level)

    for request in requests:
        direct = {}
        for cell in sorted(flops_from(request.bit, request.clock)):
            state = holds(cell, request.bit, 1)
            if state != X:
                direct[cell] = state
                clears[cell].append(Clear(request, 0, None))
        later = set()
        setters[request] = {cell: direct[cell] for cell in direct if cell in members}
        for setter in sorted(setters[request]):
            q = netlist.bit(setter, "Q")
            for cell in sorted(flops_from(q, request.clock)):
                if cell not in direct and cell not in later and holds(cell, q, direct[setter]) != X:
                    later.add(cell)
                    clears[cell].append(Clear(request, 1, setter))
    return clears, setters


def instance_of(netlist, stage):
    """Instance of a request-synchronized reset, from the shallowest RTL name of its request stage."""
    names = [re.sub(r"\[\d+\]$", "", name) for name in netlist.aliases.get(stage.bit, []) if "." in name]
    if not names:
        return None
    return min(names, key=lambda name: (name.count("."), name)).rsplit(".", 1)[0]


def cleared_by(netlist, evaluator, cell, far, asynchronous=True):
    """The flop's asynchronous clear asserts with each input of the reset's final OR.
    A synchronous clear takes effect one edge later, after a consumer may
    already have sampled the flop, so it does not count here."""
    entry = netlist.cells[cell]
    lsr = entry["connections"].get("LSR", ["0"])[0]
    if entry["type"] != "TRELLIS_FF" or not isinstance(lsr, int) \
            or (parameter(entry, "SRMODE", "LSR_OVER_CE") == "ASYNC") != asynchronous:
        return False
    asserted = 0 if parameter(entry, "LSRMUX", "LSR") == "INV" else 1
    return all(evaluator.value(lsr, bit, 1) == asserted for bit in far.bits)


# Forward trace

def trace(netlist, starts, members, before, endpoints):
    """Sequential input pins that the start nets reach within the cycle, and
    the step before each net for the path. The trace stops at other
    synchronizers, whose outputs are traced in their own right."""
    queue = deque(starts)
    while queue:
        bit = queue.popleft()
        for cell, pin in netlist.loads.get(bit, []):
            if netlist.is_endpoint(cell, pin):
                endpoints.setdefault((cell, pin), bit)
            if cell in members:
                continue
            for port in netlist.passes(cell, pin):
                for out in netlist.output_bits(cell, port):
                    if out not in before:
                        before[out] = (bit, cell, pin)
                        queue.append(out)
    return endpoints, before


def describe_path(netlist, before, bit, cell, pin):
    steps = []
    logic = []

    def flush():
        if logic:
            counts = defaultdict(int)
            for kind in logic:
                counts[kind] += 1
            steps.append(" ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
            logic.clear()

    while before.get(bit):
        previous, through, through_pin = before[bit]
        kind = netlist.kind(through)
        if kind in COMBINATIONAL or kind in ("TRELLIS_DPR16X4", "MULT18X18D"):
            logic.append(kind)
        else:
            flush()
            name = netlist.register(through) or through if kind == "TRELLIS_FF" else through
            steps.append(f"{name} {through_pin}>Q")
        bit = previous
    flush()
    steps.append(netlist.leaf_name(bit))
    return " > ".join(reversed(steps)) + f" > {pin}"


def collapse(indices):
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)


def edges(count):
    return f"{count} edge{'s' if count != 1 else ''}"


def check(path):
    netlist = Netlist(path)
    evaluator = Evaluator(netlist)
    sources, members, instances, units = find_sources(netlist)
    fars = far_resets(netlist, sources, members)
    requests = find_requests(netlist, members, instances)
    by_clock = defaultdict(list)
    for request in requests:
        by_clock[request.clock].append(request)
    stage_bits = {request.bit for request in requests if request.stages}
    clears, setters = synchronous_clears(netlist, evaluator, requests, members)

    # A synchronizer with two outputs (a reset and a clear chain) has one RTL
    # name, so the unnamed output also gets its line.
    taken = {source.name for source in sources if source.named}
    for source in sources:
        if not source.named and source.cell in units:
            instance = units[source.cell]
            source.name = instance if instance not in taken else f"{instance} ({netlist.location(source.cell)})"
            source.named = True
            taken.add(source.name)
    for far in fars:
        if not far.source.named:
            instance = next(filter(None, (instance_of(netlist, stage) for stage in far.stages)), None)
            if instance is not None:
                far.source.name = instance if instance not in taken \
                    else f"{instance} ({netlist.location(far.source.cell)})"
                taken.add(far.source.name)
    counts = defaultdict(int)
    for source in sources:
        counts[source.name] += 1
    for source in sources:
        if counts[source.name] > 1:
            source.name += f" ({source.cell})"
    by_bit = {source.bit: source for source in sources}
    by_name = {source.name: source for source in sources}
    traced = [source for source in sources if source.leaves]
    origins = Origins(netlist).of
    for source in traced:
        source.origins = frozenset().union(*(origins(leaf) for leaf in source.leaves))

    def names(bits):
        return ", ".join(sorted(netlist.leaf_name(bit) for bit in bits))

    def reset_name(bit):
        return by_bit[bit].name if bit in by_bit else netlist.leaf_name(bit)

    def clock_name(bit):
        return min(netlist.aliases.get(bit) or [f"net {bit}"], key=lambda name: (name.count("."), len(name)))

    def asserting(lsr, inverted):
        """Origins of every leaf that asserts an LSR cone at either level (an OR of resets)."""
        found = set()
        for leaf in cone_leaves(netlist, lsr):
            if any(evaluator.value(lsr, leaf, level) == (0 if inverted else 1) for level in (0, 1)):
                found |= origins(leaf)
        return frozenset(found)

    # the asynchronous resets of each clock domain
    domain = defaultdict(set)
    for cell, entry in netlist.cells.items():
        if not asynchronous_clear(netlist, cell):
            continue
        inverted = parameter(entry, "LSRMUX", "LSR") == "INV"
        domain[netlist.clock(cell, "DI")].add((entry["connections"]["LSR"][0], inverted))
    domain_origins = {reset: asserting(*reset) for resets in domain.values() for reset in resets}

    def held(clock, source):
        """Every asynchronous reset of the clock domain asserts with the source."""
        resets = domain.get(clock)
        return bool(resets) and all(source.origins <= domain_origins[reset] for reset in resets)

    traces = {}
    reached = defaultdict(set)
    for source in traced:
        traces[source.bit] = trace(netlist, [source.bit], members, {source.bit: None}, {})
        for cell, _ in traces[source.bit][0]:
            reached[cell].add(source.bit)

    cleared = {}

    def clears_of(cell):
        """Resets at 1, and leaves of the LSR cone at either level, that hold the
        register, each marked True where its asynchronous clear does it."""
        if cell not in cleared:
            candidates = {(bit, 1) for bit in reached[cell]}
            lsr = netlist.cells[cell]["connections"].get("LSR", ["0"])[0]
            if netlist.kind(cell) == "TRELLIS_FF" and isinstance(lsr, int):
                candidates |= {(leaf, level) for leaf in cone_leaves(netlist, lsr) if leaf not in by_bit
                               for level in (0, 1)}
            cleared[cell] = flop_clears(netlist, evaluator, cell, candidates)
        return cleared[cell]

    def holding(cell, sources_origins):
        """'reset' where clears with these origins hold the register
        asynchronously, 'edge' where they hold its next state, else None."""
        own = clears_of(cell)
        if sources_origins <= frozenset().union(*(origins(bit) for bit, asynchronous in own.items()
                                                  if asynchronous)):
            return "reset"
        if sources_origins <= frozenset().union(*(origins(bit) for bit in own)):
            return "edge"
        return None

    def synchronizer_input(cell, pin):
        """First stage of a synchronizer: no enable, fed straight from a flop
        of another clock, and read only by a second stage of its own clock."""
        if not plain_flop(netlist, cell) or pin != "DI":
            return False
        driver = netlist.driver.get(netlist.bit(cell, "DI"))
        if driver is None or netlist.kind(driver[0]) != "TRELLIS_FF" or \
                netlist.clock(driver[0], "DI") == netlist.clock(cell, "DI"):
            return False
        loads = netlist.loads.get(netlist.bit(cell, "Q"), [])
        return len(loads) == 1 and plain_flop(netlist, loads[0][0]) and loads[0][1] == "DI" \
            and netlist.clock(loads[0][0], "DI") == netlist.clock(cell, "DI")

    def stages_from(cell):
        """Flops of a synchronizer from its first stage on: each the only load of
        the one before, from the same RTL process, clock and reset, without an
        enable, so a consumer written apart from it never counts as a stage."""
        chain = [cell]
        while len(chain) < 16:
            loads = netlist.loads.get(netlist.bit(chain[-1], "Q"), [])
            if len(loads) != 1:
                break
            following, pin = loads[0]
            if pin != "DI" or following in chain or not plain_flop(netlist, following) \
                    or netlist.clock(following, "DI") != netlist.clock(cell, "DI") \
                    or netlist.location(following) != netlist.location(cell) \
                    or lsr_net(netlist, following) != lsr_net(netlist, cell):
                break
            chain.append(following)
        return chain

    def bus_of(cell):
        """Register name and bit of a synchronizer's first stage. A request
        synchronizer's bits are separate requests, so each is a bus of its own."""
        if any(netlist.bit(stage, "Q") in stage_bits for stage in stages_from(cell)):
            return netlist.register(cell) or cell, None
        register = netlist.register(cell)
        found = re.fullmatch(r"(.*)\[(\d+)\]", register or "")
        if found:
            return found.group(1), int(found.group(2))
        return register or cell, None

    # A request's first stage is a synchronizer's even where the request
    # comes from a reset of the same clock, which asserts between its edges.
    request_inputs = set()
    for request in requests:
        cell = netlist.driver[request.bit][0]
        for _ in range(request.stages - 1):
            cell = driving_flop(netlist, cell, "DI")
        if request.stages:
            request_inputs.add(cell)

    buses = defaultdict(list)
    for cell in sorted(netlist.cells):
        if netlist.kind(cell) == "TRELLIS_FF" and synchronizer_input(cell, "DI"):
            buses[bus_of(cell)[0], netlist.location(cell), netlist.clock(cell, "DI")].append(cell)
    bus_key = {cell: key for key, cells in buses.items() for cell in cells}

    def feeds_bus(cell):
        """Loads of the flop's output that are bits of a bus synchronizer."""
        q = netlist.bit(cell, "Q")
        return [(load, pin) for load, pin in netlist.loads.get(q, []) if pin == "DI" and load in bus_key
                and len(buses[bus_key[load]]) > 1 and driving_flop(netlist, load, "DI") == cell]

    def unit_of(cell, clear):
        """Instance whose clear holds the flop: that of the flop itself where it
        is a reset synchronizer's, else that of the clear chain the request sets
        in its input cones, else the one its request stage lies in."""
        if cell in units:
            return units[cell]
        if clear.through in units:
            return units[clear.through]
        found = set()
        for pin in ("DI", "CE", "LSR", "M"):
            bit = netlist.cells[cell]["connections"].get(pin, ["0"])[0]
            if isinstance(bit, int):
                for leaf in cone_leaves(netlist, bit):
                    driver = netlist.driver.get(leaf)
                    if driver and driver[0] in setters[clear.request] and driver[0] in units:
                        found.add(units[driver[0]])
        if found:
            return ", ".join(sorted(found))
        return instance_of(netlist, clear.request) or netlist.leaf_name(clear.request.bit)

    def request_label(request):
        """The flop that asks for a clear, with its asynchronous sources where it is a reset."""
        source = by_bit.get(request.request_bit)
        if source is None:
            return f"{netlist.leaf_name(request.request_bit)} (a flop, changes at clock edges)"
        if not source.leaves:
            return f"{source.name} (asserted at clock edges)"
        return f"{source.name} ({names(source.origins)})"

    def request_stage_name(request, unit=None):
        """The request's net, by the RTL name inside the clear's instance where
        synthesis merged the stages of several instances."""
        shown = netlist.leaf_name(request.bit)
        if unit:
            inside = sorted(name for name in netlist.aliases.get(request.bit, []) if name.startswith(unit + "."))
            shown = inside[0] if inside else shown
        return f"{'request stage' if request.stages else 'near request'} {shown}"

    def latency(clear):
        return clear.request.stages + 1 + clear.later

    def follows(request, origins_set):
        """The request comes from a reset that asserts with every one of these origins."""
        source = by_bit.get(request.request_bit)
        return source is not None and bool(source.leaves) and origins_set <= source.origins

    def following_clears(cell, source):
        """Clears of a flop of the source's clock requested through a
        synchronizer from a reset that asserts with the source."""
        if netlist.clock(cell, "DI") != netlist.clock(source.cell, "DI"):
            return []
        return [clear for clear in clears.get(cell, [])
                if clear.request.stages and follows(clear.request, source.origins)]

    def register_names(cells):
        """Registers with bus bits collapsed; flops without an RTL name go by their line, memories by kind."""
        indices = defaultdict(set)
        counts = defaultdict(int)
        for cell in cells:
            kind = netlist.kind(cell)
            name = netlist.register(cell) if kind == "TRELLIS_FF" else None
            found_index = re.fullmatch(r"(.*)\[(\d+)\]", name or "")
            if found_index:
                indices[found_index.group(1)].add(int(found_index.group(2)))
            elif name:
                indices[name]
            elif kind == "TRELLIS_FF":
                counts[f"flops at {netlist.location(cell)}"] += 1
            else:
                counts[kind + " " + re.sub(r"(?<=[.\[])\d+(?=[.\]]|$)", "*", cell)] += 1
        shown = [f"{name}[{collapse(bits)}]" if bits else name for name, bits in sorted(indices.items())]
        shown += [f"{label} ({count})" if count > 1 else label for label, count in sorted(counts.items())]
        return ", ".join(shown[:4]) + (f" and {len(shown) - 4} more" if len(shown) > 4 else "")

    def group_name(cell, pin):
        kind = netlist.kind(cell)
        if kind == "TRELLIS_FF":
            register = netlist.register(cell)
            found_index = re.fullmatch(r"(.*)\[(\d+)\]", register or "")
            if found_index:
                return found_index.group(1), int(found_index.group(2)), pin
            return register or "flops", None, pin
        # the cells of one memory are listed together
        found_index = re.fullmatch(r"(.*?)(\d+)", pin)
        name, shown_pin = (cell, found_index.group(1)) if found_index else (cell, pin)
        return re.sub(r"(?<=[.\[])\d+(?=[.\]]|$)", "*", name), None, shown_pin

    # Each reset is traced through logic to the sequential inputs it reaches
    # between clock edges. A register that a reset with the same sources
    # does not clear asynchronously is accepted where such a reset forces its
    # next state (a clear in its data path), where a request synchronized
    # from such a reset clears it at a clock edge (a crossing side), or where
    # its whole clock domain is in reset with it. The first two can hold a
    # corrupted value until the clear acts, so their outputs are traced on.
    groups = {}
    held_groups = {}
    domain_cells = defaultdict(set)
    domain_groups = {}
    endpoints = 0

    def add(table, key, cell, pin, index, path, **fields):
        group = table.get(key)
        if group is None:
            group = table[key] = {"indices": set(), "count": 0, "cell": cell, "bits": set(), "path": path, **fields}
        group["count"] += 1
        group["bits"].add((cell, pin))
        if index is not None:
            group["indices"].add(index)
        return group

    for source in traced:
        found, before = traces[source.bit]
        found = dict(found)
        before = dict(before)
        queue = deque(sorted(found))
        followed = set()

        def follow(cell, pin, loads=None):
            """Trace on from the flop's output, which changes at its own clock edges."""
            if cell in followed:
                return
            followed.add(cell)
            q = netlist.bit(cell, "Q")
            if q in before:
                return
            before[q] = (found[cell, pin], cell, pin)
            if loads is None:
                added = {}
                trace(netlist, [q], members, before, added)
            else:
                added = {load: q for load in loads}
            for endpoint, bit in sorted(added.items()):
                if endpoint not in found:
                    found[endpoint] = bit
                    queue.append(endpoint)

        while queue:
            cell, pin = queue.popleft()
            bit = found[cell, pin]
            endpoints += 1
            kind = netlist.kind(cell)
            if (kind == "TRELLIS_FF" and pin == "LSR" and asynchronous_clear(netlist, cell)) \
                    or (kind in IO_REGISTERS and pin == "RST"):
                continue
            how = holding(cell, source.origins)
            if how == "reset":
                continue
            clock = netlist.clock(cell, pin)
            own = clears_of(cell)
            own_names = ", ".join(sorted(reset_name(clear) for clear in own)) or "none"
            name, index, shown_pin = group_name(cell, pin)
            location = netlist.location(cell)
            synchronizer = synchronizer_input(cell, pin) or (pin == "DI" and cell in request_inputs)

            def path_text():
                return describe_path(netlist, before, bit, cell, pin)

            if synchronizer:
                bus = bus_key.get(cell)
                name, index = bus_of(cell)
                key = (source.name, name, kind, shown_pin, location, own_names)
                add(groups, key, cell, pin, index, path_text(), synchronizer=True, bus=bus, note="")
                continue

            if how == "edge":
                key = (source.name, "edge", location)
                add(held_groups, key, cell, pin, index, path_text(), latency=1,
                    note="its next state is held by a reset with the same sources")
                follow(cell, pin)
                continue

            if kind == "TRELLIS_FF" and cell in clears:
                following = following_clears(cell, source)
                if following:
                    clear = min(following, key=lambda clear: (latency(clear), clear.request.bit))
                    unit = unit_of(cell, clear)
                    note = (f"cleared at a clock edge by {unit} ({request_stage_name(clear.request, unit)}), "
                            f"requested by {request_label(clear.request)}, at the latest "
                            f"{edges(latency(clear) + 1)} after it asserts")
                    key = (source.name, "clear", note)
                    add(held_groups, key, cell, pin, index, path_text(), latency=latency(clear) + 1, note=note)
                    follow(cell, pin)
                    continue
                requested = sorted({request_label(clear.request) for clear in clears[cell]})
                if clock != netlist.clock(source.cell, "DI"):
                    note = "a crossing side's register of another clock, reached between its clock edges"
                else:
                    note = (f"a crossing side's register, cleared at clock edges only on requests from "
                            f"{'; '.join(requested)}, none of them synchronized from a reset that asserts with "
                            f"{source.name}")
                key = (source.name, name, kind, shown_pin, location, own_names)
                add(groups, key, cell, pin, index, path_text(), synchronizer=False, bus=None, note=note)
                continue

            # A register that no reset clears (a data flop, a RAM port) is left
            # undefined by a reset of its whole clock domain, as after power-up,
            # which the design must tolerate anyway. Where it feeds a bus
            # synchronizer straight, its next value is a launch like any other.
            if held(clock, source):
                domain_cells[source.name].add(cell)
                if kind == "TRELLIS_FF" and (cell in members or netlist.bit(cell, "Q") in stage_bits):
                    key = (source.name, name, kind, shown_pin, location)
                    add(domain_groups, key, cell, pin, index, path_text())
                if kind == "TRELLIS_FF":
                    loads = feeds_bus(cell)
                    if loads:
                        follow(cell, pin, loads)
                continue

            key = (source.name, name, kind, shown_pin, location, own_names)
            add(groups, key, cell, pin, index, path_text(), synchronizer=False, bus=None, note="")

    def paths_out(lasts):
        """Endpoints that the last stages reach through logic, and the step before each net."""
        starts = [netlist.bit(cell, "Q") for cell in lasts]
        before = {bit: None for bit in starts}
        queue = deque(starts)
        found = []
        while queue:
            bit = queue.popleft()
            for cell, pin in netlist.loads.get(bit, []):
                if netlist.is_endpoint(cell, pin):
                    found.append((cell, pin, bit))
                if cell in members:
                    continue
                for port in netlist.passes(cell, pin):
                    for out in netlist.output_bits(cell, port):
                        if out not in before:
                            before[out] = (bit, cell, pin)
                            queue.append(out)
        return found, before

    def escaped(escapes, before, cleared_text, reached_text, remark=lambda cell: ""):
        cell, pin, bit = min(escapes)
        own = (", ".join(sorted(reset_name(clear) for clear in clears_of(cell))) or "none") + remark(cell)
        count = len(escapes)
        return (f"(b) failed: {cleared_text}, but {count} endpoint bit{'s' if count != 1 else ''} {reached_text}: "
                f"{register_names({escape[0] for escape in escapes})}; "
                f"e.g. {netlist.kind(cell)} {pin} at {netlist.location(cell)}, own reset {own}, "
                f"path {describe_path(netlist, before, bit, cell, pin)}")

    def asynchronous_form(match, launch, chains):
        """The far side's reset clears every stage, and every flop that the last
        stage reaches, right after the edge at which its request is taken."""
        clearing = [far for far in fars
                    if all(cleared_by(netlist, evaluator, cell, far) for chain in chains for cell in chain)]
        if not clearing:
            return None, "(a) failed: no reset with a synchronized far request clears every stage asynchronously"
        following = [(far, stage) for far in clearing for stage in far.stages if match(stage)]
        if not following:
            shown = "; ".join(f"{far.source.name} is requested by "
                              + ", ".join(request_label(stage) for stage in far.stages) for far in clearing)
            return None, f"(a) failed: no far request follows {launch}: {shown}"
        far, stage = following[0]

        found, before = paths_out([chain[-1] for chain in chains])
        holding_cells = {cell for cell, _, _ in found if cleared_by(netlist, evaluator, cell, far)}
        escapes = [(cell, pin, bit) for cell, pin, bit in found if cell not in holding_cells]
        cleared_text = f"cleared by {far.source.name}, requested by {request_label(stage)}"
        if escapes:
            def remark(cell):
                if cleared_by(netlist, evaluator, cell, far, asynchronous=False):
                    return f" ({far.source.name} clears it at a clock edge only)"
                return ""
            count = len(escapes)
            return None, escaped(escapes, before, cleared_text,
                                 f"outside it {'are' if count != 1 else 'is'} reached through logic alone", remark)
        stages = min(len(chain) for chain in chains)
        if stages < stage.stages:
            return None, (f"(c) failed: {cleared_text}, but the bus synchronizer has {stages} stages and the "
                          f"request's {stage.stages}, so a mixed value can pass before the reset")
        return far, (f"{cleared_text}; {stages} bus stages, {stage.stages} request stages; "
                     f"contained at {register_names(holding_cells) or 'no register'}")

    def synchronous_form(match, launch, chains):
        """A request of the capture clock that follows the launch clears every
        flop that the last stage reaches at a clock edge. The pointer can jump
        an edge before the request's synchronizer takes the request, and the
        clear acts an edge after the request's last stage rises (two through
        a flop that the request sets), so the bus synchronizer needs that many
        stages more than the request's."""
        clock = netlist.clock(chains[0][0], "DI")
        candidates = by_clock.get(clock, [])
        following = [request for request in candidates if match(request)]
        if not following:
            shown = ", ".join(f"{netlist.leaf_name(request.bit)} by {request_label(request)}"
                              for request in candidates if request.stages)
            return None, (f"(a) failed: no request of the capture clock follows {launch}: "
                          f"{shown or 'no request'}")
        stages = min(len(chain) for chain in chains)
        found, before = paths_out([chain[-1] for chain in chains])
        best = None
        for request in following:
            holding_cells, through, escapes, later = set(), set(), [], 0
            for cell, pin, bit in found:
                how = [clear for clear in clears.get(cell, []) if clear.request == request]
                if netlist.clock(cell, pin) != clock or not how:
                    escapes.append((cell, pin, bit))
                    continue
                clear = min(how, key=lambda clear: clear.later)
                holding_cells.add(cell)
                later = max(later, clear.later)
                if clear.through:
                    through.add(clear.through)
            unit = unit_of(found[0][0], Clear(request, 0, None)) if found else instance_of(netlist, request)
            cleared_text = (f"cleared at a clock edge by {unit or netlist.leaf_name(request.bit)} "
                            f"({request_stage_name(request, unit)}), requested by {request_label(request)}")
            needed = request.stages + 1 + later
            via = f", one edge later through {register_names(through)}" if later else ""
            if escapes:
                verb = "are" if len(escapes) != 1 else "is"
                result = 0, escaped(escapes, before, cleared_text,
                                    f"past the synchronizer {verb} not cleared by the request")
            elif stages < needed:
                result = 1, (f"(c) failed: {cleared_text}{via}, but the bus synchronizer has {stages} stages and the "
                             f"request's {request.stages}, so the clear needs {needed}")
            else:
                return request, (f"{cleared_text}{via}; {stages} bus stages, {request.stages} request stages; "
                                 f"contained at {register_names(holding_cells) or 'no register'}")
            if best is None or result[0] > best[0]:
                best = result
        return None, best[1]

    def chain_form(match, launch, chains):
        """A request of the capture clock sets a reset synchronizer's chain at
        a clock edge, and the chain's output clears every stage and every
        flop past them asynchronously. That is an edge after the request's
        last stage rises, so the bus synchronizer needs a stage more than the
        request's."""
        clock = netlist.clock(chains[0][0], "DI")
        found, _ = paths_out([chain[-1] for chain in chains])
        cells = sorted({cell for chain in chains for cell in chain} | {cell for cell, _, _ in found})
        stages = min(len(chain) for chain in chains)
        result = None
        for request in by_clock.get(clock, []):
            if not match(request) or not setters[request]:
                continue

            def reset_by_chain(cell):
                if not asynchronous_clear(netlist, cell):
                    return False
                entry = netlist.cells[cell]
                asserted = 0 if parameter(entry, "LSRMUX", "LSR") == "INV" else 1
                return any(evaluator.value(entry["connections"]["LSR"][0], netlist.bit(setter, "Q"), level)
                           == asserted for setter, level in setters[request].items())

            if not all(reset_by_chain(cell) for cell in cells):
                continue
            unit = units.get(min(setters[request]), instance_of(netlist, request))
            cleared_text = (f"cleared by {unit} an edge after {request_stage_name(request, unit)}, requested by "
                            f"{request_label(request)}")
            if stages < request.stages + 1:
                result = None, (f"(c) failed: {cleared_text}, but the bus synchronizer has {stages} stages and the "
                                f"request's {request.stages}, so the reset needs {request.stages + 1}")
                continue
            return request, f"{cleared_text}; {stages} bus stages, {request.stages} request stages"
        return result or (None, f"(a) failed: no request that follows {launch} sets a chain that clears every stage "
                                f"and every flop past them")

    def containment(source, group):
        """The form of the capture side's reset or clear that holds a bus
        capture and how, or the reason that no form holds it."""
        chains = [stages_from(cell) for cell in sorted({cell for cell, _ in group["bits"]})]

        def match(request):
            return follows(request, source.origins)

        launch = f"every asynchronous source of {source.name}"
        far, reason = asynchronous_form(match, launch, chains)
        if far is not None:
            return "asynchronous", f"asynchronous far reset: {reason}"
        request, note = synchronous_form(match, launch, chains)
        if request is not None:
            return "synchronous", f"synchronous clear: {note}"
        request, chained = chain_form(match, launch, chains)
        if request is not None:
            return "asynchronous", f"asynchronous far reset through its chain: {chained}"
        return None, f"asynchronous far reset {reason}; synchronous clear {note}; through a chain {chained}"

    # A synchronizer resolves a lone bit that changes between its clock edges,
    # but the bits of a bus (a Gray pointer) that a reset changes at once can
    # be taken from different sides of the edge. Such a bus is accepted only
    # where the far side, which follows the source's request, holds every flop
    # that the captured value reaches first: its reset clears them
    # asynchronously, or its clear does at a clock edge.
    contained = {}
    for key, group in groups.items():
        if group["synchronizer"] and group["count"] > 1:
            group["form"], group["note"] = containment(by_name[key[0]], group)
            if group["form"] is not None:
                contained[key] = group
    violations = {key: group for key, group in groups.items()
                  if key not in contained and (not group["synchronizer"] or group["count"] > 1)}
    crossings = {key: group for key, group in groups.items() if key not in violations and key not in contained}

    # A clear also moves a pointer at a clock edge of its own side, and the
    # far side's synchronizer can take the jump half done. The flop that
    # launches a bit is cleared by the request, or jumps an edge later
    # because a flop in its input cones is.
    def launches(cell):
        found = {}
        for clear in clears.get(cell, []):
            found.setdefault(clear.request.request_bit, (clear, cell))
        for pin in ("DI", "CE", "LSR", "M"):
            bit = netlist.cells[cell]["connections"].get(pin, ["0"])[0]
            if not isinstance(bit, int):
                continue
            for leaf in sorted(cone_leaves(netlist, bit)):
                driver = netlist.driver.get(leaf)
                if driver is None or driver[1] != "Q" or netlist.kind(driver[0]) != "TRELLIS_FF" \
                        or netlist.clock(driver[0], "DI") != netlist.clock(cell, "DI"):
                    continue
                for clear in clears.get(driver[0], []):
                    found.setdefault(clear.request.request_bit, (clear, driver[0]))
        return found

    def matches(launch):
        source = by_bit.get(launch)

        def match(request):
            if request.request_bit == launch:
                return True
            return source is not None and bool(source.leaves) and follows(request, source.origins)
        return match

    def own_reset_form(launch, chains):
        """Every stage and every flop past them is cleared asynchronously by a
        reset that asserts with the request's reset, before the pointer jumps."""
        source = by_bit.get(launch)
        if source is None or not source.leaves:
            return None
        found, _ = paths_out([chain[-1] for chain in chains])
        cells = [cell for chain in chains for cell in chain] + [cell for cell, _, _ in found]
        if all(holding(cell, source.origins) == "reset" for cell in cells):
            return f"held by {', '.join(sorted({reset_name(bit) for bit in clears_of(chains[0][0])}))}"
        return None

    clear_groups = {}
    for (name, location, clock), cells in sorted(buses.items()):
        if len(cells) < 2:
            continue
        events = defaultdict(dict)
        for cell in cells:
            for launch, (clear, launching) in launches(driving_flop(netlist, cell, "DI")).items():
                events[launch][cell] = (clear, launching)
        for launch, bits in sorted(events.items()):
            if len(bits) < 2:
                continue
            chains = [stages_from(cell) for cell in sorted(bits)]
            first = min(bits)
            clear, launching = bits[first]
            label = f"{reset_name(launch)} (clear of {unit_of(launching, clear)} at a clock edge)"
            request, note = synchronous_form(matches(launch), reset_name(launch), chains)
            form = "synchronous" if request is not None else None
            if form:
                note = f"synchronous clear: {note}"
            else:
                far, reason = asynchronous_form(matches(launch), reset_name(launch), chains)
                chained = chain_form(matches(launch), reset_name(launch), chains)
                held_by = own_reset_form(launch, chains)
                if far is not None:
                    form, note = "asynchronous", f"asynchronous far reset: {reason}"
                elif chained[0] is not None:
                    form, note = "asynchronous", f"asynchronous far reset through its chain: {chained[1]}"
                elif held_by:
                    form, note = "own", f"asynchronous own reset: {held_by}"
                else:
                    note = f"synchronous clear {note}; asynchronous far reset {reason}; through a chain {chained[1]}"
            unit = unit_of(launching, clear)
            steps = (f"{reset_name(launch)} > {request_stage_name(clear.request, unit)} > "
                    f"{netlist.register(launching) or launching} at a clock edge > DI")
            indices = {bus_of(cell)[1] for cell in bits} - {None}
            clear_groups[label, name, location] = {
                "indices": indices, "count": len(bits), "cell": first, "bits": {(cell, "DI") for cell in bits},
                "path": steps, "form": form, "note": note, "bus": (name, location, clock), "label": label,
            }

    lines = [f"reset_check: {path}, {len(netlist.cells)} cells, {len(sources)} reset synchronizer outputs, "
             f"{len(requests)} clear requests", "",
             "| Reset | Output flop | Asynchronous sources |", "|---|---|---|"]
    for source in sources:
        lines.append(f"| {source.name} | {source.cell} | "
                     f"{names(source.origins) if source.leaves else 'none, asserted at clock edges'} |")

    lines += ["", "| Request | Clock | Requested by | Stages | Flops cleared |", "|---|---|---|---|---|"]
    for request in requests:
        count = sum(1 for cell, found in clears.items() if cell not in members
                    and any(clear.request == request for clear in found))
        lines.append(f"| {request_stage_name(request)} | {clock_name(request.clock)} | {request_label(request)} | "
                     f"{request.stages} | {count} |")

    def listing(label, table):
        for key, group in sorted(table.items()):
            source = by_name[key[0]]
            bits = f"[{collapse(group['indices'])}]" if group["indices"] else ""
            count = group["count"]
            name = key[1]
            if name == "flops":
                shown = f"flop {group['cell']}" if count == 1 else f"{count} flops, e.g. {group['cell']},"
            else:
                shown = name + bits
            note = f"; {group['note']}" if group.get("note") else ""
            lines.append(f"{label} {source.name} ({names(source.origins)}) -> {shown} {key[2]} {key[3]} at "
                         f"{key[4]}, {count} bit{'s' if count != 1 else ''}, own reset {key[5]}; "
                         f"path {group['path']}{note}")

    def held_listing():
        for key, group in sorted(held_groups.items()):
            cells = {cell for cell, _ in group["bits"]}
            count = len(cells)
            label = "NEXT_EDGE" if key[1] == "edge" else "CLEARED"
            lines.append(f"{label} {key[0]} -> {register_names(cells)}, {count} register bit{'s' if count != 1 else ''}"
                         f"; {group['note']}; e.g. path {group['path']}")

    def clear_listing(label, table):
        for key, group in sorted(table.items()):
            name, location, clock = group["bus"]
            bits = f"[{collapse(group['indices'])}]" if group["indices"] else ""
            count = group["count"]
            lines.append(f"{label} {group['label']} -> {name}{bits} TRELLIS_FF DI at {location}, "
                         f"{count} bits; path {group['path']}; {group['note']}")

    clear_contained = {key: group for key, group in clear_groups.items() if group["form"]}
    clear_violations = {key: group for key, group in clear_groups.items() if not group["form"]}

    lines += ["", "Synchronizer inputs (reached between clock edges, resolved by the synchronizer, not counted)"]
    listing("CROSSING", crossings)
    lines += ["", "Registers without an asynchronous reset that the reset reaches, cleared at a clock edge by a reset "
                  "with the same sources (not counted; their outputs are traced on)"]
    held_listing()
    lines += ["", "Reset synchronizer and request flops without reset, accepted because every reset of their "
                  "domain asserts with the source (not counted)"]
    for key, group in sorted(domain_groups.items()):
        bits = f"[{collapse(group['indices'])}]" if group["indices"] else ""
        name = key[1] if key[1] != "flops" else f"flops at {key[4]}"
        lines.append(f"DOMAIN {key[0]} -> {name}{bits} {key[2]} {key[3]} at {key[4]}, {group['count']} "
                     f"bit{'s' if group['count'] != 1 else ''}; path {group['path']}")
    for name, cells in sorted(domain_cells.items()):
        lines.append(f"DOMAIN {name} -> {len(cells)} register bits without reset or clear, e.g. "
                     f"{register_names(sorted(cells)[:1])}")
    lines += ["", "Bus captures held by the far side's reset or clear when the reset asserts (not counted)"]
    listing("CONTAINED", contained)
    lines += ["", "Bus captures held by the far side's clear when a clear moves the pointer (not counted)"]
    clear_listing("CONTAINED", clear_contained)
    lines += ["", "Violations"]
    listing("VIOLATION", violations)
    clear_listing("VIOLATION", clear_violations)

    total = sum(group["count"] for group in violations.values()) \
        + sum(group["count"] for group in clear_violations.values())
    distinct = len({bit for group in list(violations.values()) + list(clear_violations.values())
                    for bit in group["bits"]})
    every = list(contained.values()) + list(clear_contained.values())
    captured = {group["bus"] for group in every}
    failed = {group["bus"] for group in clear_violations.values()} \
        | {group["bus"] for group in violations.values() if group["synchronizer"]}
    moved = captured | failed
    still = sum(1 for key, cells in buses.items() if len(cells) > 1 and key not in moved)
    forms = defaultdict(int)
    for group in every:
        forms[group["form"]] += 1

    def held_cells(kind):
        return {cell for key, group in held_groups.items() if key[1] == kind for cell, _ in group["bits"]}

    slowest = max((group["latency"] for key, group in held_groups.items() if key[1] == "clear"), default=0)
    bits = sum(len(buses[bus]) for bus in moved - failed)
    lines += ["", f"reset_check: {len(moved - failed)} of {len(moved)} bus synchronizers that can take a pointer moved "
                  f"by a reset or a clear are contained ({bits} bits), {still} other bus synchronizers; "
                  f"{len(every)} launches contained, {forms['synchronous']} by synchronous clears, "
                  f"{forms['asynchronous']} by asynchronous far resets, {forms['own']} by asynchronous own resets "
                  f"({len(contained)} launched by a reset between clock edges, {len(clear_contained)} by a clear "
                  f"at a clock edge)",
              f"reset_check: register bits without an asynchronous reset that a reset reaches: "
              f"{len(held_cells('clear'))} cleared at a clock edge on a request that follows the reset (at most "
              f"{edges(slowest)} after it asserts), {len(held_cells('edge'))} held at the next edge by a clear in "
              f"their data path, {sum(len(cells) for cells in domain_cells.values())} without reset or clear in a "
              f"domain that the reset holds whole",
              f"reset_check: {total} violations (endpoint bits, once for each reset or clear) at {distinct} "
              f"endpoint bits in {len(violations) + len(clear_violations)} groups, "
              f"{sum(group['count'] for group in crossings.values())} synchronizer inputs, "
              f"{endpoints} endpoints traced from {len(traced)} asynchronously asserted resets"]
    return lines, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist (build/synth/slm_top.json)")
    parser.add_argument("--output", help="also write the report to this file")
    args = parser.parse_args()
    started = time.time()
    lines, total = check(args.netlist)
    lines[-1] += f", {time.time() - started:.1f} s"
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if total else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_check: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:  # noqa: BLE001
        # a crash must not read as a list of violations
        print(f"reset_check: internal error: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(3)
