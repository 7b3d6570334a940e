import os
import sys
from collections import Counter, defaultdict

# SHELL REGIONS
# Tiles x0, y0, x1, y1, inclusive, the same in both images. Logic tiles run
# from column 2 to 124 and row 2 to 93, without the EBR and multiplier rows
# 10, 22, 34, 46, 58, 70 and 82.
REGIONS = {
    "link_in0": (2, 50, 30, 60),
    "link_in1": (2, 61, 30, 71),
    "link_in2": (2, 72, 30, 82),
    "link_in3": (2, 83, 30, 93),
    "rx_base": (2, 47, 4, 49),
    "link_out0": (122, 47, 124, 57),
    "link_out1": (122, 59, 124, 69),
    "link_out2": (122, 71, 124, 81),
    "link_out3": (122, 83, 124, 93),
    "tx_base": (122, 43, 124, 45),
    "clocking": (58, 42, 65, 49),
}

# Held for units that have no logic yet. No cell is constrained to them.
RESERVED = {
    "sdram": (35, 2, 64, 23),
    "ethernet": (88, 77, 117, 93),
}

# Clock primitives, one site each. The edge clock buffers carry the names
# that the packer gives them.
CLOCK_SITES = {
    "clocks.pll_bx": "X2/Y94/EHXPLL_LL",
    "clocks.pll_sys": "X1/Y4/EHXPLL_UL",
    "clocks.rx_eclk_sync": "X0/Y47/ECLKSYNC0_BK6",
    "clocks.rx_divider": "X0/Y46/CLKDIV0",
    "rx_eclk$eclk6_0$buffer": "X0/Y47/ECLKBUF0",
    "clocks.tx_bridge": "X0/Y46/ECLKBRIDGECS1",
    "clocks.tx_eclk_sync": "X0/Y46/BRGECLKSYNC1",
    "clocks.tx_divider": "X126/Y46/CLKDIV1",
    "tx_eclk$eclk3_1$buffer": "X126/Y47/ECLKBUF1",
}

# Name rules, first match wins. Every rule must match at least one cell.
# The two reset synchronizers of a side share their first stage, which
# synthesis keeps under either name, so they share one rule.
RULES = []
for group in range(4):
    RULES += [
        ("input_group[%d]." % group, "link_in%d" % group),
        ("time_base.rx_count[%d]." % group, "link_in%d" % group),
        ("time_base.core_count[%d]." % (18 + group), "link_in%d" % group),
        ("output_group[%d]." % group, "link_out%d" % group),
        ("time_base.tx_count[%d]." % group, "link_out%d" % group),
    ]
RULES += [
    ("time_base.core_count[", "unit"),
    ("time_base.core_mark_rx", "rx_base"),
    ("time_base.rx_", "rx_base"),
    (("rx_reset_sync.", "rx_gear_reset_sync."), "rx_base"),
    ("time_base.core_mark_tx", "tx_base"),
    ("time_base.tx_", "tx_base"),
    (("tx_reset_sync.", "tx_gear_reset_sync."), "tx_base"),
    ("time_base.", "clocking"),
    ("supervision.", "clocking"),
    ("clocks.", "clocking"),
    ("sys_reset_sync.", "clocking"),
    ("core_reset_sync.", "clocking"),
]

# Shell cells named after a net of another unit, with no neighbour in a region
SOURCE_REGIONS = {
    "rtl/shell/reset_sync.v": "clocking",
    "rtl/shell/bx_counter.v": "clocking",
    "rtl/shell/supervisor.v": "clocking",
}

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
FILL_LIMIT = 0.8          # of the sites of each type, and of the tiles
TILE_FFS = 8
VOTE_FANOUT = 64          # wider nets are clocks, resets and constants
CORE = "core"

# The copies of the core reset and BX count that feed the trigger core are
# left to the placer, which puts each beside the units it feeds. From one
# central region they would add a long route to every unit's worst path.
# Yosys names them after their loads (core.ghost[0].filter.rst).
FOLLOW = "unit"


def source_side(cell):
    if "src" not in cell.attrs:
        return None, None
    files = [part.split(":")[0] for part in str(cell.attrs["src"]).split("|")]
    files = [name for name in files if name.startswith("rtl/")]
    if not files:
        return None, None
    return (CORE if files[0].startswith("rtl/core/") else "shell"), files[0]


def rule_region(name):
    for prefix, region in RULES:
        if name.startswith(prefix):
            return prefix, region
    return None, None


def neighbours(cell):
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name == "CLK" or len(net.users) > VOTE_FANOUT:
            continue
        if net.driver.cell is not None:
            yield net.driver.cell.name
        for user in net.users:
            if user.cell is not None:
                yield user.cell.name


def classify(cells):
    """Region name or CORE of every logic cell, the cells matched by each rule."""
    label = {}
    matched = Counter()
    pending = {}
    names = set()
    for name, cell in cells:
        names.add(name)
        if str(cell.type) not in LOGIC:
            continue
        side, source = source_side(cell)
        prefix, region = rule_region(name)
        if side == CORE or (side is None and name.startswith("core.")):
            label[name] = CORE
        elif name.startswith("core."):
            label[name] = FOLLOW
            matched["core."] += 1
        elif region is not None:
            label[name] = region
            matched[prefix] += 1
        else:
            pending[name] = (side, source)

    # Cells named after a net of another unit take the region of their neighbours
    while pending:
        settled = {}
        for name, (side, source) in pending.items():
            votes = Counter(label[other] for other in neighbours(cells[name])
                            if other != name and other in label)
            if side == "shell":
                del votes[CORE]
                del votes[FOLLOW]
            if votes:
                settled[name] = votes.most_common(1)[0][0]
        if not settled:
            break
        for name, region in settled.items():
            label[name] = region
            del pending[name]

    unplaced = []
    for name, (side, source) in pending.items():
        if side == "shell" and source in SOURCE_REGIONS:
            label[name] = SOURCE_REGIONS[source]
        elif side == "shell":
            unplaced.append(name)
    return names, label, matched, unplaced, [name for name in pending if name not in label]


def align_chains(cells, label):
    """Give every carry chain the region of most of its cells."""
    root = {}

    def find(name):
        while root.get(name, name) != name:
            name = root[name]
        return name

    for name, cell in cells:
        if str(cell.type) != "TRELLIS_COMB":
            continue
        for port_name, port in cell.ports:
            if port_name != "FCO" or port.net is None:
                continue
            for user in port.net.users:
                if user.cell is not None:
                    root[find(user.cell.name)] = find(name)

    members = defaultdict(list)
    for name in root:
        members[find(name)].append(name)
    for head, chain in members.items():
        chain.append(head)
        votes = Counter(label[name] for name in chain if name in label)
        if len(votes) > 1:
            region = votes.most_common(1)[0][0]
            for name in chain:
                label[name] = region


def paired_apart(cells, label):
    """LUTs that drive the D input of an FF in another region."""
    def place(name):
        region = label.get(name)
        return CORE if region == FOLLOW else region

    loose = set()
    for name, cell in cells:
        if str(cell.type) != "TRELLIS_FF":
            continue
        for port_name, port in cell.ports:
            if port_name != "DI" or port.net is None or port.net.driver.cell is None:
                continue
            driver = port.net.driver.cell
            if str(driver.type) == "TRELLIS_COMB" and place(driver.name) != place(name):
                loose.add(driver.name)
    return loose


def control_set(cell):
    """The FF settings that every FF of a logic tile must share."""
    nets = {}
    for port_name, port in cell.ports:
        nets[str(port_name)] = None if port.net is None else str(port.net.name)
    params = {}
    for key, value in cell.params:
        params[str(key)] = str(value).strip()
    return (nets.get("CLK"), nets.get("LSR"), params.get("CLKMUX", "CLK"), params.get("LSRMUX", "LSR"),
            params.get("SRMODE", "LSR_OVER_CE"))


def tiles_for_ffs(cells, label):
    """Logic tiles that the FFs of each region need, one control set per tile."""
    counts = defaultdict(Counter)
    for name, region in label.items():
        cell = cells[name]
        if region in REGIONS and str(cell.type) == "TRELLIS_FF":
            counts[region][control_set(cell)] += 1
    return {region: (sum(-(-count // TILE_FFS) for count in sets.values()), len(sets))
            for region, sets in counts.items()}


def in_shell(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in REGIONS.values())


def sites(rectangles):
    counts = {region: Counter() for region in rectangles}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind not in LOGIC:
            continue
        loc = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in rectangles.items():
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                counts[region][kind] += 1
    return counts


def main():
    errors = []
    names, label, matched, unplaced, free = classify(ctx.cells)

    for prefix, region in RULES:
        if matched[prefix] == 0:
            errors.append("rule %s (%s) matches no cell" % (prefix, region))
    for name in unplaced[:20]:
        errors.append("shell cell without a region: %s" % name)
    if len(unplaced) > 20:
        errors.append("%d more shell cells without a region" % (len(unplaced) - 20))

    used = defaultdict(Counter)
    for name, region in label.items():
        if region in REGIONS:
            used[region][str(ctx.cells[name].type)] += 1
    capacity = sites(REGIONS)
    ff_tiles = tiles_for_ffs(ctx.cells, label)
    print("shell regions: region, tiles, cells COMB FF RAMW, fill of the fullest type, FF control sets, tiles they need")
    for region, (x0, y0, x1, y1) in REGIONS.items():
        tiles = capacity[region]["TRELLIS_RAMW"]
        fill = max(used[region][kind] / capacity[region][kind] for kind in LOGIC if capacity[region][kind])
        needed, control_sets = ff_tiles.get(region, (0, 0))
        print("  %-10s (%3d,%2d)-(%3d,%2d) %5d tiles %6d %6d %4d  %3.0f%%  %3d sets %4d tiles" % (
            region, x0, y0, x1, y1, tiles, used[region]["TRELLIS_COMB"],
            used[region]["TRELLIS_FF"], used[region]["TRELLIS_RAMW"], 100 * fill, control_sets, needed))
        if not used[region]:
            errors.append("region %s holds no cell" % region)
        if fill > FILL_LIMIT:
            errors.append("region %s is %.0f%% full, limit %.0f%%" % (region, 100 * fill, 100 * FILL_LIMIT))
        # The placers never leave legalisation when a region has fewer tiles
        # than its FF control sets need, so this is checked apart from the fill.
        if needed > FILL_LIMIT * tiles:
            errors.append("region %s needs %d of its %d tiles for %d FF control sets, limit %.0f%%" % (
                region, needed, tiles, control_sets, 100 * FILL_LIMIT))
        # The theta placement legalised with 19 FF tiles beside 13 LUT RAM
        # tiles in a region of 33 and never left legalisation with 23, so a
        # tile that holds a LUT RAM is counted as taking no FF control set.
        if needed + used[region]["TRELLIS_RAMW"] > tiles:
            errors.append("region %s needs %d FF tiles and %d LUT RAM tiles of its %d" % (
                region, needed, used[region]["TRELLIS_RAMW"], tiles))
    for region, (x0, y0, x1, y1) in RESERVED.items():
        print("  %-10s (%3d,%2d)-(%3d,%2d) reserved, no logic yet" % (region, x0, y0, x1, y1))
    print("shell regions: %d shell cells follow the core units they feed" % list(label.values()).count(FOLLOW))
    print("shell regions: %d logic cells free, neither shell nor core by source, name or neighbours" % len(free))

    for name in CLOCK_SITES:
        if name not in names:
            errors.append("clock primitive %s not in the netlist" % name)

    if errors:
        for error in errors:
            print("ERROR: shell regions: " + error)
        sys.exit(1)
    if os.environ.get("SHELL_REGIONS_CHECK"):
        print("shell regions: check passed, stopping before placement")
        sys.exit(0)

    # REGIONS AND CONSTRAINTS
    for region, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion("shell_" + region, x0, y0, x1, y1)

    # Core logic is kept out of the shell regions. Both placers legalise the
    # largest clusters first and rip up only single cells, so core LUT and FF
    # pairs that settle in a shell region leave its own cells no site.
    ctx.createRectangularRegion("core", 1, 1, 0, 0)
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        if str(ctx.getBelType(bel)) in LOGIC and not in_shell(loc.x, loc.y):
            ctx.addBelToRegion("core", bel)

    # The packer pairs a LUT with the FF it feeds, and a pair lies in one
    # slice. A LUT whose FF is in another region is left unconstrained, so
    # that the pair can go where the FF must.
    align_chains(ctx.cells, label)
    loose = paired_apart(ctx.cells, label)
    print("shell regions: %d LUTs left free beside an FF of another region" % len(loose))
    for name, region in label.items():
        if name in loose:
            ctx.cells[name].setAttr("SHELL_LOOSE", "1")
        elif region in REGIONS:
            ctx.constrainCellToRegion(name, "shell_" + region)
            ctx.cells[name].setAttr("SHELL_REGION", region)
        else:
            ctx.constrainCellToRegion(name, "core")
    for name, site in CLOCK_SITES.items():
        ctx.cells[name].setAttr("BEL", site)
        ctx.cells[name].setAttr("SHELL_REGION", site)

if __name__ == "__main__":
    main()
