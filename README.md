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

![Placed layout](runs/layout_placed.png)

Placed layout (run base-6, commit a99ac34): video macros in the north row,
island and descriptor macros under the repacker, one deskew macro per lane on
the south edge, the lanes' rx logic (green, south) beside their pins and the
pass-through stages (green) at the west and east edges.

## Targets and results

Figures come from runs on the RTL of commit a99ac34, with the flow,
testbench and configuration of commit 6891e09. No figure below is
sign-off: the block has not yet been routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed setup slack at SS (scan flops, clock gates, 5% OCV, 30 ps uncertainty, ideal clocks) | no worse than -47 ps before the first full pass | -0.8 ps (TNS -0.8 ps, one endpoint); +0.1 ps in the CI run | `make place`, run base-6, `runs/placement.rst`; `make ci` on a clean checkout of commit 6891e09 |
| Placed hold slack at SS, ideal clocks | | +9.4 ps (+9.6 ps in the CI run) | run base-6 |
| Lane characters per 1,000 core cycles, full-rate workload | at least 2,490 | 2,509 | `signoff run --only lock,design,bench`, run `test=workload` |
| Bench runs | all pass | 10 of 10 | same |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 17 of 20 | `signoff run --only lock,design,bench,mutants`, commit 6891e09 |
| Cells, synthesized, `NUM_LOCATORS` = 2 | about 48,000 (estimate) | 56,998 | `make synth`, `runs/cell_count.rst`, `runs/placement.rst` |
| Outline | rectangle 1.5:1, 52% starting utilization | die 218.96 x 147.42 um, core 214.60 x 143.10 um; 56% after placement | run base-6 |
| Macro area | all 16 macros, at least 7,995 um2 | 7,996 um2 | floorplan of run base-6 |
| SLVT share of cells | at most 25% | 1 cell (0.0%), placed | run base-6 |
| Constraints before routing | `signoff run --early` passes | lock, placement (taps), exceptions, constrained, sdc pass; SIGNOFF PARTIAL | `signoff run --early` on `3_place.odb` of run base-5 |
| Clock skew, insertion, Gray buses, IR drop, routed timing, DRC, LVS | see the specification | not yet measured | first full pass |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`,
`doc/units.rst`), the review table (`doc/design_review.rst`), the reference
model and the top-level testbench (ten runs, all passing on the RTL), the full
RTL at `NUM_LOCATORS` = 2, constraints for the `func` and `shift` modes and for
the flow (`doc/constraints.rst`), and the flow through detailed placement on
the designed floorplan with 16 scan chains, with placed setup slack within the 47 ps budget
(-0.8 ps) at the slow corner.

Open:

- The synthesized design has 56,998 cells against the estimate of about
  48,000. `NUM_LOCATORS` is at 2, the lowest value of its range, and no value
  comes nearer (`runs/cell_count.rst`); the excess is mainly flops (13,165),
  of which the repacker's descriptor queues and pipeline hold a large share.
  No function was cut to reach the estimate.
- Clock trees, routing, GDS and the whole `signoff run` in both modes have not
  been run. The project's own scripts for clock skew and insertion, the
  Gray-bus report, the SLVT share at sign-off, static IR drop, the scan shift
  simulation and the four-state simulation do not exist yet. Each such target
  is listed in `signoff/pending`.
- The worst placed path runs from lane 2's deskew output register through the
  merge's common pop into lane 0's prefetch FIFO write (12 cells, -0.8 ps with
  ideal clocks). It has no room for clock skew and will be cut in the RTL in
  the first full pass.
- Items listed in `tb/pending` and `signoff/pending` stand with their figures.
- Known gaps of the testbench: the mutant check's survivors (a reset
  synchronizer's second stage never reset, a repacker video-completion term,
  the top bit of a deskew search counter, a locator state bit, a locator-pool
  entry gate enable); the residual class decision (a violated data character
  whose corrected value is a control code) is modelled but not stimulated;
  the write-meets-increment check assumes that requests taken in consecutive
  cycles execute in consecutive cycles, which the interface does not yet
  state. The interface also leaves open whether `tun_data` holds while
  `tun_ready` is low, the header of check characters, and whether violations
  count while FEC is off.
- The flow's unconstrained-endpoint gate was seen to fire on a stand-in
  netlist, not yet on a broken copy of the real one.
- RTL is not frozen.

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

It runs `signoff run signoff/frla.toml --only lock,design,bench,mutants`,
then the flow through placement, `signoff run --early` on the placed database,
and the floorplan and scan check (`flow/check_floorplan.tcl`), which is also
shown to reject a bad input. `.ci/run` calls it.

Other targets: `make synth`, `make floorplan`, `make place` (build under
`build/flow`), `make check-floorplan`.
