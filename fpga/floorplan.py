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
TIED_PORTS = {"DI", "M", "FCI", "WAD0", "WAD1", "WAD2", "WAD3", "WDI0", "WDI1", "WDI2", "WDI3",
              "WCK", "WRE"}

cells = {}
for name, cell in ctx.cells:
    if str(cell.type) in FABRIC:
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

for region, count in sorted(counts.items()):
    print("floorplan: %d cells in region %s" % (count, region))
