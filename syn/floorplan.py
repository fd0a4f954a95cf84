# Floorplan for nextpnr-ecp5, run with --pre-place
#
# The block RAMs of the dual-clock FIFOs are fixed next to the side whose
# paths are tightest, and the two flops of each SRAM pin's half-cycle read
# stage are fixed next to the pin. Nothing is held by a region. nextpnr
# legalizes a carry chain, a distributed RAM and a look-up table with the flop
# that it feeds as one cluster, and a region on part of a cluster stopped the
# heap legalizer on most seeds. A block RAM region stalls the annealing
# refinement that follows the heap placer: it draws new sites for a block RAM
# only within a few tiles of the site the heap placer gave it, and where no
# block RAM site of the region lies in that window it draws for ever
# (runs/pnr_full.md). The device is 126 x 95 tiles, with block RAM sites in
# rows y = 22, 46, 70 and 82; the SRAM address pins are on the top edge at
# x = 76 to 112, SRAM0's data on the top at x = 6 to 74, SRAM1's on the left
# edge at y = 11 to 92, SRAM2's on the right edge at y = 11 to 77, and the
# driver links on the right edge at y = 11 to 71.

# (group, name prefixes, box x0, y0, x1, y1 in tiles, anchor x, y)
# A group's block RAMs, in name order, take the free block RAM sites of the
# box in order of their distance from the anchor.
BLOCK_RAMS = [
    # the row FIFO next to the stripe buffer controller and the address pins
    ("rows", ("u_core.u_rows.",), (50, 1, 112, 30), (84, 22)),
    # the write FIFOs between the link receivers (left) and the controller
    ("write_fifos", ("u_core.u_wfa.", "u_core.u_wfb."), (20, 1, 80, 30), (56, 22)),
    # the code FIFOs next to the frame assembler and the driver links
    ("code_fifos", ("u_core.g_code_fifo[",), (96, 1, 125, 94), (125, 46)),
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


ram_sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
        loc = ctx.getBelLocation(bel)
        ram_sites.append((loc.x, loc.y, str(bel)))
ram_taken = set()

for group, prefixes, box, anchor in BLOCK_RAMS:
    members = sorted(name for name, cell in cells.items()
                     if cell.type == "DP16KD" and name.startswith(prefixes))
    for prefix in prefixes:
        if not any(name.startswith(prefix) for name in members):
            raise RuntimeError(f"floorplan: no block RAM of group {group} matches {prefix}")
    x0, y0, x1, y1 = box
    sites = sorted((abs(x - anchor[0]) + abs(y - anchor[1]), x, y, bel)
                   for x, y, bel in ram_sites
                   if x0 <= x <= x1 and y0 <= y <= y1 and bel not in ram_taken)
    if len(sites) < len(members):
        raise RuntimeError(f"floorplan: {len(members)} block RAMs of group {group}, {len(sites)} sites in {box}")
    for name, (_, x, y, bel) in zip(members, sites):
        cells[name].setAttr("BEL", bel)
        ram_taken.add(bel)
    print(f"floorplan: {len(members)} block RAMs of group {group} fixed in {box} from {anchor}")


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
