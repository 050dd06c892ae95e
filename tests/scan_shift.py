#!/usr/bin/env python3
"""Scan shift through every chain of the database FRLA_ODB, after FRLA_PATCH if set."""

import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import ROOT, CheckError, cell_models, fail, simulate, work_area, write_netlist

CHAINS = 16
CHAIN_CLOCKS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"] + ["core_clk"] * 12

# A marker of three ones, which 0011 never holds, then 0011 repeated
MARKER = [1, 1, 1, 0]
PERIOD = [0, 0, 1, 1]


def stream(length):
    return [MARKER[t] if t < len(MARKER) else PERIOD[t % 4] for t in range(length)]


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhH][0-9a-fA-FxXzZ]+|\S")


def model_outputs(files):
    outputs = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = set()
            for group in re.findall(r"\boutput\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?"
                                    r"(\w+(?:\s*,\s*\w+)*)", body):
                pins.update(p.strip() for p in group.split(","))
            outputs[name] = pins - {"input", "output", "inout"}
    return outputs


def read_netlist(path, outputs):
    text = Path(path).read_text()
    tokens = [t.rstrip() for t in TOKEN.findall(text)]
    instances = {}
    aliases = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if token in ("module", "input", "output", "inout", "wire"):
            continue
        if token == "assign":
            aliases[statement[1]] = statement[3]
            continue
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == "." and statement[index + 2] == "(":
                pin, net = statement[index + 1], statement[index + 3]
                pins[pin] = net if statement[index + 4] == ")" else None
            index += 1
        instances[name] = (cell, pins)
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise CheckError(f"no model for cell {cell} of {name}")
        for pin, net in pins.items():
            if net is not None and pin in outputs[cell]:
                drivers[net] = (name, pin)
    for target, source in aliases.items():
        if source in drivers:
            drivers[target] = drivers[source]
    return instances, drivers


def is_repeater(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", cell) is not None


def clock_source(net, instances, drivers):
    for _ in range(100):
        if net not in drivers:
            return net
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if is_repeater(cell):
            net = pins["A"]
        elif cell.startswith("ICG"):
            net = pins["CLK"]
        else:
            return f"{name} ({cell})"
    return "a loop"


def trace_chain(chain, instances, drivers):
    # Walked from scan_out back to scan_in, because every net has one driver
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    while True:
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, inversions % 2, None
        if net not in drivers:
            return flops, None, f"{net} has no driver"
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("SDFH"):
            if name in flops:
                return flops, None, f"{name} reached twice"
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif is_repeater(cell):
            inversions += cell.startswith(("INV", "CKINV"))
            net = pins["A"]
        else:
            return flops, None, f"{net} is driven by {name} ({cell})"


# Measured delay of each chain

def measured_delay(samples, expected, parities, shifts):
    """Smallest delay after which scan_out gives the stream, plain or inverted."""
    for delay in range(1, shifts - 2 * len(MARKER)):
        for parity in parities:
            if all(samples[t] == str(expected[t - delay] ^ parity) for t in range(delay, shifts + 1)):
                return delay
    return None


def main():
    start = time.time()
    work = work_area("scan_shift")
    models = cell_models(work)
    netlist = write_netlist(work)
    instances, drivers = read_netlist(netlist, model_outputs(models))

    # Trace
    scan_flops = {name for name, (cell, _pins) in instances.items() if cell.startswith("SDFH")}
    other_flops = {}
    for cell, _pins in instances.values():
        if re.match(r"(DFF|SDF|ASYNC_DFF)", cell) and not cell.startswith("SDFH"):
            other_flops[cell] = other_flops.get(cell, 0) + 1
    traces = [trace_chain(chain, instances, drivers) for chain in range(CHAINS)]
    on_chains = [flop for flops, _parity, _error in traces for flop in flops]
    outside = scan_flops - set(on_chains)
    repeated = len(on_chains) - len(set(on_chains))
    longest = max(len(flops) for flops, _parity, _error in traces)

    # Shift
    shifts = longest + 64
    pattern = stream(shifts + 1)
    (work / "stream.txt").write_text("".join(f"{bit}\n" for bit in pattern))
    bench = ROOT / "tests/scan_shift/scan_shift_tb.sv"
    lines = simulate(work, [bench, netlist] + models, "scan_shift_tb",
                     [f"+shifts={shifts}", f"+stream={work / 'stream.txt'}"])
    samples = {}
    for line in lines:
        match = re.match(r"shift (\d+) ([01xzXZ]{16})$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()[::-1]
    if sorted(samples) != list(range(1, shifts + 1)):
        raise CheckError(f"the bench gave {len(samples)} of {shifts} shifts, see {work / 'vvp.log'}")

    # Results
    failures = 0
    print(f"{'chain':<6} {'clock':<9} {'traced':>7} {'shifted':>8}  result")
    for chain, (flops, parity, error) in enumerate(traces):
        clocks = {clock_source(instances[f][1]["CLK"], instances, drivers) for f in flops}
        clock = " ".join(sorted(clocks)) or "-"
        series = [None] + [samples[t][chain] for t in range(1, shifts + 1)]
        parities = [parity] if error is None else [0, 1]
        delay = measured_delay(series, pattern, parities, shifts)
        if error is not None:
            result = f"FAIL broken after {len(flops)} flops: {error}"
        elif clocks != {CHAIN_CLOCKS[chain]}:
            result = f"FAIL clocked by {clock}, not {CHAIN_CLOCKS[chain]}"
        elif delay != len(flops):
            result = f"FAIL pattern not seen after {len(flops)} shifts"
        else:
            result = "pass"
        failures += result != "pass"
        traced = len(flops) if error is None else "-"
        shifted = delay if delay is not None else "-"
        print(f"{chain:<6} {clock:<9} {traced:>7} {shifted:>8}  {result}")

    if outside:
        failures += 1
        print(f"FAIL {len(outside)} scan flops on no chain, for example {sorted(outside)[0]}")
    if repeated:
        failures += 1
        print(f"FAIL {repeated} scan flops on two chains")
    others = ", ".join(f"{count} {cell}" for cell, count in sorted(other_flops.items()))
    print(f"{len(scan_flops)} scan flops, other flops: {others or 'none'}")
    print(f"{shifts} shifts in {time.time() - start:.0f} s")
    print(f"{CHAINS - sum(1 for r in traces if r[2] is not None)} chains traced, "
          f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(str(error))
