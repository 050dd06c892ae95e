#!/usr/bin/env python3
"""Route of the ECO's nets alone, in held rounds, with the router's checker and
the wire check after each round.

Run as: python3 eco/route.py GUIDED_ODB START_ODB ROUTED_ODB NETS REMOVED REPORT
from the project's root, with NUM_CORES and FILL_CELLS set. GUIDED_ODB has the
ECO's nets without wires and with guides (eco/route_prep.tcl), START_ODB is
the database before the ECO, NETS lists the ECO's nets and REMOVED the nets
that the patch took out. The stage fails, and writes no result, when a route
stops, ends above 0 violations after the last round, leaves a new marker or
changes a held wire."""

import os
import re
import shutil
import subprocess
import sys
import time

guided, start, routed, nets_file, removed_file, report_file = sys.argv[1:7]
work = os.path.splitext(routed)[0] + "_rounds"
logs = os.environ.get("ECO_LOGS", os.path.dirname(routed))
rounds = int(os.environ.get("ECO_ROUTE_ROUNDS", "5"))
threads = os.environ.get("NUM_CORES", "8")
openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, "-python"]
here = os.path.dirname(os.path.abspath(__file__))
flow = os.path.join(here, "..", "flow")


def say(kind, number, text):
    print(f"[{kind} FLW-{number:04d}] {text}", flush=True)


def fail(text):
    say("ERROR", 1149, text)
    if os.path.exists(routed):
        os.remove(routed)
    sys.exit(1)


def run(label, script, environment):
    """One OpenROAD session under /usr/bin/time; its log, wall time and peak memory"""
    log = os.path.join(logs, f"{label}.log")
    started = time.time()
    with open(log, "w") as channel:
        status = subprocess.run(["/usr/bin/time", "-v"] + openroad + [script], stdout=channel,
                                stderr=subprocess.STDOUT, env=dict(os.environ, **environment)).returncode
    text = open(log).read()
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    peak = int(memory.group(1)) / 1e6 if memory else float("nan")
    return status, text, time.time() - started, peak


def names(path):
    with open(path) as channel:
        return [line.strip() for line in channel if line.strip()]


os.makedirs(work, exist_ok=True)
eco_nets = names(nets_file)
removed_nets = names(removed_file)
route_args = f"-droute_end_iter 10 -verbose 1 -output_drc {work}/drc.rpt"

placed = guided
free = []
free_all = []
rows = []
times = []
clean = False
blocks_file = f"{work}/blocks_0.txt"
open(blocks_file, "w").close()
for round_number in range(1, rounds + 1):
    result = f"{work}/round_{round_number}.odb"
    free_file = f"{work}/free_{round_number}.txt"
    with open(free_file, "w") as channel:
        channel.write("".join(f"{name}\n" for name in free))
    status, text, seconds, peak = run(f"6_0_route_{round_number}", f"{here}/held_route.py", {
        "FRLA_ECO_PLACED": placed, "FRLA_ECO_ROUTED": result, "FRLA_ECO_FREE": free_file,
        "FRLA_ECO_ROUTE_ARGS": route_args, "FRLA_ECO_BLOCKS": blocks_file})
    found = re.search(r"FLW-1072\] detailed route ended with (\d+) violations", text)
    wrote = re.search(r"FLW-1075\] wrote (\S+), status 0", text)
    if status != 0 or not found or not wrote or not os.path.exists(result):
        fail(f"round {round_number}: the route stopped or wrote no result (status {status}, "
             f"{logs}/6_0_route_{round_number}.log)")
    violations = int(found.group(1))
    routed_now = len(free) if round_number > 1 else len(eco_nets)
    say("INFO", 1140, f"round {round_number}: {routed_now} nets routed, {violations} violations, "
        f"{seconds / 60:.1f} min, {peak:.1f} GB")
    times.append((seconds, peak))

    # A round that the router ends with violations goes on to the next with
    # the nets that they name; the checker runs only on a clean round
    if violations > 0:
        named = set()
        for sources in re.findall(r"srcs:([^\n]*)", open(f"{work}/drc.rpt").read()):
            named.update(re.findall(r"net:(\S+)", sources))
        named -= {"VDD", "VSS"}
        free = sorted(named)
        free_all = sorted(set(free_all) | named)
        blocks_file = f"{work}/blocks_{round_number}.txt"
        open(blocks_file, "w").close()
        rows.append((round_number, routed_now, violations, None))
        say("INFO", 1142, f"round {round_number}: {len(free)} nets named by the violations, routed again in the "
            f"next round: {' '.join(free[:40])}")
        placed = result
        continue

    # The router's checker on the result, and on the database before the ECO
    # in the same boxes, around every net routed so far
    checked = f"{work}/checked_{round_number}.txt"
    with open(checked, "w") as channel:
        channel.write("".join(f"{name}\n" for name in sorted(set(eco_nets) | set(free_all))))
    boxes = f"{work}/boxes_{round_number}.txt"
    new_file = f"{work}/new_markers_{round_number}.rpt"
    for path in (boxes, new_file):
        if os.path.exists(path):
            os.remove(path)
    counts = {}
    for label, database in (("after", result), ("before", start)):
        environment = {"FRLA_CHECK_ODB": database, "FRLA_CHECK_NETS": checked, "FRLA_CHECK_BOXES": boxes,
                       "FRLA_CHECK_REPORT": f"{work}/check_{label}_{round_number}.rpt",
                       "FRLA_CHECK_CACHE": f"{work}/check_cache" if label == "before" else ""}
        if label == "before":
            environment.update({"FRLA_CHECK_AFTER": f"{work}/check_after_{round_number}.rpt",
                                "FRLA_CHECK_NEW": new_file})
        status, text, seconds, peak = run(f"6_0_check_{label}_{round_number}", f"{flow}/eco_check.py", environment)
        line = re.search(r"FLW-0978\] ([^\n]*status 0)", text)
        if status != 0 or not line:
            fail(f"round {round_number}: the check of the database {label} the ECO failed "
                 f"({logs}/6_0_check_{label}_{round_number}.log)")
        counts[label] = line.group(1)
    found = re.search(r"FLW-0969\] (\d+) new markers", text)
    if not found or not os.path.exists(new_file):
        fail(f"round {round_number}: the markers were not compared")
    new_markers = int(found.group(1))
    say("INFO", 1141, f"round {round_number}: checker after: {counts['after']}; before: {counts['before']}; "
        f"{new_markers} new markers")
    rows.append((round_number, routed_now, violations, new_markers))

    if violations == 0 and new_markers == 0:
        placed = result
        clean = True
        break

    # Nets named by the new markers route again. A marker of one net alone is
    # the router's own via stack: a short M3 stub between a VIA23 and a
    # VIA34 that the checker takes for an end-of-line keep-out. Routed again
    # as it was, the net took the same stub (run eco1, _000229_, rounds 3 and
    # 4), so it is routed once more with the stub's tracks obstructed for
    # that round, 1 um each side along the row and 50 nm across it.
    named = set()
    blocks = []
    blocks_file = f"{work}/blocks_{round_number}.txt"
    for line in open(new_file):
        fields = line.rstrip("\n").split("\t")
        if len(fields) > 3:
            named.update(fields[3].split())
            box = re.findall(r"-?[0-9]+(?:\.[0-9]+)?", fields[2])
            if len(fields[3].split()) == 1 and len(box) == 4:
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in box)
                blocks.append(f"{fields[1]} {x1 - 1000} {y1 - 50} {x2 + 1000} {y2 + 50}\n")
    with open(blocks_file, "w") as channel:
        channel.write("".join(sorted(set(blocks))))
    named -= {"VDD", "VSS"}
    free = sorted(named)
    free_all = sorted(set(free_all) | named)
    say("INFO", 1142, f"round {round_number}: {len(free)} nets named, routed again in the next round: "
        f"{' '.join(free[:40])}")
    placed = result

if not clean:
    fail(f"the held route did not end clean in {rounds} rounds: {rows[-1][2]} violations, "
         f"{rows[-1][3] if rows[-1][3] is not None else 'unchecked'} new markers")

# Every net that the ECO did not route keeps its wire exactly
freed_held = sorted(set(free_all) - set(eco_nets))
changed_file = f"{work}/changed.txt"
with open(changed_file, "w") as channel:
    channel.write("".join(f"{name}\n" for name in sorted(set(eco_nets) | set(freed_held) | set(removed_nets))))
status, text, seconds, peak = run("6_0_wires", f"{flow}/eco_wires.py", {
    "FRLA_WIRES_BEFORE": start, "FRLA_WIRES_AFTER": placed, "FRLA_WIRES_CHANGED": changed_file,
    "FRLA_WIRES_REPORT": f"{work}/wires.rpt"})
line = re.search(r"FLW-0976\] ([^\n]*)", text)
if status != 0 or not line:
    fail(f"the ECO changed wires of nets that it did not route ({logs}/6_0_wires.log)")
say("INFO", 1143, line.group(1))

# Layers whose wires changed
status, text, seconds, peak = run("6_0_wire_layers", f"{here}/wire_layers.py", {
    "ECO_WIRES_BEFORE": start, "ECO_WIRES_AFTER": placed, "ECO_WIRES_NETS": changed_file,
    "ECO_WIRES_OUT": os.path.join(os.path.dirname(report_file), "route_layers.txt")})
line = re.search(r"FLW-1145\] ([^\n]*)", text)
if status != 0 or not line:
    fail(f"the wire lengths by layer were not written ({logs}/6_0_wire_layers.log)")
say("INFO", 1145, line.group(1))

shutil.copyfile(placed, routed)
with open(report_file, "w") as report:
    for (number, count, violations, markers), (seconds, peak) in zip(rows, times):
        report.write(f"round {number} nets {count} violations {violations} "
                     f"new_markers {'unchecked' if markers is None else markers} "
                     f"minutes {seconds / 60:.1f} peak_gb {peak:.1f}\n")
    report.write(f"route minutes {sum(seconds for seconds, _ in times) / 60:.1f} "
                 f"peak_gb {max(peak for _, peak in times):.1f}\n")
    for name in eco_nets:
        report.write(f"routed net {name}\n")
    for name in freed_held:
        report.write(f"routed net {name}\n")
        report.write(f"held net {name}\n")
say("INFO", 1144, f"wrote {routed}: {len(eco_nets)} ECO nets and {len(freed_held)} held nets routed, "
    f"0 violations, 0 new markers")
