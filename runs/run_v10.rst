Run v10: the checked ECO on run v9's routed database
====================================================

Run v10 is not a clean run and not a release. It is the ECO stage of commit
07844fe, and the stages after it, run in a clone of that commit whose build
folder was a copy of run v9's (8 threads, 24 December 2026 from 23:13 UTC). The stages before
the ECO did not run again: ``make gds`` printed ``inputs changed`` only for
``eco``, ``final`` and ``gds``, since their keys hash content and paths
relative to the checkout (``runs/repeatability.rst``). Its routed database is
run v9's, which run v9b repeated exactly from a second clean clone, so a
clean run of the same flow would start the ECO from the same database.

The run shows the ECO of ``runs/eco.rst`` as committed: one held round,
checked by the router's checker against the routed database before, and the
full route in a session of its own when that round is not clean.

ECO
---

The repair was run v9's: 50 new or resized cells, 71 nets to route again
(split of five wire-bound nets behind BUFx6f for 55 slew misses, hold to
5 ps). Its log:

.. code-block:: text

   [INFO FLW-0970] 70498 nets held as special wires, 71 nets to route: ...
   [INFO FLW-0972] detailed route ended with 1 violations
   round 1, database after the ECO: 71 routed nets, 5 boxes of 24 windows checked on two grids: 539 markers, status 0
   round 1, database before the ECO: 71 routed nets, 5 boxes given in .../6_0_eco_check_boxes_1.txt checked on two grids: 433 markers, status 0
   [INFO FLW-0968] round 1: the router ended with 1 violations, its checker found 53 new markers
   [WARNING FLW-0967] the held route did not end clean, every signal net is routed again from its guides

The held round took 5 min 27 s (7.9 GB) and its two checks about 7 minutes.
The 53 new markers are those that sign-off found in run v9, where a second
round (with one more held net) ended at 0 router violations.

The full route then ran in its own session with every stored access point
cleared. It did not stop on DRT-1231 and ended clean, with the same course as
the detailed route stage of run v9 (27,076 violations after iteration 0
there, 27,290 here):

.. code-block:: text

   [INFO FLW-0965] every signal net is routed again from its guides
   [INFO FLW-0970] 0 nets held as special wires, 70569 nets to route: (every signal net)
   [INFO FLW-0972] detailed route ended with 0 violations
   	Elapsed (wall clock) time (h:mm:ss or m:ss): 50:54.13
   	Maximum resident set size (kbytes): 25841116
   [INFO FLW-0972] full route ended with 0 violations
   [INFO FLW-0990] after the ECO: worst setup 27.4 ps, worst hold 7.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0994] the ECO stands: 6_1_fill.odb is the repaired database

The stage took 1 h 7 min in all (peak 25.8 GB); the full route 51 minutes of
it. Before the ECO the routed database had setup +27.6 ps, hold +0.3 ps and
55 slew misses. The full route keeps no wire of the first route, so the wire
check does not apply; every net is routed again.

Sign-off
--------

``make signoff-run`` in the same clone, without ``--record`` (00:20 to 00:34
UTC on 25 December):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 696 s
           fail pending/*: nothing fails under the pending row frla:routing: remove the row
   FAIL  drc          3 of 4 items passed, 720 s
           fail pending/*: nothing fails under the pending row frla:drc: remove the row
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 4254, recorded as 6776 (within 0.02)
   SIGNOFF FAIL frla (not signed off): 26 passed; failed: routing, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of ``routing`` and ``drc`` passed: 0 router-checker violations, 0
shorts, 0 opens of 70,589 signal nets, and the deck's 258 rules clean. Each of
the two checks failed only on its pending row, which had nothing left to
hold, and the rows were removed. ``record`` compared the run with run v8's
``runs/signoff.csv``: the excepted endpoints are 4,254 since the reset bounds
end at registers and outputs (``runs/constraints_review.rst``), against
6,776 recorded. Run v10 is not a release run, so it did not write the
record; the next release run writes it with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run v9
     - Run v10
   * - Setup, SS, func / shift
     - +28.1 / +30.6 ps
     - +31.7 / +27.4 ps
   * - Hold, FF, func / shift
     - +5.7 / +5.7 ps
     - +7.0 / +7.0 ps
   * - Hold, SS, func / shift
     - +17.4 / +26.5 ps
     - +18.3 / +26.7 ps
   * - Port clock skew, core_clk, SS
     - 30.4 ps
     - 29.1 ps
   * - Clock slew, TT
     - 51.2 ps
     - 50.9 ps
   * - Static drop, VSS / VDD
     - 2.51%
     - 2.51% / 1.91%
   * - Power, test=workload
     - 91.4 mW
     - 91.4 mW
   * - Timed / excepted endpoints
     - 58,078 / 4,254
     - 58,078 / 4,254
   * - Cell area, placed cells
     - 10,395 um2, 69,660
     - 10,395 um2, 69,660
   * - Routing check, DRC
     - 53 markers, 12 markers
     - 0, 0

The ECO's own worst setup (+27.4 ps, both modes under the flow SDC) equals
sign-off's shift figure, and its hold (+7.0 ps) sign-off's at FF. 

After the sign-off run, the own reports, simulations and views ran in the
same clone (``make -k reports reports-bad simulations handoff lane-report
lane-report-bad exception-report exception-report-bad handoff-check
handoff-check-bad eco-wires-bad eco-check-bad``, 00:38 to 01:18 UTC, exit
0). Each passed and rejected its bad inputs: clock tree, Gray, cell, lane and
exception reports at both corners, scan shift and four-state runs, the
hand-off views, and the two ECO checks. The read-back of the hand-off SDCs
equals sign-off's slacks in both modes at SS and FF:

.. code-block:: text

   pass   frla_func_SS                   func   SS     setup        31.7       31.7
   pass   frla_func_SS                   func   SS     hold         18.3       18.3
   pass   frla_func_FF                   func   FF     setup       242.4      242.4
   pass   frla_func_FF                   func   FF     hold          7.0        7.0
   pass   frla_shift_SS                  shift  SS     setup        27.4       27.4
   pass   frla_shift_SS                  shift  SS     hold         26.7       26.7
   pass   frla_shift_FF                  shift  FF     setup       167.5      167.5
   pass   frla_shift_FF                  shift  FF     hold          7.0        7.0
   handoff_check: passed, 5 sessions
   eco-wires-bad: the lost wire was rejected
   [INFO FLW-0969] 5 new markers against the database before
   eco-check-bad: the moved cell was rejected

The skew record was not run on run v10's netlist.

What it shows and what it does not
----------------------------------

It shows that the committed ECO rejects the held route that sign-off
rejected in run v9, for the same 53 markers, and that its fall-back routes
the block clean in a session of its own, where release 1.0's fall-back had
stopped on DRT-1231. It does not show an incremental route: on this database
the ECO keeps no wire, and takes an hour. It is not a clean run, and its
sign-off was not recorded.
