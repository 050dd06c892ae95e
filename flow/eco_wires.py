# Wires of the nets that the ECO did not change, before and after it
#
# Run as: openroad -python -exit flow/eco_wires.py, with FRLA_WIRES_BEFORE and
# FRLA_WIRES_AFTER (databases), FRLA_WIRES_CHANGED (the nets routed again, one
# a line) and FRLA_WIRES_REPORT set. Each net's wire is compared by its raw
# op codes and data, so a held net passes only if it is exactly as it was.

import hashlib
import os

import odb


def wire_digests(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    digests = {}
    for net in database.getChip().getBlock().getNets():
        wire = net.getWire()
        if wire is None:
            continue
        digest = hashlib.sha1()
        for index in range(wire.length()):
            digest.update(f"{wire.getOpcode(index)}:{wire.getData(index)};".encode())
        digests[net.getName()] = digest.hexdigest()
    return digests


with open(os.environ["FRLA_WIRES_CHANGED"]) as channel:
    changed = {line.strip() for line in channel if line.strip()}
before = wire_digests(os.environ["FRLA_WIRES_BEFORE"])
after = wire_digests(os.environ["FRLA_WIRES_AFTER"])

held = sorted(name for name in before if name not in changed)
lost = [name for name in held if name not in after]
moved = [name for name in held if name in after and after[name] != before[name]]
with open(os.environ["FRLA_WIRES_REPORT"], "w") as report:
    for name in lost:
        print(f"lost\t{name}", file=report)
    for name in moved:
        print(f"changed\t{name}", file=report)
if not held:
    print("[WARNING FLW-0977] no held net to compare", flush=True)
elif lost or moved:
    print(f"[WARNING FLW-0977] {len(lost)} held nets lost their wires and {len(moved)} changed, of {len(held)}; "
          f"first: {' '.join((lost + moved)[:5])}", flush=True)
else:
    print(f"[INFO FLW-0976] {len(held)} held nets keep their wires exactly, {len(changed)} nets routed again", flush=True)
