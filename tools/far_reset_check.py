#!/usr/bin/env python3
"""Far-reset paths of a routed design, from the request flops of every reset_sync_req
through the asynchronous clears they drive into inputs that the same reset leaves alone."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossing_check  # noqa: E402
import hold_check  # noqa: E402
from crossing_check import CheckError, RESET_SYNC, SYNC  # noqa: E402
from hold_check import SdfError  # noqa: E402

FILE_LIST = os.path.join(crossing_check.ROOT, "rtl", "files.f")
MODULE = "reset_sync_req"
FAR_SYNCHRONIZER = "u_far"
FLOP_INPUTS = ("DI", "M", "CE", "LSR")
SLICE_FLOP = "TRELLIS_FF"
LUT = "TRELLIS_COMB"
INSTANTIATION = re.compile(r"\b" + MODULE + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
LISTED = 10


# Expected instances

def source_files():
    try:
        names = open(FILE_LIST).read().split()
    except OSError as error:
        raise CheckError(f"cannot read {FILE_LIST}: {error}")
    return [os.path.join(crossing_check.ROOT, name) for name in names]


def rtl_instances(paths):
    names = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        names += INSTANTIATION.findall(COMMENT.sub("", text))
    return sorted(names)


# Netlist structure

def asynchronous(netlist, cell):
    entry = netlist.cells.get(cell)
    return entry is not None and entry["type"] == SLICE_FLOP and \
        entry.get("parameters", {}).get("SRMODE", "").strip() == "ASYNC"


def flop_domain(design, cell):
    pin = design.graph.index.get(cell + "\0CLK")
    found = design.clocks.arrival(pin) if pin is not None else None
    return found[0] if found else None


def data_pins(design, netlist, cell):
    """Pins that take a new value at a clock edge; the LSR of an asynchronous flop is none of them."""
    pins = [pin for pin in FLOP_INPUTS if not (pin == "LSR" and asynchronous(netlist, cell))]
    return [design.graph.index[cell + "\0" + pin] for pin in pins if cell + "\0" + pin in design.graph.index]


def sources(design, nodes):
    """Cells whose outputs reach the given input pins through combinational logic alone."""
    graph = design.graph
    found = set()
    seen = set()
    stack = list(nodes)
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        if node in graph.driver:
            stack.append(graph.driver[node][0])
        elif node in design.launch_clock:
            found.add(graph.names[node][0])
        elif node in graph.comb_into:
            stack += [source for source, _, _ in graph.comb_into[node]]
        elif node in graph.outputs and graph.cells.get(graph.names[node][0]) != LUT:
            # a LUT without inputs is a constant, such as nextpnr's $PACKER_GND
            found.add(graph.names[node][0])
    return found


class Instance:
    def __init__(self, path):
        self.path = path
        self.domain = None
        self.starts = []
        self.others = []
        self.chain = False


def find_instances(design, netlist):
    """Every instance with a u_far synchronizer, its start flops and whether a
    flop of reset_sync.sv goes with it.

    nextpnr keeps the RTL names of the u_far synchronizer stages, but the
    request chain's flops often carry only a name made up from the logic they
    feed, so the chain is found by its data inputs and by name where the name
    survives. A made-up name can also put another synchronizer's flop under
    u_far, so only RTL names count."""
    graph = design.graph
    modules = {}
    far = {}
    named = {}
    for cell, entry in netlist.cells.items():
        if entry.get("type") != SLICE_FLOP:
            continue
        module = netlist.module(cell)
        if module not in (SYNC, RESET_SYNC):
            continue
        modules[cell] = module
        for bit in entry.get("connections", {}).get("Q", []):
            for words in netlist.rtl_aliases.get(bit, []):
                if module == SYNC and len(words) >= 3 and words[-2] == FAR_SYNCHRONIZER:
                    far.setdefault(".".join(words[:-2]), set()).add(cell)
                elif module == RESET_SYNC and len(words) >= 2:
                    named.setdefault(".".join(words[:-1]), set()).add(cell)

    domains = {}
    inputs = {}

    def domain_of(cell):
        if cell not in domains:
            domains[cell] = flop_domain(design, cell)
        return domains[cell]

    def inputs_of(cell):
        if cell not in inputs:
            inputs[cell] = sources(design, data_pins(design, netlist, cell))
        return inputs[cell]

    chains = [cell for cell, module in modules.items() if module == RESET_SYNC]
    found = []
    for path, cells in sorted(far.items()):
        instance = Instance(path)
        clocks = {domain_of(cell) for cell in cells}
        if len(clocks) != 1 or None in clocks:
            raise CheckError(f"the {FAR_SYNCHRONIZER} flops of {path} are not on one clock")
        instance.domain = clock = clocks.pop()

        # the stage whose output leaves the synchronizer
        starts = set()
        for cell in cells:
            node = graph.index.get(cell + "\0Q")
            loads = {graph.names[target][0] for target, _, _ in graph.fanout[node]} if node is not None else set()
            if loads - cells:
                starts.add(cell)
        first = {cell for cell in cells if inputs_of(cell) - cells}
        requests = set().union(*(inputs_of(cell) for cell in first)) - cells if first else set()

        # A flop that a request sets at a clock edge depends on an output stage,
        # on another such flop or on an input from outside the instance.
        members = {cell for cell in named.get(path, ())
                   if domain_of(cell) == clock and cell not in requests}
        candidates = [cell for cell in chains if domain_of(cell) == clock]
        changed = bool(starts)
        while changed:
            changed = False
            for cell in candidates:
                if cell in starts:
                    continue
                depends = inputs_of(cell)
                outside = cell in members and depends - members - starts - cells
                if depends & starts or outside:
                    starts.add(cell)
                    members.add(cell)
                    changed = True
        instance.chain = bool(members)
        instance.starts = sorted(starts) if members else []
        instance.others = sorted(members - starts)
        found.append(instance)
    return found


# Arrival times

class Cone:
    """Everything a reset instance's start flops reach, passing asynchronous clears from LSR to Q."""

    def __init__(self, design, netlist, instance):
        graph = design.graph
        self.design = design
        self.start = {}
        self.launch_edge = None
        for cell in instance.starts:
            node = graph.index.get(cell + "\0Q")
            if node is not None:
                self.start[node] = None
        self.launches(instance)
        self.jump = {}
        self.cleared = set()
        seen = set(self.start)
        stack = list(self.start)
        while stack:
            node = stack.pop()
            targets = [target for target, _, _ in graph.fanout[node]]
            cell, port = graph.names[node]
            if port == "LSR" and asynchronous(netlist, cell):
                self.cleared.add(cell)
                q = graph.index.get(cell + "\0Q")
                if q is not None:
                    self.jump[node] = q
                    targets.append(q)
            for target in targets:
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
        self.nodes = seen

        pending = dict.fromkeys(seen, 0)
        for node in seen:
            for target, _, _ in graph.fanout[node]:
                pending[target] += 1
            if node in self.jump:
                pending[self.jump[node]] += 1
        ready = [node for node in seen if pending[node] == 0]
        self.order = []
        while ready:
            node = ready.pop()
            self.order.append(node)
            targets = [target for target, _, _ in graph.fanout[node]]
            if node in self.jump:
                targets.append(self.jump[node])
            for target in targets:
                pending[target] -= 1
                if pending[target] == 0:
                    ready.append(target)
        if len(self.order) != len(seen):
            loop = sorted(graph.label(node) for node in seen if pending[node])[:4]
            raise CheckError(f"{instance.path}: loop through an asynchronous clear at {', '.join(loop)}")

    def launches(self, instance):
        graph = self.design.graph
        wanted = set(self.start)
        for clock_pin, out, edge, _, high in graph.launches:
            if out not in wanted:
                continue
            found = self.design.clocks.arrival(clock_pin)
            if found is None or found[0] != instance.domain:
                raise CheckError(f"start flop {graph.label(out)} of {instance.path} is not on the instance's clock")
            if self.launch_edge not in (None, edge):
                raise CheckError(f"start flops of {instance.path} launch on both clock edges")
            self.launch_edge = edge
            clock_to_q = found[2] + high
            if self.start[out] is None or clock_to_q > self.start[out][0]:
                self.start[out] = (clock_to_q, found[2])
        missing = [graph.label(node) for node, value in self.start.items() if value is None]
        if missing:
            raise CheckError(f"start flop output {missing[0]} has no clock-to-Q arc in the SDF")

    def arrivals(self, lsr_to_q):
        """Latest arrival at every pin of the cone, with the pin before it on the path."""
        graph = self.design.graph
        arrival = {node: value[0] for node, value in self.start.items()}
        before = {}
        for node in self.order:
            here = arrival[node]
            steps = [(target, high) for target, _, high in graph.fanout[node]]
            if node in self.jump:
                steps.append((self.jump[node], lsr_to_q))
            for target, delay in steps:
                if here + delay > arrival.get(target, float("-inf")):
                    arrival[target] = here + delay
                    before[target] = node
        return arrival, before

    def path(self, before, arrival, end):
        nodes = [end]
        while nodes[-1] in before:
            nodes.append(before[nodes[-1]])
        return [(node, arrival[node]) for node in reversed(nodes)]


def related_domains(design, rows):
    related = set()
    for row in rows:
        if "related" in row.kinds:
            related |= row.launch | row.capture
    return related


def endpoints(design, cone, instance, related):
    """Timed endpoints as (pin, required time) and inputs on unrelated clocks, as (pin, clock name)."""
    graph = design.graph
    captures = getattr(design, "capture_index", None)
    if captures is None:
        captures = design.capture_index = {}
        for cell, data, data_pin, found, edge, setup, hold in design.captures:
            if data_pin is not None and setup is not None:
                captures.setdefault(data_pin, []).append((found, edge, setup))
    names = design.spec_name
    launch = instance.domain
    launch_falling = cone.launch_edge == "negedge"
    timed = []
    crossings = []
    for node in cone.nodes:
        if node not in captures or graph.names[node][0] in cone.cleared:
            continue
        required = None
        for (capture, capture_low, _), edge, setup in captures[node]:
            same = capture == launch
            if not same and not (names[capture] in related and names[launch] in related):
                crossings.append((node, names[capture]))
                continue
            offset, _ = hold_check.offsets(design.waveforms[launch][:2], design.waveforms[capture][:2],
                                           launch_falling, edge == "negedge", same)
            time_ns = offset + capture_low - setup
            required = time_ns if required is None else min(required, time_ns)
        if required is not None:
            timed.append((node, required))
    return timed, crossings


def other_loads(design, cone, timed, crossings):
    """Pins where the trace stops without a check, by cell type and pin. Cells
    that drive nothing, such as the cells nextpnr adds at the end of a carry
    chain, are left out."""
    graph = design.graph
    driving = getattr(design, "driving_cells", None)
    if driving is None:
        driving = design.driving_cells = {graph.names[node][0] for node in graph.outputs if graph.fanout[node]}
    checked = {node for node, _ in timed} | {node for node, _ in crossings}
    counts = {}
    for node in cone.nodes:
        cell, port = graph.names[node]
        if graph.fanout[node] or node in cone.jump or node in checked or node in cone.start:
            continue
        if cell in cone.cleared or node in graph.outputs or cell not in driving:
            continue
        key = f"{graph.cells.get(cell, '?')}/{port}"
        counts[key] = counts.get(key, 0) + 1
    return counts


# Report

def largest_clock_to_q(design):
    graph = design.graph
    values = [high for _, out, _, _, high in graph.launches if graph.cells.get(graph.names[out][0]) == SLICE_FLOP]
    if not values:
        raise CheckError("the SDF has no slice flop clock-to-Q arc to take the LSR-to-Q figure from")
    return max(values)


def leaf(instance):
    return instance.path.rsplit(".", 1)[-1]


def figure(value):
    return f"{value:.3f}" if value is not None else "-"


def check(rows, netlist, design, rtl=None, lsr_to_q=None, listed=LISTED):
    """Markdown lines of the far-reset check and whether it failed; CheckError when it cannot run."""
    expected = rtl_instances(source_files() if rtl is None else rtl)

    # An instance whose request logic is gone still counts when the RTL names it, so it fails below.
    instances = [instance for instance in find_instances(design, netlist)
                 if instance.chain or leaf(instance) in expected]
    leaves = sorted(leaf(instance) for instance in instances)
    if leaves != expected:
        raise CheckError(f"the routed netlist holds {MODULE} instances {', '.join(leaves) or 'none'}, "
                         f"the RTL {', '.join(expected) or 'none'}")
    without = [instance.path for instance in instances if not instance.starts]
    if without:
        raise CheckError(f"no start flop found in {', '.join(without)}")
    if lsr_to_q is None:
        lsr_to_q, basis = largest_clock_to_q(design), "the largest slice flop clock-to-Q in this SDF"
    else:
        basis = "given"
    if lsr_to_q < 0:
        raise CheckError("the LSR-to-Q figure must not be negative")

    out = ["### Far-reset paths\n"]
    if not instances:
        out.append(f"The routed netlist and the RTL hold no {MODULE}.\n")
        return out, False
    out.append(f"Paths from the request flops of every {MODULE}, through the asynchronous clears that they "
               f"drive, into inputs on the same clock that the reset does not clear. nextpnr's SDF has no "
               f"LSR-to-Q delay, so every path is timed with 0 ns and with {lsr_to_q:.3f} ns, assumed "
               f"({basis}).\n")
    out.append(f"| Instance | Clock | Start flops | Cleared flops | Endpoints | Other clocks | Worst slack at 0 ns "
               f"| Failing at 0 ns | Worst slack at {lsr_to_q:.3f} ns | Failing at {lsr_to_q:.3f} ns | Result |")
    out.append("|---|---|---|---|---|---|---|---|---|---|---|")
    related = related_domains(design, rows)
    details = []
    failed = False
    for instance in instances:
        cone = Cone(design, netlist, instance)
        timed, crossings = endpoints(design, cone, instance, related)
        results = []
        for value in (0.0, lsr_to_q):
            arrival, before = cone.arrivals(value)
            slacks = sorted((required - arrival[node], node) for node, required in timed)
            results.append((slacks, arrival, before))
        negative = [sum(1 for slack, _ in slacks if slack < 0) for slacks, _, _ in results]
        worst = [slacks[0][0] if slacks else None for slacks, _, _ in results]
        result = "met" if not any(negative) else "MISSED"
        failed |= any(negative)
        name = design.spec_name[instance.domain]
        out.append(f"| {instance.path} | {name} | {len(instance.starts)} | {len(cone.cleared)} | {len(timed)} "
                   f"| {len(crossings)} | {figure(worst[0])} | {negative[0]} | {figure(worst[1])} | {negative[1]} "
                   f"| {result} |")
        details += describe(design, instance, cone, timed, crossings, results[1], lsr_to_q, listed)
    out.append("")
    return out + details, failed


def describe(design, instance, cone, timed, crossings, result, lsr_to_q, listed):
    graph = design.graph
    slacks, arrival, before = result
    out = [f"#### {instance.path}\n"]
    out.append(f"Start flops: {', '.join(instance.starts)}.")
    if instance.others:
        out.append(f"Flops of the instance that no request sets: {', '.join(instance.others)}.")
    out.append("")
    if not slacks:
        out.append("No endpoint on the instance's clock is reached.\n")
    else:
        slack, end = slacks[0]
        path = cone.path(before, arrival, end)
        origin = cone.start[path[0][0]][1]
        out.append(f"Worst path, with {lsr_to_q:.3f} ns LSR-to-Q at each clear on it and times from the launch "
                   f"clock edge at the start flop, slack {slack:.3f} ns:\n")
        out.append("| Arrival (ns) | Pin | Cell type |")
        out.append("|---|---|---|")
        for number, (node, time_ns) in enumerate(path):
            cell, port = graph.names[node]
            if 0 < number < len(path) - 1 and node not in graph.outputs and node not in cone.jump:
                continue
            out.append(f"| {time_ns - origin:.3f} | {cell}/{port} | {graph.cells.get(cell, '?')} |")
        out.append(f"| {slack + path[-1][1] - origin:.3f} | required | |")
        out.append("")
    failing = [(slack, node) for slack, node in slacks if slack < 0]
    if failing:
        out.append(f"Endpoints with negative slack with {lsr_to_q:.3f} ns LSR-to-Q ({len(failing)}, "
                   f"{min(listed, len(failing))} worst listed):\n")
        out.append("| Slack (ns) | Endpoint |")
        out.append("|---|---|")
        for slack, node in failing[:listed]:
            out.append(f"| {slack:.3f} | {graph.label(node)} |")
        out.append("")
    if crossings:
        by_clock = {}
        for node, clock in crossings:
            by_clock.setdefault(clock, []).append(graph.label(node))
        out.append("Inputs on other clocks, left to the crossing table:\n")
        out.append("| Clock | Inputs | For example |")
        out.append("|---|---|---|")
        for clock, pins in sorted(by_clock.items()):
            out.append(f"| {clock} | {len(pins)} | {min(pins)} |")
        out.append("")
    stops = other_loads(design, cone, timed, crossings)
    if stops:
        out.append("Pins reached that have neither a check nor a timing arc: "
                   + ", ".join(f"{key} ({count})" for key, count in sorted(stops.items())) + ".\n")
    return out


def main():
    parser = argparse.ArgumentParser(description="Far-reset paths of a routed design.")
    parser.add_argument("sdf")
    parser.add_argument("netlist", help="routed JSON that nextpnr wrote with the SDF")
    parser.add_argument("--spec", default=crossing_check.SPECIFICATION,
                        help="specification with the clock and crossing tables")
    parser.add_argument("--lpf", default=crossing_check.CONSTRAINTS, help="constraints with the pad clock frequencies")
    parser.add_argument("--rtl", action="append", metavar="FILE",
                        help=f"RTL source whose {MODULE} instances the netlist must hold (default: rtl/files.f)")
    parser.add_argument("--lsr-to-q", type=float, metavar="NS",
                        help="assumed LSR-to-Q delay of an asynchronous clear "
                             "(default: the largest slice flop clock-to-Q in the SDF)")
    parser.add_argument("--list", type=int, default=LISTED, help="failing endpoints listed per instance")
    options = parser.parse_args()
    started = time.time()
    try:
        rows, netlist, design = crossing_check.load(options.sdf, options.netlist, options.spec, options.lpf)
        lines, failed = check(rows, netlist, design, options.rtl, options.lsr_to_q, options.list)
    except (CheckError, SdfError) as error:
        print(f"far_reset_check: {error}", file=sys.stderr)
        return 2
    print("\n".join(lines))
    print(f"Result: {'FAILED' if failed else 'passed'}")
    print(f"Run time {time.time() - started:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
