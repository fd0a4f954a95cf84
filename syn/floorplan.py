# Floorplan for nextpnr-ecp5, run with --pre-place
#
# The block RAMs of the dual-clock FIFOs go next to the side whose paths are
# tightest. Left alone, the placer pulls the row FIFO toward the eight lanes
# that read it, and the stripe buffer controller's write address then crosses
# half the die at 133 MHz (10.1 ns routed). The code FIFOs go to the right,
# next to the frame assembler at 120 MHz, because the lanes write them at
# 75 MHz. Only block RAMs are constrained, in wide regions, since flops held
# in small regions around single pins made the placer fail to legalize.

# name prefix, cell types, region (x0, y0, x1, y1) in tiles
REGIONS = [
    ("u_core.u_rows.", ("DP16KD",), (1, 1, 70, 30)),
    ("u_core.g_code_fifo[", ("DP16KD",), (96, 1, 125, 94)),
]

for index, (prefix, types, box) in enumerate(REGIONS):
    region = f"unit_{index}"
    ctx.createRectangularRegion(region, *box)
    count = 0
    for name, cell in ctx.cells:
        if cell.type in types and name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            count += 1
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matches {prefix}")
    print(f"floorplan: {count} cells of {prefix} in {box}")
