ECO stage on the routed database
================================

``flow/eco.tcl`` runs in the fill step's session on ``5_route.odb``. It
extracts the routed design with the platform's OpenRCX rules in a session of
its own, times it at SS and FF, and stops there when nothing misses. Otherwise
it repairs what misses on those parasitics, legalizes only new and resized
cells, takes up the wires of the nets whose pins changed or moved, routes them
again, extracts again, and keeps the result only if it misses less. In run v3
its detailed route stopped every time on a pin without access point
(DRT-1231), so the routed database stood (``runs/routing.rst``).

Cause
-----

Run ecoA repeated run v3's ECO on run v3's routed database (3 slew misses)
with three changes: only the classes that miss are repaired (so no hold
buffers while hold passes), new and resized cells keep two sites from their
neighbours, and ``pin_access`` runs again before the route. The repair put 16
buffers on the pass-through, and the router stopped on the same pin as in run
v3:

.. code-block:: text

   [INFO FLW-0992] 16 nets to route again
       Completing 70% with 211 violations.
   [ERROR DRT-1231] Pin u_repack.g_pending\[10\].data\[85\]$_DFF_P_/D does not have access point

Run ecoB saved the placed database of the same ECO before its route. The flop,
its D net (``net5520``, 11 flops behind one BUFx6f) and its row neighbours
were exactly as routed, 50 um from the nearest new buffer. The router
therefore loses the access point of a pin whose cell, nets and neighbours did
not change, and padding or pin access again cannot help. We could not see why
inside the router. What does help is taking up that cell's wires, so that the
router connects its pins afresh.

Fix
---

When the route stops on DRT-1231, the stage reads the pin from the log, takes
up the wires of every net on its cell and routes again. If it stops a second
time, every signal wire is taken up and the design is routed again from its
global route guides, which the ECO changed only for its own nets. A third stop
ends the stage, and the routed database stands.

Run slewA
---------

Run slewA (``runs/slew.rst``) built its routed database with the same scripts
and had a real miss: one setup endpoint at -5.4 ps after extraction. The ECO
swapped one cell's threshold voltage, which needs no new wire, and the router
still stopped on a pin of an unchanged flop. The second route passed:

.. code-block:: text

   [INFO FLW-0990] before the ECO: worst setup -5.4 ps, worst hold 3.4 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0998] 1 new or resized cells placed two sites apart from their neighbours
   [INFO FLW-0992] 0 nets to route again
   [ERROR DRT-1231] Pin g_lane\[3\].u_deskew.g_slot\[4\].slot_data\[22\]$_DFF_P_/SE does not have access point
   [INFO FLW-0997] detailed route stopped on g_lane\[3\].u_deskew.g_slot\[4\].slot_data\[22\]$_DFF_P_/SE, the nets of its cell are routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0990] after the ECO: worst setup 10.2 ps, worst hold 3.4 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0994] the ECO stands: 6_1_fill.odb is the repaired database

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Worst setup, SS
     - -5.4 ps
     - +10.2 ps
   * - Worst hold, FF
     - +3.4 ps
     - +3.4 ps
   * - Slew and capacitance misses
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 0

The step took 29 minutes on 4 threads and 29 GB at its peak, most of it in the
two detailed routes. Note that the router's memory does not fall with fewer
threads, so the ECO must never share the machine with another detailed route.

Run v4
------

In run v4 the routed design had setup +5.0 ps, hold +4.1 ps and one pin over
the slew limit. The ECO put 12 buffers on 13 nets and resized one cell, and 16
nets were routed again. The router stopped on
``u_repack.g_fifo[1].data[67]`` SE, then, after that cell's nets were routed
again, on ``u_repack.group_valid[1]`` D, both cells unchanged. The stage then
took up every signal wire and routed the design from its guides:

.. code-block:: text

   [INFO FLW-0990] after the ECO: worst setup 8.1 ps, worst hold 3.8 ps, 1 slew and 0 capacitance violations
   [INFO FLW-0994] the ECO stands: 6_1_fill.odb is the repaired database

Sign-off then failed on two classes. One pin (``_057673_/A2``) is at 0.330 ns
against 0.32 ns at SS, and five clock pins of ``u_repack.g_channel[0]`` flops
reach 89.4 ps of slew at TT against 60 ps. Both were traced afterwards on run
v4's databases (``runs/clock_slew.rst``):

- The clock pins are not the full route's doing. Their gated net carried
  19.9 fF and 4,116 ohm before the ECO and 20.3 fF and 4,133 ohm after it. The
  cause is a gated cluster of 53.6 um whose route has one 693 ohm segment; the
  clock gate clusters are now split at 40 um of span. The fall-back therefore
  still routes the clock nets with the others.
- The slew pin was within reach of the ECO, but ``repair_design`` had no wire
  parasitics in the ECO's session (EST-0027) and judged the nets by their pins:
  it buffered 13 nets that did not miss and left the one that did. The ECO now
  resizes the drivers of nets within 10% of a slew or capacitance limit on the
  extracted parasitics, and a pin within 3% of its limit starts this repair.
  On run v4's routed database this took the miss from 1 to 0 with setup and
  hold unchanged.

Run v5, first ECO
-----------------

Run v5 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 20cddf4 (clock gate clusters bounded at 40 um, drivers resized in the
ECO). Its routed design had setup -0.3 ps, hold +3.5 ps and 94 pins over the
slew limit at SS, with 113 pins within 3% of a limit:

.. code-block:: text

   [INFO FLW-0990] before the ECO: worst setup -0.3 ps, worst hold 3.5 ps, 94 slew and 0 capacitance violations
   [INFO FLW-0985] 113 pins within 3% of their slew or capacitance limit

Nearly all 94 are loads of one net, ``net7170``: a BUFx10 from placement
repair drives 74 loads 25 to 30 um away. Its output slew is 67 ps, its loads
see up to 404 ps, through 8.2 kohm of wire in all (segments of 474 and
422 ohm next to the driver). A larger driver does not help: BUFx12, BUFx16f
and BUFx24 took the worst load to 401, then 397 ps. ``repair_timing`` then
stopped with RSZ-0074 on a net whose guides reach 1 of its 8 pins, the fill
step failed, and the routed database stood. The run was stopped there, before
its sign-off.

The ECO then gained two repairs (commit f001045):

- A net whose driver puts out less than half the slew that a load sees is
  bound by its wire. Its loads are split by location into clusters of at most
  16 pins and 15 um, each behind a BUFx6f at its centre. Other drivers are
  resized as before.
- When ``repair_timing`` stops, the cells of the worst ten setup paths are
  resized one step up, round by round, and a round that makes the worst slack
  worse is taken back.

Trial on run v5's routed database with its OpenRCX parasitics (a scratch
session, placement legalised, not routed): three nets split (``net7170`` into
14 clusters, ``net7967`` with 119 loads into 8, ``net8218`` with 65 loads
into 12), six AO21x1 drivers resized, 12 cells of the worst paths resized;
setup -0.3 to +11.4 ps, hold +3.5 ps, slew misses 94 to 0 before routing and
extraction, and every cell legal with at most 2.5 um of displacement. The
same clone, taken to commit f001045, then ran ``make signoff`` again: its
stage keys up to the fill step were unchanged and only the ECO, the final
report, the GDS and sign-off ran again.

What was not run
----------------

Run ecoC, the same stage on run v3's database with its 16 slew buffers, was
stopped in its first route to free memory for run slewA, so the stage has not
yet been shown with new buffers and rerouted nets. The fall-back that routes
every net again from its guides was reached in run v4, where it routed to 0
DRC and raised setup from +5.0 to +8.1 ps.

Run v6: a driver with no larger size
------------------------------------

Run v6 (``runs/runs.csv``) reached the ECO with setup +18.1 ps, hold
+1.9 ps and 131 slew misses on OpenRCX parasitics. The stage split six
wire-bound nets behind BUFx6f and resized seven drivers, and left one miss:

.. code-block:: text

   [INFO FLW-0990] before the ECO: worst setup 18.1 ps, worst hold 1.9 ps, 131 slew and 0 capacitance violations
   [INFO FLW-0984] slew at _059546_/B (457.54 against 320.00): net7350 drives 65 loads at 177.045349 ps, split into 9 clusters behind BUFx6f_ASAP7_75t_L
   [INFO FLW-0984] slew at u_repack.g_pending[4].u_gate.u_icg/SE (423.59 against 320.00): net13768 drives 74 loads at 29.836279 ps, split into 15 clusters behind BUFx6f_ASAP7_75t_L
   [WARNING FLW-0987] slew at u_repack.g_pending[18].u_gate.u_icg/ENA (353.33 against 320.00): AO21x2_ASAP7_75t_L has no larger size, left alone
   [INFO FLW-0997] detailed route stopped on u_repack.g_out\[0\].data\[74\]$_DFF_P_/SE, the nets of its cell are routed again
   [INFO FLW-0997] detailed route stopped again (DRT-1231), every signal net is routed again from its guides

The enable of ``u_repack.g_pending[18]`` feeds the gate and each of its
clones; with clusters of at most 14 flops there are more clones, and the
AO21x2 that drives them, the largest AO21, puts out too slow an edge. The
stage now splits the loads of such a net behind buffers when the pin is over
its limit or within 3% of it (commit 5320423), as it does a wire-bound net.
Run v6 was stopped during its second route, so that run v7, with this
change, had the memory for its own detailed route.

Run v8: the stage in the signed-off run
---------------------------------------

Run v8 (``runs/runs.csv``, the run of release 1.0) reached the ECO with
setup -3.0 ps, hold +0.8 ps, no slew or capacitance miss and 35 pins within
3% of a limit, on OpenRCX parasitics. From its log (``runs/reports_v8.txt``):

.. code-block:: text

   [INFO FLW-0990] before the ECO: worst setup -3.0 ps, worst hold 0.8 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0985] 35 pins within 3% of their slew or capacitance limit
   [INFO FLW-0998] 41 new or resized cells placed two sites apart from their neighbours
   [INFO FLW-0992] 26 nets to route again
   [ERROR DRT-1231] Pin u_config.g_counter\[18\].count\[27\]$_SDFFE_PP0P_/SE does not have access point
   [INFO FLW-0997] detailed route stopped on u_config.g_counter\[18\].count\[27\]$_SDFFE_PP0P_/SE, the nets of its cell are routed again
   [ERROR DRT-1231] Pin g_lane\[3\].u_elastic.g_entry\[1\].entry_data\[32\]$_DFF_P_/D does not have access point
   [INFO FLW-0997] detailed route stopped again (DRT-1231), every signal net is routed again from its guides
   [INFO FLW-0990] after the ECO: worst setup 22.0 ps, worst hold 1.7 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0985] 0 pins within 3% of their slew or capacitance limit
   [INFO FLW-0994] the ECO stands: 6_1_fill.odb is the repaired database

The stage split four nets behind BUFx6f, resized drivers and swapped one
cell's threshold voltage for the setup miss. The figures after it equal
sign-off's: setup +22.0 ps at SS, hold +1.7 ps at FF. The route from the
guides took 48 min 36 s (peak 28.5 GB), the stage 80 minutes in all.

The router's own report disagrees with the final layout. The last of its 64
iterations printed ``Number of violations = 543`` and ``6_0_eco_drc.rpt``
lists them: 225 shorts, 158 end-of-line keep-outs, 122 metal spacings and
the rest. Run v7's route from the guides ended at 309 in the same way. The
ECO does not read that count. Sign-off's routing check, which runs the
router's checker on the final layout's wires at tile sizes of 17 and
21.3 um and keeps only the markers found at both, found 147 and 54 markers
and none at both ("0 violations"), and sign-off's LVS, which traces the
GDS's metal to the cells' pins, passed. ``drt::check_drc`` on run v8's
``6_final.odb`` over the box (10, 90) to (35, 105) um, which holds 35 of the
543 reported markers (23 of them shorts), found 13 markers, none of them a
short and none at a reported place; they lie on a gcell edge at
x = 31.92 um. The same check over the whole die (default grid of 0.57 um
gcells, 6 threads) found 891 markers: no short, none overlapping any of the
543 reported ones, 884 within 0.04 um of a gcell edge, where the checker
parts a via from its wire (sign-off's routing check drops such markers by
comparing tile sizes), and 7 end-of-line keep-outs of zero width. Why the
router's last report lists shorts that its final wires do not hold was not
found; the weakness stands as listed in README.
