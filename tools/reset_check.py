#!/usr/bin/env python3
"""Reset crossings of the synthesized netlist: asynchronously asserted resets reaching logic they do not hold."""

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
    """Candidate nets that, at the given level, hold a flop or I/O register at a constant."""
    entry = netlist.cells[cell]
    connections = entry["connections"]

    def value(pin, forced):
        bits = connections.get(pin) or ["0"]
        return evaluator.value(bits[0], *forced)

    if entry["type"] in IO_REGISTERS:
        return {forced[0] for forced in candidates if value("RST", forced) == 1}
    if entry["type"] != "TRELLIS_FF":
        return set()

    inverted = parameter(entry, "LSRMUX", "LSR") == "INV"
    cemux = parameter(entry, "CEMUX", "1")
    preload = parameter(entry, "LSRMODE", "LSR") == "PRLD"
    found = set()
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
            found.add(forced[0])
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
    """Outputs of the reset synchronizers, and every flop of the synchronizers."""
    members = {name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"
               and SYNCHRONIZER_FILE.search(cell.get("attributes", {}).get("src", "").split("|")[0])}
    if not members:
        raise CheckError("no reset synchronizer in the netlist (no flop from rtl/common/reset_sync*.sv)")
    instance = {}
    for cell in members:
        q = netlist.cells[cell]["connections"]["Q"][0]
        for name in netlist.aliases.get(q, []):
            found = re.fullmatch(r"(.*)\.chain(\[\d+\])?", name)
            if found:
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
        asynchronous = parameter(entry, "SRMODE", "LSR_OVER_CE") == "ASYNC" and isinstance(lsr, int)
        leaves = frozenset(cone_leaves(netlist, lsr)) if asynchronous else frozenset()
        sources.append(Source(cell, instance.get(q) or netlist.register(cell) or cell, q, leaves, q in instance))
    return sources, members, set(instance.values())


# Far requests

class FarReset:
    """A reset synchronizer whose output some request from another clock also
    asserts, after a synchronizer and without passing the chain, so the reset
    follows the request's edge at once."""

    def __init__(self, source, stages):
        self.source = source
        self.stages = stages
        self.bits = [source.bit] + [stage.bit for stage in stages]


# outputs of a request synchronizer's last stage and of the far flop it samples
RequestStage = namedtuple("RequestStage", "bit request_bit stages")


def driving_flop(netlist, cell, pin):
    """The flop whose output is the pin's net with nothing between, or None."""
    driver = netlist.driver.get(netlist.bit(cell, pin))
    if driver is None or driver[1] != "Q" or netlist.kind(driver[0]) != "TRELLIS_FF":
        return None
    return driver[0]


def request_stage(netlist, cell):
    """The flop as the last stage of a synchronizer of two or more flops of one
    clock without enables, each fed straight from the one before and the
    first from a flop of another clock, or None."""
    if not plain_flop(netlist, cell):
        return None
    clock = netlist.clock(cell, "DI")
    chain = [cell]
    while len(chain) <= 8:
        previous = driving_flop(netlist, chain[-1], "DI")
        if previous is None:
            return None
        if netlist.clock(previous, "DI") != clock:
            if len(chain) < 2:
                return None
            return RequestStage(netlist.bit(cell, "Q"), netlist.bit(previous, "Q"), len(chain))
        if not plain_flop(netlist, previous) or previous in chain:
            return None
        chain.append(previous)
    return None


def far_requests(netlist, members, instances):
    """Request synchronizers of the reset synchronizers, by clock. A last stage
    counts where its RTL name lies inside a reset synchronizer or its value
    reaches an input of one of its flops, so a request that ends at data pins
    only (a synchronous clear) is found too."""
    reaching = set()
    for cell in members:
        for pin in ("DI", "CE", "M", "LSR"):
            bit = netlist.cells[cell]["connections"].get(pin, ["0"])[0]
            if isinstance(bit, int):
                reaching |= cone_leaves(netlist, bit)
    prefixes = tuple(instance + "." for instance in instances)
    found = defaultdict(list)
    for cell in sorted(netlist.cells):
        if cell in members or netlist.kind(cell) != "TRELLIS_FF":
            continue
        stage = request_stage(netlist, cell)
        if stage is not None and (stage.bit in reaching
                                  or any(name.startswith(prefixes) for name in netlist.aliases.get(stage.bit, []))):
            found[netlist.clock(cell, "DI")].append(stage)
    return found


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
                    stage = request_stage(netlist, cell)
                    if stage is not None:
                        stages[cell] = stage
        if stages:
            found.append(FarReset(source, [stages[cell] for cell in sorted(stages)]))
    return found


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

def trace(netlist, source, members):
    """Sequential input pins that the source reaches in the cycle it asserts, and the
    step before each net for the path. The trace stops at other synchronizers,
    whose outputs are traced in their own right."""
    before = {source.bit: None}
    queue = deque([source.bit])
    endpoints = {}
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


def check(path):
    netlist = Netlist(path)
    evaluator = Evaluator(netlist)
    sources, members, instances = find_sources(netlist)
    fars = far_resets(netlist, sources, members)
    requests = far_requests(netlist, members, instances)

    # A synchronizer with two outputs (a reset and a clear chain) has one RTL
    # name, so the unnamed output also gets its line.
    taken = {source.name for source in sources if source.named}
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
        lsr = entry["connections"].get("LSR", ["0"])[0]
        if entry["type"] != "TRELLIS_FF" or not isinstance(lsr, int) \
                or parameter(entry, "SRMODE", "LSR_OVER_CE") != "ASYNC":
            continue
        inverted = parameter(entry, "LSRMUX", "LSR") == "INV"
        domain[netlist.clock(cell, "DI")].add((lsr, inverted))
    domain_origins = {reset: asserting(*reset) for resets in domain.values() for reset in resets}

    def held(clock, source):
        """Every asynchronous reset of the clock domain asserts with the source."""
        resets = domain.get(clock)
        return bool(resets) and all(source.origins <= domain_origins[reset] for reset in resets)

    traces = {}
    reached = defaultdict(set)
    for source in traced:
        traces[source.bit] = trace(netlist, source, members)
        for cell, _ in traces[source.bit][0]:
            reached[cell].add(source.bit)

    cleared = {}

    def clears_of(cell):
        """Resets at 1, and leaves of the LSR cone at either level, that hold the register."""
        if cell not in cleared:
            candidates = {(bit, 1) for bit in reached[cell]}
            lsr = netlist.cells[cell]["connections"].get("LSR", ["0"])[0]
            if netlist.kind(cell) == "TRELLIS_FF" and isinstance(lsr, int):
                candidates |= {(leaf, level) for leaf in cone_leaves(netlist, lsr) if leaf not in by_bit
                               for level in (0, 1)}
            cleared[cell] = flop_clears(netlist, evaluator, cell, candidates)
        return cleared[cell]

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

    groups = {}
    endpoints = 0
    for source in traced:
        found, before = traces[source.bit]
        for (cell, pin), bit in sorted(found.items()):
            endpoints += 1
            kind = netlist.kind(cell)
            if (kind == "TRELLIS_FF" and pin == "LSR") or (kind in IO_REGISTERS and pin == "RST"):
                continue
            # held when each origin of the source asserts one of the register's clears
            own = clears_of(cell)
            if source.origins <= frozenset().union(*(origins(clear) for clear in own)):
                continue

            # A register that no reset clears (a data flop, a RAM port) is left
            # undefined by a reset of its whole clock domain, as after power-up,
            # which the design must tolerate anyway.
            if held(netlist.clock(cell, pin), source):
                continue

            if kind == "TRELLIS_FF":
                register = netlist.register(cell)
                found_index = re.fullmatch(r"(.*)\[(\d+)\]", register or "")
                if found_index:
                    name, index = found_index.group(1), int(found_index.group(2))
                else:
                    name, index = register or "flops", None
                shown_pin = pin
            else:
                # the cells of one memory are listed together
                found_index = re.fullmatch(r"(.*?)(\d+)", pin)
                name, index, shown_pin = (cell, int(found_index.group(2)), found_index.group(1)) if found_index \
                    else (cell, None, pin)
                name, index = re.sub(r"(?<=[.\[])\d+(?=[.\]]|$)", "*", name), None
            own_names = ", ".join(sorted(reset_name(clear) for clear in own)) or "none"
            synchronizer = synchronizer_input(cell, pin)
            if synchronizer and name == "flops":
                name = cell
            key = (source.name, name, kind, shown_pin, netlist.location(cell), own_names)
            group = groups.get(key)
            if group is None:
                group = groups[key] = {"indices": set(), "count": 0, "cell": cell, "bits": set(),
                                       "synchronizer": synchronizer,
                                       "path": describe_path(netlist, before, bit, cell, pin)}
            group["count"] += 1
            group["bits"].add((cell, pin))
            group["synchronizer"] &= synchronizer
            if index is not None:
                group["indices"].add(index)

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

    def request_name(stage):
        source = by_bit.get(stage.request_bit)
        if source is None:
            return f"{netlist.leaf_name(stage.request_bit)} (no reset synchronizer output)"
        if not source.leaves:
            return f"{source.name} (asserted at clock edges)"
        return f"{source.name} ({names(source.origins)})"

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

    def escaped(escapes, before, cleared, reached, remark=lambda cell: ""):
        cell, pin, bit = min(escapes)
        own = (", ".join(sorted(reset_name(clear) for clear in clears_of(cell))) or "none") + remark(cell)
        count = len(escapes)
        return (f"(b) failed: {cleared}, but {count} endpoint bit{'s' if count != 1 else ''} {reached}: "
                f"{register_names({escape[0] for escape in escapes})}; "
                f"e.g. {netlist.kind(cell)} {pin} at {netlist.location(cell)}, own reset {own}, "
                f"path {describe_path(netlist, before, bit, cell, pin)}")

    def asynchronous_form(source, chains):
        """The far side's reset clears every stage, and every flop that the last
        stage reaches, right after the edge at which its request is taken."""
        clearing = [far for far in fars
                    if all(cleared_by(netlist, evaluator, cell, far) for chain in chains for cell in chain)]
        if not clearing:
            return None, "(a) failed: no reset with a synchronized far request clears every stage asynchronously"
        following = [(far, stage) for far in clearing for stage in far.stages
                     if stage.request_bit in by_bit and by_bit[stage.request_bit].leaves
                     and source.origins <= by_bit[stage.request_bit].origins]
        if not following:
            shown = "; ".join(f"{far.source.name} is requested by "
                              + ", ".join(request_name(stage) for stage in far.stages) for far in clearing)
            return None, f"(a) failed: no far request follows every asynchronous source of {source.name}: {shown}"
        far, stage = following[0]

        found, before = paths_out([chain[-1] for chain in chains])
        holding = {cell for cell, _, _ in found if cleared_by(netlist, evaluator, cell, far)}
        escapes = [(cell, pin, bit) for cell, pin, bit in found if cell not in holding]
        cleared = f"cleared by {far.source.name}, requested by {request_name(stage)}"
        if escapes:
            def remark(cell):
                if cleared_by(netlist, evaluator, cell, far, asynchronous=False):
                    return f" ({far.source.name} clears it at a clock edge only)"
                return ""
            count = len(escapes)
            return None, escaped(escapes, before, cleared,
                                 f"outside it {'are' if count != 1 else 'is'} reached through logic alone", remark)
        stages = min(len(chain) for chain in chains)
        if stages < stage.stages:
            return None, (f"(c) failed: {cleared}, but the bus synchronizer has {stages} stages and the request's "
                          f"{stage.stages}, so a mixed value can pass before the reset")
        return far, (f"{cleared}; {stages} bus stages, {stage.stages} request stages; "
                     f"contained at {register_names(holding) or 'no register'}")

    set_by = {}

    def edge_clear(cell, pin, stage, clock):
        """How the request holds a flop at its reset value: (0, None) where it
        forces the next state itself, (1, flop) through a flop of the same clock
        that it sets, one edge later, and None where it does not."""
        if netlist.kind(cell) != "TRELLIS_FF" or netlist.clock(cell, pin) != clock:
            return None
        entry = netlist.cells[cell]
        if parameter(entry, "SRMODE", "LSR_OVER_CE") == "ASYNC" \
                and (pin == "LSR" or (pin == "M" and parameter(entry, "LSRMODE", "LSR") == "PRLD")):
            return None
        target = reset_value(entry)
        if next_state(netlist, evaluator, cell, stage.bit) == target:
            return 0, None
        for input_pin in ("DI", "CE", "LSR", "M"):
            bit = entry["connections"].get(input_pin, ["0"])[0]
            if not isinstance(bit, int):
                continue
            for leaf in sorted(cone_leaves(netlist, bit)):
                flop = netlist.driver.get(leaf)
                if leaf == stage.bit or flop is None or flop[1] != "Q" or netlist.kind(flop[0]) != "TRELLIS_FF" \
                        or netlist.clock(flop[0], "DI") != clock:
                    continue
                if (stage.bit, flop[0]) not in set_by:
                    set_by[stage.bit, flop[0]] = next_state(netlist, evaluator, flop[0], stage.bit)
                level = set_by[stage.bit, flop[0]]
                if level != X and next_state(netlist, evaluator, cell, leaf, level) == target:
                    return 1, flop[0]
        return None

    def synchronous_form(source, chains):
        """A far request of the capture clock that follows the source sets
        every flop that the last stage reaches to its reset value at a clock
        edge. The pointer can jump an edge before the request's synchronizer
        takes the request, and the clear acts an edge after the request's
        last stage rises (two through a flop that the request sets), so the
        bus synchronizer needs that many stages more than the request's."""
        clock = netlist.clock(chains[0][0], "DI")
        candidates = requests.get(clock, [])
        following = [stage for stage in candidates if stage.request_bit in by_bit
                     and by_bit[stage.request_bit].leaves and source.origins <= by_bit[stage.request_bit].origins]
        if not following:
            shown = ", ".join(f"{netlist.leaf_name(stage.bit)} by {request_name(stage)}" for stage in candidates)
            return None, (f"(a) failed: no far request of the capture clock follows every asynchronous source of "
                          f"{source.name}: {shown or 'no request'}")
        stages = min(len(chain) for chain in chains)
        found, before = paths_out([chain[-1] for chain in chains])
        best = None
        for stage in following:
            holding, through, escapes, later = set(), set(), [], 0
            for cell, pin, bit in found:
                how = edge_clear(cell, pin, stage, clock)
                if how is None:
                    escapes.append((cell, pin, bit))
                    continue
                holding.add(cell)
                later = max(later, how[0])
                if how[1]:
                    through.add(how[1])
            cleared = (f"cleared at a clock edge by {instance_of(netlist, stage) or netlist.leaf_name(stage.bit)} "
                       f"(request stage {netlist.leaf_name(stage.bit)}), requested by {request_name(stage)}")
            needed = stage.stages + 1 + later
            via = f", one edge later through {register_names(through)}" if later else ""
            if escapes:
                verb = "are" if len(escapes) != 1 else "is"
                result = 0, escaped(escapes, before, cleared,
                                    f"past the synchronizer {verb} not cleared by the request")
            elif stages < needed:
                result = 1, (f"(c) failed: {cleared}{via}, but the bus synchronizer has {stages} stages and the "
                             f"request's {stage.stages}, so the clear needs {needed}")
            else:
                return stage, (f"{cleared}{via}; {stages} bus stages, {stage.stages} request stages; "
                               f"contained at {register_names(holding) or 'no register'}")
            if best is None or result[0] > best[0]:
                best = result
        return None, best[1]

    def containment(source, group):
        """The form of the far side's reset that holds a bus capture and how,
        or the reason that neither form holds it."""
        chains = [stages_from(cell) for cell in sorted({cell for cell, _ in group["bits"]})]
        far, reason = asynchronous_form(source, chains)
        if far is not None:
            return "asynchronous", f"asynchronous far reset: {reason}"
        stage, note = synchronous_form(source, chains)
        if stage is not None:
            return "synchronous", f"synchronous far clear: {note}"
        return None, f"asynchronous far reset {reason}; synchronous far clear {note}"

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

    lines = [f"reset_check: {path}, {len(netlist.cells)} cells, {len(sources)} reset synchronizer outputs", "",
             "| Reset | Output flop | Asynchronous sources |", "|---|---|---|"]
    for source in sources:
        lines.append(f"| {source.name} | {source.cell} | "
                     f"{names(source.origins) if source.leaves else 'none, asserted at clock edges'} |")

    def listing(label, table):
        for (source_name, name, kind, pin, location, own_names), group in sorted(table.items()):
            source = by_name[source_name]
            bits = f"[{collapse(group['indices'])}]" if group["indices"] else ""
            count = group["count"]
            if name == "flops":
                shown = f"flop {group['cell']}" if count == 1 else f"{count} flops, e.g. {group['cell']},"
            else:
                shown = name + bits
            note = f"; {group['note']}" if group.get("note") else ""
            lines.append(f"{label} {source_name} ({names(source.origins)}) -> {shown} {kind} {pin} at {location}, "
                         f"{count} bit{'s' if count != 1 else ''}, own reset {own_names}; path {group['path']}{note}")

    lines += ["", "Synchronizer inputs (reached between clock edges, resolved by the synchronizer, not counted)"]
    listing("CROSSING", crossings)
    lines += ["", "Bus captures held by the far side's reset or clear (not counted)"]
    listing("CONTAINED", contained)
    lines += ["", "Violations"]
    listing("VIOLATION", violations)
    total = sum(group["count"] for group in violations.values())
    distinct = len({bit for group in violations.values() for bit in group["bits"]})
    lines += ["", f"reset_check: {total} violations (endpoint bits, once for each reset) at {distinct} endpoint bits "
                  f"in {len(violations)} groups, "
                  f"{sum(group['count'] for group in crossings.values())} synchronizer inputs, "
                  f"{sum(group['count'] for group in contained.values())} contained bus bits ("
                  f"{sum(group['count'] for group in contained.values() if group['form'] == 'synchronous')} by "
                  f"synchronous far clears, "
                  f"{sum(group['count'] for group in contained.values() if group['form'] == 'asynchronous')} by "
                  f"asynchronous far resets), "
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
