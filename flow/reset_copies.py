# Domain reset copies beside their synchronizers, run by nextpnr-ecp5 after placement (--pre-route)
#
# Each domain reset request leaves the system registers through its own copy
# flop (u_sysregs.reset_sol and the others), which feeds one synchronizer
# through the OR with the PLL lock loss. nextpnr times the path from that flop
# through the OR into the asynchronous reset pins in clk_sys, and the placer is
# free to put the flop and the OR anywhere between the decode, the PLL and the
# synchronizer. We move the OR and then the copy to the free sites nearest the
# synchronizer's flops, so that only the flop-to-flop path from the decode
# covers the distance. The synchronizers stay where the placer put them, by
# the logic that they reset.

COPIES = [
    ("u_sysregs.reset_sol_TRELLIS_FF", "u_rst_sol."),
    ("u_sysregs.reset_mem_TRELLIS_FF", "u_rst_mem."),
    ("u_sysregs.reset_net_TRELLIS_FF", "u_rst_net."),
    ("u_sysregs.reset_rx_TRELLIS_FF", "u_rst_rx."),
]

# farthest move, in tiles from the synchronizer. A slice takes a clk_sys
# flop only beside flops of the same clock and reset, so near a busy
# synchronizer the nearest legal site can be several tiles away.
RADIUS = 12

sites = {"TRELLIS_FF": [], "TRELLIS_COMB": []}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind].append((loc.x, loc.y, bel))

# (the cell map and a net's users are walked with plain loops: their iterators cannot feed a comprehension)
cell_names = []
for item in ctx.cells:
    cell_names.append(item.first)


def loads(cell, port):
    net = cell.ports[port].net
    found = []
    if net is not None:
        for user in net.users:
            found.append((user.cell.name, user.port))
    return found


def move(name, target_x, target_y):
    cell = ctx.cells[name]
    home = cell.bel
    start = ctx.getBelLocation(home)
    ctx.unbindBel(home)
    nearby = sorted((abs(x - target_x) + abs(y - target_y), x, y, bel) for x, y, bel in sites[str(cell.type)]
                    if abs(x - target_x) <= RADIUS and abs(y - target_y) <= RADIUS)
    for _, x, y, bel in nearby:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            print(f"reset copies: {name} from ({start.x}, {start.y}) to ({x}, {y})")
            return
        ctx.unbindBel(bel)

    # no legal site near the synchronizer: the placer's own site is kept
    ctx.bindBel(home, cell, STRENGTH_USER)
    print(f"reset copies: {name} kept at ({start.x}, {start.y}), no free site within {RADIUS} tiles of ({target_x}, {target_y})")


for prefix, synchronizer in COPIES:
    names = [name for name in cell_names if name.startswith(prefix)]
    if len(names) != 1:
        raise RuntimeError(f"reset copies: {len(names)} cells named {prefix}, expected 1")
    copy = names[0]

    # the OR is the copy's only load, and drives only the synchronizer's resets
    gate = loads(ctx.cells[copy], "Q")
    if len(gate) != 1 or not gate[0][0].startswith(synchronizer):
        raise RuntimeError(f"reset copies: {copy} drives {gate or 'nothing'}, expected the OR of {synchronizer}")
    gate = gate[0][0]
    stages = loads(ctx.cells[gate], "F")
    if not stages or any(port != "LSR" or str(ctx.cells[stage].type) != "TRELLIS_FF" for stage, port in stages):
        raise RuntimeError(f"reset copies: the OR {gate} drives {stages or 'nothing'}, expected reset pins")

    spots = [ctx.getBelLocation(ctx.cells[stage].bel) for stage, _ in stages]
    target_x = round(sum(spot.x for spot in spots) / len(spots))
    target_y = round(sum(spot.y for spot in spots) / len(spots))
    move(gate, target_x, target_y)
    move(copy, target_x, target_y)
