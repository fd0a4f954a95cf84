# Floorplan for nextpnr-ecp5, run with --pre-place
#
# Block RAMs of the dual-clock FIFOs go next to the side whose paths are
# tightest. A block RAM is a cell of its own, so a region on it can always be
# met. Regions on logic cells are not used: nextpnr legalizes a carry chain, a
# distributed RAM or a look-up table with the flop it feeds as one cluster,
# and a region that holds some members of a cluster but not the others can't
# be met. Regions for the stripe buffer controller and the frame assembler
# failed legalization that way on 5 of 6 seeds with all their logic cells
# held, and on 3 of 3 with their flops or their named cells only
# (runs/pnr_full.md). The half-cycle SRAM read stage (falling-edge flop, then
# the rising-edge flop) is fixed next to its pin, two flops a pin, because
# regions along the sides stalled the heap placer's legalization. The device
# is 126 x 95 tiles; the SRAM address pins are on the top edge at x = 76 to
# 112, SRAM0's data on the top at x = 6 to 74, SRAM1's on the left edge at
# y = 11 to 92, SRAM2's on the right edge at y = 11 to 77, and the driver
# links on the right edge at y = 11 to 71.

# (name, cell types, name prefixes, region x0, y0, x1, y1 in tiles)
REGIONS = [
    # the row FIFO's block RAMs next to the address pins and the controller
    ("rows", ("DP16KD",), ("u_core.u_rows.",), (50, 1, 112, 30)),
    # write FIFO block RAMs between the link receivers (left) and the controller
    ("write_fifos", ("DP16KD",), ("u_core.u_wfa.", "u_core.u_wfb."), (20, 1, 80, 30)),
    # the code FIFOs' block RAMs next to the driver links
    ("code_fifos", ("DP16KD",), ("u_core.g_code_fifo[",), (96, 1, 125, 94)),
]

cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell


def port_nets(cell):
    nets = {}
    for port_name, port in cell.ports:
        if port.net is not None:
            nets[port_name] = port.net
    return nets


def users(net):
    # the binding's iterator over users can't be iterated again, so index
    return [net.users[i] for i in range(len(net.users))]


for name, types, prefixes, box in REGIONS:
    ctx.createRectangularRegion(name, *box)
    counts = dict.fromkeys(prefixes, 0)
    for cell_name, cell in cells.items():
        if cell.type in types and cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[next(p for p in prefixes if cell_name.startswith(p))] += 1
    missing = [prefix for prefix, count in counts.items() if count == 0]
    if missing:
        raise RuntimeError(f"floorplan: no cell of region {name} matches {missing}")
    print(f"floorplan: {sum(counts.values())} cells in region {name} {box}")


# Half-cycle SRAM read stage next to its pin
# g_side[S].dq_fall[i] is captured from DQ pin 36*S + i on the falling sram
# edge and feeds g_side[S].dq_in_stage[i] on the rising edge, 3.75 ns later.
# Each falling-edge flop goes into the free flop site nearest its pin, each
# rising-edge flop into the nearest site of another tile, and a tile holds
# flops of one kind only, since the flops of a tile share clock and polarity.

def bel_xy(bel_name):
    x_part, y_part = bel_name.split("/")[:2]
    return int(x_part[1:]), int(y_part[1:])


ff_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
        loc = ctx.getBelLocation(bel)
        ff_sites.setdefault((loc.x, loc.y), []).append(str(bel))
for tile in ff_sites:
    ff_sites[tile].sort()

tile_kind = {}
site_used = set()


def take_site(near, kind, avoid=None):
    best = None
    for tile, sites in ff_sites.items():
        if tile == avoid or tile_kind.get(tile, kind) != kind:
            continue
        if all(site in site_used for site in sites):
            continue
        distance = abs(tile[0] - near[0]) + abs(tile[1] - near[1])
        if best is None or distance < best[0] or (distance == best[0] and tile < best[1]):
            best = (distance, tile)
    if best is None:
        raise RuntimeError(f"floorplan: no free flop site for {kind} near {near}")
    tile = best[1]
    site = next(site for site in ff_sites[tile] if site not in site_used)
    site_used.add(site)
    tile_kind[tile] = kind
    return tile, site


nets_by_name = {}
for cell in cells.values():
    for port_name, net in port_nets(cell).items():
        nets_by_name[net.name] = net

fixed = 0
for side in range(3):
    for index in range(36):
        pin = cells.get(f"g_dq[{36 * side + index}].u_pad")
        fall_net = nets_by_name.get(f"g_side[{side}].dq_fall[{index}]")
        if pin is None or fall_net is None or "BEL" not in pin.attrs:
            raise RuntimeError(f"floorplan: no pin or falling-edge flop for DQ {36 * side + index}")
        fall = fall_net.driver.cell
        stage = [user.cell for user in users(fall_net) if user.cell.type == "TRELLIS_FF"]
        if fall is None or fall.type != "TRELLIS_FF" or len(stage) != 1:
            raise RuntimeError(f"floorplan: read stage of DQ {36 * side + index} is not one flop pair")
        pin_xy = bel_xy(str(pin.attrs["BEL"]))
        fall_tile, fall_site = take_site(pin_xy, "fall")
        _, stage_site = take_site(fall_tile, "rise", avoid=fall_tile)
        fall.setAttr("BEL", fall_site)
        stage[0].setAttr("BEL", stage_site)
        fixed += 2
print(f"floorplan: {fixed} read-stage flops fixed next to their pins")
