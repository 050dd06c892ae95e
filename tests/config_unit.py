#!/usr/bin/env python3
"""Unit check of the frla_config counters near saturation, on one RTL file under one counter rule."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/config_unit/config_unit_tb.sv"
SOURCES = [ROOT / "rtl/frla_pkg.sv", ROOT / "rtl/frla_clock_gate.sv", ROOT / "tests/four_state/ICGx1_ASAP7_75t_L.v"]


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        except FileNotFoundError:
            return f"{command[0]} not found"
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {timeout} s, see {log}"
    if result.returncode != 0:
        return f"{Path(command[0]).name} exited with {result.returncode}, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="frla_config.sv to check")
    parser.add_argument("--rule", choices=["1.1", "1.2"], default="1.2",
                        help="1.1: a write clears and answers zero; 1.2: fetch and clear (default)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    rtl = Path(args.rtl).resolve()
    label = f"config_unit {args.rule} on {args.rtl}"
    if not rtl.is_file():
        print(f"{label}: FAIL, no such file")
        return 1

    # One work folder for each RTL file, so that the two releases can be run side by side
    key = hashlib.sha256(str(rtl).encode()).hexdigest()[:8]
    work = ROOT / "build/sim/config_unit" / f"{rtl.stem}_{key}"
    work.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "config_unit_tb", "--Mdir", str(work / "obj"), "-j", str(args.jobs),
             "-o", "config_unit"] + [str(path) for path in SOURCES + [rtl, BENCH]]
    problem = run(build, work / "build.log", 900)
    if problem:
        print(f"{label}: FAIL, {problem}")
        return 1

    log = work / f"run_{args.rule}.log"
    problem = run([str(work / "obj/config_unit"), f"+rule={args.rule}"], log, 300)
    text = log.read_text() if log.is_file() else ""
    summary = re.search(r"^UNIT rule \S+: (\d+) passed, (\d+) failed$", text, re.M)
    failures = re.findall(r"^FAIL (.*)$", text, re.M)
    if problem or not summary:
        print(f"{label}: FAIL, {problem or 'no summary line'}, see {log}")
        return 1
    passed, failed = int(summary.group(1)), int(summary.group(2))
    if failed or failures or passed == 0:
        print(f"{label}: {passed} passed, {failed} failed; first: {failures[0] if failures else 'none'} (log {log})")
        return 1
    print(f"{label}: {passed} passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
