Power grid: M7 over the video row
=================================

The grid is the platform's core grid (M1 and M2 rails, M5 and M6 straps at
5.4 um) with macro grids on top. The video row needs M7 straps over its eight
256x64 macros, so the first version gave the video macros a macro grid of
their own with M5, M6 and M7 straps.

Run
---

Both grids were built on the same tapcell database of the full design
(``2_3_floorplan_tapcell.odb``, variant ``base``) and checked with
``check_power_grid -floorplanning`` on VDD and VSS.

First version, the tool's own lines::

    [WARNING PDN-0200] Removing floating shape: VSS (2.1600, 146.9440) - (94.5120, 146.9760) on M6
    [WARNING PDN-0200] Removing floating shape: VDD (126.6000, 147.0080) - (219.8880, 147.0400) on M6
    [WARNING PSM-0038] Unconnected shape on net VDD at (2.160um, 45.621um) - (219.888um, 45.639um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.
    [ERROR PSM-0069] Check connectivity failed on VSS.

Cause and fix
-------------

With straps of its own on M5 and M6, the macro grid takes those layers over
the video macros and their halo, and pdngen cuts the core grid's M5 and M6
around it. The core straps that run along the north row are then removed as
floating, the row's M6 pins go with them, and the rails below lose their
path to the pins. More than 1,000 rail segments were reported unconnected.

The video grid now holds only the M7 straps (0.544 um wide, 5.4 um pitch) and
the two connections M4 to M5 and M6 to M7. The core grid's M5 and M6 run over
the macros as they do over the other macros, M5 takes the macro pins and M7
lands on the core M6 with vias at a cut pitch of 0.34 by 0.08 um.

.. list-table::
   :header-rows: 1

   * - Video macro grid
     - VDD
     - VSS
     - Unconnected shapes
   * - M5, M6 and M7 straps
     - failed (PSM-0069)
     - failed (PSM-0069)
     - over 1,000
   * - M7 straps only
     - connected
     - connected
     - 0

Not checked
-----------

The M6 to M7 via arrays (0.34 by 0.08 um cut pitch) were not run through the
DRC deck, so their V6 spacing is unchecked. Static IR drop was not analysed at
this stage.
