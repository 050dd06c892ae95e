Queue pin faces: keeping 5 um clear
===================================

The two 64x28 descriptor queues have all 65 pins on their 6 um west edge
(R0) or east edge (MY), so the specification asks for about 5 um in front of
that edge to stay free of logic for escape wires and hold buffers. The
floorplan check (``make check-floorplan``) counts logic cells, other than
buffers, inverters and tap cells, within 4.5 um of each pin face.

Runs
----

All runs are the full design, variant ``base``, through detailed
placement.

1. Soft blockage of 5 um over each pin face, made with the regions (the
   synthesis of this run predates commit a99ac34). The
   check failed after detailed placement::

       FAIL 18 logic cells in front of the pins of u_repack.u_video_queue.u_ram
       FAIL 10 logic cells in front of the pins of u_repack.u_island_queue.u_ram

   A soft blockage holds only in global placement. Repair and legalization
   put cells back into the strip.

2. Hard blockage over the same 5 um. Detailed placement stopped::

       [WARNING DPL-0004] Placed in rows check failed (58).
        PHY_EDGE_ROW_328_1_Right_3334
        PHY_EDGE_ROW_328_5_Left_3782
       [ERROR DPL-0033] detailed placement checks failed.

   The 58 cells are 46 row-end caps and 12 taps. Rows stop at the macro
   halo (1.08 um), and the end cap of each cut row stands at the halo's
   edge, inside the strip. The taps stand there too, where the 25 um tap
   pitch happens to fall in front of the video queue. A hard blockage over a
   fixed cell fails the placement check. The same blockage made after the
   tap cells, in place of before them, failed on the same 58 cells.

3. Hard blockage from 1.30 um (halo plus two sites) to 5 um. Detailed
   placement stopped again, now on the 12 taps alone::

       [WARNING DPL-0004] Placed in rows check failed (12).
        TAP_TAPCELL_ROW_328_1_4440

4. The strip is now blocked row by row around every fixed cell in it, after
   the tap cells are placed (``flow/keepouts.tcl``): 104 blockages, 60 um2 in
   all. Detailed placement passed and ``make check-floorplan`` found no logic
   cell in front of either queue.

.. list-table::
   :header-rows: 1

   * - Run
     - Blockage
     - Detailed placement
     - Logic cells in front of the queues
   * - 1
     - soft, 0 to 5 um
     - passed
     - 18 and 10
   * - 2
     - hard, 0 to 5 um
     - failed, DPL-0004 (46 end caps, 12 taps)
     - not reached
   * - 3
     - hard, 1.30 to 5 um
     - failed, DPL-0004 (12 taps)
     - not reached
   * - 4
     - hard, 0 to 5 um, around taps and end caps
     - passed
     - 0

The blockage must be removed before hold repair after the clock tree, so that
hold buffers can use the strip. That step belongs to the clock-tree stage,
which is not written yet.
