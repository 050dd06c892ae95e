#!/usr/bin/env python3
"""Record of the skew run (+test=skew) on the RTL and on a database's netlist."""

import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import ROOT, CheckError, cell_models, fail, run, work_area, write_netlist

# Lines that the record quotes, with how many of each the run must print
REQUIRED = [
    (r"skew: core_clk first rising edge at [\d.]+ ns, period [\d.]+ ns", 1),
    (r"skew: lane \d skew \d+ characters, rx_clk\d phase [\d.]+ ns, period [\d.]+ ns", 4),
    (r"skew: lane \d locked by core cycle \d+", 4),
    (r"skew: lanes aligned by core cycle \d+", 1),
    (r"skew: characters taken in \d+", 1),
    (r"skew: characters delivered \d+", 1),
    (r"skew: characters compared with the reference model \d+, equal \d+", 1),
    (r"skew: lost characters \d+, corrupted characters \d+", 1),
]


def bench():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    return design, files, period


# Icarus cannot read the bench (classes, queues, unpacked structures), so both
# views are built with Verilator, on the same cell and macro models.
def verilate(work, sources, threads=4, timeout=7200):
    obj = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", "frla_tb", "-j", str(threads), "--output-groups", str(threads),
               "--output-split-cfuncs", "1000", "--Mdir", str(obj), "-o", "bench"]
    run(command + [str(s) for s in sources], work / "build.log", dict(os.environ, TMPDIR="/tmp"), timeout)
    return obj / "bench"


def case_plusargs():
    case = os.environ.get("FRLA_CASE", "")
    if not case:
        return []
    path = ROOT / case
    if not path.is_file():
        raise CheckError(f"no case file {case}")
    words = [w for line in path.read_text().splitlines() if not line.startswith("#") for w in line.split()]
    print(f"case {case}: {' '.join(words)}")
    return words


def check(view, lines):
    problems = []
    for pattern, count in REQUIRED:
        found = [line for line in lines if re.match(pattern, line)]
        if len(found) != count:
            problems.append(f"{len(found)} lines like '{pattern}', {count} required")
    skews = [int(m.group(1)) for line in lines for m in [re.match(r"skew: lane \d skew (\d+) characters", line)] if m]
    if 96 not in skews:
        problems.append("no lane at 96 characters of skew")
    for line in lines:
        m = re.match(r"skew: lost characters (\d+), corrupted characters (\d+)", line)
        if m and (m.group(1) != "0" or m.group(2) != "0"):
            problems.append(line)
        m = re.match(r"skew: characters compared with the reference model (\d+), equal (\d+)", line)
        if m and (m.group(1) != m.group(2) or m.group(1) == "0"):
            problems.append(line)
    errors = [line for line in lines if re.search(r"\bERROR\b|BENCH FAIL|%Error|Assertion failed", line)]
    problems += errors[:5]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        problems.append(f"bench verdicts {verdicts}, one BENCH PASS required")
    return problems


def record(view, plusargs):
    start = time.time()
    design, tb_files, period = bench()
    if view == "rtl":
        work = ROOT / "build/sim/skew_record/rtl/base"
        work.mkdir(parents=True, exist_ok=True)
        design_files = [ROOT / name for name in design["files"]]
    else:
        # The bench imports the design's package, which the netlist no longer holds
        work = work_area("skew_record/netlist")
        packages = [ROOT / name for name in design["files"]
                    if re.search(r"^\s*package\b", (ROOT / name).read_text(), re.M)]
        design_files = packages + [write_netlist(work)]
    binary = verilate(work, cell_models(work) + design_files + tb_files)
    built = time.time()
    # The cell models put 0.1 ns on every flop output, so the netlist's outputs follow the edge
    delay = ["+output_delay_ns=0.1"] if view == "netlist" else []
    log = work / f"{Path(os.environ.get('FRLA_CASE', '') or 'skew').stem}.log"
    run([str(binary), "+verilator+seed+1", "+test=skew"] + delay + plusargs + [f"+period_ns={period}"], log)
    lines = log.read_text().splitlines()
    problems = check(view, lines)
    print(f"skew_record {view}: {'pass' if not problems else 'FAIL'}, build {built - start:.0f} s, "
          f"run {time.time() - built:.0f} s, log {log.relative_to(ROOT)}")
    for line in lines:
        if line.startswith("skew: ") or "corrupt_char:" in line:
            print(f"  {line}")
    for problem in problems:
        print(f"  FAIL {problem}")
    return not problems


def main():
    views = sys.argv[1:] or ["rtl", "netlist"]
    if any(view not in ("rtl", "netlist") for view in views):
        raise CheckError("usage: [FRLA_ODB=DB] [FRLA_CASE=FILE] skew_record.py [rtl] [netlist]")
    plusargs = case_plusargs()
    results = [record(view, plusargs) for view in views]
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(str(error))
