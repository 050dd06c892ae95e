Placement regions against channel blockages
===========================================

Pass-through stage 1 and stage 2 and each lane's front-end are held by
placement regions (``flow/regions.tcl``), and the pin channels between the
paired video and island macros were to be kept free of logic by soft
placement blockages during global placement.

Run
---

Global placement without pins (``global_placement -skip_io -density 0.62``)
on ``2_floorplan.odb`` of the full design, with soft blockages added over the
five pair channels. The tool's own lines::

    [INFO GPL-0014] Region name: pass_stage1.
    [INFO GPL-0015] Region area:                   470.292 um^2
    [INFO GPL-0017] Fixed instances area:         2285.459 um^2
    [INFO GPL-0019] Utilization:                    -4.647 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

Cause and fix
-------------

The placer counts every placement blockage of the die as fixed area inside
each region. The five channels (about 10.4 x 42 um each) and the queue strips
come to 2,285 um2, which is more than each 470 um2 region, so every region
got a negative free area and the placer diverged. Hard blockages over the
channels failed the same way. Instance halos 10 um wide on the pin edges of
the paired macros placed without error, but kept nothing out: 11,537 cells
ended in the five channels after the first global placement, against 11,612
with no keep-out at all. The same floorplan without channel blockages places
cleanly.

The regions are kept, because they hold the pass-through stages at the edges
and the lanes' Gray-pointer logic beside the pins. The channels are left open.
The only blockages are the queue pin-face strips (60 um2), which the regions
absorb.

.. list-table::
   :header-rows: 1

   * - Channel keep-out
     - Blockage area counted in each region (um2)
     - Global placement
   * - soft blockages over the five channels
     - 2,285
     - diverged (GPL-0305)
   * - hard blockages over the five channels
     - 2,285
     - diverged (GPL-0305)
   * - 10 um halos on the paired pin edges
     - 60
     - placed, channels not kept clear
   * - none
     - 60
     - placed, overflow 0.099

Not checked
-----------

Whether logic in the channels crowds the macro pins is a question for global
routing, which was not run. After detailed placement 5,067 cells stand in the
five channels, about 37% of their area.
