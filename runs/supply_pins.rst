Block pins: north clock pin and M7 supply pins
==============================================

The block is handed to the router as an abstract LEF (``write_abstract_lef
-bloat_occupied_layers``). The router connects only to what that LEF shows as
pins, and it takes the macro's extent from ``SIZE`` and the obstruction. Run
v8 had two faults in those pins. The core clock pin reached past the north
edge, and the supply pins left out the M7 straps over the video macros,
although the drop analysis fed those straps.

Core clock pin
--------------

``flow/pins.tcl`` placed ``core_clk`` with ``place_pin -location {centre
die_uy}``. ``place_pin`` centres the pin on the location, so the 0.2 um pin
reached 0.1 um above the die, and the abstract LEF's obstruction on every
layer grew with it to y = 148.803 while ``SIZE`` says 148.703. The centre of
the die (x = 110.442 um) is also between two M5 tracks, which lie at
0.012 + 0.048 k um, and the detailed router warned::

    [WARNING DRT-0421] Term core_clk has no pins on routing grid

The pin is now set half its height below the edge, on the M5 track nearest
the centre. The other north pins are placed by the pin placer at least 1 um
away on either side, so the 18 nm shift crosses none of them.

.. list-table::
   :header-rows: 1

   * - core_clk (M5)
     - Run v8
     - Now (fresh placement, ``3_place.odb``)
   * - Box, um
     - 110.430 148.603 110.454 148.803
     - 110.448 148.503 110.472 148.703
   * - Past the die edge
     - 0.100 um
     - none
   * - Area inside the die (M5 minimum 0.002 um2)
     - 0.0024 um2
     - 0.0048 um2
   * - Centre on an M5 track
     - no (110.442)
     - yes (110.460)
   * - Abstract LEF obstruction, top edge
     - 148.803
     - 148.703, equal to ``SIZE``

``flow/check_floorplan.tcl`` now fails a pin, a block obstruction or a
special wire that reaches past the die, a pin with less than its layer's
minimum area inside the die, and a signal pin whose centre is off its
layer's routing grid. ``tests/cases/floorplan_pin_outside.tcl`` restores run
v8's clock pin and adds an M7 obstruction across the east edge. On the fresh
placement ``make check-floorplan check-floorplan-bad`` printed::

    check_floorplan: passed
    FAIL pin core_clk reaches past the die: M5 (110.430 148.603 110.454 148.803)
    FAIL pin core_clk is off the M5 routing grid: M5 (110.430 148.603 110.454 148.803)
    FAIL obstruction reaches past the die: M7 (219.883 74.351 221.383 76.351)
    floorplan_pin_outside: the bad input was rejected

The router's pin access step alone (``set_routing_layers -signal M2-M7;
pin_access``, 4 threads) printed ``[WARNING DRT-0421] Term core_clk has no
pins on routing grid`` on run v8's ``3_place.odb`` and no DRT-0421 on the
fresh one, where it completed (40,714 groups, 5 min 12 s, 0.54 GB).

The older bad case (``floorplan_bad``, a turned queue macro and a pass-through
pin on the north edge) is still rejected, and the target now also requires
its two expected FAIL lines. Run v8's own ``3_place.odb`` fails the new check
on the two core clock lines alone.

Supply pins
-----------

``write_abstract_lef`` writes a supply net's pin from the block terminal's
``dbBPin`` boxes, never from its special wires. In run v8 each net had 44 or
42 M7 straps but only one ``dbBPin`` with 20 boxes, the ones that pdngen
makes for the core grid (``define_pdn_grid -pins M7``). pdngen has no
``-pins`` for a macro grid (``define_pdn_grid -pins is not a known keyword``),
so the M7 straps of the video grid (``runs/pdn_video_grid.rst``) stayed bare
and the LEF showed 20 straps a net. ``flow/power_sources.tcl`` meanwhile put a
feed point at every crossing of the assumed router M8 straps (21.6 um pitch,
offsets 5.4 um for VDD and 16.2 um for VSS) with every M7 strap, the bare
ones included.

We made the two sets the same by giving every M7 strap a pin shape, rather
than cutting the analysis down to the 20 pinned straps. The video straps are
ordinary M7 metal of the net, 0.544 um wide, wholly inside the die and tied to
the core grid's M6 through the same via arrays as the core straps, so the
router's M8 can land on them as it does on the others. The north row holds
the eight video macros, the densest load of the block (1.6 W/mm2), and with
their straps left bare it is fed only from the seven core straps of each net
that run through it. The drop below shows what that costs. The whole block
area is already obstruction on every layer, so the new pin shapes add no
opening in it.

After the pin placement (the global placement stage), ``flow/pins.tcl`` adds
each M7 strap that has no pin shape yet as a box of the net's existing
``dbBPin``, so the LEF keeps one port a net as pdngen writes it::

    [INFO FLW-0932] VDD: 44 pin shapes on M7, 24 of them over the macro grids
    [INFO FLW-0932] VSS: 42 pin shapes on M7, 22 of them over the macro grids

``flow/power_sources.tcl`` now takes its straps from the pin shapes and stops
with an error if an M7 strap of the net is not one. On run v8's unchanged
database it refuses (``24 M7 straps of VDD are not pin shapes``).
``signoff/frla.power.toml`` was regenerated from run v8's final database with
the supply pins of ``flow/pins.tcl`` applied, and holds the same points as
before.

Pin shapes of the abstract LEF, all on M7 and 0.544 um wide, written from the
fresh placement and from run v8's final database with the pins applied (both
give the same boxes):

.. list-table::
   :header-rows: 1

   * - Net
     - Core grid straps (x of the left edge, um)
     - y, um
     - Video grid straps
     - y, um
     - Total
   * - VDD
     - 20, at 3.624 + 10.8 k
     - 2.151 to 102.528 (13), to 146.349 (7)
     - 24
     - 105.513 to 143.601
     - 44
   * - VSS
     - 20, at 2.888 + 10.8 k
     - 2.151 to 102.528 (13), to 146.349 (7)
     - 22
     - 105.129 to 143.217
     - 42

The seven long straps of each net are those at k = 2, 6, 9, 10, 11, 14 and
18. Run v8's LEF (``handoff/frla.lef``) has the 20 core straps of each net
only.

Feed points and drop
--------------------

The drop was run with ``signoff run signoff/frla.toml --only ir`` on a copy of
run v8's ``6_final.odb`` with the supply pins applied by the supply part of
``flow/pins.tcl`` (variant ``v8_pins``). The change is terminal geometry on
existing metal, so no routing was redone. For comparison the same check ran
on run v8's database, fed only at the crossings with run v8's 20 pinned
straps of each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Feed points, run v8
     - Of these on run v8's LEF pins
     - Feed points now, all on pins
   * - VDD
     - 162
     - 114
     - 162
   * - VSS
     - 123
     - 101
     - 123

.. list-table::
   :header-rows: 1

   * - Rail (limit 3%)
     - Run v8, as signed off
     - Run v8's LEF pins only
     - Every M7 strap a pin (v8_pins)
   * - VSS
     - 2.51% (17.5 mV)
     - 2.74% (19.2 mV)
     - 2.51% (17.5 mV)
   * - VDD
     - 1.91% (13.4 mV)
     - 2.96% (20.7 mV)
     - 1.91% (13.4 mV)

Fed at the LEF's pins only, the worst points move into the video row
(VSS at ``u_repack.g_video[3].u_video_lo.u_ram``, 182.9 um, 124.5 um, and
VDD at ``u_repack.g_video[0].u_video_lo.u_ram``, 10.5 um, 124.8 um), and VDD
keeps only 0.04% of margin. With every strap a pin, the worst point stays at
the video queue macro (``u_repack.u_video_queue.u_ram``, 89.4 um, 95.6 um), as
in run v8::

    PASS  ir           2 of 2 items passed, 470 s
            note: static, with ideal supplies: VSS at the 123 points of power.sources; VDD at the 162 points of power.sources

``--only grid`` on the same copy also passed (7 of 7 items).

Not checked
-----------

The block was not routed again, so the clock pin was seen by the router's pin
access step only, and the copy used for the drop keeps run v8's clock pin and
its route. DRC and LVS were not run with the new pin shapes; the GDS of
run v8 has none of them. The router's M8 straps are still an assumption, as
in run v8.
