ECO stages on the routed database
=================================

Two ECO stages work on a routed database. The functional ECO of release 1.2
(``eco/``) applies a change of the RTL to release 1.1's final database, and
is described first. The repair stage of the base flow (``flow/eco.tcl``)
runs in every build of releases 1.0 and 1.1 and is described after it.

Functional ECO of release 1.2
-----------------------------

Release 1.2 makes a counter write a fetch and clear (*Interface*, section
Configuration requests, revision 1.2). The frozen design's files stay as
release 1.1 has them (``make base-check`` compares 104 of them, the
tests' scripts and cases among them, with ``eco/release_1_1.sha256``), and
``eco/eco.mk`` adds the stages below, each keyed on the contents of its
inputs like the base's stages:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Stage
     - Script
     - Result
   * - ``eco-src``
     - ``eco/*.patch``
     - the patched RTL, model and testbench in ``build/eco1/src``
   * - ``eco-synth``
     - ``flow/synth.tcl``
     - the patched RTL synthesized with the base's settings, flow variant
       ``eco1``
   * - ``eco-base-dump``
     - ``runs/db_dump.tcl``
     - the base's final database must dump to run v11's 57f584ce
   * - ``eco-patch``
     - ``eco/netlist_patch.py``
     - ``6_0_patched.odb``: the new cones copied in, dead gates swept
   * - ``eco-place``
     - ``eco/place.py``
     - ``6_0_placed.odb``: new cells on free sites, start cells untouched
   * - ``eco-route``
     - ``eco/route_prep.tcl``, ``eco/route.py``, ``eco/held_route.py``
     - ``6_0_routed.odb``: the ECO's nets routed in held rounds, checked
   * - ``eco-timing``
     - ``eco/timing.tcl``
     - both modes at SS and FF on the extracted result, against the
       stage's margins
   * - ``eco-final``
     - the base's final report and GDS steps
     - ``6_final.odb``, ``6_final.gds`` of variant ``eco1``

Run eco1 below is the development run of these stages, on a copy of run
v11's build folder whose final database dumps to 57f584ce. The release run
of release 1.2, run v12, is one clean ``make signoff``; its ECO databases
dump to run eco1's at every step, and its route's rounds took 13.4 minutes
against run eco1's 16.8 (``runs/release_1_2.rst``).

The patch
~~~~~~~~~

No tool computes a functional patch. ``eco/netlist_patch.py`` links both
synthesized netlists with OpenROAD (``eco/netlist_graph.py``), so that names
are spelled as in the database, and compares every register input, clock
gate enable, macro input and output port (a sink) of the two. Registers are
known by their RTL name, without the synthesis cell type that ends a flop's
name. A sink whose cone has the same structure is unchanged. The others,
7,370 here because ABC maps the whole design again, are simulated in
4 x 65,536 random patterns from the registers, ports and macros, and 152 of
them differ:

.. list-table::
   :header-rows: 1

   * - Changed sinks
     - Count
   * - ``count[0]`` of each of the 20 counters
     - 20
   * - ``count[1]`` of ``VIOLATION[0]`` to ``[3]``, whose increment can be 2
     - 4
   * - ``entry_word[31:0]`` of the four response queue entries
     - 128

``count[1]`` of the other counters does not change, since their increment
is 0 or 1. Synthesis kept lane 0's merged top bit of the binary and Gray
elastic-buffer pointers under the Gray name in the new netlist and under the
binary name in the base; the two are matched by their next state (FLW-1102).
The 263 clock gates clock the same registers in both netlists, 25 of them in
``u_config`` (FLW-1103), and no register is added or removed.

The new netlist's cone of each changed sink is copied in down to the nets
that the database already carries: by structure, or, for nets of at most 16
sources, by a full truth table. Of several database nets with the same
signal the one whose driver is nearest to the changed register is taken, a
buffered copy rather than the root of a buffer tree. The sink is moved onto
the copy, and gates that then drive nothing are removed. Every sink of the
result equals the new netlist's in the random patterns, and every sink
outside the change keeps its cone's structure (FLW-1106, 0 differ). A
copy gave the response's bad-address flag 32 new loads, one in each bit
of the read data, and the flop then drove its net at 367 ps against the
limit of 320 ps at SS (a trial route); a net that gains more than eight new
loads now has them behind BUFx4f buffers of their own (5 nets, 13 buffers).

.. code-block:: text

   [INFO FLW-1104] 152 of 14815 sinks changed
   [INFO FLW-1105] 152 sinks moved, 176 cells added, 86 cells removed
   [INFO FLW-1106] 14815 sinks equal the new netlist's in 262144 random patterns (0 differ); 14663 sinks outside the change keep their cones (0 do not)
   [INFO FLW-1107] 386 nets to route, 86 nets removed

The 176 cells are 163 copied gates (39 OA211, 24 AND3, 21 OR3, 21 AO21,
20 NAND2, 15 INV and 23 others) and the 13 buffers; the 86 removed gates are
32 OA211, 24 XOR2, 24 OA21, 4 XNOR2, one AND2 and one BUFx2 of the old
cones. The 386 nets are the 176 new ones and 210 nets of the database whose
pins changed.

Placement
~~~~~~~~~

New cells go only where fill cells are, and only the fill under them is taken
out. The first placement legalized them beside their targets with
``detailed_placement`` and every start cell locked. Its route's first round
stopped at 88 violations, most of them M2 shorts at new pins under held M2
wires, and routing the 87 nets that they named took a second round.
``eco/place.py`` now gives each cell, of the free sites within 8 um and 8
rows of the mean of its connections, the one with the least held M2 wire
over it and its neighbouring sites (cost: distance plus twice the wire, in
um). The held M2 over the new cells fell from 167.7 um to 56.2 um, and the
first round from 88 violations to 3:

.. code-block:: text

   [INFO FLW-1122] 176 new cells placed, 56.2 um of held M2 over them; 223 fill cells removed under them, 440 added in the holes; 0 start cells moved

Route
~~~~~

Release 1.1's held route (``flow/eco_route.py``) left new markers of the
router's checker because of two faults of its held copy, found on run v11's
own placed ECO (71 nets):

- The held nets' special-wire copies had no shape type. Against a special
  box of type ``NONE`` (or ``SHIELD``) the router applies only the minimum
  spacing and leaves out the corner spacing; against any other type it
  applies the rule as to a signal wire. On a small crop around 6 markers,
  only the shape type decided whether the checker found them. This gave 34
  of run v11's 53 new markers.
- ``dbWirePathItr``, which built the copy, skips the rectangles that the
  router adds to wires as patches (op code 14). 119,116 patches of held nets
  were missing, and each of 18 more markers lay within 40 nm of one.

The last marker was a short at a new buffer's output pin, all of whose M2
tracks were held across the cell. ``eco/held_route.py`` is
``flow/eco_route.py`` with the patches copied and shape type ``STRIPE``. On
run v11's placed ECO its first round ended at 1 violation and 1 new marker
(the short), and a second round of the two nets that the short named ended
clean: 0 violations, 0 new markers, 70,497 held nets exact, 72 nets routed
(7 min and 1 min 22 s, 8.0 GB).

``eco/route.py`` runs the rounds. A round that the router ends with
violations is followed by one that routes only the nets that they name,
starting from its result. A round that the router ends clean is checked by
``flow/eco_check.py`` on the result and on release 1.1's final database in
the same boxes, and the nets that a new marker names are routed in the next
round. A new marker of one net alone is the router's own via stack, a short
M3 stub between a VIA23 and a VIA34, which the checker reports as an
end-of-line keep-out; routed again as it was, ``_000229_`` took the same stub
in two rounds, so that net is routed once more with the stub's tracks
obstructed for that round (1 um along the row, 50 nm across). The stage
fails, and writes no database, when a route stops, when the last round
(the fifth) is not clean, or when the wire check fails, and ``make`` stops
there (``make eco-route-bad`` kills the router with a 2 GB memory limit:
``round 1: the route stopped or wrote no result``). The routed database's
hash is kept, and the final step refuses a database that is not it.

Run eco1 (8 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's violations
     - New markers
     - Minutes, peak GB
   * - 1
     - 386 ECO nets
     - 3 (M2 shorts)
     - not checked
     - 11.5, 15.7
   * - 2
     - 6 named (3 held)
     - 0
     - 7
     - 1.5, 4.6
   * - 3
     - 7 named (2 held), one stub obstructed
     - 1
     - not checked
     - 2.0, 5.5
   * - 4
     - 2 named (1 held)
     - 0
     - 3 (the stub of ``_000229_``)
     - 0.9, 3.7
   * - 5
     - ``_000229_``, its stub obstructed
     - 0
     - 0
     - 0.8, 3.4

.. code-block:: text

   [INFO FLW-1141] round 5: checker after: 392 routed nets, 5 boxes of 22 windows checked on two grids: 369 markers, status 0; before: 392 routed nets, 5 boxes given in .../boxes_5.txt checked on two grids: 373 markers, status 0; 0 new markers
   [INFO FLW-1143] 70267 held nets keep their wires exactly, 478 nets routed again
   [INFO FLW-1145] wires of the routed nets changed on M2 M3 M4 M5 M6 M7; 4793.6 um before, 7258.7 um after
   [INFO FLW-1144] wrote .../6_0_routed.odb: 386 ECO nets and 6 held nets routed, 0 violations, 0 new markers

The six held nets routed again, each named by the router or the checker:
``_051464_``, ``net5543`` and ``net7752`` (round 1's M2 shorts),
``_014516_`` and ``_025199_`` (corner spacing against ECO nets on M3,
round 2) and ``_039469_`` (round 3's violation). The wire check compares
the 70,267 other nets with release 1.1's final database; its 478 changed
nets are the 392 routed ones and the 86 that the patch removed. The routed
nets' wire by layer (``route_layers.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Before, um
     - After, um
   * - M2
     - 1,259.4
     - 1,382.8
   * - M3
     - 2,419.2
     - 3,093.3
   * - M4
     - 877.1
     - 1,880.5
   * - M5
     - 121.8
     - 629.9
   * - M6
     - 116.0
     - 268.5
   * - M7
     - 0.0
     - 3.7
   * - Vias
     - 7,226
     - 10,852

The route's five rounds took 16.8 minutes and peaked at 15.7 GB in the first,
against the ECO's targets of 15 minutes and 12 GB. The first round alone
took 11.5 minutes, most of them in the router's pin access and its first
iteration, which visit the whole block; its memory rose from 7.6 to 15.4 GB
in the fourth iteration. Each checker run took about 3.5 minutes at about
12.8 GB, and the checks of release 1.1's database in the same boxes were
reused from the round before.

Timing
~~~~~~

``eco/timing.tcl`` times the routed result in the session of the base's
reports (``flow/timing_corner.tcl``) on its OpenRCX extraction. The ECO
missed nothing there, so it repaired nothing. Beside it, run v11's and run
eco1's sign-off figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ECO's session
     - Setup, sign-off (v11 / eco1)
     - Hold, ECO's session
     - Hold, sign-off (v11 / eco1)
   * - func, SS
     - +31.7 ps
     - +31.7 / +31.7 ps
     - +18.3 ps
     - +18.3 / +18.3 ps
   * - func, FF
     - +246.9 ps
     - +242.4 / +242.8 ps
     - +6.6 ps
     - +7.0 / +6.6 ps
   * - shift, SS
     - +26.5 ps
     - +27.4 / +26.5 ps
     - +30.3 ps
     - +26.7 / +26.7 ps
   * - shift, FF
     - +167.1 ps
     - +167.5 / +167.1 ps
     - +8.3 ps
     - +7.0 / +6.6 ps

The ECO's session and sign-off agree in ``func`` at SS and on the worst
hold, but not everywhere: on run v11's database the same session gives
+246.7 ps of setup at FF and +30.3 and +8.3 ps of shift hold at SS and FF,
the same gaps as here. The session reads the platform's clock-gate models,
with which no clock passes a gate whose SE is held at 1 (*Integration
notes*, section Scan), so in ``shift`` it leaves the registers behind the
gates untimed, and sign-off times them; that explains the ``shift`` gaps.
The 4 ps of ``func`` setup at FF was not traced. The ECO's hold margin is
therefore judged in ``shift`` on fewer paths than sign-off's; sign-off's
figures meet it (+6.6 ps).

No pin is over its slew or capacitance limit. Before the fanout split, a
trial of the same route had 35 slew misses on the loads of the bad-address
flag.

Run again on the same inputs, the patch and the placement wrote the same
reports, line for line. Two routes of the same placed database gave the
same first two rounds; the third differed because only the second route
read the obstruction's boxes correctly.

Sign-off of run eco1
~~~~~~~~~~~~~~~~~~~~

``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` ran ``signoff run
signoff/frla_eco1.toml`` on the result (SIGNOFF PASS, 30 checks; frozen:
ports, pins, pin order, outline, clock tree and placement 0 changes, the 86
swept gates excepted; goals: cells added 176, removed 86, resized 0, moved
0, nets rerouted 478 as the stage's lists give) and then the own reports,
simulations, views and read-back on it (``runs/reports_eco1.txt``). Figures
that the ECO cannot change, against run v11:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run v11
     - Run eco1
   * - Setup, SS, func / shift
     - +31.7 / +27.4 ps
     - +31.7 / +26.5 ps
   * - Hold, FF, both modes
     - +7.0 ps
     - +6.6 ps
   * - Port clock skew, core_clk, SS (mean arrival)
     - 29.17 ps (267.4 ps)
     - 29.35 ps (267.8 ps)
   * - Core clock insertion and skew, SS
     - 330.1 and 69.1 ps
     - 330.8 and 69.8 ps
   * - Core clock insertion and skew, FF
     - 214.4 and 54.3 ps
     - 214.8 and 54.6 ps
   * - Lane clocks, SS and FF
     - 128.6 to 139.1 ps, skew 16.2 to 28.7 ps (SS)
     - the same to 0.1 ps
   * - Gray buses, SS and FF
     - at most 147.2 and 34.2 ps (SS), 74.0 and 16.7 ps (FF)
     - the same, every line
   * - Static IR drop, VSS and VDD
     - 2.51% and 1.91%
     - the same
   * - Clock slew, TT
     - 50.9 ps
     - the same
   * - Scan chains
     - 16 traced, 0 failures, 1,047 shifts
     - the same; 13,137 scan flops
   * - Cells placed, SLVT
     - 69,660, 249
     - 69,750, 249
   * - Power, test=workload, TT
     - 91.43 mW
     - 91.47 mW
   * - Wire length
     - 564,461 um
     - 566,855 um

The clock trees keep their cells and wires (``[frozen]`` clock_tree and the
wire check), and the core clock's arrivals moved by less than 1 ps. The
change comes through coupling in the extraction: ``runs/spef_coupling.py``
splits each clock net's change of capacitance in sign-off's SS parasitics by
what it couples to. Of 1,828 clock nets, 473 changed, by at most +0.93 fF
(``clknet_2_3_0_core_clk``: +1.62 fF of coupling to the nets that the ECO
routed or removed, -0.44 fF of coupling to other nets, -0.25 fF to ground).
The figures are run v12's, whose parasitics of the changed design come from
the same database as run eco1's (``runs/release_1_2.rst``).

Bad inputs
~~~~~~~~~~

``make eco-bad`` runs each of the ECO's own checks on a bad input: a release
1.1 file changed by one character (``base-check-bad``), a changed register
that the database does not have (``eco-patch-bad``: the new netlist's
``count[0]`` of counter 3 under another name), a route that dies
(``eco-route-bad``), a hold margin that the result cannot meet
(``eco-timing-bad``) and release 1.1's RTL under the rule of revision 1.2
(``config-unit-bad``). ``make eco-handoff-compare-bad`` moves one pin of the
changed design's LEF by 1 nm.

Repair stage of the base
------------------------


``flow/eco.tcl`` runs in the fill step's session on ``5_route.odb``. It
extracts the routed design with the platform's OpenRCX rules in a session of
its own, times it at SS and FF, and stops there when nothing misses. Otherwise
it repairs what misses on those parasitics, legalizes only new and resized
cells, takes up the wires of the nets whose pins changed or moved, routes those
nets alone, checks that every other net kept its wires, extracts again, and
keeps the result only if it misses less and its route ended clean.

Repairs and margins
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Starts the repair
     - Repaired to
   * - Setup, SS
     - worst slack below 0
     - +5 ps (``repair_timing``, else the worst paths' cells resized)
   * - Hold, SS and FF
     - worst slack below +5 ps
     - +5 ps, setup kept at 0 or above
   * - Slew and capacitance
     - a pin over its limit
     - 10% below the limit (drivers resized, wire-bound nets split)

Hold is repaired to its margin at both corners. The flow SDC leaves
``scan_en`` and ``test_mode`` free, so shift paths are timed and repaired with
the functional ones (on run v8's final database, timing with the flow SDC gave
+22.03 ps of setup and +17.19 ps of hold at SS, exactly the figures of
sign-off's ``func`` mode, whose worst paths are therefore functional ones).

Route of the changed nets
-------------------------

The route runs in its own session (``flow/eco_route.py``) on
``6_0_eco_placed.odb``. There, every net that keeps its wire is made special
for the duration of the route: its wire and via shapes are copied into special
wires, its own ``dbWire`` is detached and its global route guides are set
aside (the router rejects guides on a special net, DRT-0218). The router then
sees only the changed nets as signal nets, and every held wire and pin as a
fixed shape. After the route the special wires are deleted and each held net
gets back its own detached ``dbWire`` and its guides, so its wires are the
same objects as before. Fill cells are placed again, and the result is
written to ``6_0_eco.odb``.

The route must end with no violation. The stage reads the router's own count
of its last iteration (``detailed_route_num_drvs``, logged as FLW-0972). A
round ends after 20 iterations, since a violation against a held wire cannot
be repaired while that wire is held. The router's count is not enough on its
own: against special wires it does not apply every rule (next section). So
after the round the router's checker runs on the written result in a session
of its own (``flow/eco_check.py``, FLW-0978), in 20 um windows around the
routed nets' wires, once on the routing grid and once on a grid shifted by
half a step, and then on ``5_route.odb`` in the same boxes. Every marker of
the result that ``5_route.odb`` does not have (same rule, layer and box) is
new (FLW-0969, ``6_0_eco_check_new_1.rpt``). The round is clean only with no
router violation and no new marker (FLW-0968).

The stage runs one such round (``::eco_rounds``). More rounds, each routing
again the held nets that the last one's violations and new markers name
(FLW-0966), are kept in the loop but did not converge (next section). If the
round is not clean, every signal net is routed again from its guides
(FLW-0967) in a session of its own that clears the stored access points, as
the held route does (``flow/eco_route.py`` with ``FRLA_ECO_ALL=1``). In
release 1.0 that full route ran in the fill step's own session, on pins that
kept the first route's access points, and stopped on DRT-1231. With no held
net the router applies every rule, as in the detailed route stage, so its
count is the result. A stopped route, a net left without wires or a final
count other than 0 keeps the routed database (FLW-0993).

After a clean held route, ``flow/eco_wires.py`` compares the raw wire data
(op codes and values) of every net of ``5_route.odb`` that is not in
``6_0_eco_routed_nets.txt`` (the changed nets and those freed by a round) with
the same net in ``6_0_eco.odb``. A net whose wire is missing or differs in any
value fails the ECO (FLW-0977, listed in ``6_0_eco_wires.rpt``). After the
full-route fall-back no wire is held, and the check is not run.

The wire check was seen to fail on two bad inputs. Run v8's own ECO, which
routed every net again from its guides, changed 36,642 of its 68,866 held
nets:

.. code-block:: text

   [WARNING FLW-0977] 0 held nets lost their wires and 36642 changed, of 68866; first: _000002_ _000003_ _000005_ _000006_ _000007_

and a copy of run v8's ``5_route.odb`` with the wire of ``net8191``
(``tests/cases/eco_wire_lost.txt``) taken up was rejected with
``1 held nets lost their wires``. Run v8's placed ECO database against its
routed one, where only the changed nets had lost their wires, passed:
``68866 held nets keep their wires exactly, 59 nets routed again``.

Cause of DRT-1231
-----------------

Run v8's ECO route stopped in iteration 0 on two pins of cells that the ECO
did not touch, and so did runs v6 and v7 (``6_1_fill.log`` of each). The stop
was repeated in a standalone session that read a copy of run v8's
``6_0_eco_placed.odb`` and ran the same ``detailed_route``:

.. code-block:: text

       Completing 40% with 138 violations.
       elapsed time = 00:04:14, memory = 23686.23 (MB).
   [ERROR DRT-1231] Pin u_config.g_counter\[18\].count\[27\]$_SDFFE_PP0P_/SE does not have access point
   ROUTE STOPPED after 618 s: DRT-1231

The leads were checked one at a time:

- Fill cells are not in the database during the route. The ECO's route
  scanned 73,114 instances, the first route 73,081, and the 33 more are
  exactly the ECO's new buffers; fill is placed again after the route.
- The extraction session writes only a SPEF and never the database. Run v8's
  ECO SPEF after the ECO is identical to sign-off's ``SS.spef`` except for its
  date line.
- Pin access is recomputed for every instance in every call
  (``#scanned instances = 73114``, ``#stdCellPinNoAp = 0``). The pin's
  preferred access point stored by the first route is the same before and
  after that pin access (the one point at (1215, 45) in the cell). With every
  stored access point cleared first (243,845 pins and every master pin), the
  same route stopped on the same pin at the same place (40% of iteration 0,
  558 s), so the stored points are not the cause.
- The message comes from the router's worker when it builds a pin for a net
  that it routes and finds none of the pin's access points in its own box.
  A full ``detailed_route`` on a routed database rips up and routes again
  every net in each worker box of iteration 0, unchanged nets included, so
  every pin of the block passes through this step. Four of the six pins that
  stopped runs v6 to v8 cross a worker boundary of iteration 0 (7 gcells of
  570 nm, so every 3.99 um from the die origin) and have their only access
  point on the other side: the SE pin above spans x = 158.593 to 159.632 um
  with its access point at 159.597 um and the boundary at 159.600 um, and the
  D pin of ``g_lane[3].u_elastic.g_entry[1].entry_data[32]`` spans 191.498 to
  191.650 um with its access point at 191.529 um and the boundary at
  191.520 um.

We conclude that the stop belongs to the full route of a routed block and not
to the ECO's cells: it is reached through unchanged nets that the router
rips up. Why the boundary pins pass in the first route was not found inside
the router. The route of the changed nets alone never builds a pin of a held
net, and on the same placed database it ran without DRT-1231.

Run ecoD: the stage on run v8's routed database
-----------------------------------------------

Run ecoD ran the fill step (``do-6_1_fill do-6_1_fill.sdc``, 8 threads) with
this stage on a copy of run v8's results, where the routed design had a real
setup miss. The repairs were those of run v8 plus one hold buffer, since hold
is now repaired to its margin:

.. code-block:: text

   [INFO FLW-0990] before the ECO: worst setup -3.0 ps, worst hold 0.8 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0998] 42 new or resized cells placed two sites apart from their neighbours
   [INFO FLW-0992] 61 nets to route again: _005835_ _006019_ _006048_ _019694_ _019695_ net8193 ...
   [INFO FLW-0970] 68865 nets held as special wires, 61 nets to route: ...
   [INFO FLW-0972] detailed route ended with 4 violations
   [WARNING FLW-0993] the ECO's route ended with 4 violations (.../6_0_eco_drc.rpt), the routed database stands

The 61 nets are those of the 42 new or resized cells: the nets of the eight
resized drivers, the four wire-bound nets split behind BUFx6f with the output
nets of their 33 buffers, and the nets around the hold buffer. The router ran no DRT-1231 and visited only those nets, but it left
four shorts on M2 from the 5th iteration to its last
(``6_0_eco_drc.rpt``):

.. code-block:: text

   violation type: Short
   	srcs: net:net7435 net:_026203_
   	bbox = (89.0950, 90.8280) - (89.2490, 90.8460) on Layer M2
   violation type: Short
   	srcs: net:_026222_ net:net8072
   	bbox = (84.6670, 90.3240) - (84.7130, 90.3420) on Layer M2
   violation type: Short
   	srcs: net:net5630 net:eco_split_net_67719_1314888
   	bbox = (139.6390, 74.8260) - (139.6760, 74.8440) on Layer M2
   violation type: Short
   	srcs: net:_003742_ net:eco_split_net_67719_914884
   	bbox = (112.3150, 74.2860) - (112.3790, 74.3040) on Layer M2

Each short joins a changed net to a held one (``net7435``, ``net8072``,
``net5630``, ``_003742_``) next to a resized AO21 or a new split buffer, where
the held net's M2 wire leaves the new pin no free way up. With the held wires
fixed, the router cannot clear them, and the stage of that run, which had no
rounds yet, refused the result and kept the routed database. The wire check, run by hand on the written
``6_0_eco.odb``, found all 68,865 held nets exactly as in ``5_route.odb``. The
-3.0 ps setup miss of run v8's routed
design stands in this run. Run v8 had cleared it only by routing the whole
block again (543 violations reported at its end).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run v8's ECO
     - Run ecoD
   * - Nets routed again
     - every signal net, from its guides
     - 61
   * - Held nets with unchanged wires
     - 32,224 of 68,866
     - 68,865 of 68,865
   * - Router's violations at its end
     - 543 (not read)
     - 4 shorts, read, ECO refused
   * - Route time and peak memory
     - about 70 min, 28.5 GB
     - 9 min 15 s, 11.6 GB (fill step 12 min)
   * - Setup, SS, before / after
     - -3.0 / +22.0 ps
     - -3.0 ps / not taken (routed database stands)
   * - Hold, FF, before / after
     - +0.8 / +1.7 ps
     - +0.8 ps / not taken

The held-route session was first tried on run v8's own placed database
(``6_0_eco_placed.odb``, 59 nets). It stopped the same way, 4 shorts from the
5th to the 16th iteration at about 40 s each, which set the limit of 20
iterations. A second trial of two iterations wrote its result, and the wire
check found all 68,866 held nets exactly as in ``5_route.odb``. Its first full
run crashed when the router wrote its access points back to the database
(signal 11 in ``dbITerm::setAccessPoint``), with those of the first route
still stored; the session now clears them before the route.

Timing against sign-off
-----------------------

Sign-off extracts ``layout/final.odb`` with the same OpenRCX rules, after
setting the cut resistances of the platform's ``setRC.tcl``, and times each
mode with its own SDC on copies of the SEQ libraries whose clock gate arcs
have no ``when`` condition. We repeated that setup in a session of our own
(sign-off's library list, ``frla_func.sdc`` or ``frla_shift.sdc``, propagated
clocks) and compared it with the ECO's figures:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - ECO (flow SDC, both corners)
     - Sign-off's setup, func
     - Sign-off's report
   * - v8 ``5_route.odb``, ECO SPEF before
     - setup -3.0, hold +0.8 ps
     - SS -3.03 ps, FF hold +0.81 ps (shift: SS +37.46 ps)
     - not timed
   * - v8 final, sign-off's ``SS.spef``
     - setup +22.0, hold +1.7 ps
     - SS +22.03 ps, hold at SS +17.19 ps
     - +22.026 ps

Run v8's SPEF after the ECO and sign-off's ``SS.spef`` are identical but for
the date line, and the flow SDC with sign-off's libraries also gives
+22.03 ps. On run v8 the extraction, corner, derate (``frla_common.tcl``, read
by all three SDCs) and constraint sets therefore agree within 0.03 ps. The
clean rebuild with +23.9 against +18.05 ps could not be traced: its databases
are not among the build folders on this machine, so its 5.9 ps gap stays
open, and the ECO's setup margin of 5 ps does not cover it.

Runs ecoE and ecoF: rounds and the trigger
------------------------------------------

Run ecoE repeated run ecoD with the rounds. Its first round ended with the
same 4 shorts, the second routed the four held nets they named with the 61
changed ones and ended clean, and the wire check passed:

.. code-block:: text

   [INFO FLW-0966] round 1 ended with 4 violations, 4 held nets are routed again too: _003742_ net5630 net7435 net8072
   [INFO FLW-0972] detailed route ended with 0 violations
   [INFO FLW-0976] 68861 held nets keep their wires exactly, 65 nets routed again
   [INFO FLW-0990] after the ECO: worst setup 17.0 ps, worst hold -4.5 ps, 24 slew and 0 capacitance violations
   [INFO FLW-0995] the ECO missed more than the routed database, which stands

The verdict refused it. The 42 changes were nearly all made because pins were
within 3% of a limit (35 such pins on run v8, none over), and resizing those
drivers up loaded the nets ahead of them: 24 pins behind them went over the
slew limit, up to 331 ps, and hold at ``u_config.g_queue[3].entry_word[35]``
SI fell from +0.8 to -4.5 ps. Since run v8's ECO extraction equals sign-off's
SPEF (see below), the 3% trigger had lost its reason, and only a pin over its
limit now starts the driver repair.

Run ecoF is the committed stage on the same copy of run v8's results:

.. code-block:: text

   [INFO FLW-0990] before the ECO: worst setup -3.0 ps, worst hold 0.8 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0992] 7 nets to route again: _005835_ net7218 _053030_ _053063_ u_repack.pending_head\[16\] net14876 net14877
   [INFO FLW-0972] detailed route ended with 0 violations
   [INFO FLW-0976] 68887 held nets keep their wires exactly, 7 nets routed again
   [INFO FLW-0990] after the ECO: worst setup 17.2 ps, worst hold 4.9 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0994] the ECO stands: 6_1_fill.odb is the repaired database

.. list-table::
   :header-rows: 1

   * - Figure
     - Run v8's ECO
     - Run ecoE
     - Run ecoF
   * - Cells changed
     - 41
     - 42
     - 3
   * - Nets routed again
     - every signal net
     - 61, then 65
     - 7
   * - Held nets with unchanged wires
     - 32,224 of 68,866
     - 68,861 of 68,861
     - 68,887 of 68,887
   * - Router's violations at its end
     - 543 (not read)
     - 4, then 0
     - 0
   * - Route time, peak memory of the route
     - about 70 min, 28.5 GB
     - 10 min and 7 min, 11.6 GB
     - 1 min 31 s, 4.5 GB
   * - Fill step in all
     - 80 min
     - 22 min
     - 6 min
   * - Setup, SS, after
     - +22.0 ps
     - +17.0 ps (refused)
     - +17.2 ps
   * - Hold, after
     - +1.7 ps
     - -4.5 ps (refused)
     - +4.9 ps

Run ecoF's hold ended 0.14 ps under the 5 ps target after the route, which
the repair cannot foresee from the placement. Its times come from its own
log, run with the release run v9 beside it on the machine.

Limits and open points
----------------------

- A held route cannot move a held wire. When a new pin lies under held wires,
  a second round routes the named held nets as well; that is a change to
  nets that the ECO did not touch, which the wire check accounts for and the
  log lists.
- The router does not apply the corner-spacing and end-of-line rules between
  its nets and special wires, so a held route is clean only where it
  happens to keep those distances. On run v9's placed ECO it did not, and no
  way tried made it (section above); that ECO goes to the full route, which
  keeps no wire.
- The full-route fall-back now runs in a session of its own with the stored
  access points cleared (run v10, ``runs/run_v10.rst``).
- The cause of DRT-1231 above rests on the six pins' geometry, the router's
  messages and the leads ruled out. It was not proved inside the router.
- The wire check compares signal nets' wires only. Special nets and fill are
  not compared.

The held route against the router's checker
-------------------------------------------

Run v9 (``runs/run_v9.rst``) was the first release run with the held route.
Its second round ended at 0 violations by the router's count, and sign-off's
routing check found 53 markers, each between a rerouted net and another net.
The checker (``drt::check_drc``) gives the cause. On a copy of run v9's
``6_0_eco.odb``, over the box (67, 91) to (72, 103) um, it found two corner
spacing markers (``_001341_`` against ``net6822`` on M2, ``_017567_`` against
``net7798`` on M3); with every held net made special again, as during the
route, it found none in the same box. The router therefore leaves the corner
spacing (20 nm on M2 and M3), end-of-line spacing (25 nm within 20 nm) and
end-of-line keep-out rules unchecked between its nets and special wires,
while it keeps the 18 nm minimum spacing; sign-off checks the same shapes as
signal wires.

Run in the route's own session after the held nets were restored, the
checker also found no marker (31.5 GB): it reused the router's design, with
the held nets still special. ``flow/eco_check.py`` therefore runs in a
session of its own on the written database. On run v9's ``6_0_eco.odb`` with
its 72 routed nets, 5 boxes of 24 windows, it found 539 markers, and 433 on
``5_route.odb`` in the same boxes (about 3.5 min each on 8 threads, 14.5 GB).
The difference is 53 new markers, and they are sign-off's 53: same rule,
layer and centre within 2 nm, each of them. ``make eco-check-bad`` moves the
driver of ``tun_valid`` (``tests/cases/eco_check_moved.txt``) two sites
without a new route, and the check found 5 new markers and rejected it.

Ways tried to make the route clean, each on a copy of run v9's placed ECO
(``6_0_eco_placed.odb``, 72 nets to route) on 8 threads:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Route again, with the changed nets, the held nets that the new markers
       name (115 nets)
     - Router 0 violations (8 min, 8.8 GB); 45 new markers: 9 at the 72
       changed nets, 36 between the freed held nets and their own held
       neighbours
   * - The same once more (156 nets)
     - Router 0 violations; 57 new markers. Each net routed again meets the
       unchecked rules against its next held neighbours: no convergence
   * - Obstructions over the 50 new markers' boxes, widened by 10 nm, for a
       route of the same 72 nets
     - Router stuck at 16 violations (shorts and end-of-line keep-outs on M2
       and M3 against the obstructions) from the 6th iteration on; stopped
   * - A non-default rule of twice the minimum spacing on M2 to M7 for the
       routed nets
     - 3,025, 2,334 and 2,004 violations in the first three iterations: the
       rule bars the track beside every held wire; stopped
   * - Held nets as signal nets marked do-not-touch
     - Ignored by the router: iteration 0 routed every net again (24 GB,
       9.5 min, 626 violations); stopped
   * - Held nets as signal nets with wire type FIXED
     - The same (iteration 0: 626 violations, 11.5 min, 24.5 GB); stopped
   * - Held nets as signal nets without guides
     - Iteration 0 routed every net again (649 violations, 24 GB), and
       iteration 1 ended at 649 again; stopped
   * - Repair in single steps (``detailed_route -single_step_dr``, then
       ``detailed_route_step_drt`` in its DRC rip-up mode) on run v9's result
       with every net a signal net
     - Nothing rerouted, 0 violations reported: the steps repair only markers
       that the router found itself, and ``drt::check_drc`` in the same
       session (540 markers) does not hand its markers to them

None of them ended clean, so the stage keeps one held round, checked as above,
and routes the whole block again when that round is not clean.

Earlier runs
------------

The runs below used the former recovery of the full route: when the route
stopped on DRT-1231, the nets of that cell were routed again, and after a
second stop every signal wire was taken up and the block routed again from
its guides. That recovery is now only the last resort, after the held round.

Run slewA
~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

Run ecoC, the same stage on run v3's database with its 16 slew buffers, was
stopped in its first route to free memory for run slewA, so the stage has not
yet been shown with new buffers and rerouted nets. The fall-back that routes
every net again from its guides was reached in run v4, where it routed to 0
DRC and raised setup from +5.0 to +8.1 ps.

Run v6: a driver with no larger size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
