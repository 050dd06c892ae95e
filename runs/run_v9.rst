Run v9: closure run of the release 1.1 changes
==============================================

Run v9 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 6fe5d5b on 8 threads (24 December 2026, 16:17 UTC on).
It carries every change since release 1.0: the tie removal order of the scan
swap (``runs/repeatability.rst``), the reset bounds that end at registers and
outputs, the ``core_clk`` pin inside the die, every M7 strap a supply pin,
the hand-off SDCs by mode and corner, hold repair to 12 ps at global route
(``runs/hold.rst``) and the ECO's held route of the changed nets alone
(``runs/eco.rst``).

It ended in SIGNOFF FAIL on two checks, both at the ECO's rerouted nets:

::

   FAIL  drc          3 of 5 items passed, 1024 s
   FAIL  routing      4 of 13 items passed, 1310 s
   SIGNOFF FAIL frla (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, timing, clocks, electrical, drop and the
exceptions among them. The run is not a release, so its ``runs/signoff.csv``
was not kept; the committed record is still run v8's.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run v8
     - Run v9
   * - Global route: worst hold after repair and legalization
     - +5.7 ps (RSZ-0064), -0.50 ps after legalization (``runs/hold.rst``)
     - +12.00 ps after a second repair (-4.40 ps after the first legalization)
   * - Global route: worst setup, time
     - +11.4 ps, 15 min
     - +16.7 ps, 26 min
   * - Detailed route
     - 0 violations, 52 min, 26.9 GB
     - 0 violations, 55 min, 26.8 GB
   * - Before the ECO: setup, hold, slew misses
     - -3.0 ps, +0.8 ps, 0
     - +27.6 ps, +0.3 ps, 55
   * - ECO: cells changed, nets routed again
     - 41, every signal net (DRT-1231 twice)
     - 50, 72 (71 changed, 1 held net freed by round 1)
   * - ECO: held nets with unchanged wires
     - 32,224 of 68,866
     - 70,497 of 70,497
   * - ECO: router's count at its end, time, peak memory
     - 543 (not read), 80 min, 29.2 GB
     - 1 then 0, 15 min, 8.0 GB
   * - After the ECO, ECO's own: setup, hold
     - +22.0, +1.7 ps
     - +28.1, +5.7 ps

The 55 slew misses before the ECO lie behind five wire-bound nets (the worst
``net7667``, a placement buffer driving 105 loads, 396 ps at ``_101905_/A``),
which the ECO split behind 42 BUFx6f buffers.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run v8 (release 1.0)
     - Run v9
   * - Setup, SS, func / shift
     - +22.0 / +37.5 ps
     - +28.1 / +30.6 ps
   * - Hold, FF, func / shift
     - +1.7 / +1.7 ps
     - +5.7 / +5.7 ps
   * - Hold, SS, func / shift
     - +17.2 / +19.5 ps
     - +17.4 / +26.5 ps
   * - Port clock skew, core_clk
     - 29.4 ps
     - 30.4 ps
   * - Clock slew, TT
     - 43.1 ps
     - 51.2 ps
   * - Static drop
     - 2.51%
     - 2.51% (fed at the LEF's pins only)
   * - Power, test=workload
     - 91.3 mW
     - 91.4 mW
   * - Timed / excepted endpoints
     - 58,089 / 6,776
     - 58,078 / 4,254
   * - Cell area, placed cells
     - 10,272 um2, 68,010
     - 10,395 um2, 69,660
   * - Routing check, DRC
     - 0, 0
     - 53 markers, 12 markers

The ECO's own timing after it agrees with sign-off's: +28.1 against
+28.108 ps of setup at SS and +5.7 against +5.736 ps of hold at FF. Hold is
at least +5 ps at SS and FF in both modes.

Own reports and views
---------------------

After the failed sign-off run the same ``make signoff`` ran every own report,
simulation and view, and each passed and rejected its bad inputs
(``runs/reports_v9.txt``): clock, Gray, cell, lane and exception reports,
scan shift through 16 chains, the four-state runs, the hand-off views and
their read-back, and the ECO's wire check on a lost wire. The read-back timed
each of the four SDCs with sign-off's libraries of its mode and corner, found
sign-off's five reference registers in each, and every feed point of
``signoff/frla.power.toml`` on a supply pin of the LEF (VDD 44 shapes and 162
points, VSS 42 and 123):

::

   pass   frla_func_SS                   func   SS     setup        28.1       28.1
   pass   frla_func_SS                   func   SS     hold         17.4       17.4
   pass   frla_func_FF                   func   FF     setup       243.8      243.8
   pass   frla_func_FF                   func   FF     hold          5.7        5.7
   pass   frla_shift_SS                  shift  SS     setup        30.6       30.6
   pass   frla_shift_SS                  shift  SS     hold         26.5       26.5
   pass   frla_shift_FF                  shift  FF     setup       169.5      169.5
   pass   frla_shift_FF                  shift  FF     hold          5.7        5.7
   handoff_check: passed, 5 sessions

The skew record passed on the RTL and on run v9's final netlist
(``runs/skew_record.rst``).

Cause of the two failures
-------------------------

All 53 routing markers (``routing/violations.txt`` of the run) join a net that
the ECO routed again to another net, most of them held: corner spacing on M2
(17) and M3 (22) and M4 (2), end-of-line keep-out and spacing on M2, M4 and
M5 (11), one M5 spacing. None lies between two held nets. The 12 DRC markers
are corner spacings at the same places (for example 124.84, 112.38 um, next
to the split net ``eco_split_net_29703_316478``). The ECO's router ended its
second round at 0, so it does not see these rules between its own wires and
the held wires, which it reads as special wires for the route. The wire check
passed, so no held wire moved.

What the ECO stage needs next is a check of its own result by the same
router checker that sign-off uses, in the windows of the rerouted nets with
the held nets restored, whose named held nets then join the next round. That
was not written in this session.

Not run or not compared
-----------------------

``runs/signoff.csv`` of this run was not committed, since the run failed. The
own reports, simulations and views ran after the failed sign-off run in the
same ``make signoff`` (above). The second
clean run of the same commit (run v9b) was started to compare the databases,
and its state is in ``runs/repeatability.rst``.

The final layout of run v9 is ``runs/layout_v9.png`` (made by the flow's
picture step, ``flow/picture.tcl`` and ``flow/picture.py``).
