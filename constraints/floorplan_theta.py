import importlib.util
import os

# Region constraints of the theta image, run by nextpnr before placement and
# after floorplan_shell.py. Every hit of a link group fans out from the
# core-side register of its link-to-core buffer into the compare chains of
# the group's two groupings, so each group's groupings are kept beside its
# input region. The input regions stack on the lower left edge, so group 0
# goes above its region and groups 1 to 3 to the right of theirs. The rest
# of the core is left to the placer.

REGIONS = {
    0: (2, 28, 40, 49),
    1: (31, 50, 85, 66),
    2: (31, 67, 85, 79),
    3: (31, 80, 85, 93),
}

UNITS = {
    group: ["core.sl_pair[%d].front.sl[%d].front.grouping." % (group, sl) for sl in range(2)]
    for group in REGIONS
}

spec = importlib.util.spec_from_file_location(
    "floorplan_shell", os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_shell.py"))
shell = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shell)

# REGIONS WITHOUT THE SHELL
for group in REGIONS:
    ctx.createRectangularRegion("grouping%d" % group, 1, 1, 0, 0)
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) not in shell.LOGIC:
        continue
    loc = ctx.getBelLocation(bel)
    if shell.in_shell(loc.x, loc.y):
        continue
    for group, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            ctx.addBelToRegion("grouping%d" % group, bel)

# GROUPINGS
# A LUT that the shell script left free drives an FF of another region and
# stays free.
counts = {group: 0 for group in REGIONS}
for name, cell in ctx.cells:
    if str(cell.type) not in shell.LOGIC or "SHELL_REGION" in cell.attrs or "SHELL_LOOSE" in cell.attrs:
        continue
    for group, prefixes in UNITS.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(name, "grouping%d" % group)
            counts[group] += 1
            break
missing = [group for group, count in counts.items() if count == 0]
if missing:
    raise SystemExit("floorplan: no grouping cell of group %s" % missing)
print("floorplan: grouping cells per group " + ", ".join("%d: %d" % item for item in counts.items()))
