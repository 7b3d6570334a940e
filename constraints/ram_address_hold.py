import ast
import importlib.util
import os
from collections import defaultdict

# Run by nextpnr on the theta image after placement and before routing. The
# write address pins of a LUT RAM need up to 0.28 ns of hold, more than any
# other input of a logic tile, and nextpnr neither times nor repairs hold.
# An FF placed in the tile of a RAM whose write address it drives reaches
# the write port over the tile's own routing and can miss hold by 0.037 ns
# after the clock uncertainty of the routed check, while from any other tile
# it keeps a margin (tests/ram_address_hold.py). Each such FF is moved to
# the nearest free site outside the tiles of the RAMs it addresses, within
# the same regions as before, and the LUT that feeds its DI pin moves with
# it.

ADDRESS_PINS = ("A0", "B0", "C0", "D0")   # TRELLIS_RAMW inputs that become WAD
DISTANCE = 1                              # tiles between the FF and each RAM it addresses
SEARCH = 6                                # tiles searched around the old site

here = os.path.dirname(os.path.abspath(__file__))

# REGIONS
# A target tile must lie in exactly the rectangles that hold the old tile,
# which keeps a shell cell in its shell region and a grouping cell in its
# grouping region. The theta script creates its regions when it is loaded,
# so only its table is read here.
spec = importlib.util.spec_from_file_location("floorplan_shell", os.path.join(here, "floorplan_shell.py"))
shell = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shell)
rectangles = list(shell.REGIONS.values())
with open(os.path.join(here, "floorplan_theta.py")) as source:
    for node in ast.parse(source.read()).body:
        if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", None) == "REGIONS":
            rectangles += list(ast.literal_eval(node.value).values())


def regions_of(x, y):
    return frozenset(index for index, (x0, y0, x1, y1) in enumerate(rectangles)
                     if x0 <= x <= x1 and y0 <= y <= y1)


def port_net(cell, pin):
    for name, port in cell.ports:
        if str(name) == pin:
            return port.net
    return None


def tile(bel):
    loc = ctx.getBelLocation(bel)
    return loc.x, loc.y


def slice_site(bel):
    """Slice letter and LUT or FF index of a logic bel, from its name (X1/Y2/SLICEB.FF1)."""
    site = str(bel).split("/")[-1]
    return site[:6], site[-1]


# SITES BY TILE
ff_sites = defaultdict(list)
comb_sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind == "TRELLIS_FF":
        ff_sites[tile(bel)].append(bel)
    elif kind == "TRELLIS_COMB":
        x, y = tile(bel)
        letter, index = slice_site(bel)
        comb_sites[(x, y, letter, index)] = bel

# FFS IN A RAM TILE THEY ADDRESS
ram_tiles = defaultdict(set)
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_RAMW" or not cell.bel:
        continue
    for pin in ADDRESS_PINS:
        net = port_net(cell, pin)
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        if str(driver.type) == "TRELLIS_FF" and str(net.driver.port) == "Q":
            ram_tiles[str(driver.name)].add(tile(cell.bel))

close = sorted(name for name, tiles in ram_tiles.items() if tile(ctx.cells[name].bel) in tiles)


def partner(cell):
    """The LUT in the FF's own slice that drives its DI pin, None if there is none, False if it cannot move."""
    net = port_net(cell, "DI")
    if net is None or net.driver.cell is None:
        return None
    driver = net.driver.cell
    if str(driver.type) != "TRELLIS_COMB" or not driver.bel:
        return False
    if tile(driver.bel) != tile(cell.bel) or slice_site(driver.bel) != slice_site(cell.bel):
        return False
    mode = "LOGIC"
    for key, value in driver.params:
        if str(key) == "MODE":
            mode = str(value).strip()
    if mode != "LOGIC" or any(port_net(driver, pin) is not None for pin in ("FXA", "FXB", "OFX")):
        return False
    return driver


def candidates(x, y, keep_out, regions):
    for radius in range(1, SEARCH + 1):
        ring = [(x + dx, y + dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if max(abs(dx), abs(dy)) == radius]
        for place in sorted(ring, key=lambda p: abs(p[0] - x) + abs(p[1] - y)):
            if place not in ff_sites or regions_of(*place) != regions:
                continue
            if any(abs(place[0] - rx) + abs(place[1] - ry) < DISTANCE for rx, ry in keep_out):
                continue
            yield place


def try_site(cell, lut, bel):
    """Bind the FF and its LUT at a free FF site, and keep them there if the tile stays legal."""
    lut_bel = None
    if lut is not None:
        x, y = tile(bel)
        letter, index = slice_site(bel)
        lut_bel = comb_sites.get((x, y, letter, index))
        if lut_bel is None or not ctx.checkBelAvail(lut_bel):
            return False
    if not ctx.checkBelAvail(bel):
        return False
    ctx.bindBel(bel, cell, STRENGTH_STRONG)
    if lut is not None:
        ctx.bindBel(lut_bel, lut, STRENGTH_STRONG)
    if ctx.isBelLocationValid(bel, False) and (lut_bel is None or ctx.isBelLocationValid(lut_bel, False)):
        return True
    ctx.unbindBel(bel)
    if lut_bel is not None:
        ctx.unbindBel(lut_bel)
    return False


moved = []
left = []
for name in close:
    cell = ctx.cells[name]
    old = cell.bel
    lut = partner(cell)
    if lut is False:
        left.append(name)
        continue
    old_lut = lut.bel if lut is not None else None
    x, y = tile(old)
    ctx.unbindBel(old)
    if old_lut is not None:
        ctx.unbindBel(old_lut)
    done = False
    for place in candidates(x, y, ram_tiles[name], regions_of(x, y)):
        for bel in ff_sites[place]:
            if try_site(cell, lut, bel):
                moved.append((name, old, bel))
                done = True
                break
        if done:
            break
    if not done:
        ctx.bindBel(old, cell, STRENGTH_STRONG)
        if old_lut is not None:
            ctx.bindBel(old_lut, lut, STRENGTH_STRONG)
        left.append(name)

print("RAM address hold: %d FFs in a tile of a LUT RAM they address, %d moved, %d left"
      % (len(close), len(moved), len(left)))
for name, old, bel in moved:
    print("RAM address hold: moved %s from %s to %s" % (name, old, bel))
for name in left:
    print("RAM address hold: left in place %s at %s" % (name, ctx.cells[name].bel))
