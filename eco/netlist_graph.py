# Connection graph of a synthesized netlist, as OpenROAD links it
#
# Run as: openroad -python -exit eco/netlist_graph.py, with ECO_NETLIST (the
# Verilog netlist), ECO_GRAPH (the JSON written) and PLATFORM_DIR set.
# Linking with OpenROAD gives instance and net names exactly as the flow's
# database has them.

import glob
import json
import os

from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
tech = Tech()
design = Design(tech)
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [f"{platform}/lef/{name}.lef"
         for name in ("fakeram7_256x34", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")]
for lef in lefs:
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_verilog {os.environ['ECO_NETLIST']}")
design.evalTclString("link_design frla")
block = design.getBlock()

masters = {}
instances = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in masters:
        masters[master.getName()] = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
                                     if mterm.getSigType() not in ("POWER", "GROUND")}
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            pins[iterm.getMTerm().getName()] = iterm.getNet().getName()
    instances[inst.getName()] = [master.getName(), pins]

ports = {bterm.getName(): [bterm.getIoType(), bterm.getNet().getName()] for bterm in block.getBTerms()}

with open(os.environ["ECO_GRAPH"], "w") as out:
    json.dump({"masters": masters, "instances": instances, "ports": ports}, out)
print(f"[INFO FLW-1101] {len(instances)} instances, {len(ports)} ports written to {os.environ['ECO_GRAPH']}")
