import importlib.util
import os
import sys
from collections import Counter

# Region constraints of the phi image, run by nextpnr before placement.
# Each chamber pair keeps its SL fronts, ghost filters, matchers, refits and
# back ends in one half of the die's rows. The halves overlap by 16 rows,
# which leaves the placer room for the clusters it legalises last. Only
# logic cells are constrained: the EBRs and multipliers fill 96% of their
# sites, and a half holds too few of them.

# Rows y0 to y1 over every column, inclusive
REGIONS = {
    "half0": (0, 55),
    "half1": (40, 95),
}

UNITS = []
for pair in range(2):
    UNITS += [("core.sl_pair[%d]." % chamber, "half%d" % pair) for chamber in (2 * pair, 2 * pair + 1)]
    UNITS += [("core.ghost[%d]." % sl, "half%d" % pair) for sl in range(4 * pair, 4 * pair + 4)]
    UNITS += [("core.phi.chamber_pair[%d]." % pair, "half%d" % pair)]
    UNITS += [("core.phi.chamber_back[%d]." % chamber, "half%d" % pair) for chamber in (2 * pair, 2 * pair + 1)]

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
FILL_LIMIT = 0.85         # of the sites of each type in a region

# The regions leave out the shell regions only where floorplan_shell.py has
# applied them, since the shell regions hold shell cells only.
spec = importlib.util.spec_from_file_location(
    "floorplan_shell", os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_shell.py"))
shell = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shell)
shell_applied = False
for _, cell in ctx.cells:
    shell_applied = shell_applied or "SHELL_REGION" in cell.attrs

# REGIONS
sites = {region: Counter() for region in REGIONS}
for region in REGIONS:
    ctx.createRectangularRegion("phi_" + region, 1, 1, 0, 0)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in LOGIC:
        continue
    loc = ctx.getBelLocation(bel)
    if shell_applied and shell.in_shell(loc.x, loc.y):
        continue
    for region, (y0, y1) in REGIONS.items():
        if y0 <= loc.y <= y1:
            ctx.addBelToRegion("phi_" + region, bel)
            sites[region][kind] += 1

# CONSTRAINTS
# Shell cells keep their own regions, so this script runs after
# floorplan_shell.py where both are used. The copies of the core reset and
# BX count carry the names of the units they feed. LUTs that the shell
# script left free stay free, since their FF lies in another region.
used = {region: Counter() for region in REGIONS}
for name, cell in ctx.cells:
    if str(cell.type) not in LOGIC or "SHELL_REGION" in cell.attrs or "SHELL_LOOSE" in cell.attrs:
        continue
    for prefix, region in UNITS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, "phi_" + region)
            used[region][str(cell.type)] += 1
            break

errors = []
print("floorplan: region, rows, COMB FF RAMW, fill of the fullest type")
for region, (y0, y1) in REGIONS.items():
    fill = max(used[region][kind] / sites[region][kind] for kind in LOGIC if sites[region][kind])
    print("  %-9s %2d-%2d %6d %6d %4d  %3.0f%%" % (region, y0, y1, used[region]["TRELLIS_COMB"],
                                                 used[region]["TRELLIS_FF"], used[region]["TRELLIS_RAMW"],
                                                 100 * fill))
    if not used[region]:
        errors.append("region %s holds no cell" % region)
    if fill > FILL_LIMIT:
        errors.append("region %s is %.0f%% full, limit %.0f%%" % (region, 100 * fill, 100 * FILL_LIMIT))
for error in errors:
    print("ERROR: floorplan: " + error)
if errors:
    sys.exit(1)
