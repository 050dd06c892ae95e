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

Final layout of run v7: video macros in the north row, island and descriptor
macros under the repacker, one deskew macro per lane on the south edge, the
lanes' rx logic (green, south) beside their pins and the pass-through stages
(green) at the west and east edges. Flops are dark blue, other logic light
blue.

## Release 1.0

Release 1.0 is not made, and the design is not signed off: no `signoff run`
has ended in SIGNOFF PASS. The latest whole run, run v7, is one uninterrupted
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit 5320423. It
ended SIGNOFF FAIL on one check, `clocks`, with one item: the port clock skew
of `core_clk` at SS, 52.9 ps against 47.05 ps on 15 of 692 port registers,
the worst a tunnel-output register behind a clone of its clock gate
(`runs/clock_slew.rst`, `signoff/pending`). Clock slew at TT, which failed
runs v4 and v5, passed at 44.1 ps against 60 ps. Every other check of
sign-off passed, 27 in all, among them setup and hold in both modes at SS, TT
and FF, slew and capacitance, routing, DRC, LVS, IR drop, equivalence,
gate-level simulation and the goals.

make stops after a failed sign-off, so the own reports, simulations and views
ran after it in the same clone on the same database (`make -k -j4 reports
reports-bad simulations handoff lane-report lane-report-bad exception-report
exception-report-bad handoff-check handoff-check-bad`), and the skew record
beside them. The figures below are run v7's unless a row names another run;
they are not those of a signed-off design. `runs/signoff.csv` is run v7's
record.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func and shift, SS, extracted, 5% OCV | not negative | +26.5 ps (func), +31.6 ps (shift); +24.9 ps before the ECO | `signoff run`, v7 |
| Hold slack, func and shift | not negative | +5.5 ps at FF, +18.1 ps at SS | same |
| Slew and capacitance | Liberty and SDC limits | 0 pins over (electrical, 13 of 13 items); the ECO left 0 pins within 3% of a limit on its own extraction | same |
| Clock slew, TT | at most 60 ps | 44.1 ps | same |
| Port clock skew, core_clk, SS | at most 47.05 ps | **missed**: 52.9 ps on 15 of 692 port registers (mean arrival 261.4 ps) | same |
| Core clock insertion, SS / FF | at most 350 ps | 336.9 / 210.4 ps | `make clock-report`, v7 |
| Core clock skew, SRAM pins included, SS / FF | at most 80 ps | **missed** at SS: 83.2 ps; 58.0 ps at FF | same |
| Lane clocks, insertion and skew, SS | 350 and 80 ps | 127.1 to 132.6 ps, 13.9 to 21.2 ps | same |
| Gray buses, delay and spread, SS | 800 and 250 ps | at most 126.9 ps and 34.0 ps | `make gray-report`, v7 |
| Gray buses, delay and spread, FF | 800 and 250 ps | at most 64.1 ps and 16.3 ps | same |
| Static IR drop | at most 3% | 2.51% (17.5 mV), fed at the router's M8 crossings (21.6 um, assumed) | `signoff run`, v7 |
| Power, test=workload, TT | recorded | 91.2 mW (macros 70.4 mW) | same |
| Routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | same |
| Equivalence and RTL match | proved | both pass | same |
| Crossings, structure, clock and port constraints, exceptions | listed schemes | pass (10 exceptions, 6,776 of 58,089 endpoints excepted) | same |
| Gate-level bench, synthesized and final netlist | all runs | 24 of 24 | same |
| Bench (sign-off's bench check) | all pass | 19 of 19 items | same |
| Coverage | 90% of lines and branches | 99.24% and 98.49% | same |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | same |
| Lane characters per 1,000 core cycles | at least 2,490 | 2,509 | same (goal) |
| Macro area | at least 7,995 um2 | 7,996.0 um2 | same (goal) |
| Die area | 32,800 to 32,900 um2 | 32,846 um2 | same (goal) |
| SLVT share of cells | at most 25% | 0.3% (211 of 67,623) | `make cell-report`, v7 |
| Outline | rectangle 1.5:1, 52% starting utilization | die 220.88 x 148.70 um, core 216.54 x 144.18 um; 58.9% final | same |
| Cells, synthesized, `NUM_LOCATORS` = 2 | 60,341 planned | 60,341 | `signoff run` (size), v7 |
| Scan shift through all 16 chains, 100 MHz | every chain | 16 of 16 chains traced, 0 failures, 1,047 shifts; a cut link and a flop with its scan enable tied low are rejected | `tests/scan_shift.py`, v7 |
| Four-state run, control outputs after reset | none unknown | RTL and final netlist pass; a register without reset is rejected in both | `tests/four_state.py`, v7 |
| Skew record, test=skew | lock, no lost or corrupted character | lanes at 0, 96, 31 and 64 characters lock and align; 14,344 characters compared, 0 lost, 0 corrupted, on the RTL and on run v7's final netlist | `tests/skew_record.py`, `runs/skew_record.rst` |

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
`make handoff-check`). Data slew, which missed in runs v3 and v4, and clock slew at TT, which missed
in runs v4 and v5, pass in run v7.

Open:

- Sign-off. Run v7 missed the port clock skew of `core_clk` at SS (52.9 ps
  against 47.05 ps on 15 of 692 port registers), and the own clock report
  reads 83.2 ps of `core_clk` skew at SS against 80 ps. The worst register,
  `u_tunnel_out.main_word[93]`, is behind clone 12 of its clock gate. Each
  gate is balanced on the tree through one of its flops, so its flops come
  the gate's delay after the free registers; run v5, with fewer and larger
  clusters, had 23.5 ps and 75.4 ps. Which of the 15 registers sit behind
  which gates has not been read yet (`runs/clock_slew.rst`). The item is in
  `signoff/pending`.
- The ECO stage can be slow. In run v7 the router stopped twice on DRT-1231
  (scan enable pins of repacker flops) and then routed every net again from
  its guides, to 0 violations: about 70 minutes and 27 GB in all.
- Hold is thin: +5.5 ps at FF in run v7.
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
