import importlib.util
import os

# Region constraints of the theta image, run by nextpnr before placement and
# after floorplan_shell.py. Every hit of a link group fans out from the
# core-side register of its link-to-core buffer into the compare chains of
# the group's two groupings, so each group's groupings are kept beside its
# input region. The input regions stack on the lower left edge, so group 0
# goes above its region and groups 1 to 3 to the right of theirs. Each
# group's two ghost filters and its back end share a region as well, because
# the placer otherwise spread a ghost filter and its back end over the die
# (10.81 ns of routing on the worst path of seed 1 in the eleventh theta
# route). Groups 0 and 1 take the top of the die, groups 2 and 3 its right
# side, with overlaps where the SL fronts have to pass. The rest of the core
# is left to the placer.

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

BACK_REGIONS = {
    0: (2, 2, 66, 27),
    1: (60, 2, 124, 33),
    2: (86, 28, 121, 69),
    3: (70, 55, 121, 93),
}

BACK_UNITS = {
    group: ["core.ghost[%d]." % (2 * group), "core.ghost[%d]." % (2 * group + 1),
            "core.theta.chamber_back[%d]." % group]
    for group in BACK_REGIONS
}

spec = importlib.util.spec_from_file_location(
    "floorplan_shell", os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_shell.py"))
shell = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shell)

# REGIONS WITHOUT THE SHELL
tables = {"grouping": REGIONS, "back": BACK_REGIONS}
for kind, table in tables.items():
    for group in table:
        ctx.createRectangularRegion("%s%d" % (kind, group), 1, 1, 0, 0)
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) not in shell.LOGIC:
        continue
    loc = ctx.getBelLocation(bel)
    if shell.in_shell(loc.x, loc.y):
        continue
    for kind, table in tables.items():
        for group, (x0, y0, x1, y1) in table.items():
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                ctx.addBelToRegion("%s%d" % (kind, group), bel)

# GROUPINGS, GHOST FILTERS AND BACK ENDS
# A LUT that the shell script left free drives an FF of another region and
# stays free.
units = {"grouping": UNITS, "back": BACK_UNITS}
counts = {(kind, group): 0 for kind in units for group in units[kind]}
for name, cell in ctx.cells:
    if str(cell.type) not in shell.LOGIC or "SHELL_REGION" in cell.attrs or "SHELL_LOOSE" in cell.attrs:
        continue
    for (kind, group) in counts:
        if any(name.startswith(prefix) for prefix in units[kind][group]):
            ctx.constrainCellToRegion(name, "%s%d" % (kind, group))
            counts[(kind, group)] += 1
            break
missing = ["%s%d" % key for key, count in counts.items() if count == 0]
if missing:
    raise SystemExit("floorplan: no cell of region %s" % ", ".join(missing))
print("floorplan: cells per region " + ", ".join("%s%d: %d" % (kind, group, count)
                                               for (kind, group), count in counts.items()))
