#!/usr/bin/env python3
"""Insert a look-up table as a delay in front of the RAM inputs whose hold
requirement a flop next to the RAM can't meet.

Usage: hold_buffers.py IN_JSON OUT_JSON

The routed SDF of this device gives a block RAM's DIB inputs a hold time of
0.228 ns and a LUT RAM's write address inputs 0.246 to 0.320 ns, while a flop
one tile away reaches them 0.46 ns after its clock edge. With the clock skew
allowance of tools/hold_check.py (0.30 ns, assumed) such a pair misses hold,
and the placer puts many of them side by side, since a flop whose only load is
a RAM input goes next to it. Each such input that a flop drives
directly is moved onto the output of a LUT4 that passes the flop's value on
(INIT 0xAAAA, Z = A), which adds a LUT delay and a route to the path. Every
other load of the flop stays where it was. The design's function is
unchanged.
"""
import json
import sys

TARGETS = {  # cell type: input port name prefixes that get a buffer
    "DP16KD": ("DIB",),
    "TRELLIS_DPR16X4": ("WAD",),
}
IDENTITY_A = "1010101010101010"  # INIT 0xAAAA, most significant bit first


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    top = [name for name, module in design["modules"].items()
           if module.get("attributes", {}).get("top") not in (None, "0", 0, "00000000000000000000000000000000")]
    if len(top) != 1:
        sys.exit(f"hold_buffers: expected one top module, found {top}")
    module = design["modules"][top[0]]
    cells = module["cells"]

    driver = {}
    highest = 1
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    highest = max(highest, bit)
                    if cell.get("port_directions", {}).get(port) == "output":
                        driver[bit] = (name, cell["type"])
    for net in module.get("netnames", {}).values():
        for bit in net["bits"]:
            if isinstance(bit, int):
                highest = max(highest, bit)
    bit_name = {}
    for name, net in module.get("netnames", {}).items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    buffered = {}
    pins = 0
    for name in sorted(cells):
        cell = cells[name]
        prefixes = TARGETS.get(cell["type"])
        if not prefixes:
            continue
        for port in sorted(cell["connections"]):
            if not port.startswith(prefixes):
                continue
            bits = cell["connections"][port]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int) or driver.get(bit, (None, None))[1] != "TRELLIS_FF":
                    continue
                if bit not in buffered:
                    highest += 1
                    buffered[bit] = highest
                    base = bit_name.get(bit, f"net{bit}")
                    cells[f"{base}$hold_buf"] = {
                        "hide_name": 0,
                        "type": "LUT4",
                        "parameters": {"INIT": IDENTITY_A},
                        "attributes": {"keep": "00000000000000000000000000000001"},
                        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                            "Z": "output"},
                        "connections": {"A": [bit], "B": ["0"], "C": ["0"], "D": ["0"],
                                        "Z": [highest]},
                    }
                    module["netnames"][f"{base}$hold_buf_out"] = {
                        "hide_name": 0, "bits": [highest], "attributes": {}}
                bits[index] = buffered[bit]
                pins += 1

    if not buffered:
        sys.exit("hold_buffers: no RAM input driven by a flop was found; the netlist is not the expected one")
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"hold_buffers: {len(buffered)} LUT4 buffers in front of {pins} RAM inputs "
          f"({', '.join(f'{t} {p}' for t, ps in TARGETS.items() for p in ps)})")


if __name__ == "__main__":
    main()
