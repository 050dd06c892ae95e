# Sites for the ECO's new cells where held wires leave their pins room
#
# Run as: openroad -python -exit eco/place.py, with ECO_PATCHED_ODB,
# ECO_PLACED_ODB, ECO_ROUTE_NETS, ECO_PLACE_REPORT and FILL_CELLS set.
#
# New cells go only where fill cells are, and only the fill cells under them
# are taken out: every other cell keeps its place. Of the free sites near the
# mean of a cell's connections, each cell takes the one with the least held M2
# wire over it and its neighbouring sites, since the held route cannot move a
# held wire out of the way of a new pin (on the first placement, beside its
# target in the densest free sites, the route's first round ended at 88
# violations, most of them M2 shorts at new pins).

import os

import odb
from openroad import Design, Tech

PREFIX = "eco1"
SEARCH_X = 8.0
SEARCH_ROWS = 8
WIRE_WEIGHT = 2.0


def say(kind, number, text):
    print(f"[{kind} FLW-{number:04d}] {text}", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_PATCHED_ODB"])
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
with open(os.environ["ECO_ROUTE_NETS"]) as channel:
    rerouted = {line.strip() for line in channel if line.strip()}


def is_fill(inst):
    return inst.getMaster().getName().startswith(("FILLER", "DECAP"))


start = {}
new_cells = []
fill_by_row = {}
for inst in block.getInsts():
    if inst.getName().startswith(PREFIX):
        new_cells.append(inst)
        continue
    start[inst.getName()] = (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())
    if is_fill(inst):
        box = inst.getBBox()
        fill_by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))

# Free runs of each row: adjacent fill cells joined
free = {}
for y, cells in fill_by_row.items():
    runs = []
    for left, right, _ in sorted(cells):
        if runs and runs[-1][1] == left:
            runs[-1][1] = right
        else:
            runs.append([left, right])
    free[y] = runs
row_of = {row.getOrigin()[1]: row for row in rows}

# Held M2 wire over each site of each row, as prefix sums in um
core = block.getCoreArea()
sites = (core.xMax() - core.xMin()) // site_width + 2
coverage = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getName() in rerouted:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia() or box.getTechLayer().getName() != "M2":
                continue
            y = box.yMin() - (box.yMin() - rows[0].getOrigin()[1]) % row_height
            row = coverage.setdefault(y, [0.0] * sites)
            first = max(0, (box.xMin() - core.xMin()) // site_width)
            last = min(sites - 1, (box.xMax() - core.xMin()) // site_width)
            for index in range(first, last + 1):
                left = core.xMin() + index * site_width
                overlap = min(box.xMax(), left + site_width) - max(box.xMin(), left)
                if overlap > 0:
                    row[index] += overlap / unit
prefix = {}
for y, row in coverage.items():
    sums = [0.0]
    for value in row:
        sums.append(sums[-1] + value)
    prefix[y] = sums


def wire_cost(x1, x2, y):
    """Held M2 wire over a span of a row and the site on each side, in um"""
    sums = prefix.get(y)
    if sums is None:
        return 0.0
    first = max(0, (x1 - core.xMin()) // site_width - 1)
    last = min(sites, -(-(x2 - core.xMin()) // site_width) + 1)
    return sums[last] - sums[first]


def neighbours(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.getInst().isPlaced():
                points.append(other.getInst().getLocation())
    return points


# Cells with the most placed connections first, each at the best free site
placed = []
for inst in sorted(new_cells, key=lambda cell: (-len(neighbours(cell)), cell.getName())):
    points = neighbours(inst)
    if not points:
        say("ERROR", 1127, f"{inst.getName()} connects to no placed cell")
        raise SystemExit(1)
    target_x = sum(x for x, _ in points) // len(points)
    target_y = sum(y for _, y in points) // len(points)
    width = inst.getMaster().getWidth()
    best = None
    for y, runs in free.items():
        if abs(y - target_y) > SEARCH_ROWS * row_height:
            continue
        for left, right in runs:
            if right - left < width or right < target_x - SEARCH_X * unit or left > target_x + SEARCH_X * unit:
                continue
            origin = row_of[y].getOrigin()[0]
            first = max(left, target_x - int(SEARCH_X * unit))
            first = origin + -(-(first - origin) // site_width) * site_width
            for x in range(first, min(right - width, target_x + int(SEARCH_X * unit)) + 1, site_width):
                cost = (abs(x - target_x) + abs(y - target_y)) / unit + WIRE_WEIGHT * wire_cost(x, x + width, y)
                if best is None or cost < best[0]:
                    best = (cost, x, y)
    if best is None:
        say("ERROR", 1127, f"no free site for {inst.getName()} within {SEARCH_X} um and {SEARCH_ROWS} rows")
        raise SystemExit(1)
    _, x, y = best
    inst.setOrient(row_of[y].getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    placed.append((inst.getName(), x, y, best[0]))
    runs = []
    for left, right in free[y]:
        if left <= x and x + width <= right:
            runs += [span for span in ([left, x], [x + width, right]) if span[1] > span[0]]
        else:
            runs.append([left, right])
    free[y] = runs

# The fill cells under the new cells go
removed = []
for inst in new_cells:
    box = inst.getBBox()
    for left, right, name in fill_by_row.get(box.yMin(), []):
        if right > box.xMin() and left < box.xMax():
            fill = block.findInst(name)
            if fill is not None:
                removed.append((name, fill.getMaster().getName()))
                odb.dbInst.destroy(fill)
for command in (f"filler_placement -prefix ECO1_FILL_ {{{os.environ['FILL_CELLS']}}}", "global_connect"):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        say("ERROR", 1129, f"{command.split()[0]} failed: {design.evalTclString('set message')}")
        raise SystemExit(1)
if design.evalTclString("catch {check_placement -verbose} message") != "0":
    say("ERROR", 1129, f"placement check failed: {design.evalTclString('set message')}")
    raise SystemExit(1)

# No start cell moved
moved = []
for inst in block.getInsts():
    if inst.getName() in start and (inst.getLocation(), inst.getOrient(), inst.getMaster().getName()) \
            != start[inst.getName()]:
        moved.append(inst.getName())
added_fill = sorted(inst.getName() for inst in block.getInsts() if inst.getName().startswith("ECO1_FILL_"))
with open(os.environ["ECO_PLACE_REPORT"], "w") as report:
    for name, master in sorted(removed):
        report.write(f"fill removed {name} {master}\n")
    for name in added_fill:
        report.write(f"fill added {name} {block.findInst(name).getMaster().getName()}\n")
    for name in sorted(moved):
        report.write(f"moved {name}\n")
    for name, x, y, cost in placed:
        report.write(f"placed {name} {x} {y} cost {cost:.2f}\n")
wire_over = sum(wire_cost(x, x + block.findInst(name).getMaster().getWidth(), y) for name, x, y, _ in placed)
say("INFO", 1122, f"{len(placed)} new cells placed, {wire_over:.1f} um of held M2 over them; "
    f"{len(removed)} fill cells removed under them, {len(added_fill)} added in the holes; "
    f"{len(moved)} start cells moved")
if moved:
    say("ERROR", 1123, f"start cells moved: {' '.join(moved[:10])}")
    raise SystemExit(1)
design.writeDb(os.environ["ECO_PLACED_ODB"])
