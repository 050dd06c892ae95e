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

Final layout of run v5: video macros in the north row, island and descriptor
macros under the repacker, one deskew macro per lane on the south edge, the
lanes' rx logic (green, south) beside their pins and the pass-through stages
(green) at the west and east edges. Flops are dark blue, other logic light
blue.

## Release 1.0

Release 1.0 is not made, and the design is not signed off: no `signoff run`
has ended in SIGNOFF PASS. The latest whole run, run v5, ended SIGNOFF FAIL
on one check, clock slew at TT: 106.3 ps against 60 ps on 5 of 13,187 clock
pins, the worst on a gated clock net whose flop lies across a video macro
from its clock gate (`runs/clock_slew.rst`, `signoff/pending`). Every other
check of sign-off passed, 27 in all, among them setup and hold in both modes
at SS, TT and FF, slew and capacitance, routing, DRC, LVS, IR drop,
equivalence, gate-level simulation and the goals.

Run v5 is one `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
commit 20cddf4. Its first ECO failed (a wire-bound net that resizing could not
mend, and `repair_timing` stopping on RSZ-0074), so the run was stopped before
sign-off. The same clone was taken to commit f001045, which changes only
`flow/eco.tcl`: the stage keys up to the fill step were unchanged, and the
ECO, the final report, the GDS and sign-off ran again. The own reports,
simulations and views then ran in the same clone on the same database, since
make stops after a failed sign-off. The figures below are run v5's unless a
row names another run; they are not those of a signed-off design.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func and shift, SS, extracted, 5% OCV | not negative | +5.6 ps (func), +23.4 ps (shift, at an output); ECO from -0.3 ps | `signoff run`, v5 |
| Hold slack, func and shift | not negative | +3.8 ps at FF, +14.7 ps at SS | same |
| Slew and capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.286 ns at SS; worst capacitance 20.84 fF against 23.04 fF | same |
| Clock slew, TT | at most 60 ps | **missed**: 106.3 ps on 5 of 13,187 pins | same |
| Port clock skew, core_clk, SS | at most 47.05 ps | 23.5 ps | same |
| Core clock insertion, SS / FF | at most 350 ps | 330.8 / 209.4 ps | `make clock-report`, v5 |
| Core clock skew, SRAM pins included, SS / FF | at most 80 ps | 75.4 / 57.3 ps (SRAM pins at 271.2 to 299.0 ps at SS) | same |
| Lane clocks, insertion and skew, SS | 350 and 80 ps | 136.7 to 139.5 ps, 24.1 to 28.0 ps | same |
| Gray buses, delay and spread, SS | 800 and 250 ps | at most 123.4 ps and 33.2 ps | `make gray-report` and `build/handoff/frla_gray.txt`, v5 |
| Gray buses, delay and spread, FF | 800 and 250 ps | at most 62.2 ps and 15.6 ps | same |
| Static IR drop | at most 3% | 2.51% on VSS (17.5 mV), 1.91% on VDD, fed at the router's M8 crossings (21.6 um, assumed) | `signoff run`, v5 |
| Power, test=workload, TT | recorded | 89.7 mW (macros 70.4 mW) | same |
| Routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | same |
| Equivalence and RTL match | proved | both pass | same |
| Crossings, structure, clock and port constraints, exceptions | listed schemes | pass (10 exceptions, 5,724 of 56,959 endpoints excepted) | same |
| Gate-level bench, synthesized and final netlist | all runs | 24 of 24 | same |
| Bench (sign-off's bench check) | all pass | 19 of 19 items | same |
| Coverage | 90% of lines and branches | 99.24% and 98.49% | same |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | same |
| Lane characters per 1,000 core cycles | at least 2,490 | 2,509 | same (goal) |
| Macro area | at least 7,995 um2 | 7,996.0 um2 | same (goal) |
| Die area | 32,800 to 32,900 um2 | 32,846 um2 | same (goal) |
| SLVT share of cells | at most 25% | 0.3% (175 of 66,541) | `make cell-report`, v5 |
| Outline | rectangle 1.5:1, 52% starting utilization | die 220.88 x 148.70 um, core 216.54 x 144.18 um; 58.1% final | same |
| Cells, synthesized, `NUM_LOCATORS` = 2 | 60,341 planned | 60,341 | `signoff run` (size), v5 |
| Scan shift through all 16 chains, 100 MHz | every chain | 16 of 16 (338 flops on each lane chain, 982 or 983 on each core chain), 1,047 shifts; a cut link and a flop with its scan enable tied low are rejected | `tests/scan_shift.py`, v5 |
| Four-state run, control outputs after reset | none unknown | RTL and final netlist pass (406 core cycles, 0 with an unknown output); a register without reset is rejected in both | `tests/four_state.py`, v5 |
| Skew record, test=skew | lock, no lost or corrupted character | lanes at 0, 96, 31 and 64 characters lock and align; 14,344 characters compared, 0 lost, 0 corrupted, on the RTL and on run v5's final netlist | `tests/skew_record.py`, `runs/skew_record.rst` |

The synthesized design has 60,341 cells, the corrected planned size with
`NUM_LOCATORS` = 2, the lowest value of its range (2 to 4). The original
estimate was about 48,000. The first synthesis already gave 51,282, and the
repacker's descriptor queues (commit a99ac34, +5,687) and the deskew FIFO's
prepared outcomes (commit 84dae7f, +3,372) added the rest. Nothing was padded
or cut (`runs/cell_count.rst`).

The RTL is frozen at commit 84dae7f. A change to the RTL from here on needs a
reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table
(`doc/design_review.rst`), the reference model and the testbench (coverage and
mutants in CI), the frozen RTL, constraints for `func`, `shift` and the flow
with a review of every exception (`doc/constraints.rst`), and the flow from
RTL to GDS: scan swap and stitching, floorplan with M7 supply pins, placement
with an 80 um wire bound, clock trees with the gates represented on one
register tree, clock gate clusters of at most 14 flops and 25 um kept off the
macros, SRAM clock chains,
repair at both corners, routing, an ECO stage on the extracted design (driver
resizing, splitting of wire-bound nets and of nets whose driver has no larger
size, setup repair, and a second route of a
stopped cell's nets or of every net), fill, GDS and the hand-off views
(`make handoff`: GDS, netlist, abstract LEF, Liberty at SS and FF, SPEF, a
standalone SDC for each mode and the Gray-bus report, read back by
`make handoff-check`). Data slew, which missed in runs v3 and v4, passes in
run v5 (worst 0.286 ns against 0.32 ns at SS).

Open:

- Sign-off. Run v5 missed clock slew at TT on one gated clock net (106.3 ps
  against 60 ps, 5 pins). Its clock gate clone sits beside three of its four
  flops, and the fourth lies 23 um away across a video macro. Two other gated
  nets read 63 and 64 ps in a session with the flow's SDC. The clustering
  keeps no cluster from spanning a macro, and the ECO has no clock repair
  (`runs/clock_slew.rst`). The item is in `signoff/pending`.
- The closure run is not one uninterrupted `make signoff`: run v5's clone was
  taken from commit 20cddf4 to f001045 after its first ECO failed, with the
  stage keys up to the fill step unchanged.
- The ECO stage can be slow. In run v5 the router stopped once on DRT-1231
  (a scan enable pin of a lane-3 flop) and routed the changed nets clean
  after a second route of that cell's nets: 42 minutes and 28 GB in all.
- Hold is thin: +3.8 ps at FF, on a scan input into a pass-through flop.
- The lane clocks are declared in no clock group. No path joins two of them,
  and sign-off's exception review rejects a group that matches no path
  (`runs/constraints_review.rst`).
- The router's strap pitch is an assumption (M8 every 21.6 um for each net).
  The M7 straps over the video macros are not pins of the abstract LEF, and
  the `core_clk` pin reaches 0.1 um past the north edge
  (`doc/integration.rst`).
- The hand-off shift SDC resolves another `core_clk` reference register than
  sign-off does (`runs/handoff.rst`).
- Known gaps of the testbench: two mutants survive (a repacker
  video-completion term and the top bit of a deskew search counter), each
  argued in `doc/testbench.rst` to change no output. The locator-pool
  gate-enable mutant is caught by a phase of `test=fec` that runs the lanes
  at 2.0 ns, faster than specified, to reach the pool's give-up rule. The rx
  side of a lane reset synchronizer's second stage is argued, not tested.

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
simulations`), writes the hand-off views (`make handoff`, into
`build/handoff`), and runs the lane-clock and exception reports and the views'
read-back (`make lane-report exception-report handoff-check`). Each own check
is shown to reject its bad input in `tests/cases/`. With
`SIGNOFF_FLAGS=--record` it also writes `runs/signoff.csv`, the figures that
later runs are held to. It takes about three hours on 8 threads, and up to an
hour more when the ECO stage has to route, with up to 29 GB of memory. The
skew record runs on its own (`make skew-record`, about 25 minutes). Other
targets: `make synth`, `make synth-units`, `make place`, `make cts`,
`make route`, `make eco`, `make gds`, `make check-floorplan`.
