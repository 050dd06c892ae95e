# frla: HDMI 2.1 FRL receive tunnel adapter

`frla` takes the four lanes of an HDMI 2.1 fixed-rate link (FRL) from the PHY,
moves each from its recovered 333.3 MHz clock into the 1.0625 GHz core clock,
decodes 16b/18b, aligns the lanes on their super blocks across up to 96
characters of skew, corrects each RS(198,194) code word, merges the lanes into
one character stream and repacks its video and data-island packets into
128-bit tunnel packets for the dock router. In-band configuration requests are
answered on the same tunnel, and a 256-bit bus of the neighbouring switch slice
passes through the block in exactly two cycles. The block is one flat level in
ASAP7 with 16 SRAM macros, built with OpenROAD-flow-scripts.

![Final layout](runs/layout_final.png)

Final layout (run v3): video macros in the north row, island and descriptor
macros under the repacker, one deskew macro per lane on the south edge, the
lanes' rx logic (green, south) beside their pins and the pass-through stages
(green) at the west and east edges. Flops are dark blue, other logic light
blue.

## Targets and results

The RTL is frozen at commit 84dae7f. The figures come from run v3, one
`make signoff SIGNOFF_FLAGS=--record` in a clean clone (`FLOW_VARIANT` base,
8 threads): the flow from synthesis to routing at commit f5bd6d4, then the
ECO, final and GDS stages and the whole `signoff run` again at commit
2ca5076 after changes to `flow/eco.tcl` (the stages' content keys rebuilt
only those), then the project's own reports, simulations and hand-off views
on the same database (`runs/routing.rst`, `runs/reports_v3.txt`). The block is
one flat level, so sign-off's timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func and shift, SS, extracted, 5% OCV | not negative | +26.0 ps (func), +30.4 ps (shift) | `signoff run`, v3 |
| Hold slack, func and shift | not negative | +5.0 ps at FF, +10.6 ps at SS | same |
| Slew and capacitance | Liberty and SDC limits | 3 pins over 0.32 ns at SS (worst 0.338 ns, pass-through stage-to-stage wires); capacitance passes | same |
| Clock slew | at most 60 ps | passes | same |
| Core clock insertion, SS / FF | at most 350 ps | 323.8 / 203.9 ps | `make reports` (`flow/report_clock_tree.tcl`), v3 |
| Core clock skew, SRAM pins included, SS / FF | at most 80 ps | 63.6 / 44.8 ps (SRAM pins at 275.3 to 300.2 ps at SS) | same |
| Lane clocks, insertion and skew, SS | 350 and 80 ps | 135.0 to 150.3 ps, 24.2 to 35.0 ps | same |
| Gray buses, delay and spread, SS | 800 and 250 ps | at most 124.0 ps and 38.4 ps | `flow/report_gray.tcl`, v3 |
| Gray buses, delay and spread, FF | 800 and 250 ps | at most 62.4 ps and 17.7 ps | same |
| Static IR drop | at most 3% | 2.51% on VSS (17.6 mV), 1.91% on VDD, fed at the router's M8 crossings (21.6 um, assumed) | `signoff run`, v3 |
| Power, test=workload, TT | recorded | 89.3 mW (macros 70.4 mW) | same |
| Routing, DRC, LVS | clean | 0 opens, shorts and rule violations; 0 DRC beyond the stock block's markers; LVS passes | same |
| Equivalence and RTL match | proved | both pass | same |
| Crossings, structure, clock and port constraints | listed schemes | pass | same |
| Gate-level bench, synthesized and final netlist | all runs | 24 of 24 | same |
| Bench runs | all pass | 12 of 12 | same, and in CI |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | same, and in CI |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 18 of 20 | same, and in CI |
| Lane characters per 1,000 core cycles | at least 2,490 | 2,509 | same (goal) |
| Macro area | at least 7,995 um2 | 7,996.0 um2 | same (goal) |
| SLVT share of cells | at most 25% | 0.3% (185 of 66,012) | `flow/report_cells.tcl`, v3 |
| Outline | rectangle 1.5:1, 52% starting utilization | die 220.88 x 148.70 um, core 216.54 x 144.18 um; 57.9% final | same |
| Cells, synthesized, `NUM_LOCATORS` = 2 | about 48,000 (estimate) | 60,341 | `signoff run` (size), v3 |
| Scan shift through all 16 chains, 100 MHz | every chain | 16 of 16 (338 flops on each lane chain, 982 or 983 on each core chain); a cut link and a flop with its scan enable tied low are rejected | `tests/scan_shift.py`, v3 |
| Four-state run, control outputs after reset | none unknown | RTL and final netlist pass; a register without reset is rejected in both | `tests/four_state.py`, v3 |

Only a `signoff run` that ends in SIGNOFF PASS is sign-off. Run v3's whole
`signoff run` ends in SIGNOFF OPEN: the three slew pins above, listed in
`signoff/pending`, are the only items that fail, so this design is not
signed off.

## RTL freeze

The RTL is frozen at commit 84dae7f. Synthesis gives 60,341 cells (13,187
flops, 263 clock gates, `NUM_LOCATORS` = 2). In run v2-final the placed
design had 9,363 um2 of standard cells with taps and 7,996 um2 of macros in a
die of 220.88 x 148.70 um and a core of 216.54 x 144.18 um, sized at 52%
starting utilization and 1.5:1; the outline is the same in run v3. A change
to the RTL from here on needs a reason from a report, a review or a failing
test.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with both
reviews (`doc/design_review.rst`), the reference model and the testbench
(12 runs, coverage and mutants in CI), the frozen RTL, constraints for `func`,
`shift` and the flow, and the flow from RTL to GDS and hand-off views: scan
swap and stitching, floorplan with M7 supply pins, placement, clock trees
with the gates represented on one register tree and SRAM clock chains, repair
at both corners, routing, an ECO stage on the routed database, fill, GDS,
abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC (`make handoff`).
Setup and hold in both modes at SS, TT and FF, clock slew, both clock trees
(insertion and skew, SRAM pins included), routing, DRC, LVS, equivalence,
the RTL match, crossings, structure, gate-level simulation, power, IR drop,
both goals, the record of figures (`runs/signoff.csv`), the Gray buses, the
SLVT share, scan shift through every chain and the four-state run pass.

Open:

- Three pins exceed the 0.32 ns slew limit at SS (worst 0.338 ns), the D
  pins of pass-through stage-2 flops at the end of the stage-to-stage wires.
  The ECO stage repairs them on the extracted parasitics (16 buffers with a
  10% margin, and 6 hold buffers for its 5 ps hold margin), but its
  incremental detailed route stops on a pin without access point (DRT-1231),
  and the routed database then stands (`runs/routing.rst`). This is the one
  item in `signoff/pending`.
- The synthesized design has 60,341 cells against the estimate of about
  48,000. `NUM_LOCATORS` is at 2, the lowest value of its range; nothing was
  padded or cut. The deskew FIFO's two prepared outcomes, which took the worst
  placed path from -0.8 to +79 ps, added about 3,400 cells.
- The router's strap pitch is an assumption (M8 every 21.6 um for each net,
  `doc/integration.rst`).
- Known gaps of the testbench: three mutants survive (a repacker
  video-completion term and the top bit of a deskew search counter, both
  argued to change no output, and a locator-pool gate enable that the
  specified rates never reach); the rx side of a lane reset synchronizer's
  second stage is argued, not tested.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file; `frla.sv` is the top |
| `models/` | Behavioural models of the four SRAM macro types (simulation only) |
| `tb/` | Top-level testbench (`frla_tb.sv`) and reference model (`frla_model.sv`) |
| `constraints/` | SDCs by mode: `frla_func.sdc`, `frla_shift.sdc`, and the flow's `frla_flow.sdc` |
| `flow/` | ORFS configuration and hook scripts by stage |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, units, constraints, review table, integration notes |
| `runs/` | Run table and records of the runs that decided something |
| `tests/` | Scan shift and four-state simulations |
| `tests/cases/` | Inputs that the project's own checks are shown to reject |

## Tools

The project needs the machine's installed tools and nothing from the
network: OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and
the sign-off command `signoff`, which judges the design. Only a `signoff run`
that ends in SIGNOFF PASS is sign-off.

## Test command

```
make ci
```

It runs `signoff run signoff/frla.toml --only lock,design,bench,coverage,mutants`,
then the flow through placement, `signoff run --early` on the placed database,
and the floorplan and scan check (`flow/check_floorplan.tcl`), which is also
shown to reject a bad input. `.ci/run` calls it.

`make signoff` builds the design to GDS, runs the whole `signoff run` and then
the project's own reports and simulations (`make reports reports-bad
simulations`), each of which is shown to reject its bad input in
`tests/cases/`, and writes the hand-off views (`make handoff`, into
`build/handoff`). With `SIGNOFF_FLAGS=--record` it also writes
`runs/signoff.csv`, the figures that later runs are held to. It takes about
two and a half hours on 8 threads and about 27 GB of memory. Other targets:
`make synth`, `make place`, `make cts`, `make route`, `make eco`, `make gds`,
`make check-floorplan`.
