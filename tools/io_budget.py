#!/usr/bin/env python3
"""I/O timing budgets of the SRAM bus, the links and the SPI port, from nextpnr's routed SDF and JSON."""

import argparse
import json
import os
import re
import sys
import time
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_check import Parser, SdfError  # noqa: E402

# Assumed figures: (low, high), what, where the real figure must come from.
# Units are ns except the two factors.
ASSUMED = {
    "board_flight": ((0.2, 0.8), "Board flight time of an SRAM net, each direction", "board layout"),
    "sram_setup": ((1.4, 1.4), "SRAM input setup (tS)", "SRAM data sheet"),
    "sram_hold": ((0.4, 0.4), "SRAM input hold (tH)", "SRAM data sheet"),
    "sram_clock_to_out": ((3.2, 3.2), "SRAM clock to output valid (tCO), max", "SRAM data sheet"),
    "sram_output_hold": ((1.0, 1.0), "SRAM output hold after the clock (tOH), min", "SRAM data sheet"),
    "sram_oe_low_z": ((0.0, 0.0), "SRAM OE_N low to output driven (tOELZ), min", "SRAM data sheet"),
    "clock_skew": ((0.3, 0.3), "Primary clock skew between I/O registers on different sides",
                   "FPGA data sheet; nextpnr times the primary clock network as zero"),
    "pll_phase": ((0.15, 0.15), "Phase error and jitter between two outputs of one PLL",
                  "FPGA data sheet, PLL output skew and jitter"),
    "fast_corner": ((0.6, 0.6), "Fast-corner device delay as a share of the database figure",
                    "vendor timer; the Trellis database holds one corner"),
    "derate": ((0.05, 0.05), "On-chip variation, late paths up and early paths down", "project rule"),
    "delay_tap": ((0.025, 0.025), "Input delay (DELAYG) step per tap",
                  "FPGA data sheet; neither the SDF nor the Trellis database has it"),
    "rx_source_skew": ((0.4, 0.4), "Rasterizer clock to data skew and jitter at the FPGA balls, "
                       "each side of the bit centre", "rasterizer data sheet and board"),
    "rx_pin_window": ((0.32, 0.32), "FPGA setup and hold at the balls, each, for a centred x2 receive "
                      "interface with the ECLK_CENTERED input delay",
                      "ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed "
                      "DDR Interfaces (example at 400 MHz)"),
    "tx_pin_skew": ((0.16, 0.16), "FPGA data to forwarded clock skew at the balls, aligned x2 "
                    "transmit interface (tDIA, tDIB)",
                    "ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed "
                    "DDR Interfaces (example at 400 MHz)"),
    "tx_board_skew": ((0.15, 0.15), "Board skew and jitter between the pairs of a driver link",
                      "board layout"),
    "driver_window": ((0.5, 0.5), "Driver setup plus hold, with the tolerance of its clock delay",
                      "driver data sheet"),
    "spi_board_skew": ((1.0, 1.0), "Board skew between SCK, CS_N and MOSI from the master to the FPGA balls",
                       "board layout"),
    "ctrl_jitter": ((0.2, 0.2), "Period jitter of the ctrl clock", "FPGA data sheet, PLL output jitter"),
}

REFERENCE_MHZ = 25.0
LINK_BIT_NS = 1000.0 / 480.0
SRAM_COMMAND_PORTS = ["sram_addr", "sram_ce_n", "sram_we_n", "sram_adv_n", "sram_oe_n"]
# the read word is captured two sram cycles after its address is launched
READ_CAPTURE_CYCLES = 2
LINKS_IN = [("rx_a", "rxa_clk", "rxa_d"), ("rx_b", "rxb_clk", "rxb_d")]
LINKS_OUT = [("tx_a", "txa_clk", "txa_d"), ("tx_b", "txb_clk", "txb_d")]

# SPI pin figures of the interface specification (SPI port), ns
SPI_INPUTS = ("spi_sck", "spi_cs_n", "spi_mosi")
SPI_SCK_PERIOD = 100.0
SPI_PULSE = {"spi_sck": 40.0, "spi_cs_n": 100.0}
SPI_MOSI_BEFORE, SPI_MOSI_AFTER = 10.0, 45.0
SPI_MISO_WINDOW = (40.0, 70.0)
SPI_CS_LEAD = SPI_CS_LAG = 50.0
# MISO moves two ctrl edges after the edge that first sees SCK high: second flop, then edge detect
SPI_MISO_EDGES = 2
# the first SCK rise only counts once the CS_N fall has set active, which takes one more ctrl edge
SPI_CS_LEAD_EDGES = 1

# Clock buffers passed on the way back from a register to its clock source
CLOCK_THROUGH = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI"}

# Trellis cell and clock pin of each register use of an I/O logic cell
IO_LOGIC_OUT = {"ODDRX1F": ("IOLOGIC:MODE=ODDRX1F", "CLK"), "OREG": ("IOLOGIC:MODE=OREG", "CLK"),
                "ODDRX2F": ("IOLOGIC:MODE=ODDRX2F", "ECLK")}
IO_LOGIC_IN = {"IREG": ("IOLOGIC:MODE=IREG", "CLK"), "IDDRX2F": ("IOLOGIC:MODE=IDDRX2F", "ECLK")}

Span = namedtuple("Span", "early late")
Margin = namedtuple("Margin", "group name setup hold setup_corner hold_corner judged")


class BudgetError(Exception):
    pass


ZERO = Span(0.0, 0.0)


def add(*spans):
    return Span(sum(span.early for span in spans), sum(span.late for span in spans))


def hull(spans):
    spans = list(spans)
    return Span(min(span.early for span in spans), max(span.late for span in spans))


def fixed(value):
    return Span(value, value)


def number(text):
    text = str(text).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        raise BudgetError(f"parameter value {text!r} is not a number")


# Routed netlist

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            raise BudgetError(f"cannot read {path}: {error}")
        modules = data.get("modules") if isinstance(data, dict) else None
        if not isinstance(modules, dict) or not modules:
            raise BudgetError(f"{path} has no modules")
        tops = [module for module in modules.values()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise BudgetError(f"{path} must have exactly one top module")
        top = tops[0]
        self.path = path
        self.settings = top.get("settings", {})
        self.cells = top.get("cells", {})
        self.ports = top.get("ports", {})
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)
        self.driver = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

    def type(self, cell):
        return self.cells[cell]["type"]

    def param(self, cell, name, default=""):
        return str(self.cells[cell].get("parameters", {}).get(name, default)).strip()

    def net(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def constant(self, cell, port):
        """0 or 1 for a pin tied to a constant, None otherwise."""
        bits = self.cells[cell].get("connections", {}).get(port, [])
        if bits in (["0"], ["1"]):
            return int(bits[0])
        if not bits or not isinstance(bits[0], int):
            return None
        name = self.names.get(bits[0], "")
        if "PACKER_GND" in name:
            return 0
        if "PACKER_VCC" in name:
            return 1
        return None

    def pads(self, port):
        """The pad cell of each bit of a top-level port, lowest bit first."""
        if port not in self.ports:
            raise BudgetError(f"{self.path} has no port {port}")
        found = []
        for bit in self.ports[port]["bits"]:
            pads = [name for name, pin in self.users.get(bit, []) if pin == "B" and self.type(name) == "TRELLIS_IO"]
            if len(pads) != 1:
                raise BudgetError(f"bit {len(found)} of port {port} has {len(pads)} pad cells")
            found.append(pads[0])
        return found

    def location(self, cell):
        bel = self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/", str(bel))
        if not found:
            raise BudgetError(f"cell {cell} is not placed")
        return int(found.group(1)), int(found.group(2))

    def sides(self):
        """Side of every pad: left and top at coordinate 0, right and bottom at the largest one."""
        places = {name: self.location(name) for name, cell in self.cells.items() if cell["type"] == "TRELLIS_IO"}
        right = max(x for x, _ in places.values())
        bottom = max(y for _, y in places.values())
        return {name: "left" if x == 0 else "top" if y == 0 else "right" if x == right
                else "bottom" if y == bottom else "inside" for name, (x, y) in places.items()}

    def io_logic_input(self, pad):
        """The I/O logic cell that takes a pad's input, if any."""
        for cell, port in self.users.get(self.net(pad, "O"), []):
            if self.type(cell) in ("IOLOGIC", "SIOLOGIC") and port in ("PADDI", "DI"):
                return cell
        return None

    def output_use(self, iol):
        mode = self.param(iol, "MODE")
        if mode == "IDDRX1_ODDRX1":
            return "ODDRX1F"
        if mode == "ODDRXN" and self.param(iol, "ODDRXN.MODE") == "ODDRX2":
            return "ODDRX2F"
        if mode == "IREG_OREG" and self.param(iol, "OUTREG.OUTREGMODE") == "FF":
            return "OREG"
        raise BudgetError(f"I/O logic {iol} drives its pad in mode {mode}, which the budget does not know")

    def input_use(self, iol):
        mode = self.param(iol, "MODE")
        if mode == "IDDRXN" and self.param(iol, "IDDRXN.MODE") == "IDDRX2":
            return "IDDRX2F"
        if mode == "IREG_OREG" and self.param(iol, "FF.INREGMODE") == "FF":
            return "IREG"
        raise BudgetError(f"I/O logic {iol} takes its pad in mode {mode}, which the budget does not know")

    def delay_taps(self, iol):
        text = self.param(iol, "DELAY.DEL_VALUE", "0")
        # nextpnr writes the value as a bit string, 7 bits or the 32 of an integer parameter
        if re.fullmatch(r"[01]{7}|[01]{32}", text):
            return int(text, 2)
        if re.fullmatch(r"\d+", text):
            return int(text)
        raise BudgetError(f"I/O logic {iol} has input delay value {text!r}")


# Routed delays

class Delays:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise BudgetError(f"cannot read {path}: {error}")
        sdf = Parser(text, path)
        sdf.parse()
        del text, sdf.text
        self.path = path
        self.types = sdf.cells
        self.driver = {target: (source, low, high) for source, target, low, high in sdf.nets}
        self.arcs = {}
        for cell, source, _, target, low, high in sdf.arcs:
            old = self.arcs.get((cell, source, target), (low, high))
            self.arcs[(cell, source, target)] = (min(old[0], low), max(old[1], high))
        self.checks = {}
        for cell, data, _, _, setup, hold in sdf.checks:
            old = self.checks.get((cell, data), (0.0, 0.0))
            self.checks[(cell, data)] = (max(old[0], setup[1] if setup else 0.0),
                                         max(old[1], hold[1] if hold else 0.0))

    def route(self, cell, port):
        """The pin that drives a pin, and the routed delay between them."""
        found = self.driver.get((cell, port))
        if found is None:
            raise BudgetError(f"{self.path} has no routed delay into {cell}/{port}")
        source, low, high = found
        return source, Span(low, high)

    def arc(self, cell, source, target):
        found = self.arcs.get((cell, source, target))
        if found is None:
            raise BudgetError(f"{self.path} has no {source} to {target} arc in {cell}")
        return Span(*found)


class Database:
    """Cell timing of the Trellis database for one speed grade."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                self.cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise BudgetError(f"cannot read the timing database {path}: {error}")
        if not isinstance(self.cells, dict):
            raise BudgetError(f"timing database {path} is not a table of cells")
        self.path = path

    def entries(self, cell):
        if cell not in self.cells:
            raise BudgetError(f"timing database {self.path} has no cell {cell}")
        return self.cells[cell]

    def path_delay(self, cell, source, target):
        for entry in self.entries(cell):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == target:
                values = list(entry["rising"]) + list(entry["falling"])
                return Span(min(values) / 1000.0, max(values) / 1000.0)
        raise BudgetError(f"timing database has no {source} to {target} path in {cell}")

    def setup_hold(self, cell, pin, clock):
        for entry in self.entries(cell):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin and \
                    list(entry.get("clock", [None, None]))[1] == clock:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise BudgetError(f"timing database has no {pin} setup and hold to {clock} in {cell}")


# Clocks

def pll_output(netlist, pll, port, reference_mhz):
    """Period and phase (ns) of a PLL output, the phase against CLKOP."""
    params = netlist.cells[pll].get("parameters", {})

    def value(name, default=None):
        if name not in params:
            if default is None:
                raise BudgetError(f"PLL {pll} has no parameter {name}")
            return default
        return number(params[name])

    feedback = netlist.param(pll, "FEEDBK_PATH", "CLKOP")
    if feedback not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        raise BudgetError(f"PLL {pll} has feedback path {feedback}, which the budget does not know")
    vco_ns = 1000.0 / (reference_mhz * value("CLKFB_DIV") / value("CLKI_DIV") * value(feedback + "_DIV"))

    def phase(name):
        return (value(name + "_CPHASE") - (value(name + "_DIV") - 1) + value(name + "_FPHASE", 0) / 8.0) * vco_ns

    return value(port + "_DIV") * vco_ns, phase(port) - phase("CLKOP")


ClockPath = namedtuple("ClockPath", "root delay phase period")


def trace_clock(netlist, delays, cell, port, reference_mhz):
    """Routed delay from a register's clock pin back to the PLL output or pad that sources it."""
    delay = ZERO
    for _ in range(20):
        (source, source_port), net = delays.route(cell, port)
        delay = add(delay, net)
        kind = delays.types.get(source)
        if kind == "EHXPLLL":
            period, phase = pll_output(netlist, source, source_port, reference_mhz)
            return ClockPath(f"{source}/{source_port}", delay, phase, period)
        if kind == "TRELLIS_IO":
            return ClockPath(f"{source}/{source_port}", delay, 0.0, None)
        if kind == "ECLKBRIDGECS":
            select = netlist.constant(source, "SEL")
            if select is None:
                raise BudgetError(f"clock bridge {source} is switched by logic, which the budget does not time")
            through = "CLK1" if select else "CLK0"
        elif kind in CLOCK_THROUGH:
            through = CLOCK_THROUGH[kind]
        else:
            raise BudgetError(f"clock of {cell}/{port} passes {source} ({kind}), which the budget does not time")
        inside = delays.arcs.get((source, through, source_port))
        if inside:
            delay = add(delay, Span(*inside))
        cell, port = source, through
    raise BudgetError(f"clock path to {cell}/{port} is longer than 20 cells")


# Pins

Output = namedtuple("Output", "register use clock cell route buffer")
Enable = namedtuple("Enable", "register clock cell route buffer")
Input = namedtuple("Input", "register use clock buffer route delay taps setup hold")


class Pins:
    """The registers behind each pad and the delays between them and the ball."""

    def __init__(self, netlist, delays, database, reference_mhz):
        self.netlist = netlist
        self.delays = delays
        self.database = database
        self.reference_mhz = reference_mhz

    def io_type(self, pad):
        io_type = str(self.netlist.cells[pad].get("attributes", {}).get("IO_TYPE", "")).strip()
        if not io_type:
            raise BudgetError(f"pad {pad} has no IO_TYPE")
        return "PIO:IOTYPE=" + io_type

    def clock(self, cell, port):
        return trace_clock(self.netlist, self.delays, cell, port, self.reference_mhz)

    def output(self, pad):
        netlist, delays = self.netlist, self.delays
        pin = "IOLDO" if netlist.net(pad, "IOLDO") is not None else "I"
        (source, _), route = delays.route(pad, pin)
        kind = delays.types.get(source)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            use = netlist.output_use(source)
            cell_name, clock_port = IO_LOGIC_OUT[use]
            cell = self.database.path_delay(cell_name, clock_port, "IOLDO")
        elif kind == "TRELLIS_FF":
            use, clock_port = "fabric", "CLK"
            cell = delays.arc(source, "CLK", "Q")
        else:
            raise BudgetError(f"pad {pad} is driven by {source} ({kind}), not by a register")
        buffer = self.database.path_delay(self.io_type(pad), "PADDO", "PAD")
        return Output(source, use, self.clock(source, clock_port), cell, route, buffer)

    def enable(self, pad):
        netlist, delays = self.netlist, self.delays
        # a tristate register in the I/O cell reaches the pad on IOLTO
        pin = "IOLTO" if netlist.net(pad, "IOLTO") is not None else "T"
        (source, _), route = delays.route(pad, pin)
        kind = delays.types.get(source)
        if kind == "TRELLIS_FF":
            if netlist.param(source, "CLKMUX", "CLK") == "INV":
                raise BudgetError(f"enable register {source} runs on the falling edge")
            cell = delays.arc(source, "CLK", "Q")
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            cell = self.database.path_delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
        else:
            raise BudgetError(f"enable of pad {pad} comes from {source} ({kind}), not from a register")
        buffer = self.database.path_delay(self.io_type(pad), "PADDT", "PAD")
        return Enable(source, self.clock(source, "CLK"), cell, route, buffer)

    def input(self, pad):
        netlist, delays = self.netlist, self.delays
        buffer = self.database.path_delay(self.io_type(pad), "PAD", "PADDI")
        iol = netlist.io_logic_input(pad)
        if iol is not None:
            _, route = delays.route(iol, "PADDI")
            # a packed input delay sends the data out on INDD and back in on DI
            delay = delays.driver.get((iol, "DI"), (None,))[0] == (iol, "INDD")
            if delay:
                route = add(route, delays.route(iol, "DI")[1])
            use = netlist.input_use(iol)
            cell_name, clock_port = IO_LOGIC_IN[use]
            setup, hold = self.database.setup_hold(cell_name, "DI", clock_port)
            return Input(iol, use, self.clock(iol, clock_port), buffer, route, delay,
                         netlist.delay_taps(iol) if delay else 0, setup, hold)
        users = netlist.users.get(netlist.net(pad, "O"), [])
        if len(users) != 1 or netlist.type(users[0][0]) != "TRELLIS_FF":
            raise BudgetError(f"pad {pad} does not feed exactly one register")
        register, port = users[0]
        _, route = delays.route(register, port)
        found = delays.checks.get((register, port))
        if found is None:
            raise BudgetError(f"capture register {register} has no setup and hold check on {port}")
        return Input(register, "fabric", self.clock(register, "CLK"), buffer, route, False, 0, found[0], found[1])


# Corners

class Corner:
    def __init__(self, name, scale, derate):
        self.name = name
        self.scale = scale
        self.derate = derate

    def device(self, *spans):
        """A device delay at this corner, late side up and early side down by the derate."""
        total = add(*spans)
        return Span(total.early * self.scale * (1 - self.derate), total.late * self.scale * (1 + self.derate))


def corners(assumed):
    derate = assumed["derate"][0][0]
    return [Corner("slow", 1.0, derate), Corner("fast", assumed["fast_corner"][0][0], derate)]


# Budgets

class Budget:
    def __init__(self, netlist, delays, database, assumed, reference_mhz=REFERENCE_MHZ):
        self.netlist = netlist
        self.pins = Pins(netlist, delays, database, reference_mhz)
        self.assumed = assumed
        self.sides = netlist.sides()
        self.margins = []
        self.figures = []
        self.notes = []

    def low(self, name):
        return self.assumed[name][0][0]

    def high(self, name):
        return self.assumed[name][0][1]

    def figure(self, group, name, span, source):
        self.figures.append((group, name, span, source))

    def judge(self, group, name, results, judged=True):
        """Keep the smaller setup and hold margins over the corners."""
        setup = min(results, key=lambda item: item[1])
        hold = min(results, key=lambda item: item[2])
        self.margins.append(Margin(group, name, setup[1], hold[2], setup[0], hold[0], judged))

    def side_of(self, pads):
        found = sorted({self.sides[pad] for pad in pads})
        return "/".join(found)

    # SRAM

    def sram(self):
        pins = self.pins
        # one forwarded clock a slice, and the slices share DQ evenly
        clock_pads = self.netlist.pads("sram_clk")
        data_pads = self.netlist.pads("sram_dq")
        slices = len(clock_pads)
        if not slices or len(data_pads) % slices:
            raise BudgetError(f"sram_dq has {len(data_pads)} bits for {slices} SRAM clocks")
        slice_bits = len(data_pads) // slices
        command_pads = [pad for port in SRAM_COMMAND_PORTS for pad in self.netlist.pads(port)]
        oe_pads = self.netlist.pads("sram_oe_n")

        commands = [pins.output(pad) for pad in command_pads]
        output_enables = [commands[command_pads.index(pad)] for pad in oe_pads]
        clocks = [pins.output(pad) for pad in clock_pads]
        writes = [pins.output(pad) for pad in data_pads]
        enables = [pins.enable(pad) for pad in data_pads]
        reads = [pins.input(pad) for pad in data_pads]

        base = commands[0].clock
        if base.period is None:
            raise BudgetError("the SRAM address registers are not clocked from a PLL")
        period = base.period
        for item in commands + clocks:
            if item.clock.root != base.root:
                raise BudgetError(f"{item.register} runs on {item.clock.root}, the address on {base.root}")
            if item.use not in ("ODDRX1F", "OREG", "fabric"):
                raise BudgetError(f"{item.register} is an {item.use}, which the SRAM budget does not time")
        data_clocks = {item.clock.root for item in writes} | {item.clock.root for item in reads} | \
            {item.clock.root for item in enables}
        if len(data_clocks) != 1:
            raise BudgetError(f"the SRAM data registers run on {len(data_clocks)} clocks")
        data_clock = writes[0].clock
        if data_clock.period is None or abs(data_clock.period - period) > 1e-6:
            raise BudgetError("the SRAM data clock does not have the address clock's period")
        # data registers load dq_out_stage one data clock edge after the sram edge that set it
        data_phase = (data_clock.phase - base.phase) % period
        if data_phase < 1e-6:
            data_phase = period
        self.notes.append(f"sram {period:.3f} ns from {base.root}, data clock {data_clock.root} "
                          f"{data_phase:.3f} ns later")

        # forwarded clock rises with D1 at the falling edge when D0 is 0 and D1 is 1
        rises = []
        for pad, item in zip(clock_pads, clocks):
            low = self.netlist.constant(item.register, "TXDATA0")
            high = self.netlist.constant(item.register, "TXDATA1")
            if item.use != "ODDRX1F" or (low, high) not in ((0, 1), (1, 0)):
                raise BudgetError(f"SRAM clock pad {pad} is not an ODDRX1F with constant opposite inputs")
            rises.append(period / 2 if (low, high) == (0, 1) else 0.0)

        skew = self.low("clock_skew")
        pll = self.low("pll_phase")
        flight = Span(self.low("board_flight"), self.high("board_flight"))
        t_setup, t_hold = self.low("sram_setup"), self.low("sram_hold")
        t_out, t_keep = self.high("sram_clock_to_out"), self.low("sram_output_hold")

        # times at the balls from the sram edge 0 at the PLL; a data clock edge counts in (0, period]
        def at_ball(item, corner):
            phase = item.clock.phase - base.phase
            if item.clock.root == data_clock.root:
                phase = data_phase
            return add(fixed(phase), corner.device(item.clock.delay, item.cell, item.route, item.buffer))

        for slice_ in range(slices):
            bits = range(slice_ * slice_bits, (slice_ + 1) * slice_bits)
            side = self.side_of([data_pads[bit] for bit in bits])
            group = f"SRAM{slice_} ({side})"
            clock_item = clocks[slice_]
            results = {"address": [], "write": [], "read": [], "release": []}
            for corner in corners(self.assumed):
                command = hull(at_ball(item, corner) for item in commands)
                edge = add(fixed(rises[slice_]), at_ball(clock_item, corner))
                data = hull(at_ball(writes[bit], corner) for bit in bits)
                drive = hull(at_ball(enables[bit], corner) for bit in bits)

                # address and controls against the slice clock, launched by the same sram edge
                setup = (edge.early + flight.early) - (command.late + flight.late) - t_setup - skew
                hold = (period + command.early + flight.early) - (edge.late + flight.late) - t_hold - skew
                results["address"].append((corner.name, setup, hold))

                # write data and the driver enable leave on the data clock edge of cycle 0 and are
                # sampled at the slice clock edge of cycle 1; the first word after a turnaround is
                # valid only once the driver is on
                valid = max(data.late, drive.late)
                setup = (period + edge.early + flight.early) - (valid + flight.late) - t_setup - skew - pll
                hold = (period + data.early + flight.early) - (period + edge.late + flight.late) - t_hold \
                    - skew - pll
                results["write"].append((corner.name, setup, hold))

                # read: the SRAM loads the word at the edge after the address edge and holds it to tOH
                # after the next one; the capture register takes it on the data clock edge
                # READ_CAPTURE_CYCLES cycles after the address edge
                capture_item = reads[bits[0]]
                word = hull(corner.device(reads[bit].buffer, reads[bit].route,
                                          fixed(reads[bit].taps * self.low("delay_tap"))) for bit in bits)
                opens = edge.late + flight.late + period + t_out + flight.late + word.late
                closes = edge.early + flight.early + 2 * period + t_keep + flight.early + word.early
                capture = hull(add(fixed(data_phase + READ_CAPTURE_CYCLES * period),
                                   corner.device(reads[bit].clock.delay)) for bit in bits)
                setup_time = max(reads[bit].setup for bit in bits)
                hold_time = max(reads[bit].hold for bit in bits)
                setup = capture.early - opens - setup_time - skew - pll
                hold = closes - capture.late - hold_time - skew - pll
                results["read"].append((corner.name, setup, hold))

                # write to read: the enable falls on the data clock edge after the last word, and
                # OE_N may fall for a read word in the cycle after the write word's cycle; the
                # FPGA's driver is compared at its ball and the SRAM's at its pin
                oe_n = hull(at_ball(item, corner) for item in output_enables)
                released = period + drive.late
                driven = 2 * period + oe_n.early + flight.early + self.low("sram_oe_low_z")
                results["release"].append((corner.name, driven - released - skew - pll, None))

                if corner.name == "slow":
                    self.figure(group, "sram clock at the address registers",
                                hull(item.clock.delay for item in commands), "SDF")
                    self.figure(group, "sram clock at the SRAM clock register", clock_item.clock.delay, "SDF")
                    self.figure(group, "data clock at the DQ registers",
                                hull(writes[bit].clock.delay for bit in bits), "SDF")
                    self.figure(group, "address register to ball, route",
                                hull(item.route for item in commands), "SDF")
                    self.figure(group, "address register to ball, cells",
                                hull(add(item.cell, item.buffer) for item in commands), "database")
                    self.figure(group, "SRAM clock register to ball, cells and route",
                                add(clock_item.cell, clock_item.route, clock_item.buffer), "SDF, database")
                    self.figure(group, "DQ register to ball, cells and route",
                                hull(add(writes[bit].cell, writes[bit].route, writes[bit].buffer) for bit in bits),
                                "SDF, database")
                    self.figure(group, "DQ enable register to pad, route",
                                hull(enables[bit].route for bit in bits), "SDF")
                    self.figure(group, "DQ enable register to ball, cells and route",
                                hull(add(enables[bit].cell, enables[bit].route, enables[bit].buffer)
                                     for bit in bits), "SDF, database")
                    self.figure(group, "ball to capture register",
                                hull(add(reads[bit].buffer, reads[bit].route) for bit in bits), "SDF, database")
                    origin = "database" if capture_item.use != "fabric" else "SDF"
                    self.figure(group, "capture register setup", fixed(setup_time), origin)
                    self.figure(group, "capture register hold", fixed(hold_time), origin)

            self.judge(group, "address and controls", results["address"])
            self.judge(group, "write data", results["write"])
            self.judge(group, "read capture", results["read"])
            release = min(results["release"], key=lambda item: item[1])
            self.margins.append(Margin(group, "DQ release, write to read", release[1], None, release[0], None,
                                       True))

    # Input links

    def link_in(self, name, clock_port, data_port):
        pins = self.pins
        clock_pad = self.netlist.pads(clock_port)[0]
        data_pads = self.netlist.pads(data_port)
        inputs = [pins.input(pad) for pad in data_pads]
        for pad, item in zip(data_pads, inputs):
            if item.use != "IDDRX2F":
                raise BudgetError(f"input link pad {pad} is captured by an {item.use}, not an IDDRX2F")
            if item.clock.root != f"{clock_pad}/O":
                raise BudgetError(f"the IDDRX2F of {pad} is clocked from {item.clock.root}, not from {clock_pad}")
        clock_buffer = pins.database.path_delay(pins.io_type(clock_pad), "PAD", "PADDI")
        taps = {item.taps for item in inputs}
        group = f"{name} ({self.side_of(data_pads)})"
        half = LINK_BIT_NS / 2
        source = self.low("rx_source_skew")
        step = self.low("delay_tap")
        centred, aligned = [], []
        for corner in corners(self.assumed):
            offsets = []
            for item in inputs:
                data = corner.device(item.buffer, item.route, fixed(item.taps * step))
                clock = corner.device(clock_buffer, item.clock.delay)
                offsets.append((data, clock, item.setup, item.hold))
            # data minus clock at the register, late and early
            late = max(data.late - clock.early + setup for data, clock, setup, _ in offsets)
            early = min(data.early - clock.late - hold for data, clock, _, hold in offsets)
            centred.append((corner.name, half - source - late, half - source + early))
            aligned.append((corner.name, -source - late, 2 * half - source + early))
            if corner.name == "slow":
                self.figure(group, "clock ball to IDDRX2F edge clock",
                            hull(add(clock_buffer, item.clock.delay) for item in inputs), "SDF, database")
                self.figure(group, "data ball to IDDRX2F, without the delay line",
                            hull(add(item.buffer, item.route) for item in inputs), "SDF, database")
                present = {item.delay for item in inputs}
                if present == {True}:
                    origin = f"{'/'.join(str(tap) for tap in sorted(taps))} taps in the JSON, step assumed"
                elif present == {False}:
                    origin = "no input delay"
                else:
                    raise BudgetError(f"only some pairs of {name} have an input delay")
                self.figure(group, "input delay", fixed(max(taps) * step), origin)
                self.figure(group, "IDDRX2F setup", fixed(max(item.setup for item in inputs)), "database")
                self.figure(group, "IDDRX2F hold", fixed(max(item.hold for item in inputs)), "database")
        self.judge(group, "centred clock, routed figures", centred)
        if max(taps) > 0:
            window = self.low("rx_pin_window")
            self.margins.append(Margin(group, "centred clock, pin figures", half - source - window,
                                       half - source - window, "-", "-", True))
        self.judge(group, "edge-aligned clock, routed figures", aligned, judged=False)

    # Output links

    def link_out(self, name, clock_port, data_port):
        pins = self.pins
        clock_pad = self.netlist.pads(clock_port)[0]
        data_pads = self.netlist.pads(data_port)
        clock_item = pins.output(clock_pad)
        items = [pins.output(pad) for pad in data_pads]
        for pad, item in zip([clock_pad] + data_pads, [clock_item] + items):
            if item.use != "ODDRX2F":
                raise BudgetError(f"output link pad {pad} is driven by an {item.use}, not an ODDRX2F")
            if item.clock.root != clock_item.clock.root:
                raise BudgetError(f"{pad} and {clock_pad} run on different edge clocks")
        group = f"{name} ({self.side_of([clock_pad] + data_pads)})"
        device = self.low("tx_pin_skew")
        board = self.low("tx_board_skew")
        results = []
        # The vendor's pin skew holds the variation between two I/O cells, so the routed part is
        # taken at each corner without the derate.
        for corner in corners(self.assumed):
            plain = Corner(corner.name, corner.scale, 0.0)
            clock = plain.device(clock_item.clock.delay, clock_item.cell, clock_item.route, clock_item.buffer)
            data = hull(plain.device(item.clock.delay, item.cell, item.route, item.buffer) for item in items)
            skew = max(data.late - clock.early, clock.late - data.early)
            window = LINK_BIT_NS - 2 * (skew + device + board)
            results.append((corner.name, skew, window))
            if corner.name == "slow":
                self.figure(group, "edge clock to ball, forwarded clock", clock, "SDF, database")
                self.figure(group, "edge clock to ball, data", data, "SDF, database")
        worst = max(results, key=lambda item: item[1])
        self.figure(group, "data to clock skew at the balls, routed", fixed(worst[1]), "SDF, database")
        narrow = min(results, key=lambda item: item[2])
        self.figure(group, "driver sampling window", fixed(narrow[2]), "computed")
        self.margins.append(Margin(group, "driver window less its setup and hold",
                                   narrow[2] - self.low("driver_window"), None, narrow[0], None, True))

    # SPI port

    def spi_stage(self, port, item):
        """Clock to Q and route of a first synchronizer flop into the second, its clock and setup."""
        netlist, delays = self.netlist, self.pins.delays
        # an input register in the I/O cell hands its bit on at INFF
        output = "INFF" if item.use == "IREG" else "Q"
        users = netlist.users.get(netlist.net(item.register, output), [])
        if len(users) != 1 or netlist.type(users[0][0]) != "TRELLIS_FF":
            raise BudgetError(f"the first synchronizer flop of {port} ({item.register}) feeds {len(users)} "
                              f"cell inputs, not exactly one flop")
        second, pin = users[0]
        clock = self.pins.clock(second, "CLK")
        if clock.root != item.clock.root:
            raise BudgetError(f"the synchronizer flops of {port} run on {item.clock.root} and {clock.root}")
        found = delays.checks.get((second, pin))
        if found is None:
            raise BudgetError(f"second synchronizer flop {second} has no setup check on {pin}")
        if item.use == "IREG":
            tco = self.pins.database.path_delay(IO_LOGIC_IN["IREG"][0], "CLK", "INFF")
        else:
            tco = delays.arc(item.register, "CLK", "Q")
        return tco, delays.route(second, pin)[1], clock.delay, found[0]

    def spi(self):
        pins = self.pins
        pads = {port: self.netlist.pads(port)[0] for port in SPI_INPUTS + ("spi_miso",)}
        inputs = {port: pins.input(pads[port]) for port in SPI_INPUTS}
        miso = pins.output(pads["spi_miso"])
        for port, item in inputs.items():
            if item.use not in ("fabric", "IREG"):
                raise BudgetError(f"{port} is taken by an {item.use}, which the SPI budget does not time")
        if miso.use not in ("fabric", "OREG"):
            raise BudgetError(f"spi_miso is driven by an {miso.use}, which the SPI budget does not time")
        clock = inputs["spi_sck"].clock
        if clock.period is None:
            raise BudgetError("the SPI synchronizer is not clocked from a PLL")
        for item in list(inputs.values()) + [miso]:
            if item.clock.root != clock.root:
                raise BudgetError(f"{item.register} runs on {item.clock.root}, the SCK synchronizer on {clock.root}")
        stages = {port: self.spi_stage(port, item) for port, item in inputs.items()}

        group = f"SPI ({self.side_of(list(pads.values()))})"
        period = clock.period
        jitter = self.low("ctrl_jitter")
        skew = self.low("clock_skew")
        lines = self.low("spi_board_skew") + skew
        setup = {port: item.setup for port, item in inputs.items()}
        hold = {port: item.hold for port, item in inputs.items()}
        self.notes.append(f"ctrl {period:.3f} ns from {clock.root}")

        results = {"mosi": [], "cs": [], "pulse": [], "settle": [], "miso": []}
        changes = []
        for corner in corners(self.assumed):
            data, arrive = {}, {}
            for port, item in inputs.items():
                data[port] = corner.device(item.buffer, item.route)
                insertion = corner.device(item.clock.delay)
                arrive[port] = Span(data[port].early - insertion.late, data[port].late - insertion.early)
            sck, cs_n, mosi = (arrive[port] for port in SPI_INPUTS)

            # ctrl edges that can be the first to see SCK high, from the SCK edge at the ball
            first = Span(sck.early - hold["spi_sck"], sck.late + setup["spi_sck"] + period + jitter)

            # MOSI taken by that same edge
            before = first.early - setup["spi_mosi"] - (mosi.late - SPI_MOSI_BEFORE) - lines
            after = mosi.early + SPI_MOSI_AFTER - first.late - hold["spi_mosi"] - lines
            results["mosi"].append((corner.name, before, after))

            # CS_N fall seen one edge ahead of the first SCK rise, CS_N rise after the last one
            cs_seen = cs_n.late - SPI_CS_LEAD + setup["spi_cs_n"] + period + jitter
            lead = first.early - cs_seen - SPI_CS_LEAD_EDGES * period - lines
            lag = cs_n.early + SPI_CS_LAG - hold["spi_cs_n"] - first.late - lines
            results["cs"].append((corner.name, lead, lag))

            # A line's rise and fall may take the early and the late delay, so that spread comes off
            # the shortest pulse.
            pulse = min(width - (data[port].late - data[port].early) - period - jitter - setup[port] - hold[port]
                        for port, width in SPI_PULSE.items())
            results["pulse"].append((corner.name, pulse, None))

            settle = min(period - jitter - skew - corner.device(inputs[port].clock.delay, tco, route).late
                         + corner.device(second_clock).early - second_setup
                         for port, (tco, route, second_clock, second_setup) in stages.items())
            results["settle"].append((corner.name, settle, None))

            out = corner.device(miso.clock.delay, miso.cell, miso.route, miso.buffer)
            change = Span(first.early + SPI_MISO_EDGES * period - jitter - skew + out.early,
                          first.late + SPI_MISO_EDGES * period + jitter + skew + out.late)
            changes.append(change)
            results["miso"].append((corner.name, SPI_MISO_WINDOW[1] - change.late, change.early - SPI_MISO_WINDOW[0]))

            if corner.name == "slow":
                self.figure(group, "ctrl clock period, PLL settings", fixed(period), "JSON")
                for port, name in zip(SPI_INPUTS, ("SCK", "CS_N", "MOSI")):
                    self.figure(group, f"{name} ball to first synchronizer flop",
                                add(inputs[port].buffer, inputs[port].route), "SDF, database")
                in_cell = any(item.use == "IREG" for item in inputs.values())
                self.figure(group, "first synchronizer flop setup", fixed(max(setup.values())),
                            "SDF, database" if in_cell else "SDF")
                self.figure(group, "first synchronizer flop hold", fixed(max(hold.values())),
                            "SDF, database" if in_cell else "SDF")
                self.figure(group, "first to second flop, clock to output and route",
                            hull(add(tco, route) for tco, route, _, _ in stages.values()),
                            "SDF, database" if in_cell else "SDF")
                self.figure(group, "MISO flop to ball, cells and route", add(miso.cell, miso.route, miso.buffer),
                            "SDF, database")
                self.figure(group, "first ctrl edge to see SCK high, after SCK at the ball", first, "computed")

        self.figure(group, "SCK ball to MISO change at the ball", hull(changes), "computed")
        self.figure(group, "MISO setup left to the master at 10 MHz",
                    fixed(SPI_SCK_PERIOD - max(change.late for change in changes)), "computed")
        settle = min(results["settle"], key=lambda item: item[1])
        self.figure(group, "settling time of the first flop", fixed(settle[1]), "computed")

        self.judge(group, "MOSI around the SCK sample", results["mosi"])
        self.judge(group, "CS_N before the first and after the last SCK edge", results["cs"])
        pulse = min(results["pulse"], key=lambda item: item[1])
        self.margins.append(Margin(group, "SCK high and low, CS_N gap seen", pulse[1], None, pulse[0], None, True))
        self.margins.append(Margin(group, "synchronizer settling time", settle[1], None, settle[0], None, True))
        self.judge(group, "MISO change within 40 to 70 ns", results["miso"])

    def run(self):
        self.sram()
        for name, clock, data in LINKS_IN:
            self.link_in(name, clock, data)
        for name, clock, data in LINKS_OUT:
            self.link_out(name, clock, data)
        self.spi()
        return self


# Report

def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    return lines


def rst_table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    head = "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()
    return [rule, head, rule] + body + [rule]


def span_text(span):
    if abs(span.late - span.early) < 0.0005:
        return f"{span.early:.3f}"
    return f"{span.early:.3f} to {span.late:.3f}"


def margin_text(value):
    return "-" if value is None else f"{value:.3f}"


def database_path(netlist, option):
    if option:
        return option
    speed = str(netlist.settings.get("arch.speed", "")).strip()
    if not speed:
        raise BudgetError(f"{netlist.path} does not name its speed grade, give --timing-db")
    roots = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for root in roots:
        path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
        if root and os.path.exists(path):
            return path
    raise BudgetError(f"no Trellis timing database for speed grade {speed}, give --timing-db")


def main():
    parser = argparse.ArgumentParser(description="I/O timing budgets from a routed design.")
    parser.add_argument("folder", nargs="?", help="folder with routed_SEED.json and routed_SEED.sdf")
    parser.add_argument("seeds", nargs="*", help="seeds routed in the folder")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("LABEL", "JSON", "SDF"),
                        help="a routed run given by its files")
    parser.add_argument("--timing-db", help="Trellis cells.json (default: the installed one for the speed grade)")
    parser.add_argument("--rst", help="write the figure and margin tables in reStructuredText to this file")
    options = parser.parse_args()

    runs = list(options.run)
    for seed in options.seeds:
        runs.append((f"seed {seed}", os.path.join(options.folder, f"routed_{seed}.json"),
                     os.path.join(options.folder, f"routed_{seed}.sdf")))
    if not runs:
        parser.error("give a folder and seeds, or --run")

    started = time.time()
    results = []
    try:
        for label, json_path, sdf_path in runs:
            netlist = Netlist(json_path)
            database = Database(database_path(netlist, options.timing_db))
            delays = Delays(sdf_path)
            budget = Budget(netlist, delays, database, ASSUMED).run()
            results.append((label, budget, database.path))
            del delays
    except (BudgetError, SdfError) as error:
        print(f"io_budget: {error}", file=sys.stderr)
        return 2
    except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        print(f"io_budget: {label}: input not understood ({type(error).__name__}: {error})", file=sys.stderr)
        return 2

    failures = 0
    for label, budget, database in results:
        print(f"## {label}")
        for note in budget.notes:
            print(note)
        print(f"cell timing: {database}")
        print()
        rows = [[group, name, span_text(span), source] for group, name, span, source in budget.figures]
        print("\n".join(table(rows, ["Group", "Figure", "ns", "Source"])))
        print()
        rows = []
        for margin in budget.margins:
            bad = margin.judged and any(value is not None and value < 0 for value in (margin.setup, margin.hold))
            failures += bad
            rows.append([margin.group, margin.name, margin_text(margin.setup), margin.setup_corner,
                         margin_text(margin.hold), margin.hold_corner or "-",
                         ("FAIL" if bad else "ok") if margin.judged else "not judged"])
        print("\n".join(table(rows, ["Group", "Check", "Setup", "Corner", "Hold", "Corner", "Result"])))
        print()

    print("Assumed figures")
    rows = [[name, span_text(Span(*value)), what, source] for name, (value, what, source) in ASSUMED.items()]
    print("\n".join(table(rows, ["Name", "Value", "Figure", "Source"])))
    print()

    if options.rst:
        try:
            write_rst(options.rst, results)
        except BudgetError as error:
            print(f"io_budget: {error}", file=sys.stderr)
            return 2
    checked = sum(1 for _, budget, _ in results for margin in budget.margins if margin.judged)
    print(f"Result: {checked} checks on {len(results)} runs, {failures} with a negative margin")
    print(f"Run time {time.time() - started:.1f} s")
    return 1 if failures else 0


def write_rst(path, results):
    """Figures as ranges over the runs, one column a side or link, then the margins of each run."""
    lines = []
    for prefix, title in (("SRAM", "SRAM figures (ns)"), ("", "Link figures (ns)")):
        groups, names, spans = [], [], {}
        for _, budget, _ in results:
            for group, name, span, _ in budget.figures:
                if group.startswith("SPI") or group.startswith("SRAM") != bool(prefix):
                    continue
                if group not in groups:
                    groups.append(group)
                if name not in names:
                    names.append(name)
                spans.setdefault((group, name), []).append(span)
        rows = [[name] + [span_text(hull(spans[(group, name)])) if (group, name) in spans else "-"
                          for group in groups] for name in names]
        lines += rst_table(rows, [title] + groups) + [""]

    # The SPI port's second synchronizer stage sits in the fabric, so its settling figure moves from seed to seed.
    labels = [label for label, _, _ in results]
    names, spans = [], {}
    for label, budget, _ in results:
        for group, name, span, _ in budget.figures:
            if group.startswith("SPI"):
                if name not in names:
                    names.append(name)
                spans[(label, name)] = span
    rows = [[name] + [span_text(spans[(label, name)]) if (label, name) in spans else "-" for label in labels]
            for name in names]
    lines += rst_table(rows, ["SPI figures (ns)"] + labels) + [""]

    keys = []
    for _, budget, _ in results:
        for margin in budget.margins:
            if (margin.group, margin.name) not in keys:
                keys.append((margin.group, margin.name))
    rows = []
    for group, name in keys:
        values = []
        for _, budget, _ in results:
            found = [margin for margin in budget.margins if (margin.group, margin.name) == (group, name)]
            if not found:
                values.append("-")
                continue
            margin = found[0]
            text = margin_text(margin.setup)
            if margin.hold is not None:
                text += " / " + margin_text(margin.hold)
            values.append(text if margin.judged else f"({text})")
        rows.append([group, name] + values)
    lines += rst_table(rows, ["Interface", "Margin (ns)"] + labels) + [""]
    rows = [[name, span_text(Span(*value)), what, source] for name, (value, what, source) in ASSUMED.items()]
    lines += rst_table(rows, ["Assumed", "Value", "Figure", "Source"])
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise BudgetError(f"cannot write {path}: {error}")


if __name__ == "__main__":
    sys.exit(main())
