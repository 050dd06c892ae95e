# Functional patch of the routed database from the resynthesized netlist
#
# Run as: openroad -python -exit eco/netlist_patch.py, with ECO_BASE_GRAPH and
# ECO_NEW_GRAPH (eco/netlist_graph.py of the base's and the patched RTL's
# netlists), ECO_START_ODB, ECO_PATCHED_ODB, ECO_REPORT, ECO_ROUTE_NETS and
# PLATFORM_DIR set.
#
# No tool computes a functional patch, so this script does what an ECO
# engineer does by hand. Every register input, clock gate enable, macro input
# and output port (a sink) of the two netlists is compared by random-pattern
# simulation from the registers, ports and macros, which the two netlists name
# alike. A sink whose value differs is changed. The new netlist's cone of each
# changed sink is copied into the database down to the nets that the database
# already has with the same structure, the sink is moved onto the copy, and the
# gates that then drive nothing are removed. Registers are matched by their RTL
# name, and the database's names are kept.

import glob
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cones import (Netlist, Table, family, is_sequential, is_tie,  # noqa: E402
                           liberty_functions, register_name)

PREFIX = "eco1"
WIDTH = 1 << 16
SEEDS = (1, 2, 3, 4)
SUPPORT_LIMIT = 16
failures = []


def say(kind, number, text):
    print(f"[{kind} FLW-{number:04d}] {text}", flush=True)


def fail(text):
    failures.append(text)
    say("ERROR", 1190, text)


# A database of its own, outside the timing engine: cells are created
# here without Liberty, and the engine's callbacks would need it
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ECO_START_ODB"])
block = database.getChip().getBlock()
say("INFO", 1100, f"read {os.environ['ECO_START_ODB']}")

platform = os.environ["PLATFORM_DIR"]
functions = liberty_functions(sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*")))
table = Table()


def load_graph(path):
    with open(path) as channel:
        graph = json.load(channel)
    instances = {name: (master, pins) for name, (master, pins) in graph["instances"].items()}
    ports = {name: (direction, net) for name, (direction, net) in graph["ports"].items()}
    return Netlist(instances, graph["masters"], ports, table)


def database_netlist(block):
    instances = {}
    directions = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                pins[iterm.getMTerm().getName()] = net.getName()
        if not pins:
            continue
        if master.getName() not in directions:
            directions[master.getName()] = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()}
        instances[inst.getName()] = (master.getName(), pins)
    ports = {bterm.getName(): (bterm.getIoType(), bterm.getNet().getName()) for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    return Netlist(instances, directions, ports, table)


def keyed_sinks(netlist):
    """Sinks by name: registers by RTL name, clock gates by the registers that they clock"""
    gates = {}
    for name, registers in netlist.clock_gates().items():
        gates.setdefault(register_name(name), set()).update(registers)
    result = {}
    for key, net in netlist.sinks().items():
        if key[0] == "PIN":
            master = netlist.instances[key[1]][0]
            if family(master) == "ICG":
                name = ("ICG", frozenset(gates[register_name(key[1])]))
            else:
                name = netlist.register(key[1])
            result.setdefault(("PIN", name, key[2]), []).append((key[1], net))
        else:
            result[key] = [(None, net)]
    return result


def same_values(left, left_net, right, right_net):
    for seed in SEEDS:
        if left.values(left_net, functions, WIDTH, seed) != right.values(right_net, functions, WIDTH, seed):
            return False
    return True


def reset_values(*netlists):
    for netlist in netlists:
        netlist.value_memo = {}


# Netlists
base = load_graph(os.environ["ECO_BASE_GRAPH"])
new = load_graph(os.environ["ECO_NEW_GRAPH"])
base_sinks = keyed_sinks(base)
new_sinks = keyed_sinks(new)

# Registers that synthesis merged under another name (the top bits of a binary
# and a Gray count) are matched by their next state
only_base = [key for key in base_sinks if key not in new_sinks]
only_new = [key for key in new_sinks if key not in base_sinks]
aliases = {}
for new_key in only_new:
    for base_key in only_base:
        if new_key[0] != "PIN" or new_key[2] != base_key[2] or isinstance(new_key[1], tuple):
            continue
        new.alias = dict(aliases, **{new_key[1]: base_key[1]})
        reset_values(new)
        if same_values(base, base_sinks[base_key][0][1], new, new_sinks[new_key][0][1]):
            aliases[new_key[1]] = base_key[1]
            say("INFO", 1102, f"register {new_key[1]} of the new netlist is {base_key[1]} of the base")
            break
new.alias = aliases
new.memo = {}
reset_values(new)
new_sinks = keyed_sinks(new)
for key in set(base_sinks) ^ set(new_sinks):
    fail(f"sink {key} is in only one of the netlists")

# Clock gates: the same registers behind each gate
base_gates = set(base.clock_gates().values())
new_gates = set(new.clock_gates().values())
if base_gates != new_gates:
    fail(f"{len(base_gates ^ new_gates)} clock gates clock other registers in the new netlist")
config_gates = [gate for gate in base_gates if any(name.startswith("u_config.") for name in gate)]
say("INFO", 1103, f"{len(base_gates)} clock gates clock the same registers in both netlists, "
    f"{len(config_gates)} of them in u_config")

# Changed sinks
changed = []
for key in sorted(base_sinks, key=str):
    if key not in new_sinks:
        continue
    base_net = base_sinks[key][0][1]
    new_net = new_sinks[key][0][1]
    if base.signature(base_net) == new.signature(new_net):
        continue
    if not same_values(base, base_net, new, new_net):
        changed.append(key)
say("INFO", 1104, f"{len(changed)} of {len(base_sinks)} sinks changed")
for key in changed:
    if key[0] != "PIN" or isinstance(key[1], tuple):
        fail(f"changed sink {key} is not a register input, which this patch does not handle")

# Database
before = database_netlist(block)
say("INFO", 1109, f"database: {len(before.instances)} cells with signal pins")
before_sinks = keyed_sinks(before)
pins_before = {net.getName(): sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                     for iterm in net.getITerms())
               for net in block.getNets() if not net.isSpecial()}

# Database nets by structure, buffered copies too
by_signature = {}
for name in sorted(before.driver):
    by_signature.setdefault(before.signature(name), []).append(name)

# and by function, for nets of up to 16 sources, whose truth tables are
# compared in full
by_support = {}
for name in sorted(before.driver):
    if before.source(name) is not None:
        continue
    support = before.support(name, SUPPORT_LIMIT)
    if support:
        by_support.setdefault(support, []).append(name)


# Of several database nets that carry the same signal, a copy takes the one
# whose driver is nearest to the changed register: a buffered copy near it,
# not the root of a buffer tree, which a new load would slow down
def driver_location(name):
    inst, pin = before.driver[name]
    if inst is None:
        box = block.findBTerm(pin).getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return block.findInst(inst).getLocation()


def nearest(names, anchor):
    def distance(name):
        x, y = driver_location(name)
        return (abs(x - anchor[0]) + abs(y - anchor[1]), name)
    return min(names, key=distance)


registers = {}
for name, (master, _) in before.instances.items():
    if is_sequential(master):
        registers.setdefault(before.register(name), []).append(name)
ties = {family(master): pins for name, (master, pins) in before.instances.items() if is_tie(master)}

def database_net(new_net, anchor):
    """The database net that already carries a net of the new netlist, or None"""
    signature = new.signature(new_net)
    if signature in by_signature:
        return nearest(by_signature[signature], anchor)
    support = new.support(new_net, SUPPORT_LIMIT)
    if support and support in by_support:
        order = sorted(support, key=str)
        table = new.truth_table(new_net, functions, order)
        matches = [candidate for candidate in by_support[support]
                   if before.truth_table(candidate, functions, order) == table]
        if matches:
            return nearest(matches, anchor)
    name, pin = new.driver.get(new_net, (None, None))
    if name is None:
        if pin is None:
            fail(f"net {new_net} of the new netlist has no driver")
            return None
        return block.findBTerm(pin).getNet().getName()
    master = new.instances[name][0]
    if is_tie(master):
        tie_pins = ties.get(family(master))
        if not tie_pins:
            fail(f"the database has no {family(master)} cell")
            return None
        return list(tie_pins.values())[0]
    if is_sequential(master):
        found = registers.get(new.register(name), [])
        if len(found) != 1:
            fail(f"register {new.register(name)} is found {len(found)} times in the database")
            return None
        return before.instances[found[0]][1][pin]
    return None


# Plan of the copy: each net of the new netlist that a changed sink needs is
# either a database net or the output of a copied cell
plan = {}
copied = []
anchors = {}
for key in changed:
    targets = registers.get(key[1], [])
    anchor = block.findInst(targets[0]).getLocation() if len(targets) == 1 else (0, 0)
    stack = [new_sinks[key][0][1]]
    while stack:
        net = stack[-1]
        if net in plan:
            stack.pop()
            continue
        existing = database_net(net, anchor)
        if existing is not None:
            plan[net] = existing
            stack.pop()
            continue
        name, pin = new.driver.get(net, (None, None))
        if name is None or is_sequential(new.instances[name][0]) or is_tie(new.instances[name][0]):
            # a source that the database lacks, already reported
            plan[net] = None
            stack.pop()
            continue
        inputs = [inner for _, inner in new.inputs(name)]
        missing = [inner for inner in inputs if inner not in plan]
        if missing:
            stack.extend(missing)
            continue
        if family(new.instances[name][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            plan[net] = plan[inputs[0]]
        else:
            plan[net] = f"{PREFIX}{net}"
            copied.append(name)
            anchors[name] = anchor
        stack.pop()

if failures:
    say("ERROR", 1199, f"the patch failed on {len(failures)} counts, see above; nothing written")
    sys.exit(1)

# Copy
added = []
for name in copied:
    master_name, pins = new.instances[name]
    inst = odb.dbInst.create(block, database.findMaster(master_name), f"{PREFIX}{name}")
    added.append(inst)
    for pin, net_name in sorted(pins.items()):
        if new.directions[master_name].get(pin) == "OUTPUT":
            net = block.findNet(plan[net_name]) or odb.dbNet.create(block, plan[net_name])
            inst.findITerm(pin).connect(net)
for name in copied:
    master_name, pins = new.instances[name]
    inst = block.findInst(f"{PREFIX}{name}")
    for pin, net_name in sorted(pins.items()):
        if new.directions[master_name].get(pin) != "OUTPUT":
            net = block.findNet(plan[net_name])
            if net is None:
                fail(f"net {plan[net_name]} for {name}/{pin} is not in the database")
                continue
            inst.findITerm(pin).connect(net)

# Fanout of the database's nets
# A copy may give a net of the database many new loads: the response's bad
# address flag, once one gate before the read data, reaches each of its 32
# bits in the new netlist, and a flop's output then slows to 367 ps against
# the limit of 320 ps at SS. Where a net gains more than MAX_NEW_LOADS loads,
# the new loads are split by place into groups behind buffers of their own,
# so that the start cells on the net see no slower edge.
MAX_NEW_LOADS = 8
FANOUT_BUFFER = "BUFx4f_ASAP7_75t_L"
buffers = 0
for name in sorted(pins_before):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        continue
    loads = [iterm for iterm in net.getITerms()
             if iterm.isInputSignal() and iterm.getInst().getName().startswith(PREFIX)]
    if len(loads) <= MAX_NEW_LOADS:
        continue
    loads.sort(key=lambda iterm: (anchors.get(iterm.getInst().getName()[len(PREFIX):], (0, 0)),
                                  iterm.getInst().getName()))
    groups = (len(loads) + MAX_NEW_LOADS - 1) // MAX_NEW_LOADS
    size = (len(loads) + groups - 1) // groups
    for start_index in range(0, len(loads), size):
        buffer = odb.dbInst.create(block, database.findMaster(FANOUT_BUFFER), f"{PREFIX}_fanout_{buffers}")
        output = odb.dbNet.create(block, f"{PREFIX}_fanout_net_{buffers}")
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(output)
        for iterm in loads[start_index:start_index + size]:
            iterm.disconnect()
            iterm.connect(output)
        added.append(buffer)
        buffers += 1
    say("INFO", 1113, f"net {name} gains {len(loads)} loads, split behind {groups} {FANOUT_BUFFER}")

# Each changed sink onto its copy
moved = []
for key in changed:
    targets = registers.get(key[1], [])
    if len(targets) != 1:
        fail(f"changed register {key[1]} is found {len(targets)} times in the database")
        continue
    net = block.findNet(plan[new_sinks[key][0][1]])
    iterm = block.findInst(targets[0]).findITerm(key[2])
    old_net = iterm.getNet()
    iterm.disconnect()
    iterm.connect(net)
    moved.append((targets[0], key[2], old_net.getName(), net.getName()))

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


# Place each new cell at the mean of the placed cells that it connects to,
# from the sinks back; legalization follows in the placement step
for _ in range(3):
    for inst in added:
        points = neighbours(inst)
        if points:
            inst.setLocation(sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
            inst.setPlacementStatus("PLACED")

# Sweep: cells that drive nothing, from the nets that lost a sink
removed = []
pending = [old for _, _, old, _ in moved]
while pending:
    net = block.findNet(pending.pop())
    if net is None or net.isSpecial():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or any(bterm.getIoType() != "INPUT" for bterm in net.getBTerms()):
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        if is_sequential(inst.getMaster().getName()) or is_tie(inst.getMaster().getName()):
            continue
        inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        outputs = [iterm.getNet() for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(other.getName() != net.getName() and [i for i in other.getITerms() if i.isInputSignal()]
               for other in outputs):
            continue
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst.destroy(inst)
        pending.extend(inputs)
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet.destroy(net)
say("INFO", 1105, f"{len(moved)} sinks moved, {len(added)} cells added, {len(removed)} cells removed")

# Checks
# Every sink of the patched database equals the new netlist's in value, and
# every sink that the change does not touch keeps its cone's structure.
after = database_netlist(block)
after_sinks = keyed_sinks(after)
for key in set(after_sinks) ^ set(new_sinks):
    fail(f"sink {key} is in only one of the patched database and the new netlist")
# The scan outputs are tied low in the RTL and driven by the chains that the
# flow stitched, so they are compared with the database before only
different = 0
for key in sorted(set(after_sinks) & set(new_sinks), key=str):
    if key[0] == "PORT" and key[1].startswith("scan_out"):
        continue
    for inst_name, net in after_sinks[key]:
        if not same_values(after, net, new, new_sinks[key][0][1]):
            different += 1
            if different <= 10:
                fail(f"sink {key} of the patched database differs from the new netlist")
restructured = 0
changed_keys = set(changed)
for key, entries in before_sinks.items():
    if key in changed_keys or key not in after_sinks:
        continue
    if sorted(before.signature(net) for _, net in entries) != sorted(after.signature(net) for _, net in after_sinks[key]):
        restructured += 1
        if restructured <= 10:
            fail(f"sink {key} outside the change has another cone in the patched database")
say("INFO", 1106, f"{len(after_sinks)} sinks equal the new netlist's in {WIDTH * len(SEEDS)} random patterns "
    f"({different} differ); {len(before_sinks) - len(changed)} sinks outside the change keep their cones "
    f"({restructured} do not)")

# Nets to route: every net whose pins changed
route = []
for net in block.getNets():
    if net.isSpecial():
        continue
    pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
    if pins_before.get(net.getName()) != pins:
        route.append(net.getName())
gone = [name for name in pins_before if block.findNet(name) is None]
with open(os.environ["ECO_ROUTE_NETS"], "w") as channel:
    channel.write("".join(f"{name}\n" for name in sorted(route)))

with open(os.environ["ECO_REPORT"], "w") as report:
    report.write(f"changed sinks {len(changed)}\n")
    for target, pin, old, net in moved:
        report.write(f"moved {target}/{pin} from {old} to {net}\n")
    for inst in added:
        report.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    for name, master in removed:
        report.write(f"removed {name} {master}\n")
    for name in sorted(gone):
        report.write(f"net removed {name}\n")
    for name in sorted(route):
        report.write(f"net to route {name}\n")
say("INFO", 1107, f"{len(route)} nets to route, {len(gone)} nets removed")

if failures:
    say("ERROR", 1199, f"the patch failed on {len(failures)} counts, see above; nothing written")
    sys.exit(1)
odb.write_db(database, os.environ["ECO_PATCHED_ODB"])
say("INFO", 1108, f"wrote {os.environ['ECO_PATCHED_ODB']}")
