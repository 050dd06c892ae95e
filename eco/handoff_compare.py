#!/usr/bin/env python3
"""Boundary of release 1.2's views against release 1.1's: the LEF's pins and
obstructions must be the same, and the Liberty arcs that differ are listed.

Usage: eco/handoff_compare.py BASE_DIR ECO_DIR REPORT
Exits 1 when the LEF's pins or obstructions differ, a view is missing or
cannot be read, or the two Liberty views do not have the same arcs."""

import re
import sys

base_dir, eco_dir, report_path = sys.argv[1:4]
failures = []
lines = []


def lef_sections(path):
    """Each PIN block and the OBS block of the macro, without the header lines
    that carry the writer's version and date"""
    text = open(path).read()
    macro = re.search(r"^MACRO frla\n(.*?)^END frla", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    sections = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        sections[f"PIN {name}"] = block
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.S | re.M)
    sections["OBS"] = obs.group(1) if obs else ""
    size = re.search(r"^\s*SIZE [^\n]*", body, re.M)
    sections["SIZE"] = size.group(0) if size else ""
    return sections


def liberty_arcs(path):
    """{(pin, related pin, timing type, sense, table): values} of cell frla, in
    the views' own unit (1 ps)"""
    text = open(path).read()
    arcs = {}
    for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{(.*?)\n    \}", text, re.S):
        for timing in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)', timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";\s]+)", timing)
            sense = re.search(r"timing_sense\s*:\s*\"?([^\";\s]+)", timing)
            for table, values in re.findall(r"(\w+)\s*\(\s*[^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", timing, re.S):
                numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values)]
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       sense.group(1) if sense else "", table)
                arcs[key] = numbers
    return arcs


# LEF
base_lef = lef_sections(f"{base_dir}/frla.lef")
eco_lef = lef_sections(f"{eco_dir}/frla.lef")
if base_lef is None or eco_lef is None:
    failures.append("a LEF view has no macro frla")
else:
    differing = sorted(name for name in set(base_lef) | set(eco_lef) if base_lef.get(name) != eco_lef.get(name))
    pins = sum(1 for name in base_lef if name.startswith("PIN "))
    lines.append(f"LEF: {pins} pins, obstructions and size compared; {len(differing)} differ")
    for name in differing:
        lines.append(f"  LEF differs: {name}")
    if differing:
        failures.append(f"{len(differing)} LEF sections differ: {' '.join(differing[:5])}")

# Liberty, at each corner
for corner in ("SS", "FF"):
    base_arcs = liberty_arcs(f"{base_dir}/frla_{corner}.lib")
    eco_arcs = liberty_arcs(f"{eco_dir}/frla_{corner}.lib")
    if not base_arcs or not eco_arcs:
        failures.append(f"the {corner} Liberty views have no arcs that could be read")
        continue
    if set(base_arcs) != set(eco_arcs):
        failures.append(f"{corner}: the views have different arcs ({len(set(base_arcs) ^ set(eco_arcs))})")
    changed = []
    for key in sorted(set(base_arcs) & set(eco_arcs)):
        before, after = base_arcs[key], eco_arcs[key]
        if len(before) != len(after):
            failures.append(f"{corner}: table {key} changed its size")
            continue
        worst = max((abs(a - b) for a, b in zip(before, after)), default=0.0)
        if worst > 0:
            changed.append((worst, key))
    arcs = len({key[:4] for key in base_arcs})
    moved = sorted({key[:4] for _, key in changed})
    lines.append(f"Liberty {corner}: {arcs} arcs, {len(base_arcs)} tables; {len(moved)} arcs with a value changed, "
                 f"largest change {max((worst for worst, _ in changed), default=0.0):.2f} ps")
    for worst, key in sorted(changed, reverse=True)[:40]:
        pin, related, kind, sense, table = key
        lines.append(f"  {corner} {related} -> {pin} {kind} {sense} {table}: up to {worst:.2f} ps")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
    for failure in failures:
        report.write(f"FAIL {failure}\n")
print("\n".join(lines[:12]))
for failure in failures:
    print(f"FAIL {failure}")
print(f"handoff-compare: {'failed' if failures else 'passed'}")
sys.exit(1 if failures else 0)
