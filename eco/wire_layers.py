# Wire length on each layer of the nets that the ECO routed, before and after
#
# Run as: openroad -python -exit eco/wire_layers.py, with ECO_WIRES_BEFORE and
# ECO_WIRES_AFTER (databases), ECO_WIRES_NETS (the nets routed, one a line)
# and ECO_WIRES_OUT set. Nets that the patch removed count before only.

import os

import odb


def lengths(path, names):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    totals = {}
    vias = {}
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    layer = (box.getTechVia() or box.getVia()).getName()
                    vias[layer] = vias.get(layer, 0) + 1
                else:
                    layer = box.getTechLayer().getName()
                    length = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / unit
                    totals[layer] = totals.get(layer, 0.0) + length
    return totals, vias


with open(os.environ["ECO_WIRES_NETS"]) as channel:
    nets = [line.strip() for line in channel if line.strip()]
before, vias_before = lengths(os.environ["ECO_WIRES_BEFORE"], nets)
after, vias_after = lengths(os.environ["ECO_WIRES_AFTER"], nets)
with open(os.environ["ECO_WIRES_OUT"], "w") as out:
    out.write(f"{'layer':8} {'before um':>10} {'after um':>10}\n")
    for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
        out.write(f"{layer:8} {before.get(layer, 0.0):10.1f} {after.get(layer, 0.0):10.1f}\n")
    out.write(f"vias     {sum(vias_before.values()):10d} {sum(vias_after.values()):10d}\n")
changed = [layer for layer in set(before) | set(after) if abs(before.get(layer, 0.0) - after.get(layer, 0.0)) > 0.0005]
print(f"[INFO FLW-1145] wires of the routed nets changed on {' '.join(sorted(changed))}; "
      f"{sum(before.values()):.1f} um before, {sum(after.values()):.1f} um after", flush=True)
