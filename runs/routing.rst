First full pass: routing and sign-off
=====================================

Run v2-final is ``make FLOW_VARIANT=v2 gds`` on the RTL of commit 84dae7f with
the flow files of commit 41a8b12, 8 threads, followed by ``signoff run`` in
five groups side by side (function, logic, timing, layout, decks) with
``-D variant=v2``, and the project's own reports and simulations on the same
database.

Global route
------------

The first global route (run v2-grt-1) ended its 30 rounds with about 25
overflowed edges and then started 30 rounds again for every clock trunk whose
double-spacing rule it freed, one at a time. The tree builder had given 1,637
clock nets that rule. With the rules taken off (v2-grt-2), 11 edges still
overflowed, all in one gcell column at x = 115.7 um between lane 2's deskew
macro and the island buffer above it, where the CTS hold buffers crowd the gap.
The router asked for a layer adjustment of 22% in place of the platform's 25%.
At 20% (v2-grt-3) global route ended with no overflow:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        646227   267183     41.35%          0
   M3        871470   273310     31.36%          0
   M4        663167   205182     30.94%          0
   M5        723636    75542     10.44%          0
   M6        607026   170935     28.16%          0
   M7        606168    14164      2.34%          0

Detailed routing took five optimization rounds from 28,873 markers to none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Standard cells
   * - Placement (flow estimate, ideal clocks)
     - +5.2
     - 0
     - 
     - 59,442
   * - Clock tree, after repair
     - -5.4
     - -303.9
     - +8.3
     - 
   * - Global route, after repair
     - -18.1
     - -1,142.0
     - +7.2
     - 78,987
   * - Sign-off, extracted, func at SS and FF
     - -6.4
     - -12.4
     - -0.8
     - 73,899 placed, taps and fill left out

The flow's figures from the clock tree on include ``scan_en`` paths into the
lanes, which the flow SDC bounds at 800 ps like every lane crossing; sign-off
holds ``scan_en`` at 0 in func and times it at 100 MHz in shift.

What failed
-----------

* Slack: three setup endpoints at SS miss by 6.4 ps at most (the core reset's
  retime flop to clock-gate enables), and one scan hop in the repacker misses
  hold at FF by 0.8 ps in both modes.
* Electrical: 245 pins over the 0.32 ns slew limit at SS, mostly on the
  scan-enable net of the cloned clock gates, and two pins over 23.04 fF.
* Clock tree: ``core_clk`` insertion 439.4 ps and skew 115.9 ps at SS with
  extracted parasitics (277.0 and 80.0 ps at FF), against 350 and 80. The
  latest sinks are gated repacker flops. The lane clocks pass.

Each is listed in ``signoff/pending``. The slack and electrical misses are
small enough for an ECO on the routed database; the clock tree needs the gate
tree to be balanced against the register tree, which the stock tree builder
does not do (``runs/clock_tree.rst``).

ECO on the routed database
--------------------------

``flow/eco.tcl`` runs in the fill step's session on ``5_route.odb``. It
extracts the design with the platform's OpenRCX rules in a session of its
own, reads the SPEF at both corners and counts the misses. Where something
misses, it repairs on those parasitics, keeps every unchanged cell in place,
destroys the wires of the nets whose pins changed or moved, routes them again
incrementally, extracts again, and keeps the result only if it misses less.

Trials, in order:

* On the routed database of run v2-final, extracting in the ECO's own session:
  the extraction read -6.4 ps setup, -0.8 ps hold, 247 slew and 2 capacitance
  violations, the same slack as sign-off's. The repair worked (84 buffers, 3
  resized cells; 8 setup and 6 hold endpoints), but with the 120 changed
  nets routed again the detailed router's first pass reported 2,657,203
  violations, grew to 33.5 GB and stopped with a segmentation fault after a
  connectivity error on ``pt_out_data[9]``. OpenRCX reorders the wires of the
  database that it extracts, so extraction now runs in a session of its own.
* Run v3's first ECO routed the whole design again from a new global route:
  setup went from +26.0 to -63.3 ps, hold from +2.8 to -11.5 ps, and slew
  misses from 3 to 112, because that route had no repair at global route
  behind it. That way was dropped.
* Run v3's second ECO, extraction apart and 21 nets routed again: the router
  worked down to 235 violations and then stopped on a pin of an unchanged
  flop that had lost its access point (DRT-1231). The flow's fallback kept the
  routed database.
* Run v3's third ECO placed the 22 new cells one site apart from their
  neighbours and, on DRT-1231, destroyed the stopped cell's nets' wires and
  routed again. The router stopped on the same D pin, and the second attempt
  made a pass over the whole die (13,715 violations at 80% after 8 minutes),
  too long for the session; it was stopped. The stage now ends on the first
  failed detailed route and keeps the routed database, so run v3's figures
  are those of the routed database, with its 3 slew pins over the limit.
