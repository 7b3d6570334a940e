import importlib.util
import os

# Region constraints of the phi image, run by nextpnr before placement.
# Each chamber pair keeps its SL fronts, ghost filters, matchers, refits and
# back ends in one half of the die, so that the segment buses between them
# stay short. The halves overlap by five rows to leave the placer slack.
# Only logic cells are constrained: the EBRs and multipliers fill 96% of
# their sites, and the halves hold too few of them.

HALVES = {
    0: (0, 0, 126, 50),
    1: (0, 45, 126, 95),
}

UNITS = {
    0: ["core.sl_pair[0].", "core.sl_pair[1].",
        "core.ghost[0].", "core.ghost[1].", "core.ghost[2].", "core.ghost[3].",
        "core.phi.chamber_pair[0].", "core.phi.chamber_back[0].", "core.phi.chamber_back[1]."],
    1: ["core.sl_pair[2].", "core.sl_pair[3].",
        "core.ghost[4].", "core.ghost[5].", "core.ghost[6].", "core.ghost[7].",
        "core.phi.chamber_pair[1].", "core.phi.chamber_back[2].", "core.phi.chamber_back[3]."],
}

# The halves leave out the shell regions, which hold shell cells only.
spec = importlib.util.spec_from_file_location(
    "floorplan_shell", os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_shell.py"))
shell = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shell)

for half in HALVES:
    ctx.createRectangularRegion("half%d" % half, 1, 1, 0, 0)
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if shell.in_shell(loc.x, loc.y):
        continue
    for half, (x0, y0, x1, y1) in HALVES.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            ctx.addBelToRegion("half%d" % half, bel)

counts = {0: 0, 1: 0}
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# Shell cells keep their own regions, so this script runs after
# floorplan_shell.py. The copies of the core reset and BX count carry the
# names of the units they feed. LUTs that the shell script left free stay
# free, since their FF lies in another region.
for name, cell in ctx.cells:
    if str(cell.type) not in LOGIC or "SHELL_REGION" in cell.attrs or "SHELL_LOOSE" in cell.attrs:
        continue
    for half, prefixes in UNITS.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(name, "half%d" % half)
            counts[half] += 1
            break
print("floorplan: %d cells in half 0, %d in half 1" % (counts[0], counts[1]))
