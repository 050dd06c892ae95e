Release 1.2: the runs it rests on
=================================

Release 1.2 rests on run v12: one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 7110b05, on 8 threads,
from 14:11 to 18:52 UTC on 25 December 2026, with ``build`` pointing at an
empty folder, alone on its machine. In that one ``make`` it built release
1.1's database from synthesis (each of the 15 stages printed "inputs
changed"), signed it with ``signoff/frla.toml`` against run v11's record,
ran the base's own reports, simulations, views and read-back, applied the
ECO of release 1.2 (``eco/eco.mk``), signed the changed design with
``signoff/frla_eco1.toml`` with its own record, and ran the own reports,
simulations, views, read-back and bad inputs on the changed design. Its log
ended with ``make rc=0``.

Run v12b, a second clean clone of the same commit, ran ``make signoff``
without ``--record`` on 8 threads from 20:06 UTC on 25 December 2026 to
00:27 UTC on 26 December, alone on the machine but for the dumps of
finished stages, which ran beside it at low priority, as in run v12. Its
log ended with ``make rc=0``. Its databases dump to
run v12's at every stage of both designs, and both ``record`` checks
passed: release 1.1's against run v11's rows, the changed design's against
run v12's rows (section "The second run").

Verdicts
--------

From run v12's log, the lines of the base's lock, frozen, bench, equivalence,
slack, DRC, goal, fault and record checks and its verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  bench        19 of 19 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        42 of 42 items passed, 158 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the same for the changed design:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        19 of 19 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  slack        42 of 42 items passed, 158 s
   PASS  frozen       7 of 7 items passed, 215 s
   PASS  drc          3 of 3 items passed, 649 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       2 of 2 items passed, 92 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frla_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every check's line, the ECO stage's lines and the own reports of both
designs are in ``runs/reports_v12.txt`` (base) and
``runs/reports_v12_eco1.txt`` (changed design), written from the run's logs
by ``runs/reports_excerpt.sh``. The base's ``record`` compared its 16
figures with run v11's rows of ``runs/signoff.csv`` and passed. The changed
design's 14 figures, written with ``--record``, equal its rows from run
eco1: ``runs/signoff.csv`` in run v12's clone was unchanged after the run
(``git status`` clean). Of the 112 figures of the base's sign-off report,
all equal run v11's but the RTL simulation's run time (8.4 s against
9.2 s).

Release 1.1's database, rebuilt
-------------------------------

Each stage's database was dumped in name order with ``runs/db_dump.tcl``
(cells, and each net's pins and wire in the router's stored encoding; its
last line is ``end of dump``) and the dumps' MD5 sums compared (first eight
digits). Run v11's databases were dumped again with the same script for the
first three rows; the sums of ``runs/release_1_1.rst`` for those rows come
from an older version of the script that wrote cells only.

.. list-table::
   :header-rows: 1

   * - Stage result
     - Run v12
     - Run v11
   * - ``3_place``
     - 0ca6be91
     - 0ca6be91
   * - ``4_cts``
     - ec763a58
     - ec763a58
   * - ``5_1_grt``
     - b6e3f942
     - b6e3f942
   * - ``route.guide`` (file)
     - 0e6aac26
     - 0e6aac26
   * - ``5_route``, wires included
     - 1ff1ca08
     - 1ff1ca08
   * - ``6_final``, wires included
     - 57f584ce
     - 57f584ce

Run v12 therefore rebuilt release 1.1's final database exactly, and the ECO
stage's own check of it (``eco-base-dump``, against 57f584ce) passed before
the ECO began.

The ECO
-------

The ECO stage began at 17:30 UTC on the rebuilt database, in flow variant
``eco1``, and its lines equal run eco1's but for the rounds' minutes
(``runs/eco.rst``); run eco1 ran the same stages on a copy of run v11's build folder: 152 of 14,815 sinks
changed, 176 cells added and 86 removed, no start cell moved, 386 ECO nets
and the same 6 held nets routed in five rounds, 0 violations, 0 new
markers, 70,267 held nets with their wires exact, and the same timing
without repair:

.. code-block:: text

   [INFO FLW-1104] 152 of 14815 sinks changed
   [INFO FLW-1105] 152 sinks moved, 176 cells added, 86 cells removed
   [INFO FLW-1106] 14815 sinks equal the new netlist's in 262144 random patterns (0 differ); 14663 sinks outside the change keep their cones (0 do not)
   [INFO FLW-1107] 386 nets to route, 86 nets removed
   [INFO FLW-1122] 176 new cells placed, 56.2 um of held M2 over them; 223 fill cells removed under them, 440 added in the holes; 0 start cells moved
   [INFO FLW-1140] round 1: 386 nets routed, 3 violations, 9.2 min, 15.6 GB
   [INFO FLW-1140] round 2: 6 nets routed, 0 violations, 1.4 min, 4.6 GB
   [INFO FLW-1140] round 3: 7 nets routed, 1 violations, 1.4 min, 5.5 GB
   [INFO FLW-1140] round 4: 2 nets routed, 0 violations, 0.6 min, 3.7 GB
   [INFO FLW-1140] round 5: 1 nets routed, 0 violations, 0.8 min, 3.5 GB
   [INFO FLW-1143] 70267 held nets keep their wires exactly, 478 nets routed again
   [INFO FLW-1145] wires of the routed nets changed on M2 M3 M4 M5 M6 M7; 4793.6 um before, 7258.7 um after
   [INFO FLW-1144] wrote build/flow/results/asap7/frla/eco1/6_0_routed.odb: 386 ECO nets and 6 held nets routed, 0 violations, 0 new markers
   frla_func slow setup 31.7 hold 18.3 slew 0 cap 0
   frla_func fast setup 246.9 hold 6.6 slew 0 cap 0
   frla_shift slow setup 26.5 hold 30.3 slew 0 cap 0
   frla_shift fast setup 167.1 hold 8.3 slew 0 cap 0

Its databases dump to run eco1's at each step: ``6_0_patched`` 4bf98bdc,
``6_0_placed`` 9247f789, ``6_0_routed`` and ``6_final`` 0d6e9298 (wires
included). The patch and the placement are therefore repeatable from a
clean build, and so is the route of the held rounds.

The route took 24.7 minutes from the guided database to the written result
(17:33:19 to 17:57:59 UTC). Of these, the router's five rounds took 13.4
minutes (9.2, 1.4, 1.4, 0.6 and 0.8) and the four runs of the checker over
the whole block 10.8 minutes at 12.1 to 12.3 GB: three on the result of the
clean rounds 2, 4 and 5 (2.8, 2.6 and 2.7 minutes) and one on the database
before, in round 2 (2.7 minutes), whose markers rounds 4 and 5 read again
in 2 seconds each. The rest, half a minute, went to the wire check, the
layer count and the sessions between. The first round peaked at 15.6 GB. Against
the ECO's targets of 15 minutes and 12 GB at 8 threads, the router's rounds
meet the time and the stage with its checks does not, and the memory is
missed by both the first round and the checker (``README.md``, open items).
Run eco1's rounds took 16.8 minutes for the same work; the difference was
not traced.

In the first round (``6_0_route_1.log``), pin access over the whole block
took 2.2 minutes at 1.5 GB. The router's iterations then ended at 710, 98,
65, 24, 24, 3, 3, 3 and 3 violations; the sixth took 2.3 minutes and raised
its memory from 5.9 to 13.8 GB (peak 15.2 GB), and the last three repaired
nothing: the 3 violations are shorts against held M2 wires, which only the
next round, with the nets that they name freed, can repair.

Two trials after run v12 tested the first lead, ending the rounds earlier,
on run v12's guided database (``eco/route.py`` of commit f4c80c5 run from a
scratch copy with its ``-droute_end_iter 10`` changed; nothing of it is
committed):

.. list-table::
   :header-rows: 1

   * - ``-droute_end_iter``
     - First round
     - Later rounds
     - Result
   * - 10 (run v12)
     - 3 violations, 9.2 min, 15.6 GB
     - 4 rounds, clean in the fifth
     - 0 violations, 0 new markers
   * - 5 (six iterations)
     - 3 violations, 8.2 min, 15.6 GB
     - the same nets named in round 2; stopped there
     - not finished
   * - 4 (five iterations)
     - 24 violations, 5.7 min, 7.6 GB
     - 17, 7, 5, 5 nets routed; 8, 4, 7, 4 violations
     - not clean after 5 rounds (14.1 min, 7.6 GB)

The sixth iteration is the one that repairs most of the first round's
violations, and without it the later rounds, which free only the named
nets, swing between the same five nets (``eco1_025869_``,
``eco1_fanout_net_2``, ``net5847``, ``net7842`` and ``_025972_`` or
``_003704_``) without ending clean. Ending the rounds earlier is therefore
not enough on its own; the crop of the route and the checker is the lead
left.

The second run
--------------

Run v12b cloned commit 7110b05 again into a new folder, pointed ``build``
at an empty folder and ran ``make signoff`` without ``--record``, alone on
the machine at 8 threads. Each stage's database was dumped with
``runs/db_dump.tcl`` once the next stage had begun, as in run v12:

.. list-table::
   :header-rows: 1

   * - Stage result
     - Run v12b
     - Run v12
   * - ``3_place``
     - 0ca6be91
     - 0ca6be91
   * - ``4_cts``
     - ec763a58
     - ec763a58
   * - ``5_1_grt``
     - b6e3f942
     - b6e3f942
   * - ``route.guide`` (file)
     - 0e6aac26
     - 0e6aac26
   * - ``5_route``, wires included
     - 1ff1ca08
     - 1ff1ca08
   * - ``6_final``, wires included
     - 57f584ce
     - 57f584ce
   * - ECO ``6_0_patched``
     - 4bf98bdc
     - 4bf98bdc
   * - ECO ``6_0_placed``
     - 9247f789
     - 9247f789
   * - ECO ``6_0_routed``, wires included
     - 0d6e9298
     - 0d6e9298
   * - ECO ``6_final``, wires included
     - 0d6e9298
     - 0d6e9298

The base's held round found the same 539 markers and its ECO round the same
53 new markers before the full route. The ECO stage printed the same lines
as run v12 but for the route's minutes and memory: 152 sinks changed, 176
cells added and 86 removed, 0 start cells moved, the same 6 held nets named
in the same rounds, 0 violations, 0 new markers, 70,267 held nets with
their wires exact. Its rounds took 12.7 minutes (8.8, 1.3, 1.3, 0.6 and
0.7; the first at 15.7 GB), the four checker runs 10.2 minutes at 12.1 GB,
and the route 23.4 minutes from the guided database to the written result
(23:12:53 to 23:36:19 UTC): against the targets of 15 minutes and 12 GB, the
same misses as run v12.

Both sign-off runs passed, with ``record`` compared:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  faults       2 of 2 items passed, 90 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frla_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The ``figures:`` lines of both sign-off runs equal run v12's. In the two
sign-off reports (``report.json``), every value equals run v12's but the
checks' run times, the RTL simulation's run time, folder names in the
checks' texts, the order in which the two faults are listed, and the byte
sums of the final ODB and GDS files. The canonical dumps above are the
comparison of the databases. The GDS files are of equal length, and 864 of
their 103 million bytes differ, at offsets from 18 to 2,261,768 in both
designs' files; the differing bytes were not decoded. The own reports,
simulations, views, read-back and bad inputs of both designs passed again
(``runs/reports_v12b.txt`` and ``runs/reports_v12b_eco1.txt``, written
by ``runs/reports_excerpt.sh``): the excerpts equal run v12's line for line
but for run times, the order of the checks' lines, and the changed design's
``record`` line, compared in run v12b and written in run v12. Run v12b's
clone was unchanged after the run (``git status`` clean).

Before and after
----------------

Release 1.1 rests on run v11 (commit a6811d4), release 1.2 on run v12.
Each figure is sign-off's at its corner unless the row names another
source.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1, run v11
     - Release 1.2, run v12
   * - Verdict
     - SIGNOFF PASS frla, 28 checks (29 in run v12's base)
     - SIGNOFF PASS frla_eco1, 30 checks
   * - Start of the build
     - clean clone of a6811d4, every stage from synthesis
     - clean clone of 7110b05; release 1.1's database rebuilt exactly, then the ECO
   * - Second clean run of the same commit
     - same databases at every stage; record passed
     - run v12b: same databases at every stage of both designs; both records passed
   * - Cells added / removed / resized / moved
     - (base)
     - 176 / 86 / 0 / 0 (``goals``, ``frozen``)
   * - Nets routed again
     - (base)
     - 478: 386 ECO nets, 6 held nets, 86 removed
   * - ECO route: rounds, violations, new markers
     - (base: full route from the guides, 47.9 min, 25.8 GB in run v12)
     - 5 rounds, 0, 0; 13.4 min of router rounds, 24.7 min with the checks, 15.6 GB
   * - Setup slack, SS, func / shift
     - +31.7 / +27.4 ps
     - +31.7 / +26.5 ps
   * - Setup slack, FF, func / shift
     - +242.4 / +167.5 ps
     - +242.8 / +167.1 ps
   * - Hold slack, FF, func / shift
     - +7.0 / +7.0 ps
     - +6.6 / +6.6 ps
   * - Hold slack, SS, func / shift
     - +18.3 / +26.7 ps
     - +18.3 / +26.7 ps
   * - Port clock skew, ``core_clk``, SS (limit 47.05 ps)
     - 29.17 ps
     - 29.35 ps
   * - ``core_clk`` mean arrival, SS / FF
     - 267.4 / 164.9 ps
     - 267.8 / 165.1 ps
   * - ``core_clk`` insertion and skew, SS, own report (350 and 80 ps)
     - 330.1 and 69.1 ps
     - 330.8 and 69.8 ps
   * - ``core_clk`` insertion and skew, FF, own report
     - 214.4 and 54.3 ps
     - 214.8 and 54.6 ps
   * - Lane clocks, own report
     - 128.6 to 139.1 ps, skew 16.2 to 28.7 ps (SS)
     - the same
   * - Clock slew, TT (limit 60 ps)
     - 50.9 ps
     - 50.9 ps
   * - Static IR drop, VSS (limit 3%)
     - 2.51%
     - 2.51%
   * - Power, test=workload, TT
     - 91.43 mW
     - 91.47 mW
   * - Cell area (``cell_area_um2``), utilization
     - 10,395.5 um2, 59.38%
     - 10,401.6 um2, 59.40%
   * - Cells placed; synthesized cells
     - 69,660; 60,341
     - 69,750; 60,664
   * - Registers
     - 13,187
     - 13,187
   * - Wire length; vias
     - 564,461 um; 786,225
     - 566,855 um; 789,851
   * - Router violations; DRC violations
     - 0; 0
     - 0; 0
   * - Markers in the 16 stock rules, not judged (69 of 345 windows)
     - 28,672
     - 28,809
   * - Coverage, lines / branches
     - 99.24% / 98.49%
     - 99.43% / 98.66%
   * - Mutants killed, all / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - Timed / excepted endpoints
     - 58,078 / 4,254
     - 58,078 / 4,254
   * - Hand-off LEF
     - 874 pins, obstructions and size
     - equal
   * - Hand-off Liberty, SS
     - 1,318 arcs
     - 1,008 arcs changed, by at most 1.73 ps

Run v11's figures come from ``runs/release_1_1.rst``,
``runs/reports_v11.txt`` and its record; run v12's from its sign-off
reports, ``runs/reports_v12_eco1.txt`` and the record rows ``frla_eco1``.
Run v12's base equals run v11 in every one of these figures.

The stock-rule markers are counted by the DRC check in 69 windows that it
draws for each design; 58 of the 69 per-window counts of the base recur
in the changed design, and the other 11 differ by a few markers each, 137
more in all (among them 76 of ``V5.M6.AUX.2``,
27 of ``LIG.S.4-5`` and 19 of ``V1.S.4``). They were not located against
the ECO's cells and wires. The judged rules have 0 violations in both.

The core clock's arrivals moved by less than 1 ps although no clock cell or
clock wire changed. ``runs/spef_coupling.py`` splits the change of each
clock net's capacitance in sign-off's SS parasitics by what the net couples
to: of the 1,828 clock nets (by name), 473 changed, by at most +0.93 fF
(``clknet_2_3_0_core_clk``), of which +1.62 fF is coupling to the nets that
the ECO routed or removed, -0.44 fF coupling to other nets (whose coupling
changes where a new wire stands between them and the clock net) and
-0.25 fF to ground. The moved arrivals and the core clock arcs of the
timing views come from these couplings. Given an empty SPEF or an empty net list, the
script stops with an error (each run once).

The layout picture with the ECO's cells marked, ``runs/layout_eco1.png``,
was drawn from run eco1's final database, whose dump equals run v12's.

At the release commit
---------------------

Release 1.2's commit is 7110b05, the commit that run v12 cloned. The
commits after it change ``README.md``, ``doc/`` and ``runs/`` only (this
record, the report excerpts and ``runs/spef_coupling.py``, which no stage
reads), so ``make`` builds the same databases from them.
