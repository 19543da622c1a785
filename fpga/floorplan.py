# nextpnr pre-place script: memory-clock blocks beside their pins, queue slices in quarters
# Logic, flip-flop and LUT RAM cells are constrained, and some block RAM. I/O
# cells and their IOLOGIC keep their own sites. Cells that the packer keeps together (a LUT and
# the flip-flop it feeds, a carry chain, LUT RAM and its LUTs) get one region or none, decided
# by the group's majority, because a group split over two regions never legalises.
REGIONS = [
    # name, cell name prefix, x0, y0, x1, y1
    ("sdram_a", "memory.chip[0].", 36, 1, 83, 21),
    ("sdram_b", "memory.chip[1].", 100, 50, 124, 93),
    # each queue slice in a quarter of the middle of the device, clear of the SDRAM regions
    ("slice_0", "core.g_slice[0].", 2, 23, 47, 58),
    ("slice_1", "core.g_slice[1].", 48, 23, 94, 58),
    ("slice_2", "core.g_slice[2].", 2, 59, 47, 93),
    ("slice_3", "core.g_slice[3].", 48, 59, 94, 93),
]

# The lower slices take block RAM rows 70 and 82 of their quarters, where 40 sites lie under
# each. The upper quarters hold only the 20 of row 46, so their slices keep their own sites.
BLOCK_RAM_REGIONS = [
    ("slice_2_ram", "core.g_slice[2].", 2, 59, 47, 93),
    ("slice_3_ram", "core.g_slice[3].", 48, 59, 94, 93),
    ("sdram_a_ram", "memory.chip[0].", 36, 1, 83, 22),
    ("sdram_b_ram", "memory.chip[1].", 96, 50, 125, 93),
]

FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
CONTROL_PORTS = {"CLK", "LSR", "CE"}


def port_net(cell, port_name):
    for entry in cell.ports:
        if str(entry.first) == port_name:
            return entry.second.net
    return None


def clock_of(cell):
    net = port_net(cell, "CLK")
    return str(net.name).replace("$glbnet$", "", 1) if net is not None else None


# the python binding gives the users of a net by index only
def data_loads(net):
    users = [net.users[index] for index in range(len(net.users))]
    return [user.cell for user in users
            if str(user.cell.type) == "TRELLIS_FF" and str(user.port) not in CONTROL_PORTS]


# Every SDRAM read data pad feeds one flip-flop on clk_capture, which feeds one on clk_mem. The
# capture flip-flop goes in the logic tile nearest the pad and the clk_mem one in the next tile
# inward, outside the SDRAM regions, so that the pad route and the transfer between the two
# clocks stay short and alike from pin to pin. One tile cannot hold both, because nextpnr allows
# a single clock among the flip-flops of a logic tile.
flip_flop_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        flip_flop_sites.setdefault((location.x, location.y), []).append((location.z, str(bel)))
logic_tiles = set(flip_flop_sites)

capture_pairs = []
for name, cell in ctx.cells:
    pad_net = port_net(cell, "O") if str(cell.type) == "TRELLIS_IO" else None
    if pad_net is None:
        continue
    captures = [load for load in data_loads(pad_net) if clock_of(load) == "clk_capture"]
    if not captures:
        continue
    if len(captures) != 1:
        raise RuntimeError("floorplan: pad %s feeds %d capture flip-flops" % (name, len(captures)))
    capture = captures[0]
    capture_net = port_net(capture, "Q")
    transfers = [load for load in data_loads(capture_net) if clock_of(load) == "clk_mem"]
    if len(transfers) != 1 or len(capture_net.users) != 1:
        raise RuntimeError("floorplan: capture flip-flop %s must feed exactly one clk_mem flip-flop" % capture.name)
    x, y = (int(part[1:]) for part in str(cell.attrs["BEL"]).split("/")[:2])
    tile = min(logic_tiles, key=lambda item: (abs(item[0] - x) + abs(item[1] - y), item))
    inward = (tile[0] + (tile[0] > x) - (tile[0] < x), tile[1] + (tile[1] > y) - (tile[1] < y))
    if inward not in logic_tiles:
        raise RuntimeError("floorplan: no logic tile inward of %s for pad %s" % (tile, name))
    capture_pairs.append((str(name), str(capture.name), str(transfers[0].name), tile, inward))
if not capture_pairs:
    raise RuntimeError("floorplan: no pad feeds a flip-flop on clk_capture")
TIED_PORTS = {"DI", "M", "FCI", "WAD0", "WAD1", "WAD2", "WAD3", "WDI0", "WDI1", "WDI2", "WDI3",
              "WCK", "WRE"}

capture_cells = {cell for _, capture, transfer, _, _ in capture_pairs for cell in (capture, transfer)}
cells = {}
for name, cell in ctx.cells:
    if str(cell.type) in FABRIC and str(name) not in capture_cells:
        cells[str(name)] = cell
parent = {}
for name in cells:
    parent[name] = name


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


# groups joined through the ports that the packer ties to their driver
for name, cell in cells.items():
    for entry in cell.ports:
        port_name, port = entry.first, entry.second
        if str(port_name) not in TIED_PORTS or port.net is None:
            continue
        driver = port.net.driver.cell
        if driver is None or str(driver.name) not in cells:
            continue
        # a flip-flop never packs with the flip-flop that feeds it, and the shared buses
        # would otherwise join the four slices into one group
        if str(driver.type) == "TRELLIS_FF":
            continue
        parent[find(name)] = find(str(driver.name))

votes = {}
for name in cells:
    region = None
    for region_name, prefix, *_ in REGIONS:
        if name.startswith(prefix):
            region = region_name
            break
    group = votes.setdefault(find(name), {})
    group[region] = group.get(region, 0) + 1

for name, prefix, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {}
for name in cells:
    group = votes[find(name)]
    region = max(group, key=lambda key: group[key])
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

# block RAM
for name, prefix, x0, y0, x1, y1 in BLOCK_RAM_REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, cell in ctx.cells:
        if str(cell.type) == "DP16KD" and str(cell_name).startswith(prefix):
            ctx.constrainCellToRegion(str(cell_name), name)
            counts[name] = counts.get(name, 0) + 1

# Read capture sites. The flip-flops are given fixed sites rather than regions of one tile,
# because the strict legaliser did not finish when another unit's flip-flop, on another clock,
# had taken such a tile first.
free_sites = {tile: [name for _, name in sorted(sites)] for tile, sites in flip_flop_sites.items()}
ff_cells = {}
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_FF":
        ff_cells[str(name)] = cell
for pad, capture, transfer, capture_tile, transfer_tile in capture_pairs:
    for cell, tile in ((capture, capture_tile), (transfer, transfer_tile)):
        if not free_sites[tile]:
            raise RuntimeError("floorplan: no flip-flop site left in tile %s for %s" % (tile, cell))
        ff_cells[cell].setAttr("BEL", free_sites[tile].pop(0))
print("floorplan: %d read capture pairs on fixed sites in %d tiles beside their pads"
      % (len(capture_pairs), len({tile for pair in capture_pairs for tile in pair[3:]})))

for region, count in sorted(counts.items()):
    print("floorplan: %d cells in region %s" % (count, region))
