# Held route of the ECO's nets, in a session of its own: only the nets
# without wires, and those named in FRLA_ECO_FREE, are routed
#
# Run as: openroad -python -exit eco/held_route.py, with FRLA_ECO_PLACED (the
# placed database, or the result of an earlier round), FRLA_ECO_ROUTED (the
# result), FRLA_ECO_FREE (nets that lose their wires here), FRLA_ECO_ROUTE_ARGS
# and FILL_CELLS set. It is the base's flow/eco_route.py with the two causes
# of the markers that its held route left (runs/eco.rst) removed.

import os

import odb
from openroad import Design, Tech

placed = os.environ["FRLA_ECO_PLACED"]
routed = os.environ["FRLA_ECO_ROUTED"]
route_args = os.environ.get("FRLA_ECO_ROUTE_ARGS", "")


def say(kind, number, text):
    print(f"[{kind} FLW-{number:04d}] {text}", flush=True)


tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '8')}")
design.readDb(placed)
block = design.getBlock()

# The result of an earlier round carries fill, which is placed again below
design.evalTclString("remove_fillers")


# Nets routed in this round
# The changed nets have lost their wires already. Nets that a violation or a
# new marker of an earlier round named lose theirs here.
free_file = os.environ.get("FRLA_ECO_FREE", "")
if free_file:
    with open(free_file) as names:
        for name in names.read().split():
            net = block.findNet(name)
            if net is not None and not net.isSpecial() and net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())


# Wire shapes as special boxes
# dbWirePathItr yields segments and vias but skips the rectangles that the
# router adds as patches (RECT entries, relative to the last point). About two
# thirds of the held nets have some, so they are decoded from the raw wire.
RECT_OPCODE = 14
OPCODE_MASK = 31


def patch_rects(wire):
    entries = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    if not entries:
        return []
    rects = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = entries[len(rects)]
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            rects.append((decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2))
    return rects


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append((via, x, y))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes, patch_rects(wire)


# Held nets
# Every net that keeps its wire is made special for the route, with its shapes
# and patches as special wires, so that the router neither rips it up nor needs
# access to its pins. Its own dbWire is detached meanwhile and attached again
# after the route, so that it comes back exactly as it was.
#
# The special boxes must have a shape type. The router applies only the
# minimum spacing between its nets and special boxes without one (type NONE,
# and SHIELD), and leaves out corner spacing, end-of-line spacing and the
# end-of-line keep-out. With STRIPE it applies them as to any other shape.
SHAPE_TYPE = "STRIPE"
held = []
patches = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    wire = net.getWire()
    shapes, rects = wire_shapes(wire)
    swire = odb.dbSWire.create(net, "ROUTED")
    for shape in shapes + rects:
        odb.dbSBox.create(swire, *shape, SHAPE_TYPE)
    patches += len(rects)
    wire.detach()
    net.setSpecial()
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        guides.append((guide.getLayer(), guide.getViaLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                       guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()))
    net.clearGuides()
    held.append((net, wire, guides))

# Access points
# The router writes the access points of its pin access back at its end, and
# with those of the first route still stored it crashed there (signal 11 in
# dbITerm::setAccessPoint). They are cleared, the router computes them again.
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
design.evalTclString("""
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}""")

to_route = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
say("INFO", 1070, f"{len(held)} nets held as special wires ({patches} patches), {len(to_route)} nets to route: "
    f"{' '.join(sorted(to_route)) if len(to_route) <= 1000 else '(every signal net)'}")

# The guides of held nets are kept aside too, since the router rejects the
# guides of a special net (DRT-0218)
# Obstructions for this round alone (FRLA_ECO_BLOCKS: layer and box in
# database units, one a line), taken out again before the result is written
blocks = []
blocks_file = os.environ.get("FRLA_ECO_BLOCKS", "")
if blocks_file:
    with open(blocks_file) as channel:
        for line in channel:
            if line.strip():
                layer, *box = line.split()
                blocks.append(odb.dbObstruction.create(block, block.getDataBase().getTech().findLayer(layer),
                                                       *map(int, box)))
    say("INFO", 1076, f"{len(blocks)} obstructions for this round")

status = 0
if design.evalTclString(f"catch {{detailed_route {route_args}}} message") != "0":
    say("WARNING", 1071, f"detailed route stopped: {design.evalTclString('set message')}")
    status = 1
else:
    violations = int(design.evalTclString("detailed_route_num_drvs"))
    say("INFO", 1072, f"detailed route ended with {violations} violations")

for obstruction in blocks:
    odb.dbObstruction.destroy(obstruction)

# Held nets back as they were
for net, wire, guides in held:
    for swire in list(net.getSWires()):
        odb.dbSWire.destroy(swire)
    net.clearSpecial()
    for layer, via_layer, x1, y1, x2, y2, congested, jumper, connected in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(x1, y1, x2, y2), congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(connected)
    if net.getWire() is not None:
        say("WARNING", 1073, f"{net.getName()} was given a wire by the router")
        status = 1
        continue
    wire.attach(net)

if status == 0:
    unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
    if unrouted:
        say("WARNING", 1074, f"{len(unrouted)} nets left without wires: {' '.join(unrouted)}")
        status = 1

design.evalTclString(f'filler_placement "{os.environ["FILL_CELLS"]}"')
design.evalTclString("global_connect")
design.writeDb(routed)
say("INFO", 1075, f"wrote {routed}, status {status}")
