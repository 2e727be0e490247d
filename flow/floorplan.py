# Lane floorplan, run by nextpnr-ecp5 before placement (--pre-place)
#
# Each lane's four multipliers and four coefficient RAMs are locked to
# neighbouring sites of one multiplier row and the RAM row below it, eight
# lanes to a row. Without this the placer spread the multipliers of one lane
# across the whole die width, and the partial-product nets made the router
# congest. Only these blocks are locked. The lane logic follows them, and
# constraining it to regions split carry chains, which the placer could not
# legalize.
import re
from collections import defaultdict

LANES_PER_ROW = 8

# tile 0 fills the upper rows and half of the middle one, tile 1 the rest
ORDER = [(0, k) for k in range(12)] + [(1, k) for k in range(12)]

sites = defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("MULT18X18D", "DP16KD"):
        loc = ctx.getBelLocation(bel)
        sites[(kind, loc.y)].append((loc.x, loc.z, str(bel)))

multiplier_rows = sorted(y for kind, y in sites if kind == "MULT18X18D")
ram_rows = sorted(y for kind, y in sites if kind == "DP16KD")


def share(row, index):
    row = sorted(row)
    start = round(index * (len(row) - 4) / (LANES_PER_ROW - 1))
    return [name for _, _, name in row[start:start + 4]]


# lanes sit in pairs that share a row end, with a lone lane when a tile has an odd count
pattern = re.compile(r"u_tile(\d)\.(?:pairs\[(\d+)\]\.pair_unit\.g_lane\[(\d)\]|(single))\.lane_unit\.")
LONE = 12
blocks = defaultdict(list)
for item in ctx.cells:
    kind = str(item.second.type)
    match = pattern.search(item.first)
    if match and kind in ("MULT18X18D", "DP16KD"):
        lane = LONE if match.group(4) else 2 * int(match.group(2)) + int(match.group(3))
        blocks[(int(match.group(1)), lane, kind)].append(item.first)

locked = 0
for position, (tile, lane) in enumerate(ORDER):
    band, index = divmod(position, LANES_PER_ROW)
    multiplier_y = multiplier_rows[band]
    ram_y = min(y for y in ram_rows if y > multiplier_y)
    for kind, y in (("MULT18X18D", multiplier_y), ("DP16KD", ram_y)):
        cells = sorted(blocks[(tile, lane, kind)])
        targets = share(sites[(kind, y)], index)
        if len(cells) != 4:
            raise RuntimeError(f"tile {tile} lane {lane} has {len(cells)} {kind} cells, expected 4")
        for cell, bel in zip(cells, targets):
            ctx.cells[cell].setAttr("BEL", bel)
            locked += 1
    print(f"floorplan tile {tile} lane {lane}: rows {multiplier_y} and {ram_y}, from {targets[0]}")
print(f"floorplan: {locked} blocks locked")
