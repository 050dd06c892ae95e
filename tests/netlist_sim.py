"""Netlists, cell models and Icarus runs for the simulation checks."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = sorted((ROOT / "models").glob("*.sv"))


class CheckError(Exception):
    pass


def run(command, log, env=None, timeout=1800):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=env, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def write_netlist(work):
    database = os.environ.get("FRLA_ODB", "")
    if not database or not Path(database).is_file():
        raise CheckError(f"FRLA_ODB must name a database, not '{database}'")
    netlist = work / "frla.v"
    netlist.unlink(missing_ok=True)
    env = dict(os.environ, FRLA_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
         str(ROOT / "tests/write_netlist.tcl")], work / "write_netlist.log", env)
    if not netlist.is_file():
        raise CheckError("no netlist written")
    return netlist


def cell_models(work):
    # The platform's RVT models serve the L and SL cells too. Flop outputs get
    # 0.1 ns of delay, because a zero-delay netlist races wherever a clock
    # reaches a flop through more buffers or gates than the flop feeding it.
    cells = work / "cells"
    if cells.exists():
        shutil.rmtree(cells)
    cells.mkdir()
    models = []
    for name in CELL_FILES:
        source = CELL_DIR / name
        if not source.is_file():
            raise CheckError(f"no cell model {source}")
        text = source.read_text()
        if "SEQ" in name:
            text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", text)
            if count == 0:
                raise CheckError(f"no flop output found in {name}")
        for threshold in ("L", "SL", "R"):
            copy = cells / name.replace("RVT", threshold)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            models.append(copy)
    return models + MACRO_MODELS


def simulate(work, sources, top, plusargs, timeout=1800):
    binary = work / f"{top}.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(s) for s in sources],
        work / "iverilog.log", timeout=timeout)
    log = work / "vvp.log"
    run(["vvp", "-n", str(binary)] + plusargs, log, timeout=timeout)
    return log.read_text().splitlines()


def work_area(name):
    tag = Path(os.environ.get("FRLA_PATCH", "") or "base").stem
    work = ROOT / "build/sim" / name / tag
    work.mkdir(parents=True, exist_ok=True)
    return work


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
