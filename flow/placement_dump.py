# Placed cells by unit and tile, run by nextpnr-ecp5 between placement and routing (--pre-route)
import collections
import os
import re

UNITS = [
    ("lanes", re.compile(r"^u_tile\d\.(pairs\[|single\.)")),
    ("tile", re.compile(r"^u_tile\d\.")),
    ("network", re.compile(r"^(u_net|u_bridge|u_rx_slice|u_phy|u_rst_net|u_rst_rx)\.")),
    ("posted", re.compile(r"^u_sol_crossing\.")),
    ("capture", re.compile(r"^u_capture\.")),
    ("output", re.compile(r"^u_output\.")),
    ("sampler", re.compile(r"^u_sampler\.")),
]

counts = collections.Counter()
for item in ctx.cells:
    cell = item.second
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    unit = next((name for name, pattern in UNITS if pattern.match(item.first)), "other")
    counts[(loc.x, loc.y, unit)] += 1

path = os.path.join(os.environ.get("PLACEMENT_DIR", "."), "placement.tsv")
with open(path, "w") as handle:
    handle.write("x\ty\tunit\tcells\n")
    for (x, y, unit), count in sorted(counts.items()):
        handle.write(f"{x}\t{y}\t{unit}\t{count}\n")
print(f"placement: {sum(counts.values())} cells by unit in {path}")

# Centroid of each instance up to three levels deep (u_capture.u_core.u_ring),
# so that a report can say where the parts of a unit lie, not only the unit.
parts = collections.defaultdict(lambda: [0, 0, 0])
for item in ctx.cells:
    cell = item.second
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    names = []
    for name in item.first.split(".")[:3]:
        if not name.startswith("u_"):
            break
        names.append(name)
    part = parts[".".join(names) or "top"]
    part[0] += loc.x
    part[1] += loc.y
    part[2] += 1

path = os.path.join(os.environ.get("PLACEMENT_DIR", "."), "parts.tsv")
with open(path, "w") as handle:
    handle.write("part\tcells\tx\ty\n")
    for name, (x, y, count) in sorted(parts.items()):
        handle.write(f"{name}\t{count}\t{x / count:.1f}\t{y / count:.1f}\n")
print(f"placement: centroids of {len(parts)} instances in {path}")
