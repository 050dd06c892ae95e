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

Final layout (run v2-final): video macros in the north row, island and
descriptor macros under the repacker, one deskew macro per lane on the south
edge, the lanes' rx logic (green, south) beside their pins and the
pass-through stages (green) at the west and east edges. Flops are dark blue,
other logic light blue.

## Targets and results

The RTL is frozen at commit 84dae7f. The figures come from run v2-final:
`make FLOW_VARIANT=v2 gds` on that RTL with the flow files of commit 41a8b12,
then `signoff run` in its five groups on the final database and the project's
own reports and simulations on the same database (`runs/routing.rst`). The
block is one flat level, so sign-off's timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS, extracted, 5% OCV | not negative | -6.4 ps, 3 of 28,022 endpoints (TNS -12.4 ps) | `signoff run --only timing`, v2-final |
| Hold slack, func and shift, FF | not negative | -0.8 ps, 1 endpoint | same |
| Slew and capacitance | Liberty and SDC limits | 245 pins over 0.32 ns at SS, 2 pins over 23.04 fF | same |
| Clock slew | at most 60 ps | 41 of 13,187 clock pins over at TT (82.2 ps) | same |
| Core clock insertion, SS / FF | at most 350 ps | 439.4 / 277.0 ps | `make reports`, `flow/report_clock_tree.tcl`, v2-final |
| Core clock skew, SRAM pins included, SS / FF | at most 80 ps | 115.9 / 80.0 ps | same |
| Lane clocks, insertion and skew, SS | 350 and 80 ps | 198.5 to 208.0 ps, 13.9 to 29.4 ps | same |
| Gray buses, delay and spread, SS | 800 and 250 ps | at most 155.1 ps and 59.1 ps | `flow/report_gray.tcl`, v2-final |
| Gray buses, delay and spread, FF | 800 and 250 ps | at most 79.4 ps and 29.3 ps | same |
| Static IR drop | at most 3% | 2.53% (17.7 mV), fed at the router's M8 crossings (21.6 um, assumed) | `signoff run --only layout`, v2-final |
| Routing, DRC, LVS, antennas | clean | 0 router markers, 0 DRC beyond the stock block's markers, LVS passes | `signoff run --only layout,decks`, v2-final |
| Equivalence and RTL match | proved | both pass | `signoff run --only logic`, v2-final |
| Crossings, structure | listed schemes | pass | same |
| Gate-level bench, synthesized and final netlist | all runs | pass | `signoff run --only function`, v2-final |
| Bench runs | all pass | 12 of 12 | same |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | same, and in CI |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 18 of 20 | same, and in CI |
| Lane characters per 1,000 core cycles | at least 2,490 | 2,509 | run `test=workload` |
| SLVT share of cells | at most 25% | 0.7% (545 of 73,899) | `flow/report_cells.tcl`, v2-final |
| Outline | rectangle 1.5:1, 52% starting utilization | die 220.88 x 148.70 um, core 216.54 x 144.18 um; 55.6% placed, 60.9% final | v2-final |
| Macro area | at least 7,995 um2 | 7,996.0 um2 | same |
| Cells, synthesized, `NUM_LOCATORS` = 2 | about 48,000 (estimate) | 60,341 | `signoff run --only logic` (size), v2-final |
| Scan shift through all 16 chains, 100 MHz | every chain | 16 of 16 (338 flops on each lane chain, 982 or 983 on each core chain) | `tests/scan_shift.py`, v2-final |
| Four-state run, control outputs after reset | none unknown | RTL and final netlist pass | `tests/four_state.py`, v2-final |

Only a `signoff run` that ends in SIGNOFF PASS is sign-off, and this design
is not signed off: the items above that miss are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 84dae7f. Synthesis gives 60,341 cells (13,187
flops, 263 clock gates, `NUM_LOCATORS` = 2). The placed design has 9,363 um2
of standard cells with taps and 7,996 um2 of macros in a die of 220.88 x
148.70 um and a core of 216.54 x 144.18 um, sized at 52% starting
utilization and 1.5:1. A change to the RTL from here on needs a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with both
reviews (`doc/design_review.rst`), the reference model and the testbench
(12 runs, coverage and mutants in CI), the frozen RTL, constraints for `func`,
`shift` and the flow, and the flow from RTL to GDS: scan swap and stitching,
floorplan with M7 supply pins, placement, clock trees with cloned clock gates
and SRAM clock chains, repair at both corners, routing, fill and GDS. Routing,
DRC, LVS, equivalence, the RTL match, crossings, structure, gate-level
simulation, power, IR drop, the Gray buses and the SLVT share pass.

Open, each with its figure in `signoff/pending`:

- Setup at SS misses by 6.4 ps on three endpoints, and hold at FF by 0.8 ps
  on one scan hop. 245 pins exceed the slew limit at SS, most on the
  scan-enable net of the cloned clock gates. An ECO stage on the routed
  database is planned and not yet written.
- The core clock tree misses its limits at SS: 439.4 ps of insertion and
  115.9 ps of skew. The stock tree builder balances the clock gates on a tree
  of their own against the free registers, and gate cloning and SRAM chains
  were not enough (`runs/clock_tree.rst`). The gated branches need to be
  balanced against the register tree by the flow itself.
- The synthesized design has 60,341 cells against the estimate of about
  48,000. `NUM_LOCATORS` is at 2, the lowest value of its range; nothing was
  padded or cut. The deskew FIFO's two prepared outcomes, which took the worst
  placed path from -0.8 to +79 ps, added about 3,400 cells.
- The flow SDC bounds `scan_en` into the lanes at 800 ps like any lane
  crossing, so repair spends time on paths that sign-off does not time that
  way.
- The router's strap pitch is an assumption (M8 every 21.6 um for each net,
  `doc/integration.rst`).
- `make signoff` has not yet run as one piece from a clean checkout; the
  sign-off checks ran in five groups on run v2-final, and the record check's
  `runs/signoff.csv` is not yet written.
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
`tests/cases/`. It takes about two hours on 8 threads and about 26 GB of
memory. Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make check-floorplan`.
