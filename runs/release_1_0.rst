Release 1.0: the run it rests on
================================

Release 1.0 rests on run v8: one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 74de827, on 8 threads,
from 03:31 to 07:00 UTC on 24 December 2026, with ``build`` pointing at an
empty folder. Every stage ran from synthesis (each stage printed "inputs
changed"), then ``signoff run`` and the project's own reports, simulations,
hand-off views and read-back, in that order, all in the one ``make``. Its log
ended with ``rc=0``.

Verdict
-------

From the run's log:

.. code-block:: text

   PASS  clocks       34 of 34 items passed, 821 s
   PASS  sdc          26 of 26 items passed, 822 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check's line, the own reports (clock trees and Gray buses at SS and FF,
cells), the ECO's lines, the scan shift, the four-state runs, the lane and
exception reports, the views' read-back and each rejected bad input are in
``runs/reports_v8.txt``, written from the run's logs by
``runs/reports_excerpt.sh``. The skew record ran beside the run on its RTL
and final netlist (``runs/skew_record.rst``).

Before and after closure
------------------------

Run v3 is the first whole run of the closure work, run v7 the last before the
release, run v8 the release run. Each figure is sign-off's at its corner
unless the row names the own report.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run v3
     - Run v7
     - Run v8
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - Failing items
     - 3 data slew pins at SS
     - port clock skew of ``core_clk`` at SS
     - none
   * - Setup slack, SS
     - +26.0 ps
     - +26.5 ps
     - +22.0 ps
   * - Hold slack, FF
     - +5.0 ps
     - +5.5 ps
     - +1.7 ps
   * - Worst data slew, SS (limit 320 ps)
     - 338 ps
     - 304.1 ps
     - 310.1 ps
   * - Clock slew, TT (limit 60 ps)
     - passed
     - 44.1 ps
     - 43.1 ps
   * - Port clock skew, ``core_clk``, SS (limit 47.05 ps)
     - passed
     - 52.9 ps
     - 29.4 ps
   * - ``core_clk`` insertion and skew, SS, own report (350 and 80 ps)
     - 323.8 and 63.6 ps
     - 336.9 and 83.2 ps
     - 324.0 and 71.0 ps
   * - Static IR drop, VSS (limit 3%)
     - 2.51%
     - 2.51%
     - 2.51%
   * - Power, TT
     - 89.3 mW
     - 91.2 mW
     - 91.3 mW
   * - Cell area (sign-off's ``cell_area_um2``)
     - 9,921 um2
     - 10,244 um2
     - 10,272 um2
   * - Excepted of timed endpoints
     - 5,656 of 56,885
     - 6,776 of 58,089
     - 6,776 of 58,089

Run v3's figures come from its record (commit 436b4a3) and README table,
run v7's from ``runs/reports_v7.txt`` and its record (commit 6ccfb72), and
run v8's from ``runs/reports_v8.txt`` and ``runs/signoff.csv``. What changed
between them is in ``runs/runs.csv``: the slew fix at its cause
(``runs/slew.rst``), clock gate clusters kept off the macros
(``runs/clock_slew.rst``), the working ECO stage (``runs/eco.rst``) and the
SRAM clock chains of at least one buffer (``runs/clock_slew.rst``).

At the release commit
---------------------

The commits after 74de827 change documents and records only. To show that
none of them is an input of a stage, run v8's clone was brought to commit
5ad423e and ``make signoff`` was run again in it, without
``SIGNOFF_FLAGS=--record`` (07:09 UTC). It printed no "inputs changed" line,
so every stage's key was unchanged and no stage ran, and ``signoff run``
judged the same database again, now comparing ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same ``make`` then ran the own reports, simulations, hand-off views and
read-back again, all passing and rejecting their bad inputs; the verdict
lines of the clock, Gray, cell, lane and exception reports equal run v8's
word for word, and the log ended with ``rc=0`` at 07:50 UTC.

This is a second sign-off of run v8's database, not a build from a clean
clone of the release commit; that build was not run again.
