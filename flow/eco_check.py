# The router's checker on the ECO's routed result, around the nets it routed
#
# Run as: openroad -python -exit flow/eco_check.py, with FRLA_CHECK_ODB (the
# routed database, held nets restored), FRLA_CHECK_NETS (the nets routed
# again, one a line), FRLA_CHECK_REPORT (the markers) and FRLA_CHECK_BOXES set.
# It runs twice: on the ECO's result, which writes the boxes, then on the
# routed database before the ECO in the same boxes, with FRLA_CHECK_AFTER (the
# first run's report) and FRLA_CHECK_NEW set. The second run writes to
# FRLA_CHECK_NEW each marker of the result that the database before did not
# have (same rule, layer and box), one a line: rule, layer, box and nets.
#
# The router's own count covers the rules that it applies while it routes,
# but between its nets and the special wires of the held nets it does not
# apply every rule: on run v9 it ended with 0 violations, and sign-off found
# 53 corner-spacing and end-of-line markers between rerouted and held nets
# (runs/eco.rst). Run in the routing session, the checker reused the router's
# design with the held nets still special and found none, so it runs here,
# in a session of its own on the written database.
#
# The die is cut into windows of 20 um; each window that a routed net's wire,
# widened by 1 um, reaches is checked, in runs of adjacent windows along a
# row. The check runs on the routing grid and again on a grid shifted by half
# a step, since a marker across a grid line can be missed.

import os
import re

import odb
from openroad import Design, Tech


def say(kind, number, text):
    print(f"[{kind} FLW-{number:04d}] {text}", flush=True)


tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '8')}")
design.readDb(os.environ["FRLA_CHECK_ODB"])
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
window = 20 * unit
die = block.getDieArea()

with open(os.environ["FRLA_CHECK_NETS"]) as channel:
    names = [line.strip() for line in channel if line.strip()]

status = 0
windows = set()
given = bool(os.environ.get("FRLA_CHECK_BOXES", "")) and os.path.exists(os.environ["FRLA_CHECK_BOXES"])
for name in [] if given else names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        say("WARNING", 979, f"routed net {name} has no wire to check")
        status = 1
        continue
    xs, ys = [], []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            xs += [shape.xMin(), shape.xMax()]
            ys += [shape.yMin(), shape.yMax()]
    for column in range((min(xs) - unit - die.xMin()) // window, (max(xs) + unit - die.xMin()) // window + 1):
        for row in range((min(ys) - unit - die.yMin()) // window, (max(ys) + unit - die.yMin()) // window + 1):
            windows.add((row, column))

# Runs of adjacent windows along each row
# With FRLA_CHECK_BOXES naming a file that exists, its boxes are checked
# instead: the baseline check of the routed database before the ECO uses the
# boxes of the ECO's result. Otherwise the boxes are written to it.
boxes_file = os.environ.get("FRLA_CHECK_BOXES", "")
boxes = []
for row, column in sorted(windows):
    x1 = max(die.xMin(), die.xMin() + column * window)
    y1 = max(die.yMin(), die.yMin() + row * window)
    x2 = min(die.xMax(), die.xMin() + (column + 1) * window)
    y2 = min(die.yMax(), die.yMin() + (row + 1) * window)
    if boxes and boxes[-1][1] == y1 and boxes[-1][2] == x1:
        boxes[-1][2] = x2
    else:
        boxes.append([x1, y1, x2, y2])

if boxes_file and os.path.exists(boxes_file):
    with open(boxes_file) as channel:
        boxes = [[int(value) for value in line.split()] for line in channel if line.strip()]
elif boxes_file:
    with open(boxes_file, "w") as channel:
        for box in boxes:
            print(*box, file=channel)

grid = block.getGCellGrid()
origin_x, count_x, step_x = grid.getGridPatternX(0)
origin_y, count_y, step_y = grid.getGridPatternY(0)
markers = 0
part = os.environ["FRLA_CHECK_REPORT"] + ".part"
cache = os.environ.get("FRLA_CHECK_CACHE", "")
if cache:
    os.makedirs(cache, exist_ok=True)
with open(os.environ["FRLA_CHECK_REPORT"], "w") as report:
    for shift in (0, 1):
        if shift:
            grid.resetGrid()
            grid.addGridPatternX(origin_x + step_x // 2, count_x - 1, step_x)
            grid.addGridPatternY(origin_y + step_y // 2, count_y - 1, step_y)
        for index, box in enumerate(boxes):
            # With FRLA_CHECK_CACHE set (the database before the ECO, which
            # does not change between rounds), a box's report is kept there
            # and read again in a later round
            cached = os.path.join(cache, f"{shift}_{'_'.join(str(value) for value in box)}.rpt") if cache else ""
            if cached and os.path.exists(cached):
                with open(cached) as channel:
                    report.write(channel.read())
                    channel.seek(0)
                    markers += channel.read().count("violation type")
                continue
            if os.path.exists(part):
                os.remove(part)
            design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} "
                                 f"-output_file {part} -marker_name eco_check_{shift}_{index}")
            if not os.path.exists(part):
                say("WARNING", 979, f"the check of box {box} wrote no report")
                status = 1
                continue
            with open(part) as channel:
                found = channel.read()
            os.remove(part)
            if cached:
                with open(cached, "w") as channel:
                    channel.write(found)
            markers += found.count("violation type")
            report.write(found)
source = f"given in {boxes_file}" if given else f"of {len(windows)} windows"
say("INFO", 978, f"{len(names)} routed nets, {len(boxes)} boxes {source} checked on two grids: "
    f"{markers} markers, status {status}")


# Markers of the result that the database before did not have
def read_markers(path):
    with open(path) as channel:
        text = channel.read()
    found = re.findall(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)", text)
    if len(found) != text.count("violation type"):
        say("WARNING", 979, f"{path}: {text.count('violation type')} markers, {len(found)} read")
        return None
    return [(rule, layer, box, " ".join(sorted(set(re.findall(r"net:(\S+)", sources)))))
            for rule, sources, box, layer in found]


after_report = os.environ.get("FRLA_CHECK_AFTER", "")
if after_report:
    before = read_markers(os.environ["FRLA_CHECK_REPORT"])
    after = read_markers(after_report)
    if before is None or after is None or status != 0:
        say("WARNING", 979, "the markers could not be compared")
    else:
        known = {marker[:3] for marker in before}
        new = sorted({marker for marker in after if marker[:3] not in known})
        with open(os.environ["FRLA_CHECK_NEW"], "w") as channel:
            for marker in new:
                print(*marker, sep="\t", file=channel)
        say("INFO", 969, f"{len(new)} new markers against the database before")
