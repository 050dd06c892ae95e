Repeatability of the flow
=========================

A clean rebuild of release 1.0 (commit 5934b62) on another machine gave
another database from placement on, and its sign-off failed the ``record``
check on the excepted endpoints (6,790 against run v8's 6,776). An ECO runs
on the database that ``make`` rebuilds, so that database must be the same on
every rebuild of one commit.

Two runs on one machine
-----------------------

We built two clean clones of 5934b62 side by side on this machine, at 8
threads each, and dumped every stage's database in name order with
``runs/db_dump.tcl`` (each cell's master, location, orientation and status).
Run v8's own databases were dumped the same way.

Note that every dump of this record before the section *Wires included*
below holds the cells only. The script was meant to write each net's pins
and wire shapes after the cells, but it stopped with an error at the first
net (it called a method that a wire does not have), and the error in its log
went unnoticed. ``runs/db_dump.tcl`` now writes each net's pins and its wire
in the router's stored encoding (every opcode and datum, coordinates
included), and ends with the line ``end of dump``; a dump without that line
is void.

.. list-table::
   :header-rows: 1

   * - Stage result
     - Clone A
     - Clone B
     - Run v8
   * - ``1_2_yosys.v`` (file)
     - 429d1d8e
     - 429d1d8e
     - 429d1d8e
   * - ``2_floorplan``
     - 9f6e6f60
     - 9f6e6f60
     - 9f6e6f60
   * - ``3_3_place_gp``
     - 46b15d69
     - 46b15d69
     - 46b15d69
   * - ``3_4_place_resized``
     - d60b4d16
     - d60b4d16
     - d60b4d16
   * - ``3_place`` (detailed placement)
     - daca21d6
     - b93b10d8
     - 8a9768fe

So two runs on one machine disagree too, and the first result that differs
is detailed placement. About 26,600 cells stand elsewhere. The detailed
placer's own log shows it from its first line of figures:

::

   A: total displacement      20532.0 u
   B: total displacement      20532.5 u

Run twice on the same input database, in two sessions, the detailed placer
gave the same result both times, so the placer repeats and its input
differs. The dumps of ``3_4_place_resized`` match, but the databases do not:
the object ids of some cells and pins differ. We traced the ids back stage by
stage by creating 3,000 cells in a copy of each database and comparing the
ids that they got, which shows the order of the database's free id lists.
``1_synth`` gave the same ids in both clones and ``2_1_floorplan`` did not.

Cause
-----

The scan swap (``flow/scan_swap.tcl``) removes the tie cells that are left
without loads once every clock gate's test enable is on ``scan_en``. It
removed them in the order of ``lsort -unique`` on their object handles, whose
text holds the object's address, and that changes from one run to the next.
The freed ids went onto the database's free lists in that order, and every
cell created later (the tap and end cap cells first, then the repair buffers)
took its id from them. Since the placer repeats on one database and its two
inputs differ only in ids, its result follows the order of the ids. Run v8's
detailed placement differs from both clones' on the same dumps before it, so
v8 and the rebuild of 5934b62 most likely differed for the same reason.

Fix
---

The ties are removed in name order (commit ea37fbb), and the port flops of a
placement region are kept in name order as well, since that list was sorted
the same way. An earlier attempt that created the end caps again in name
order after the tapcell step (commit 5c9b63b) left the pin ids in another
order and was taken back. The stage keys of the Makefile also hashed the
absolute path of the flow SDC, so a clone in another folder rebuilt every
stage; they now hash the path relative to the checkout.

Two clean clones of ea37fbb built side by side on this machine at 8 threads
(clones E and F, in two folders) then agreed at every stage that was built:

.. list-table::
   :header-rows: 1

   * - Stage result
     - Clone E
     - Clone F
   * - stage keys (all)
     - c4577436
     - c4577436
   * - ``2_floorplan`` ids and free lists
     - same
     - same
   * - ``3_place``
     - 63a1bf4c
     - 63a1bf4c
   * - ``4_cts``
     - 8d401234
     - 8d401234
   * - ``5_1_grt``
     - 60e40d95
     - 60e40d95
   * - ``route.guide`` (file)
     - 9608f771
     - 9608f771

Both global-route logs read the same repair lines (445 hold endpoints, 210
hold buffers). Detailed routing, the ECO and sign-off were not compared on
these clones, because two detailed routes at 26 GB each do not fit side by
side on this machine. Runs v9 and v9b below compare them as far as v9b got.

Runs v9 and v9b
---------------

Run v9 (``runs/run_v9.rst``) and run v9b are two clean clones of commit
6fe5d5b, each running ``make signoff`` on 8 threads, v9b started an hour
after v9 so that their detailed routes would not share the memory. Their
stage keys agree, and so do their dumps:

.. list-table::
   :header-rows: 1

   * - Stage result
     - Run v9
     - Run v9b
   * - ``3_place``
     - a9e49104
     - a9e49104
   * - ``4_cts``
     - 7fa741d8
     - 7fa741d8
   * - ``5_1_grt``
     - dc5252c3
     - dc5252c3
   * - ``route.guide`` (file)
     - 0e6aac26
     - 0e6aac26
   * - ``5_route`` (cells only)
     - cd1825ec
     - cd1825ec
   * - ``6_0_eco`` (the ECO's routed result, cells only)
     - 22acd42b
     - 22acd42b

Both detailed routes passed through the same violation counts (27,076,
3,998, 2,617, 111, 2, 1, 1, 0), and their cells agree. Both ECO stages made
the same repairs, routed the same 71 nets, freed the same held net
(``_019687_``) after a first round with one violation, and wrote databases
whose cells agree. Run v9b's final report and sign-off had not run when the
session ended, so its sign-off figures and its ``record`` check are not
compared.

Wires included
--------------

The hashes above cover the cells only (see the note at the top). With the
corrected ``runs/db_dump.tcl``, which writes every net's pins and wire, the
databases of runs v9 and v9b that were still on this machine were dumped
again on 25 December:

.. list-table::
   :header-rows: 1

   * - Stage result
     - Run v9
     - Run v9b
     - Lines
   * - ``5_route``
     - 1ff1ca08
     - 1ff1ca08
     - 237,923
   * - ``6_0_eco``
     - 565501cf
     - 565501cf
     - 238,042

So the two runs agree in every net's wire too, at detailed routing and after
the ECO. The stages before detailed routing hold no wires, and their
cell-only hashes stand.

Not checked
-----------

Another machine was not tried. The flow pins every tool to 8 threads
(``NUM_CORES``), and nothing found here depends on the machine, but the
routed result of another machine is compared only when a run there is made.
