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

Final layout of run v4: video macros in the north row, island and descriptor
macros under the repacker, one deskew macro per lane on the south edge, the
lanes' rx logic (green, south) beside their pins and the pass-through stages
(green) at the west and east edges. Flops are dark blue, other logic light
blue.

## Release 1.0

Release 1.0 is not made yet, and the design is not signed off. No `signoff
run` has ended in SIGNOFF PASS. Run v4, one `make signoff SIGNOFF_FLAGS=--record`
in a clean clone of commit 60ffa1d (taken to commit 0be06f5 before its
sign-off step, with the same stage keys at both), ended SIGNOFF FAIL with two
misses, both listed in `signoff/pending`: one pin at 0.330 ns against the
0.32 ns slew limit at SS, and 89.4 ps of clock slew at TT against 60 ps on five
repacker flops. Its setup (+8.1 ps), hold, routing, DRC, LVS, IR drop,
equivalence and every other check passed. Its ECO stage fell back to routing
every net from its guides, clock nets included, after two stops on DRT-1231
(`runs/eco.rst`). The make stopped after sign-off, so run v4's own reports,
simulations and views were not run, and the figures below are still run v3's.

## Targets and results

Figures of whole runs come from run v3 (`make signoff SIGNOFF_FLAGS=--record`
in a clean clone, FLOW_VARIANT base, 8 threads), whose flow predates the slew
fix. Figures marked slewA come from that run's global placement taken through
the current placement repair, routing and ECO stage, measured with the flow's
own extraction, which uses sign-off's rules (`runs/slew.rst`). The block is
one flat level, so sign-off's timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func and shift, SS, extracted, 5% OCV | not negative | +26.0 ps (func), +30.4 ps (shift); slewA +10.2 ps after its ECO (-5.4 ps before) | `signoff run`, v3; ECO stage, slewA |
| Hold slack, func and shift | not negative | +5.0 ps at FF, +10.6 ps at SS; slewA +3.4 ps at FF | same |
| Slew and capacitance | Liberty and SDC limits | v3: 3 pins over 0.32 ns at SS (worst 0.338 ns); slewA: none, worst 315.0 ps, pass-through stage-2 pins at most 158.7 ps; capacitance passes in both | same |
| Clock slew | at most 60 ps | passes | `signoff run`, v3 |
| Core clock insertion, SS / FF | at most 350 ps | 323.8 / 203.9 ps | `make clock-report`, v3 |
| Core clock skew, SRAM pins included, SS / FF | at most 80 ps | 63.6 / 44.8 ps (SRAM pins at 275.3 to 300.2 ps at SS) | same |
| Lane clocks, insertion and skew, SS | 350 and 80 ps | 135.0 to 150.3 ps, 24.2 to 35.0 ps | same |
| Gray buses, delay and spread, SS | 800 and 250 ps | at most 124.0 ps and 38.4 ps | `make gray-report` and `build/handoff/frla_gray.txt`, v3 |
| Gray buses, delay and spread, FF | 800 and 250 ps | at most 62.4 ps and 17.7 ps | same |
| Static IR drop | at most 3% | 2.51% on VSS (17.6 mV), 1.91% on VDD, fed at the router's M8 crossings (21.6 um, assumed) | `signoff run`, v3 |
| Power, test=workload, TT | recorded | 89.3 mW (macros 70.4 mW) | same |
| Routing, DRC, LVS | clean | 0 opens, shorts and rule violations; 0 DRC beyond the stock block's markers; LVS passes | same |
| Equivalence and RTL match | proved | both pass | same |
| Crossings, structure, clock and port constraints, exceptions | listed schemes | pass (10 exceptions, 5,656 of 56,885 endpoints excepted, accounted for in `doc/constraints.rst`) | same |
| Gate-level bench, synthesized and final netlist | all runs | 24 of 24 | same |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench`, commit 7ac373e, and in CI |
| Coverage | 90% of lines and branches | 99.24% and 98.49% | `signoff run --only coverage`, commit 5b13a3e |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | `signoff run --only mutants`, commit 5b13a3e, and in CI |
| Lane characters per 1,000 core cycles | at least 2,490 | 2,509 | `signoff run`, v3 (goal) |
| Macro area | at least 7,995 um2 | 7,996.0 um2 | same (goal) |
| Die area | 32,800 to 32,900 um2 | 32,846 um2 | same (goal) |
| SLVT share of cells | at most 25% | 0.3% (185 of 66,012) | `make cell-report`, v3 |
| Outline | rectangle 1.5:1, 52% starting utilization | die 220.88 x 148.70 um, core 216.54 x 144.18 um; 57.9% final | same |
| Cells, synthesized, `NUM_LOCATORS` = 2 | 60,341 planned | 60,341 | `signoff run` (size), v3 |
| Scan shift through all 16 chains, 100 MHz | every chain | 16 of 16 (338 flops on each lane chain, 982 or 983 on each core chain); a cut link and a flop with its scan enable tied low are rejected | `tests/scan_shift.py`, v3 |
| Four-state run, control outputs after reset | none unknown | RTL and final netlist pass; a register without reset is rejected in both | `tests/four_state.py`, v3 |
| Skew record, test=skew | lock, no lost or corrupted character | lanes at 0, 96, 31 and 64 characters lock and align; 14,344 characters compared, 0 lost, 0 corrupted, on the RTL and on run v3's final netlist | `make skew-record`, `runs/skew_record.rst` |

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
(`doc/design_review.rst`), the reference model and the testbench (12 runs,
coverage and mutants in CI), the frozen RTL, constraints for `func`, `shift`
and the flow with a review of every exception (`doc/constraints.rst`), and the
flow from RTL to GDS: scan swap and stitching, floorplan with M7 supply pins,
placement with an 80 um wire bound, clock trees with the gates represented on
one register tree and SRAM clock chains, repair at both corners, routing, an
ECO stage that routes its changes again after the router stops on a pin
without access point, fill, GDS and the hand-off views (`make handoff`: GDS,
netlist, abstract LEF, Liberty at SS and FF, SPEF, a standalone SDC for each
mode and the Gray-bus report, read back by `make handoff-check`).

Open:

- Sign-off. No whole run has ended in SIGNOFF PASS. Run v4 failed on one
  slew pin (0.330 ns) and on clock slew at TT (89.4 ps on five pins), both in
  `signoff/pending`.
- The ECO stage is slow when it has to route. In run slewA it mended a setup
  miss of -5.4 ps after one failed route and a second route of the stopped
  cell's nets. In run v4 the router stopped twice, on pins of unchanged cells,
  and the stage fell back to routing every net from its guides, which takes
  about as long as the first detailed route and 26 GB.
- The worst slew in run slewA, 315.0 ps against 320 ps, is on a 127-load net
  in lane 1, not on a long wire. The ECO repairs slew only where it misses.
- The lane clocks are declared in no clock group. No path joins two of them,
  and sign-off's exception review rejects a group that matches no path
  (`runs/constraints_review.rst`).
- The router's strap pitch is an assumption (M8 every 21.6 um for each net).
  The M7 straps over the video macros are not pins of the abstract LEF, and
  the `core_clk` pin reaches 0.1 um past the north edge
  (`doc/integration.rst`).
- The hand-off shift SDC resolves another `core_clk` reference register than
  sign-off does, so its shift hold reads 8.8 ps against sign-off's 19.1 ps at
  SS (`runs/handoff.rst`).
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
