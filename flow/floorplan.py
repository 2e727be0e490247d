# Lane floorplan, run by nextpnr-ecp5 before placement (--pre-place)
#
# Each lane's four multipliers and four coefficient RAMs are locked to
# neighbouring sites of one multiplier row and the RAM row below it. Without
# this the placer spread the multipliers of one lane across the whole die
# width, and the partial-product nets made the router congest. Only these
# blocks are locked. The lane logic follows them, and constraining it to
# regions split carry chains, which the placer could not legalize.
import re
from collections import defaultdict

# Thirteen lanes a tile, six pairs and the lone lane 12. Tile 0 fills the
# upper band and the left of the middle one, tile 1 the right of the middle
# band and the lower one. No pair is split across two bands.
LONE = 12
BANDS = [
    [(0, k) for k in range(8)] + [(0, LONE)],
    [(0, k) for k in range(8, 12)] + [(1, LONE)] + [(1, k) for k in range(4)],
    [(1, k) for k in range(4, 12)],
]

sites = defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("MULT18X18D", "DP16KD"):
        loc = ctx.getBelLocation(bel)
        sites[(kind, loc.y)].append((loc.x, loc.z, str(bel)))

multiplier_rows = sorted(y for kind, y in sites if kind == "MULT18X18D")
ram_rows = sorted(y for kind, y in sites if kind == "DP16KD")


# The middle band, next to the RGMII pins, leaves its first eight RAM sites
# to the network stack, the bridge and the capture readout FIFO.
RESERVED_LEFT = {1: 8}


def share(row, index, count, reserved=0):
    row = sorted(row)[reserved:]
    start = round(index * (len(row) - 4) / (count - 1))
    return [name for _, _, name in row[start:start + 4]]


# lanes sit in pairs that share a row end, with a lone lane when a tile has an odd count
pattern = re.compile(r"u_tile(\d)\.(?:pairs\[(\d+)\]\.pair_unit\.g_lane\[(\d)\]|(single))\.lane_unit\.")
blocks = defaultdict(list)
for item in ctx.cells:
    kind = str(item.second.type)
    match = pattern.search(item.first)
    if match and kind in ("MULT18X18D", "DP16KD"):
        lane = LONE if match.group(4) else 2 * int(match.group(2)) + int(match.group(3))
        blocks[(int(match.group(1)), lane, kind)].append(item.first)

locked = 0
for band, index, (tile, lane) in [(b, i, place) for b, row in enumerate(BANDS)
                                  for i, place in enumerate(row)]:
    multiplier_y = multiplier_rows[band]
    ram_y = min(y for y in ram_rows if y > multiplier_y)
    for kind, y in (("MULT18X18D", multiplier_y), ("DP16KD", ram_y)):
        cells = sorted(blocks[(tile, lane, kind)])
        targets = share(sites[(kind, y)], index, len(BANDS[band]),
                        RESERVED_LEFT.get(band, 0) if kind == "DP16KD" else 0)
        if len(cells) != 4:
            raise RuntimeError(f"tile {tile} lane {lane} has {len(cells)} {kind} cells, expected 4")
        for cell, bel in zip(cells, targets):
            ctx.cells[cell].setAttr("BEL", bel)
            locked += 1
    print(f"floorplan tile {tile} lane {lane}: rows {multiplier_y} and {ram_y}, from {targets[0]}")
print(f"floorplan: {locked} blocks locked")

# Block RAMs outside the lanes
#
# The block RAMs of the network stack, the bridge and the capture readout
# FIFO (whose read port is on clk_sys and feeds the bridge) go to the free RAM
# sites nearest the RGMII pins on the left edge, and the capture code FIFO's
# to those nearest the middle of the SDRAM pins on the right edge. Each
# tile's own RAMs (its register, map and live-value memories) go to the free
# sites nearest the centre of its lane blocks, tile 1's to the bottom row
# below them. The analytical placer then pulls the logic of each unit
# towards its RAMs. Left free, the tile RAMs landed up to 50 rows from their
# logic. The code FIFO by the SDRAM pins did not take the capture ring and
# the controller with it: they settled left of the centre, by the region 4
# crossing, until a region kept them by the pins (the end of this script).
#
# Region constraints for whole units are not used: the strict legaliser of
# nextpnr 0.11 looks for a site around the solver's position of a cell and
# only clamps that window to the region, so a cell solved far outside its
# region is tried thousands of times before the window reaches it, and
# 10,000 such cells did not place. The 1,394 cells of the capture region
# place in the same time as without it.
taken = set()
unit_rams = []
for item in ctx.cells:
    if "BEL" in item.second.attrs:
        taken.add(str(item.second.attrs["BEL"]))
    elif str(item.second.type) == "DP16KD":
        unit_rams.append(item.first)

free_rams = [(x, y, name) for (kind, y), row in sites.items() if kind == "DP16KD"
             for x, _, name in row if name not in taken]
bel_location = {name: (x, y) for (kind, y), row in sites.items() if kind == "DP16KD" for x, _, name in row}


def tile_centre(tile):
    spots = [bel_location[str(ctx.cells[cell].attrs["BEL"])]
             for (owner, _, kind), cells in blocks.items() if owner == tile and kind == "DP16KD"
             for cell in cells]
    return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))


# Pin groups by position on the die (column, row), from the package balls
# of the LPF: the SDRAM pins span rows 17 to 47 of the right edge, and the DAC
# links and encoder lines sit in the bottom right corner.
DAC_PINS = (118, 90)
SDRAM_PINS = (126, 30)

# Tile 1's logic settles below its lanes, between the lowest lane band and
# the bottom edge, where the worst clk_sol paths of seeds that anchored its
# RAMs at the centre of its lane blocks ran 40 rows up into a RAM of the
# middle band. Its RAMs therefore go to the bottom RAM row, below the centre
# of its lanes.
TILE1_LOGIC = (tile_centre(1)[0], max(ram_rows))

# nearest sites first, in this order
anchors = [
    ("u_net.", (0, 40)),
    ("u_bridge.", (0, 40)),
    ("u_capture.u_core.u_readout_fifo.", (0, 40)),
    ("u_capture.u_core.u_code_fifo.", SDRAM_PINS),
    ("u_tile0.", tile_centre(0)),
    ("u_tile1.", TILE1_LOGIC),
]
for prefix, (target_x, target_y) in anchors:
    rams = sorted(name for name in unit_rams if name.startswith(prefix))
    free_rams.sort(key=lambda site: abs(site[0] - target_x) + abs(site[1] - target_y))
    for cell in rams:
        x, y, bel = free_rams.pop(0)
        ctx.cells[cell].setAttr("BEL", bel)
        print(f"floorplan {cell}: RAM at x {x}, y {y}")


# Multipliers outside the lanes
#
# Each tile's input multiplier (four blocks) goes to the free multiplier
# sites nearest its RAMs; left free, one seed placed tile 1's at the top row
# and its operand path crossed the die twice. The output unit's two scaling
# multipliers go to the free sites nearest the DAC pins, so that the unit,
# which has no block RAM, is pulled towards the bottom right corner.
# (the cell map is walked with plain loops: its iterator cannot feed a comprehension)
MULTIPLIER_GROUPS = [
    ("u_tile0.inputs.", tile_centre(0), 4),
    ("u_tile1.inputs.", TILE1_LOGIC, 4),
    ("u_output.", DAC_PINS, 2),
]
taken_multipliers = set()
group_cells = defaultdict(list)
for item in ctx.cells:
    if "BEL" in item.second.attrs:
        taken_multipliers.add(str(item.second.attrs["BEL"]))
    elif str(item.second.type) == "MULT18X18D":
        for prefix, _, _ in MULTIPLIER_GROUPS:
            if item.first.startswith(prefix):
                group_cells[prefix].append(item.first)
free_multipliers = [(x, y, name) for (kind, y), row in sites.items() if kind == "MULT18X18D"
                    for x, _, name in row if name not in taken_multipliers]
for prefix, (target_x, target_y), expected in MULTIPLIER_GROUPS:
    cells = sorted(group_cells[prefix])
    if len(cells) != expected:
        raise RuntimeError(f"{prefix} has {len(cells)} multipliers, expected {expected}")
    free_multipliers.sort(key=lambda site: abs(site[0] - target_x) + abs(site[1] - target_y))
    for cell in cells:
        x, y, bel = free_multipliers.pop(0)
        ctx.cells[cell].setAttr("BEL", bel)
        print(f"floorplan {cell}: multiplier at x {x}, y {y}")


# Capture by the SDRAM pins
#
# The capture ring with its trigger and registers, the SDRAM controller and
# the code buffer are kept in a region by the SDRAM pins on the right edge.
# Without it they settled left of the centre, beside the region 4 crossing,
# even with the code FIFO's block RAM by the pins and transport registers on
# every link to the left side (runs/pnr, the capture rounds of release 2.0).
# The transport registers themselves stay free, so that they spread over the
# distance. The readout's clk_sys side stays by the bridge with its FIFO.
CAPTURE_REGION = (88, 4, 125, 56)
ctx.createRectangularRegion("capture_right", *CAPTURE_REGION)
capture_part = re.compile(r"^u_capture\.u_core\.(u_ring|u_ctrl|u_code_buffer)\.")
transport = re.compile(r"near_|far_response")
constrained = []
for item in ctx.cells:
    if capture_part.match(item.first) and not transport.search(item.first):
        constrained.append(item.first)
for cell in constrained:
    ctx.constrainCellToRegion(cell, "capture_right")
print(f"floorplan: {len(constrained)} capture cells in columns {CAPTURE_REGION[0]} to {CAPTURE_REGION[2]}, "
      f"rows {CAPTURE_REGION[1]} to {CAPTURE_REGION[3]}")
