# Placement regions of pdet_top
import os
import sys
from collections import Counter, defaultdict

PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

# Ports that tie cells into one placement cluster (carry chains, LUT RAM and its write port)
CLUSTER_PORTS = {("FCO", "FCI"), ("WDO0", "WD"), ("WDO1", "WD"), ("WDO2", "WD"), ("WDO3", "WD"),
                 ("WADO0", "WAD0"), ("WADO1", "WAD1"), ("WADO2", "WAD2"), ("WADO3", "WAD3"),
                 ("OFX", "FXA"), ("OFX", "FXB")}


def say(text):
    print("floorplan: " + text)
    sys.stdout.flush()


def read_regions(path):
    regions = []
    mode = "regions"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if line[0] == "mode" and len(line) == 2 and line[1] in ("regions", "anchors"):
                mode = line[1]
                continue
            if line[0] != "region" or len(line) < 7:
                raise SystemExit("floorplan: FAILED, %s:%d is neither 'mode regions|anchors' nor "
                                 "'region NAME X0 Y0 X1 Y1 PREFIX...'" % (path, number))
            name = line[1]
            x0, y0, x1, y1 = (int(value) for value in line[2:6])
            if x0 > x1 or y0 > y1:
                raise SystemExit("floorplan: FAILED, %s:%d has an empty rectangle" % (path, number))
            regions.append((name, (x0, y0, x1, y1), line[6:]))
    if not regions:
        raise SystemExit("floorplan: FAILED, no region in %s" % path)
    return mode, regions


def find_root(parent, item):
    root = item
    while parent[root] != root:
        root = parent[root]
    while item != root:
        following = parent[item]
        parent[item] = root
        item = following
    return root


def assign_cells(cells, regions):
    """Give each cell the region of its name prefix, then each cluster the region of most of it."""
    prefixes = [(prefix, name) for name, _rect, prefix_list in regions for prefix in prefix_list]
    prefixes.sort(key=lambda item: -len(item[0]))
    owner = {}
    for cell, info in cells.items():
        for prefix, region in prefixes:
            if cell.startswith(prefix):
                owner[cell] = region
                break

    # Tie carry chains and LUT RAMs into clusters
    drivers = {}
    for cell, info in cells.items():
        for port, (net, output) in info["ports"].items():
            if output:
                drivers[net] = (cell, port)
    parent = {}
    for cell, info in cells.items():
        for port, (net, output) in info["ports"].items():
            if output or net not in drivers:
                continue
            driver, driver_port = drivers[net]
            if (driver_port, port) in CLUSTER_PORTS:
                parent.setdefault(cell, cell)
                parent.setdefault(driver, driver)
                parent[find_root(parent, cell)] = find_root(parent, driver)

    # Put every cluster in the region most of its members have, or in none
    clusters = defaultdict(list)
    for cell in cells:
        if cell in parent:
            clusters[find_root(parent, cell)].append(cell)
    for members in clusters.values():
        known = Counter(owner[member] for member in members if member in owner)
        region = known.most_common(1)[0][0] if known else None
        for member in members:
            if region is None:
                owner.pop(member, None)
            else:
                owner[member] = region
    return {cell: region for cell, region in owner.items() if cells[cell]["placeable"]}


def capacity(bels, rect):
    x0, y0, x1, y1 = rect
    return Counter(kind for kind, x, y in bels if x0 <= x <= x1 and y0 <= y <= y1)


def report(regions, owner, cells, bels):
    demand = defaultdict(Counter)
    for cell, region in owner.items():
        demand[region][cells[cell]["type"]] += 1
    failed = []
    say("%-18s %-18s %13s %13s %11s %9s %9s" % ("region", "rectangle", "LUT", "FF", "LUT RAM",
                                                   "DP16KD", "MULT"))
    for name, rect, _prefixes in regions:
        have = capacity(bels, rect)
        need = demand[name]
        columns = []
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
            used = need[kind]
            columns.append("%d/%d" % (used, have[kind]))
            if used > have[kind]:
                failed.append("%s needs %d %s and holds %d" % (name, used, kind, have[kind]))
        say("%-18s %-18s %13s %13s %11s %9s %9s" % ((name, "%d,%d-%d,%d" % rect) + tuple(columns)))
    return failed


def fix_blocks(ctx, regions, owner, cells):
    """Fix each region's block RAMs and multipliers on free sites inside it."""
    sites = defaultdict(list)
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in ("DP16KD", "MULT18X18D"):
            location = ctx.getBelLocation(bel)
            sites[kind].append((location.x, location.y, str(bel)))
    taken = set()
    fixed = 0
    for kind in ("DP16KD", "MULT18X18D"):
        # Serve the regions with the fewest spare sites first, as overlapping regions share sites
        inside = {}
        members = {}
        for name, (x0, y0, x1, y1), _prefixes in regions:
            inside[name] = [(x, y, bel) for x, y, bel in sites[kind] if x0 <= x <= x1 and y0 <= y <= y1]
            members[name] = sorted(cell for cell, region in owner.items()
                                   if region == name and cells[cell]["type"] == kind)
        shared = Counter(bel for name in inside if members[name] for _x, _y, bel in inside[name])
        order = sorted(regions, key=lambda item: len(inside[item[0]]) - len(members[item[0]]))
        for name, (x0, y0, x1, y1), _prefixes in order:
            # Take the sites that the fewest other regions could use, nearest the centre first
            centre_x, centre_y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
            free = sorted((shared[bel], abs(x - centre_x) + abs(y - centre_y), bel)
                          for x, y, bel in inside[name] if bel not in taken)
            if len(free) < len(members[name]):
                raise SystemExit("floorplan: FAILED, %s has %d free %s sites for %d cells"
                                 % (name, len(free), kind, len(members[name])))
            for cell, (_shared, _distance, bel) in zip(members[name], free):
                ctx.cells[cell].setAttr("BEL", bel)
                taken.add(bel)
                fixed += 1
    say("fixed %d block RAMs and multipliers, logic stays free" % fixed)


def apply(ctx, path):
    mode, regions = read_regions(path)
    say("read %d regions from %s, mode %s" % (len(regions), path, mode))

    # Read the netlist and the device grid
    cells = {}
    for name, cell in ctx.cells:
        kind = str(cell.type)
        ports = {}
        for port_name, port in cell.ports:
            if port.net is not None:
                ports[port_name] = (str(port.net.name), port.type == PortType.PORT_OUT)
        fixed = cell.bel is not None or "BEL" in cell.attrs
        placeable = kind in PLACED_TYPES and not fixed
        cells[str(name)] = {"type": kind, "ports": ports, "placeable": placeable}
    bels = []
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        bels.append((str(ctx.getBelType(bel)), location.x, location.y))
    say("%d cells, %d bels" % (len(cells), len(bels)))

    owner = assign_cells(cells, regions)
    placeable = sum(1 for info in cells.values() if info["placeable"])
    say("%d of %d placeable cells have a region" % (len(owner), placeable))
    failed = report(regions, owner, cells, bels)
    if failed:
        for line in failed:
            say("FAILED, " + line)
        raise SystemExit("floorplan: FAILED, %d shortages in the regions" % len(failed))

    if mode == "anchors":
        fix_blocks(ctx, regions, owner, cells)
        return

    # Create the regions and bind the cells
    for name, (x0, y0, x1, y1), _prefixes in regions:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell, region in owner.items():
        ctx.constrainCellToRegion(cell, region)
    say("constrained %d cells" % len(owner))


if "ctx" in globals():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    apply(ctx, os.environ.get("FLOORPLAN", os.path.join(root, "constraints", "floorplan.txt")))
