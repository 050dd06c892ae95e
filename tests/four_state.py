#!/usr/bin/env python3
"""Four-state run of frla in Icarus, on the RTL or on a database's netlist."""

import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import ROOT, MACRO_MODELS, CheckError, cell_models, fail, run, simulate, work_area, write_netlist

BENCH = ROOT / "tests/four_state/four_state_tb.sv"
CLOCK_GATE = ROOT / "tests/four_state/ICGx1_ASAP7_75t_L.v"


def module_name(path):
    match = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)
    return match.group(1) if match else None


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    # FRLA_UNIT replaces the design file that holds the same module
    unit = os.environ.get("FRLA_UNIT", "")
    if unit:
        replaced = [f for f in files if module_name(f) == module_name(unit)]
        if module_name(unit) is None or len(replaced) != 1:
            raise CheckError(f"{unit} replaces no design file")
        files[files.index(replaced[0])] = ROOT / unit
        print(f"{replaced[0].relative_to(ROOT)} replaced by {unit}")
    return files


def elaborate(work):
    # Icarus cannot read the RTL itself (packed-array parameters, arrays of
    # packed structures), so read_slang elaborates it and Yosys writes it back
    # after proc alone. An unknown if condition then gives X where the RTL
    # would take the else branch, and a case statement behaves as in the RTL.
    macros = [path.stem for path in MACRO_MODELS] + [CLOCK_GATE.stem]
    sources = [str(f) for f in design_files()] + [str(m) for m in MACRO_MODELS] + [str(CLOCK_GATE)]
    arguments = ["--top", "frla", "-G", f"NUM_LOCATORS={os.environ.get('NUM_LOCATORS', '2')}"]
    for macro in macros:
        arguments += ["--blackboxed-module", macro]
    rtl = work / "frla_rtl.v"
    script = (f"read_slang {' '.join(arguments + sources)}; setattr -unset init; proc; "
              f"write_verilog -noattr {rtl}")
    env = dict(os.environ, TMPDIR="/tmp")
    run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script], work / "yosys.out", env)
    text = rtl.read_text()
    if re.search(r"\binitial\b|\breg\b[^;]*=", text):
        raise CheckError(f"{rtl} gives a register an initial value")
    return [rtl] + MACRO_MODELS + [CLOCK_GATE]


def main():
    view = sys.argv[1] if len(sys.argv) == 2 else ""
    if view not in ("rtl", "netlist"):
        raise CheckError("usage: [FRLA_UNIT=FILE] four_state.py rtl, or FRLA_ODB=DB four_state.py netlist")
    start = time.time()
    if view == "rtl":
        work = ROOT / "build/sim/four_state/rtl" / Path(os.environ.get("FRLA_UNIT", "") or "base").stem
        work.mkdir(parents=True, exist_ok=True)
        sources = elaborate(work)
    else:
        work = work_area("four_state/netlist")
        sources = [write_netlist(work)] + cell_models(work)

    lines = simulate(work, [BENCH] + sources, "four_state_tb", [])
    for line in lines:
        if re.match(r"(UNKNOWN|FAIL) ", line) or re.match(r"\d+ core cycles checked", line):
            print(line)
    results = [line for line in lines if line.startswith("RESULT ")]
    if len(results) != 1:
        raise CheckError(f"the bench gave no result, see {work / 'vvp.log'}")
    passed = results[0] == "RESULT pass"
    print(f"four_state {view}: {'pass' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(str(error))
