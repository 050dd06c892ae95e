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

Final layout of run v8, the signed-off run of release 1.0: video macros in the north row, island and descriptor
macros under the repacker, one deskew macro per lane on the south edge, the
lanes' rx logic (green, south) beside their pins and the pass-through stages
(green) at the west and east edges. Flops are dark blue, other logic light
blue.

## Release 1.0

This is release 1.0 of `frla`, and the design is signed off. The release
rests on run v8, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in
a clean clone of commit 74de827 (24 December 2026, 03:31 to 07:00 UTC on 8
threads), which ended in SIGNOFF PASS:

```
SIGNOFF PASS frla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The same `make signoff` then ran the project's own reports and simulations,
wrote the hand-off views into `build/handoff` and read them back, and every
one passed and rejected its bad input (`runs/reports_v8.txt`). The skew record
ran beside it on the RTL and on run v8's final netlist. The commits after
74de827 change only documents and records, no input of any stage: with the
same clone brought to commit 5ad423e, `make signoff` printed no "inputs
changed", rebuilt nothing and ran `signoff run` again on the same database,
which passed with the record compared (`SIGNOFF PASS frla: 29 passed`,
`record` 16 of 16 items). The run, its verdict lines and the figures before
and after closure are in `runs/release_1_0.rst`.
`runs/signoff.csv` is run v8's record, and every figure below is run v8's
unless its row names another run. Before this run, run v7 (commit 5320423)
failed sign-off on the port clock skew of `core_clk` alone (52.9 ps against
47.05 ps); its cause and fix are in `runs/clock_slew.rst`.

A clean rebuild of release 1.0 (commit 5934b62, 8 threads, another machine)
did not give run v8's database. It matched up to global placement and then
differed (setup +18.05 ps, hold +5.8 ps at FF, 6,790 excepted endpoints), and
its sign-off failed only the `record` check on the excepted endpoints. Two
clean clones of one commit on one machine differed the same way from
detailed placement on. The cause was found in the scan swap, which removed
its unused tie cells in the order of their object addresses
(`runs/repeatability.rst`). Release 1.0 stays buildable from its commit with
that caveat.

## Toward release 1.1

Release 1.1 is not reached. Main carries these changes since release 1.0:

- Repeatable builds: the scan swap removes its ties in name order, so two
  clean clones of one commit give the same database at every stage that was
  compared (through global route on clones of ea37fbb, and through detailed
  route and the ECO, wires included, on the two runs of 6fe5d5b). Stage keys hash paths relative to the
  checkout.
- The reset bounds end at registers and outputs, so their coverage no longer
  follows the number of clock gate clones (`runs/constraints_review.rst`).
- `make signoff` runs the own reports, simulations and views also after a
  failed sign-off run, and then fails.
- Hold repair at global route runs again until every endpoint clears 12 ps,
  and once more after legalization (`runs/hold.rst`).
- The ECO routes only the nets that it changed, in a session where every
  other net is held as special wires, checks that every held net keeps its
  wires exactly (`make eco-wires-bad` shows the check rejecting a lost wire),
  and runs the router's checker on its result and on the routed database
  before it in the same windows (`make eco-check-bad` shows it rejecting a
  moved cell). The router does not apply the corner-spacing and end-of-line
  rules against special wires, so a held route that leaves a new marker is
  replaced by a full route from the guides in a session of its own, which
  keeps no wire (`runs/eco.rst`). It repairs hold to 5 ps at both corners,
  and only pins over a slew or capacitance limit start its driver repair.
- The `core_clk` pin lies wholly inside the die on an M5 track, and the
  floorplan check rejects a pin or an obstruction past the die
  (`runs/supply_pins.rst`).
- Every M7 strap is a supply pin of the abstract LEF, and the drop analysis
  is fed only at those pins (`runs/supply_pins.rst`).
- The hand-off has one SDC per mode and corner, written as sign-off timed
  that mode and corner and checked against sign-off's reference registers.
  The read-back compares its worst slacks with sign-off's within 1 ps and
  every feed point with the LEF's supply pins (`runs/handoff.rst`).

Run v9, one `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
6fe5d5b, ended in SIGNOFF FAIL on `routing` and `drc` alone
(`runs/run_v9.rst`):

```
SIGNOFF FAIL frla (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Every marker (53 in the routing check, 12 in DRC) joins a net that the ECO
routed again to its neighbour, and the ECO's router counted none of them:
against special wires the router does not apply the corner-spacing and
end-of-line rules. The ECO now runs the router's checker on its result and
falls back to a full route in a session of its own when the held route leaves
a new marker (`runs/eco.rst`). Run v10 ran that ECO, and the stages after
it, on a copy of run v9's build folder (commit 07844fe, not a clean run,
`runs/run_v10.rst`): the held round left the same 53 markers, the full route
ended at 0 violations in 51 minutes, and sign-off passed `routing` and `drc`,
which failed only on their pending rows; those rows are removed. Its other
failure is `record`, against run v8's record (4,254 excepted endpoints
against 6,776). Setup +31.7 ps (func) and +27.4 ps (shift) at SS, hold
+7.0 ps at FF in both modes. The next release run writes the record.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func and shift, SS, extracted, 5% OCV | not negative | +22.0 ps (func), +37.5 ps (shift); -3.0 ps before the ECO | `signoff run`, v8 |
| Hold slack, func and shift | not negative | +1.7 ps at FF, +17.2 ps at SS (func) | same |
| Slew and capacitance | Liberty and SDC limits | 0 pins over (electrical, 13 of 13 items; worst data slew 310.1 ps at SS against 320 ps); the ECO left 0 pins within 3% of a limit on its own extraction | same |
| Clock slew, TT | at most 60 ps | 43.1 ps | same |
| Port clock skew, core_clk, SS | at most 47.05 ps | 29.4 ps (mean arrival 260.8 ps); lanes at most 8.2 ps against 150 ps | same |
| Core clock insertion, SS / FF | at most 350 ps | 324.0 / 208.3 ps | `make clock-report`, v8 |
| Core clock skew, SRAM pins included, SS / FF | at most 80 ps | 71.0 / 56.6 ps | same |
| Lane clocks, insertion and skew, SS | 350 and 80 ps | 127.1 to 132.0 ps, 13.3 to 21.1 ps | same |
| Gray buses, delay and spread, SS | 800 and 250 ps | at most 127.3 ps and 33.8 ps | `make gray-report`, v8 |
| Gray buses, delay and spread, FF | 800 and 250 ps | at most 64.3 ps and 16.2 ps | same |
| Static IR drop | at most 3% | 2.51% (17.5 mV) on VSS, 1.91% on VDD, fed at the router's M8 crossings (21.6 um, assumed) | `signoff run`, v8 |
| Power, test=workload, TT | recorded | 91.3 mW (macros 70.4 mW) | same |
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
| SLVT share of cells | at most 25% | 0.3% (207 of 68,010) | `make cell-report`, v8 |
| Outline | rectangle 1.5:1, 52% starting utilization | die 220.88 x 148.70 um, core 216.54 x 144.18 um; 59.0% final | same |
| Cells, synthesized, `NUM_LOCATORS` = 2 | 60,341 planned | 60,341 | `signoff run` (size), v8 |
| Scan shift through all 16 chains, 100 MHz | every chain | 16 of 16 chains traced, 0 failures, 1,047 shifts; a cut link and a flop with its scan enable tied low are rejected | `tests/scan_shift.py`, v8 |
| Four-state run, control outputs after reset | none unknown | RTL and final netlist pass; a register without reset is rejected in both | `tests/four_state.py`, v8 |
| Skew record, test=skew | lock, no lost or corrupted character | lanes at 0, 96, 31 and 64 characters lock and align; 14,344 characters compared, 0 lost, 0 corrupted, on the RTL and on run v8's final netlist | `tests/skew_record.py`, `runs/skew_record.rst` |
| Hand-off views and read-back | every view, no error | 9 files; read back in 3 sessions, a bad SDC rejected | `make handoff handoff-check`, v8 |

The synthesized design has 60,341 cells, the corrected planned size with
`NUM_LOCATORS` = 2, the lowest value of its range (2 to 4). The original
estimate was about 48,000. The first synthesis already gave 51,282, and the
repacker's descriptor queues (commit a99ac34, +5,687) and the deskew FIFO's
prepared outcomes (commit 84dae7f, +3,372) added the rest. Nothing was padded
or cut (`runs/cell_count.rst`).

The RTL is frozen at commit 84dae7f. A change to the RTL from here on needs a
reason from a report, a review or a failing test.

## What is closed and what is open

Closed: sign-off (run v8, SIGNOFF PASS at every target of the
specification), the specification and interface (`doc/`), the review table
(`doc/design_review.rst`), the reference model and the testbench (coverage and
mutants in CI), the frozen RTL, constraints for `func`, `shift` and the flow
with a review of every exception on run v8's final database
(`doc/constraints.rst`), and the flow from RTL to GDS: scan swap and
stitching, floorplan with M7 supply pins, placement with an 80 um wire bound,
clock trees with the gates represented on one register tree, clock gate
clusters of at most 14 flops and 25 um kept off the macros, SRAM clock chains
of at least one buffer, repair at both corners, routing, an ECO stage on the
extracted design (driver resizing, splitting of wire-bound nets and of nets
whose driver has no larger size, setup and hold repair, a held route of the
changed nets checked by the router's checker, or a full route), fill, GDS and the hand-off views
(`make handoff`: GDS, netlist, abstract LEF, Liberty at SS and FF, SPEF, a
standalone SDC for each mode and the Gray-bus report, read back by
`make handoff-check`), with the integration notes (`doc/integration.rst`).
Data slew (missed in runs v3 and v4), clock slew at TT (runs v4 and v5) and
the port clock skew of `core_clk` (run v7) pass in run v8.

Open, with the figures of run v8 unless another run is named:

- Release 1.1 is not signed off. A clean `make signoff SIGNOFF_FLAGS=--record`
  of the present flow, and a second clean run for its `record` check, are
  still to run. On run v9's routed database the ECO's held route leaves 53
  markers that the router does not count, so the ECO routes the whole block
  again (run v10: clean, 51 minutes, 25.8 GB) and keeps no wire: the ECO is
  not incremental on this design. Ways tried to make the held route clean
  are listed in `runs/eco.rst`. The ECO's changes come mostly from five
  wire-bound nets whose slew the global route underestimates (55 pins over
  the limit after routing); repairing them before detailed routing would
  leave the ECO fewer nets. The cause of DRT-1231 in release 1.0's full ECO
  route is argued from the pins' geometry and not proved inside the router.
- Hold in release 1.0 is thin: +1.7 ps at FF. Run v9 reads +5.7 ps.
- The 5.9 ps gap between the ECO's own setup and sign-off's in the clean
  rebuild of release 1.0 was not traced; in runs v8 and v9 the two agree
  within 0.1 ps.
- Repeatability was compared through the ECO's routed database. The second
  run of 6fe5d5b (run v9b) did not reach its sign-off in this session, so
  the `record` check of a second clean run is not shown
  (`runs/repeatability.rst`).
- With the platform's own clock-gate models, no clock passes a gate whose SE
  is held at 1, so a router that times shift with them leaves the gated
  registers and the core-side budgets untimed; sign-off's models pass the
  clock (`doc/integration.rst`).
- The lane clocks are declared in no clock group. No path joins two of them,
  and sign-off's exception review rejects a group that matches no path
  (`runs/constraints_review.rst`).
- The router's strap pitch is an assumption (M8 every 21.6 um for each net).
  In release 1.0's views the M7 straps over the video macros are not LEF pins,
  the `core_clk` pin reaches 0.1 um past the north edge and the shift SDC
  resolves another reference register than sign-off; main fixes all three,
  and none is in a signed-off release yet.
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

`make signoff` builds the design to GDS, runs the whole `signoff run` and then,
whether or not that passed, the project's own reports and simulations (`make
reports reports-bad simulations`), writes the hand-off views (`make handoff`,
into `build/handoff`, which needs the sign-off run's output), and runs the
lane-clock and exception reports, the views' read-back and the ECO's wire
check on a bad input (`make lane-report exception-report handoff-check
eco-wires-bad`). It fails if any of them failed. Each own check is shown to
reject its bad input in `tests/cases/`. With `SIGNOFF_FLAGS=--record` it
also writes `runs/signoff.csv`, the figures that later runs are held to. Run
v9 took about two and a half hours to the end of its sign-off run on 8
threads (55 minutes of it in detailed routing, 15 in the ECO stage), with up
to 27 GB of memory in detailed routing. The
skew record runs on its own (`make skew-record`, about 25 minutes). Other
targets: `make synth`, `make synth-units`, `make place`, `make cts`,
`make route`, `make eco`, `make gds`, `make check-floorplan`.
