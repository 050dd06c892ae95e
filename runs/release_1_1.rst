Release 1.1: the runs it rests on
=================================

Release 1.1 rests on run v11: one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit a6811d4, on 8 threads,
from 01:35 to 06:02 UTC on 25 December 2026, with ``build`` pointing at
an empty folder. Every stage ran from synthesis (each of the 15 stages
printed "inputs changed"), then ``signoff run`` and the project's own
reports, simulations, hand-off views, read-back and ECO checks, in that
order, all in the one ``make``. Its log ended with ``exit 0`` at 06:01 UTC.

Run v11b is a second clean clone of the same commit on the same machine,
started 20 seconds after run v11, running ``make signoff`` without
``--record``. Two detailed routes of 27 GB do not fit side by side in this
machine's 47 GB, so a watcher outside the repository stopped the younger of
two such processes (detailed route or the ECO's full route) with SIGSTOP
until the older one had ended, and held run v11b's full route until run
v11's had ended. A stopped process computes nothing, and each tool runs on
its fixed 8 threads, so the stops change timing only: run v11's detailed
route stood stopped from 02:15 to 03:02 while run v11b's ran, and run v11b's
full route from 03:17 to 04:56 while run v11's detailed route and full route
ran. Run v11's stage times are therefore longer than its tools' own times.

Verdict
-------

From run v11's log:

.. code-block:: text

   PASS  clocks       34 of 34 items passed, 1131 s
   PASS  exceptions   3 of 3 items passed, 1131 s
   PASS  constrained  19 of 19 items passed, 1131 s
   PASS  sdc          26 of 26 items passed, 1132 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check's line, the own reports (clock trees and Gray buses at SS and FF,
cells), the ECO's lines, the scan shift, the four-state runs, the lane and
exception reports, the views' read-back and each rejected bad input are in
``runs/reports_v11.txt``, written from the run's logs by
``runs/reports_excerpt.sh``.

The ECO
-------

The routed database before the ECO had setup +27.6 ps, hold +0.3 ps and 55
slew misses, the same as runs v9 and v10. The ECO made 50 new or resized
cells and had 71 nets to route again. Its held round and its checks, then
the full route:

.. code-block:: text

   [INFO FLW-0970] 70498 nets held as special wires, 71 nets to route: ...
   [INFO FLW-0972] detailed route ended with 1 violations
   [INFO FLW-0968] round 1: the router ended with 1 violations, its checker found 53 new markers
   [WARNING FLW-0967] the held route did not end clean, every signal net is routed again from its guides
   [INFO FLW-0970] 0 nets held as special wires, 70569 nets to route: (every signal net)
   [INFO FLW-0972] detailed route ended with 0 violations
   	Elapsed (wall clock) time (h:mm:ss or m:ss): 50:36.61
   	Maximum resident set size (kbytes): 25837268
   [INFO FLW-0972] full route ended with 0 violations
   [INFO FLW-0990] after the ECO: worst setup 27.4 ps, worst hold 7.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0994] the ECO stands: 6_1_fill.odb is the repaired database

The stage took 1 h 6 min (03:51 to 04:57), 51 minutes of it in the full
route (25.8 GB). The held round's 53 new markers are those that sign-off
found in run v9's held result. The ECO is therefore not incremental on this
design (``runs/eco.rst``): it keeps no wire of the first route.

Two clean runs of one commit
----------------------------

Each stage's database was dumped in name order with ``runs/db_dump.tcl``
(each cell's master, location, orientation and status, each net's pins and
wire in the router's stored encoding), and the dumps' MD5 sums compared
(first eight digits). Each dump ends with its ``end of dump`` line. Run v9 is
the release run of commit 6fe5d5b, whose flow up to the ECO is the same.

.. list-table::
   :header-rows: 1

   * - Stage result
     - Run v11
     - Run v11b
     - Run v9
   * - ``3_place``
     - a9e49104
     - a9e49104
     - a9e49104
   * - ``4_cts``
     - 7fa741d8
     - 7fa741d8
     - 7fa741d8
   * - ``5_1_grt``
     - dc5252c3
     - dc5252c3
     - dc5252c3
   * - ``route.guide`` (file)
     - 0e6aac26
     - 0e6aac26
     - 0e6aac26
   * - ``5_route``, wires included
     - 1ff1ca08
     - 1ff1ca08
     - 1ff1ca08
   * - ``6_0_eco`` (the full route), wires included
     - 57f584ce
     - 57f584ce (ECO run again)
     - not run (run v10: 57f584ce)
   * - ``6_final``, wires included
     - 57f584ce
     - 57f584ce (ECO run again)
     - not run (run v10: 57f584ce)

Both runs printed "inputs changed" for all 15 stages. Through detailed
routing, runs v11, v11b and v9 agree in every cell and every wire. Both ECO
stages of runs v11 and v11b made the same 50 repairs, routed the same 71
nets in their held rounds, ended with 1 router violation and 53 new markers,
and so turned to the full route.

Run v11b's full route started at 04:56, after run v11's had ended, and the
kernel's out-of-memory killer stopped it at 05:06 (20.3 GB resident, in its
first iteration), while run v11's sign-off run ran beside it. The watcher
kept two routes apart, but not a route and a sign-off run. The ECO then let
the routed database stand, and ``make signoff`` went on to the sign-off run,
which failed on the slew misses that the ECO repairs. Every other check
passed, ``record`` among them, against run v11's ``runs/signoff.csv``,
copied into run v11b's clone before its sign-off run:

.. code-block:: text

   [WARNING FLW-0993] the ECO's full route failed (build/flow/logs/asap7/frla/base/6_0_eco_route_full.log), the routed database stands
   FAIL  electrical   7 of 13 items passed, 327 s
           fail slew/func/SS: 52 pins over; worst _101905_/A 0.3733 ns (at most 0.32), _056848_/A1 0.3733 ns (at most 0.32)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL frla (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage does not stop ``make`` when its full route dies; only the
sign-off run then stops the unrepaired database. This is listed in README.

Run v11b's ECO stage was then run again alone in the same clone, from its
own routed database, with ``make final`` (05:44 to 06:51 UTC; the ECO's
stage key removed, so that it printed "inputs changed" for ``eco`` and the
stages after it). It made the same 50 repairs and the same held round with
53 new markers, and its full route ended at 0 violations in 46 min 52 s
(25.9 GB):

.. code-block:: text

   [INFO FLW-0972] full route ended with 0 violations
   [INFO FLW-0990] after the ECO: worst setup 27.4 ps, worst hold 7.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0994] the ECO stands: 6_1_fill.odb is the repaired database

Its ``6_0_eco`` and ``6_final`` dumps equal run v11's (57f584ce, wires
included), so the two clean runs of a6811d4 gave the same final database.
``make signoff-run`` then judged run v11b's repaired database in the same
clone (06:52 to 07:05 UTC), with run v11's record in place:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the 112 figures in the two sign-off reports (``report.json``), all are
equal but one, the RTL simulation's run time (9.2 s and 9.6 s). The own
reports and views were not run again on run v11b's repaired database.

Before and after
----------------

Release 1.0 rests on run v8 (commit 74de827), release 1.1 on run v11. Each
figure is sign-off's at its corner unless the row names another source.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0, run v8
     - Release 1.1, run v11
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Second clean run of the same commit
     - other database from detailed placement on; record failed
     - same databases at every stage, wires included (ECO run again after its full route was killed for memory); SIGNOFF PASS with the same figures, record passed
   * - Setup slack, SS, func / shift
     - +22.0 / +37.5 ps
     - +31.7 / +27.4 ps
   * - Hold slack, FF, func / shift
     - +1.7 ps
     - +7.0 / +7.0 ps
   * - Hold slack, SS, func
     - +17.2 ps
     - +18.3 ps
   * - Before the ECO: setup, hold, slew misses (flow)
     - -3.0 ps, +0.8 ps, 0
     - +27.6 ps, +0.3 ps, 55
   * - ECO route
     - DRT-1231 twice, then every net from its guides (80 min, 28.5 GB), last report not read
     - held round refused on 53 new checker markers, then every net in a session of its own (51 min, 25.8 GB), 0 violations read
   * - Worst data slew, SS (limit 320 ps)
     - 310.1 ps
     - 298.1 ps
   * - Clock slew, TT (limit 60 ps)
     - 43.1 ps
     - 50.9 ps
   * - Port clock skew, ``core_clk``, SS (limit 47.05 ps)
     - 29.4 ps
     - 29.1 ps
   * - ``core_clk`` insertion and skew, SS, own report (350 and 80 ps)
     - 324.0 and 71.0 ps
     - 330.1 and 69.1 ps
   * - ``core_clk`` pin
     - 0.1 um past the north edge, between two M5 tracks
     - inside the die on an M5 track
   * - Supply pin shapes of the abstract LEF, VDD / VSS
     - 20 / 20 (core straps only)
     - 44 / 42 (every M7 strap)
   * - Feed points of the drop analysis
     - the router's assumed M8 crossings of every M7 strap, 70 of them on no LEF pin
     - the same crossings, each on a supply pin of the LEF
   * - Static IR drop, VSS / VDD (limit 3%)
     - 2.51% / 1.91%
     - 2.51% / 1.91%
   * - Hand-off SDCs
     - one per mode, resolved at SS
     - one per mode and corner, sign-off's references, read back within 1 ps
   * - Power, TT
     - 91.3 mW
     - 91.4 mW
   * - Cell area (sign-off's ``cell_area_um2``)
     - 10,272 um2
     - 10,395 um2
   * - Excepted of timed endpoints
     - 6,776 of 58,089
     - 4,254 of 58,078

Run v8's figures come from ``runs/release_1_0.rst``, ``runs/reports_v8.txt``
and its record; its drop fed only at its LEF's pins (2.96% on VDD, 2.74% on
VSS) is in ``runs/supply_pins.rst``. Run v11's come from
``runs/reports_v11.txt`` and ``runs/signoff.csv``.

At the release commit
---------------------

The commits after a6811d4 change ``README.md``, ``doc/`` and ``runs/`` only:
run v11's record, its report excerpts and layout picture, these records,
the integration notes and the dump script ``runs/db_dump.tcl``, which no
stage reads. No stage input changed, so ``make`` builds the same database
from the release commit. ``signoff run`` was not run again on run v11's
database at the release commit; the record that it would compare is run
v11's own, which run v11b's sign-off run compared (``record`` passed).
