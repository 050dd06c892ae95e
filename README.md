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

Final layout of run v16, the signed-off run of release 1.4: video macros in
the north row, island and descriptor macros under the repacker, one deskew
macro per lane on the south edge, the lanes' rx logic (green, south) beside
their pins and the pass-through stages (green) at the west and east edges.
Flops are dark blue, other logic light blue.

## Release 1.4

Release 1.4 is the latest release of `frla`, a new layout from synthesis of
release 1.3's RTL with one change in the repacker. Each descriptor queue
holds 127 packets (*Specification*, section Merge, repack and tunnel
output), so a queue that fills while its head is at an odd entry keeps
every descriptor, and a header that finds its queue full is dropped and
counted in `PKT_DROP` (*Interface*, section FRL packets). The phases `full
video queue` and `full island queue` of `test=backpressure` fill each queue
from an odd read position with `tun_ready` low and check every forwarded
packet. They fail on release 1.3's RTL and pass on this one
(`doc/testbench.rst`, section Directed phases; `runs/release_1_4.rst`).

Release 1.4 rests on run v16, one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit dfd7cd7 (26 December
2026, 19:22 to 22:56 UTC, 8 threads), which ended in SIGNOFF PASS:

```
SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
```

The machine ran nothing else during run v16 but the function checks of
the same commit (`make function-check` on 4 cores, 19:22 to 19:28 UTC,
during synthesis and placement). The same `make` ran the project's own reports,
simulations, views, read-back and bad inputs, and every one passed and
rejected its bad input (`runs/reports_v16.txt`). `runs/signoff.csv` holds
run v16's record for `frla`. The figures in this README and in
`doc/integration.rst` are run v16's unless another run is named. The
commits after dfd7cd7 change documents and records only.

## Release 1.3

Release 1.3 is built from commit 4ae61c4 (`make signoff` there), a new
layout of the RTL from synthesis. Its descriptor queues take 128
descriptors, and a queue that fills while its head is at an odd entry loses
that head's descriptor, which release 1.4 mends. The sources carry release
1.2's counter rule, under which a write fetches and clears a counter (*Interface*, section Configuration requests),
and four mends at the ports:

- Lanes whose SSBs are written in the same core cycle, with the rx clocks in
  phase and no skew, align on their next SSB.
- Islands of 9 characters as dense as the source rule allows are forwarded at
  full rate. The reader sends the next header with the last read of the
  packet before and reads the heads of both descriptor queues in one cycle.
  A header is dropped while the island entry queue or the video descriptor
  FIFO holds 16 or more, which packets of 8 or more characters at the link
  rate never reach.
- A response that waits at a packet boundary goes before the next packet,
  even when that packet's first word already waits in the tunnel output's
  skid register.
- A packet cut short by a PKT or another control character gives its room and
  queue entry back in its own cycle, so the header after it sees the space.

Each mend has a directed phase in the testbench that fails on release 1.2's
RTL and passes on this one (`doc/testbench.rst`, section Directed phases).
The causes, the fixes, the simulations that sized the descriptor queues and
the runs are in `runs/release_1_3.rst`.

Release 1.3 rests on run v15, one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 4ae61c4 (26 December
2026, 13:29 to 17:34 UTC, 8 threads, alone on the machine), which ended in
SIGNOFF PASS:

```
SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
```

The same `make` ran the project's own reports, simulations, views,
read-back and bad inputs, and every one passed and rejected its bad input
(`runs/reports_v15.txt`). `runs/signoff.csv` holds run v15's record for
`frla` at commit f9c299c. The commits from 4ae61c4 to f9c299c change
documents and records only.

Release 1.2's ECO (`eco/`: its patches, scripts and make targets in
`eco/eco.mk`, its sign-off configuration `signoff/frla_eco1.toml` and its
faults `tests/faults/eco_*.patch`) is not part of the build or CI from
release 1.3 on. It runs at release 1.2's commit, 7110b05, with `make
signoff` there.

## Release 1.2

Release 1.2 is built from commit 7110b05 (`make signoff` there), and the
text of this section describes that commit. It makes a counter write a fetch and clear:
a write answers with the counter before its own cycle's increments and
leaves only those increments, so that firmware that polls by writes alone
counts every event once (*Interface*, section Configuration requests,
revision 1.2). The change is an ECO on release 1.1's final database. The
frozen design's RTL, scripts and `signoff/frla.toml` stay as release 1.1
has them (`make base-check`), and the change is a set of patches in `eco/`
that `make eco-src` applies to copies in `build/eco1/src`: the RTL of
`frla_config` alone, the reference model and the testbench. The ECO stage
(`eco/eco.mk`, described in `runs/eco.rst`) synthesizes the patched RTL
with the base's settings, copies the changed registers' cones into release
1.1's final database, places the new cells in free sites with every start
cell in place, routes only the ECO's nets and the held nets that the route
names, checks the result against release 1.1's database with the router's
checker and wire by wire, times it at SS and FF in both modes and writes
flow variant `eco1`. It has its own sign-off configuration,
`signoff/frla_eco1.toml`, with the same locked limits, a `[frozen]` table
written from the stage's own lists, and the ECO's targets.

Release 1.2 rests on run v12, one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 7110b05 (25 December
2026, 14:11 to 18:52 UTC, 8 threads, alone on the machine). It rebuilt
release 1.1's database with the same dumps as run v11 at every stage,
signed it against run v11's record, applied the ECO and signed the changed
design, and both ended in SIGNOFF PASS:

```
SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS frla_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
```

The same `make` ran the own reports, simulations, views, read-back and bad
inputs of both designs, and every one passed and rejected its bad input
(`runs/reports_v12.txt`, `runs/reports_v12_eco1.txt`). The ECO's databases
equal those of run eco1, its development run on a copy of run v11's build
folder, at every step. The changed design's record is in `runs/signoff.csv`
under `frla_eco1`; release 1.1's rows are unchanged.

Run v12b, a second clean clone of commit 7110b05, ran `make signoff`
without `--record` alone on the machine (25 December 2026, 20:06, to
26 December, 00:27 UTC, 8 threads). Its databases dump to run v12's at
every stage of both designs, and both sign-off runs passed with `record`
compared, release 1.1's against run v11's rows and the changed design's
against run v12's:

```
SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS frla_eco1: 31 passed; not applicable: antenna, rebuilt, levels
```

Its own reports, simulations, views and bad inputs passed again
(`runs/reports_v12b.txt`, `runs/reports_v12b_eco1.txt`). The runs, the before-and-after table and the stage's figures
are in `runs/release_1_2.rst`; the ECO's layout is in `runs/layout_eco1.png`
(run eco1, the same database).

| ECO target | Limit | Run v12 |
|---|---|---|
| Start cells moved or resized | none outside the patch's cones | 0 moved, 0 resized (`[frozen]` placement and the goals); 86 gates of the old cones removed, 176 cells added, 223 fill cells taken out under them |
| Nets routed again | the ECO's nets and listed held nets | 386 ECO nets and 6 held nets, each named by a violation or a new marker; 70,267 held nets keep their wires exactly |
| Route clean | 0 violations, no new checker marker | 0 and 0, in five rounds |
| Route time and memory, 8 threads | 15 minutes and 12 GB | router rounds 13.4 minutes, 24.7 minutes with the four checker runs; 15.6 GB in the first round, 12.3 GB in the checker: memory missed, time missed with the checks (run v12b: 12.7 and 23.4 minutes, 15.7 GB) |
| Setup, SS and FF, both modes | not negative | +26.5 ps (shift, SS), +31.7 ps (func, SS) |
| Hold, SS and FF, both modes | at least +5 ps | +6.6 ps (FF, both modes) |
| Release 1.1's limits | all | SIGNOFF PASS, 30 checks |
| Port clock skew, core_clk, SS | at most 47.05 ps | 29.35 ps (run v11: 29.17 ps) |
| Static IR drop | at most 3% | 2.51% on VSS, 1.91% on VDD, as run v11 |

The clock trees, their cells and wires are release 1.1's (`[frozen]`
clock_tree, and the wire check holds every clock net). The core clock's mean
arrival at SS rose by 0.4 ps, from 267.4 to 267.8 ps. In sign-off's SS
parasitics, 473 of 1,828 clock nets changed capacitance, by at most
0.93 fF, through their coupling to the nets that the ECO routed or removed
(`runs/spef_coupling.py`, `runs/release_1_2.rst`).

## Release 1.1

This is release 1.1 of `frla`, and the design is signed off. The release
rests on run v11, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in
a clean clone of commit a6811d4 (25 December 2026, 01:35 to 06:02 UTC on 8
threads), which ended in SIGNOFF PASS:

```
SIGNOFF PASS frla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The same `make signoff` then ran the project's own reports and simulations,
wrote the hand-off views into `build/handoff` and read them back, and every
one passed and rejected its bad input (`runs/reports_v11.txt`). The skew
record ran beside it, after its sign-off run, on its RTL and final netlist,
and passed (`runs/skew_record.rst`).

Run v11b, a second clean clone of the same commit on the same machine,
started 20 seconds after run v11, ran `make signoff` without `--record`.
Its databases equal run v11's at every stage through detailed routing, wires
included, and its ECO made the same 50 repairs and found the same 53 new
markers after its held round. Its full route was then killed by the kernel
for lack of memory while run v11's sign-off run ran beside it. The ECO let
the routed database stand (FLW-0993), and sign-off failed `electrical` alone,
on the slew misses that the ECO repairs, and passed the other 28 checks,
`record` among them against run v11's record copied into its clone.
Its ECO stage, run again alone in the same clone from its own routed
database (`make final`, 05:44 to 06:51 UTC), made the same repairs, routed
every net again in 47 minutes to 0 violations and wrote the same database
as run v11: the final databases of the two runs agree in every cell and
every wire. Its sign-off run on that database (`make signoff-run`, 06:52 to
07:05 UTC) then ended in `SIGNOFF PASS frla: 29 passed`, `record` included,
with all 112 of sign-off's figures equal to run v11's but the RTL
simulation's run time (`runs/release_1_1.rst`).

The runs, their verdict lines, the comparison and the figures before and
after are in `runs/release_1_1.rst`. `runs/signoff.csv` is run v11's record,
and every figure below is run v11's unless its row names another run. The
RTL is the frozen RTL of release 1.0 (commit 84dae7f).

Release 1.1 changes the flow, the constraints and the hand-off, not the
design:

- Repeatable builds. The scan swap removes its unused tie cells in name
  order, where it took them in the order of their object addresses, and
  stage keys hash file content and paths relative to the checkout. Two clean
  clones of one commit now give the same database at every stage compared
  (`runs/repeatability.rst`, `runs/release_1_1.rst`).
- The reset bounds end at registers and outputs, so their coverage no longer
  follows the number of clock gate clones: 4,254 of 58,078 endpoints are
  excepted, and no endpoint that was timed before is excepted
  (`runs/constraints_review.rst`).
- `make signoff` runs the own reports, simulations and views also after a
  failed sign-off run, and then fails.
- Hold repair at global route runs again until every endpoint clears 12 ps,
  and once more after legalization; the ECO repairs hold to 5 ps at both
  corners in both modes (`runs/hold.rst`). Hold at FF is +7.0 ps, against
  +1.7 ps in release 1.0.
- The ECO reads the router's violation count of each route and refuses a
  route that does not end at 0. It routes the nets that it changed in a session where every other net is held
  as special wires, checks that each held net keeps its wires exactly, and
  runs the router's checker on the result and on the routed database before
  it in the same windows; `make eco-wires-bad` and `make eco-check-bad` show
  both checks rejecting a bad input (`runs/eco.rst`).
- The `core_clk` pin lies wholly inside the die on an M5 track, and the
  floorplan check rejects a pin or an obstruction past the die
  (`runs/supply_pins.rst`).
- Every M7 strap is a supply pin of the abstract LEF, and the drop analysis
  is fed only at those pins (`runs/supply_pins.rst`).
- The hand-off has one SDC per mode and corner, written as sign-off timed
  that mode and corner and checked against sign-off's reference registers.
  The read-back compares its worst slacks with sign-off's within 1 ps and
  every feed point with the LEF's supply pins (`runs/handoff.rst`).

The ECO of release 1.1 is not incremental on this design. Against special
wires the router keeps only the minimum spacing and does not apply the
corner-spacing and end-of-line rules, so the held route of run v11's 71
changed nets left new markers of those rules, which the checker found, and
the ECO routed every signal net again from its guides in a session of its
own: 51 minutes at 25.8 GB, ending at 0 violations, in an ECO stage of
1 h 6 min. Eight ways to make the held route clean failed; they are listed
in `runs/eco.rst`. Most of the ECO's changes come
from five wire-bound nets whose slew the global route underestimates (55
pins over the limit after routing); repairing them before detailed routing
would leave the ECO few nets.

## Release 1.0

Release 1.0 rests on run v8, one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 74de827 (24 December
2026, 03:31 to 07:00 UTC on 8 threads), which ended in SIGNOFF PASS:

```
SIGNOFF PASS frla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The same `make signoff` ran the project's own reports and simulations, the
hand-off views and their read-back, and every one passed
(`runs/reports_v8.txt`). With the same clone brought to commit 5ad423e,
which changed only documents and records, `make signoff` rebuilt nothing and
`signoff run` passed again with the record compared (`SIGNOFF PASS frla: 29
passed`). The run and its figures are in `runs/release_1_0.rst`; its record
is `runs/signoff.csv` at commit 5ad423e.

A clean rebuild of release 1.0 (commit 5934b62, 8 threads, another machine)
did not give run v8's database. It matched up to global placement and then
differed (setup +18.05 ps, hold +5.8 ps at FF, 6,790 excepted endpoints), and
its sign-off failed only the `record` check on the excepted endpoints. Two
clean clones of one commit on one machine differed the same way from
detailed placement on. The cause was the scan swap, which removed its unused
tie cells in the order of their object addresses (`runs/repeatability.rst`).
Release 1.0 stays buildable from its commit with that caveat: a rebuild
gives a database that passes every check but `record`, not run v8's.

## Targets and results

The figures below are those of release 1.4's signed-off layout, run v16,
with the RTL of commit dfd7cd7. Release 1.3 rests on run v15, releases 1.1
and 1.2 on run v11 and its ECO, whose figures are in `runs/release_1_3.rst`,
`runs/release_1_1.rst` and `runs/release_1_2.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func and shift, SS, extracted, 5% OCV | not negative | +10.1 ps (func), +20.6 ps (shift); +14.2 ps before the ECO | `signoff run`, v16 |
| Hold slack, func and shift | not negative | +5.9 ps at FF (both modes), +16.1 ps at SS (func) | same |
| Slew and capacitance | Liberty and SDC limits | 0 pins over (electrical, 13 of 13 items; worst data slew 307.9 ps at SS and 301.7 ps at FF against 320 ps, worst load 23.02 fF against 23.04 fF at FF); 97 slew misses before the ECO, 0 after it on its own extraction | same |
| Clock slew, TT | at most 60 ps | 59.7 ps, at `u_repack.island_queue_count[1]` | same |
| Port clock skew, core_clk, SS | at most 47.05 ps | 25.1 ps (mean arrival 253.7 ps); lanes at most 17.5 ps against 150 ps | same |
| Core clock insertion, SS / FF | at most 350 ps | 304.1 / 184.0 ps | `make clock-report`, v16 |
| Core clock skew, SRAM pins included, SS / FF | at most 80 ps | 64.6 / 47.0 ps | same |
| Lane clocks, insertion and skew, SS | 350 and 80 ps | 128.7 to 142.2 ps, 15.7 to 32.8 ps | same |
| Gray buses, delay and spread, SS | 800 and 250 ps | at most 133.1 ps and 38.3 ps | `make gray-report`, v16 |
| Gray buses, delay and spread, FF | 800 and 250 ps | at most 67.2 ps and 18.3 ps | same |
| Static IR drop | at most 3% | 2.50% (17.5 mV) on VSS, 1.91% on VDD, fed only at the LEF's M7 supply pins where the router's M8 straps cross them (21.6 um, assumed) | `signoff run`, v16 |
| Power, test=workload, TT | recorded | 91.1 mW (macros 70.4 mW) | same |
| Routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | same |
| Equivalence and RTL match | proved | both pass | same |
| Crossings, structure, clock and port constraints, exceptions | listed schemes | pass (10 exceptions, 4,296 of 56,730 endpoints excepted) | same |
| Gate-level bench, synthesized and final netlist | all runs | 24 of 24 | same |
| Bench (sign-off's bench check) | all pass | 19 of 19 items | same |
| Coverage | 90% of lines and branches | 99.75% and 98.87% | same |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | same |
| Lane characters per 1,000 core cycles | at least 2,490 | 2,509 | same (goal) |
| Macro area | at least 7,995 um2 | 7,996.0 um2 | same (goal) |
| Die area | 32,800 to 32,900 um2 | 32,846 um2 | same (goal) |
| SLVT share of cells | at most 25% | 0.4% (247 of 68,149) | `make cell-report`, v16 |
| Outline | rectangle 1.5:1, 52% starting utilization | die 220.88 x 148.70 um, core 216.54 x 144.18 um; 52.0% at floorplan, 58.7% final | same |
| Cells, synthesized, `NUM_LOCATORS` = 2 | 60,341 planned | 60,643 | `signoff run` (size), v16 |
| Scan shift through all 16 chains, 100 MHz | every chain | 16 of 16 chains traced, 0 failures, 1,021 shifts; a cut link and a flop with its scan enable tied low are rejected | `tests/scan_shift.py`, v16 |
| Four-state run, control outputs after reset | none unknown | RTL and final netlist pass; a register without reset is rejected in both | `tests/four_state.py`, v16 |
| Skew record, test=skew | lock, no lost or corrupted character | lanes at 0, 96, 31 and 64 characters lock and align; 14,344 characters compared, 0 lost, 0 corrupted, on the RTL and on run v16's final netlist | `tests/skew_record.py`, `runs/skew_record.rst` |
| Hand-off views and read-back | every view, no error | 11 files; read back in 5 sessions, worst slacks equal to sign-off's per mode at SS and FF, every feed point on a supply pin; three bad inputs rejected | `make handoff handoff-check`, v16 |

The RTL of release 1.1 synthesized to 60,341 cells, the corrected planned
size with `NUM_LOCATORS` = 2, the lowest value of its range (2 to 4), and
release 1.4's RTL to 60,643 (run v16). The original
estimate was about 48,000. The first synthesis already gave 51,282, and the
repacker's descriptor queues (commit a99ac34, +5,687) and the deskew FIFO's
prepared outcomes (commit 84dae7f, +3,372) added the rest. Nothing was padded
or cut (`runs/cell_count.rst`).

The RTL was frozen at commit 84dae7f. A change to the RTL needs a reason
from a report, a review or a failing test; release 1.3's mends and release
1.4's queue change each rest on a directed test that fails without them.

## What is closed and what is open

Release 1.4, closed: each descriptor queue holds 127 packets, and a full
queue read from an odd position keeps every descriptor; the phases `full
video queue` and `full island queue` of `test=backpressure` fail on release
1.3's RTL and pass on release 1.4's; the specification, units document and
testbench document state the capacity; sign-off of the new layout (run v16,
SIGNOFF PASS, 29 checks, with every own report, simulation, view, read-back
and bad input passing).

Release 1.3, closed: the four mends, each with a directed test that fails on
release 1.2's RTL; the counter rule and its tests in the sources, with the
unit check of saturation and its bad input in `make ci` and the two counter
faults in `signoff/frla.toml`; the documents brought true of the design
(fourteen statements of the interface, specification and integration notes,
and the derivation of the island buffer, the descriptor queues and the
sustained rate for the mended reader); the outline fixed as coordinates and
held by the floorplan check.

Open, for release 1.4 (run v16):

- Margins are thin. Hold at FF is +5.9 ps in both modes, on the input path
  `cfg_data[4]` to `u_config.request_data[4]`, so it faces the router's own
  hold budget at that port (`doc/integration.rst`), and setup at SS in `func` +10.1 ps, on the
  repacker's pending read to the island buffer's write data. The clock slew
  at TT is 59.7 ps against 60 ps, at `u_repack.island_queue_count[1]`, the
  core clock's latest sink, and the worst load 23.02 fF against 23.04 fF.
  Every limit is met.
- The ECO's held route did not end clean in run v16 (4 violations, 34 new
  markers) nor in any run of release 1.3, so each routed every net again
  (45 minutes, 25.0 GB in run v16), as in release 1.1.
- The dense-island phase that sizes the island queue (73 islands waiting at
  most, 127 held) was measured on instrumented copies of the RTL outside the
  repository; the project's bench does not report the figure.
- No second clean run of the release commit was made for release 1.4 or
  1.3 (releases 1.1 and 1.2 had one).
- The phases `full video queue` and `full island queue` find the head odd
  only because the reader takes four descriptors, an even number, into its
  output stages while `tun_ready` is low. If that depth became odd, the
  phases would fill the queue from an even head and no longer test the case.

Closed: sign-off (run v16, SIGNOFF PASS at every target of the
specification, release 1.4; run v15 for release 1.3; run v11 for release
1.1; run v8 for release 1.0), the specification and
interface (`doc/`), the review table (`doc/design_review.rst`), the
reference model and the testbench (coverage and mutants in CI), the frozen
RTL, constraints for `func`, `shift` and the flow with a review of every
exception (`doc/constraints.rst`), and the flow from RTL to GDS: scan swap
and stitching, floorplan with M7 supply pins, placement with an 80 um wire
bound, clock trees with the gates represented on one register tree, clock
gate clusters of at most 14 flops and 25 um kept off the macros, SRAM clock
chains of at least one buffer, repair at both corners, routing, an ECO stage
on the extracted design (driver resizing, splitting of wire-bound nets and
of nets whose driver has no larger size, setup and hold repair, a held route
of the changed nets checked by the router's checker, or a full route), fill,
GDS and the hand-off views (`make handoff`: GDS, netlist, abstract LEF,
Liberty at SS and FF, SPEF, a standalone SDC for each mode and corner and
the Gray-bus report, read back by `make handoff-check`), with the
integration notes (`doc/integration.rst`). Two clean runs of one commit
give the same databases, wires included, and the same sign-off figures
(runs v11 and v11b).

Release 1.2 (run v12): the change as patches with the specification's
revision 1.2, the review's rows, the write-only poll of all 20 counters in
the patched bench, the unit check of saturation, two faults, the functional
patch with its own equivalence check, the site choice, the held route that
ends clean against the router's checker and keeps every other wire, the
ECO's sign-off (SIGNOFF PASS, 30 checks, its own record), release 1.1's
database rebuilt and signed against its record in the same run, the
views' comparison with release 1.1's, and a second clean run of the same
commit (run v12b) with the same databases of both designs and both records
passed.

Open for release 1.2:

- The ECO's route missed its targets of 15 minutes and 12 GB at 8 threads.
  In run v12 the router's five rounds took 13.4 minutes, the first 9.2
  minutes at 15.6 GB, and the four runs of the router's checker over the
  whole block (three on the clean rounds' results, one on the database
  before) 10.8 minutes more at up to 12.3 GB: 24.7 minutes in all, and
  23.4 minutes in run v12b. In the first round,
  pin access over the whole block took 2.2 minutes; the router's sixth
  iteration took 2.3 minutes and raised its memory from 5.9 to 13.8 GB
  (peak 15.2 GB) to go from 24 violations to 3, and the three after it left
  those 3, shorts against held M2 wires that only the next round frees. The
  checker builds the whole block to check five boxes. Ending every round
  before that iteration was tried after run v12: the first round then took
  5.7 minutes at 7.6 GB, but the rounds did not end clean in five
  (`runs/release_1_2.rst`). The lead not tried is to route and check a crop
  around the ECO's nets.
- The ECO routed 6 held nets again, each named by a router violation or a
  new checker marker, and the stub of one net alone was cleared by an
  obstruction for one round (`runs/eco.rst`).
- The timing views of release 1.2 differ from release 1.1's in 1,008 of
  1,318 arcs, by at most 1.73 ps at SS. The largest are on `cfg_data`, on the
  ECO's paths; the others follow the core clock's arrivals, which moved by
  less than 1 ps through the clock nets' coupling to the ECO's new and
  removed wires (`doc/integration.rst`, `runs/release_1_2.rst`). The
  hand-off's aim for release 1.2, arcs that differ only where the ECO's
  paths meet a port, is therefore not met to the letter.
- The DRC check's stock-rule markers (not judged) rose from 28,672 to 28,809
  in its 69 windows; they were not located against the ECO's cells.
- The ECO's own timing session reads the platform's clock-gate models and
  so, in `shift`, leaves the registers behind gates with SE held at 1
  untimed: its shift hold reads +8.3 ps at FF where sign-off reads +6.6 ps
  (the same gap on release 1.1's database). Sign-off's figures meet the
  ECO's margin (`runs/eco.rst`).
- The base's own repair stage still lets a routed database stand when its
  full route dies (run v11b); that stays as it is in release 1.1. The ECO's
  stage stops `make` there instead.

Open, with the figures of run v11 unless another run is named:

- The ECO is not incremental on this design. Its held route leaves markers
  of the corner-spacing and end-of-line rules against held nets, which the
  router does not check against special wires, so it routes the whole block
  again (51 minutes, 25.8 GB in run v11) and keeps no wire of the first route. The ways tried to
  make the held route clean are listed in `runs/eco.rst`. Repairing the five
  wire-bound nets before detailed routing, which would leave the ECO few
  nets, is not done. The cause of DRT-1231 in release 1.0's full ECO route
  is argued from the pins' geometry and not proved inside the router; the
  full route of release 1.1 runs in a session of its own and did not stop
  on it.
- When the ECO's full route dies (run v11b: killed for memory while another
  sign-off run shared the machine), the stage lets the routed database stand
  and `make` goes on; only the sign-off run then fails it, on the slew misses
  that the ECO repairs. The stage should stop `make` there.
- The 5.9 ps gap between the ECO's own setup and sign-off's in the clean
  rebuild of release 1.0 was not traced. In runs v8 to v11 the two agree
  within 0.1 ps.
- Repeatability is shown on one machine. Another machine was not tried
  (`runs/repeatability.rst`).
- With the platform's own clock-gate models, no clock passes a gate whose SE
  is held at 1, so a router that times shift with them leaves the gated
  registers and the core-side budgets untimed; sign-off's models pass the
  clock (`doc/integration.rst`).
- The lane clocks are declared in no clock group. No path joins two of them,
  and sign-off's exception review rejects a group that matches no path
  (`runs/constraints_review.rst`).
- The router's strap pitch is an assumption (M8 every 21.6 um for each net),
  and the drop figures hold only for it.
- Release 1.0's views keep their defects: the M7 straps over the video
  macros are not LEF pins, the `core_clk` pin reaches 0.1 um past the north
  edge, and the shift SDC resolves another reference register than
  sign-off. Release 1.1 corrects all three.
- A router that times the block flat should expect hold inside it a few ps
  worse than alone, and hold at FF is +5.9 ps (run v16).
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
| `tests/faults/` | Faults of the counter rule that the bench must fail (`old_rule.patch`, `increment_bit1.patch`); `eco_*.patch` are release 1.2's |
| `eco/` | Release 1.2: the patches, the ECO stage's scripts and its make targets (`eco/eco.mk`), run at commit 7110b05 and outside this build and CI |

## Tools

The project needs the machine's installed tools and nothing from the
network: OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and
`patch`, and the sign-off command `signoff`, which judges the design. Only a `signoff run`
that ends in SIGNOFF PASS is sign-off.

## Test command

```
make ci
```

It runs `signoff run signoff/frla.toml --only lock,design,bench,coverage,mutants`,
then the unit check of the counters near saturation and its bad input (`make
config-unit config-unit-bad`), then the flow through placement, `signoff run
--early` on the placed database, and the floorplan and scan check
(`flow/check_floorplan.tcl`), which is also shown to reject three bad inputs.
`.ci/run` calls it.

`make signoff` builds the design to GDS, runs the whole `signoff run` and
then, whether or not that passed, the project's own reports and simulations
(`make reports reports-bad simulations`), writes the hand-off views (`make
handoff`, into `build/handoff`, which needs the sign-off run's output), and
runs the lane-clock and exception reports, the views' read-back and both ECO
checks on a bad input (`make lane-report exception-report handoff-check
eco-wires-bad eco-check-bad`). It fails if any of them failed. Each own
check is shown to reject its bad input in `tests/cases/`. With
`SIGNOFF_FLAGS=--record` it writes the run's figures into `runs/signoff.csv`.
Run v16 took 2 hours 56 minutes to the end of its sign-off run on 8 threads
(37 minutes to the end of global route, 47 of detailed route, 70 of ECO
with its full route of 45 minutes at 25.0 GB, 7 of fill and GDS, 15 of
sign-off); the own reports, views and read-back took 38 minutes more. A route beside
another run's sign-off run did not fit in this machine's 47 GB (run v11b).
The skew record runs on its own (`make skew-record`, about 25 minutes). Other
targets: `make synth`, `make synth-units`, `make place`, `make cts`,
`make route`, `make eco`, `make gds`, `make check-floorplan`.
