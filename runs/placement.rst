Placed timing of the full design
================================

The full RTL with two error-locator engines (``NUM_LOCATORS`` = 2) was taken
through synthesis, floorplan, power grid, scan, timing-driven global
placement, repair and detailed placement with ``make place`` (variant
``base``, 8 threads). Timing is at the slow corner (WC libraries, 0.63 V,
100 C) with the flow SDC: 5% derates, 30 ps of setup uncertainty on
``core_clk``, scan flops, clock gates, and ideal clocks. The budget for this
stage is a worst slack of no less than -47 ps (5% of 941 ps).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Logic
     - Flops
     - Clock gates
     - Buffers
     - Inverters
     - Macros
   * - before commit a99ac34
     - 62,495
     - 36,603
     - 13,165
     - 273
     - 5,161
     - 7,275
     - 16
   * - commit a99ac34
     - 56,998
     - 32,154
     - 13,165
     - 273
     - 4,255
     - 7,133
     - 16

Synthesis maps logic in LVT only. Scan replaces 13,119 flops with SDFH and
keeps 32 synchronizer first stages and the 18 reset-synchronizer flops. All
273 clock gates have SE on ``scan_en``, 73 of them after the swap. The chains
hold 336 flops on each lane clock and 981 or 982 on each of the twelve core
chains.

Result
------

From ``flow/report_placed.tcl`` on ``3_place.odb`` of the last run, made by
``make ci`` from the files as committed::

    cells 56389, cell area 8949 um2, SLVT 1 (0.0%)
    Design area 17093 um^2 56% utilization.
    worst slack max -0.8
    worst slack min 9.4
    tns max -0.8

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - Worst core_clk path (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - Design area (um2)
   * - before commit a99ac34
     - +68.3
     - +84.5
     - 0
     - +9.5
     - 17,545
   * - commit a99ac34
     - -0.8
     - -0.8
     - -0.8
     - +9.4
     - 17,093

The core is 214.6 x 143.1 um. Global placement ended at an overflow of 0.099,
detailed placement reported no violation, and no net breaks a slew,
capacitance or fanout limit. Repair needed one SLVT cell.

Worst paths
-----------

With either RTL the worst ``core_clk`` path runs from a deskew output
register through the merge's pop into a deskew prefetch FIFO. Before commit
a99ac34 it stayed within lane 0 (803 ps). Now it crosses lanes:

* Start: ``g_lane[2].u_deskew.out_valid`` (about x 133, y 39 um)
* End: ``g_lane[0].u_deskew.fifo[80]`` (about x 25, y 37 um)
* Logic: 12 cells and one buffer added by placement, 887.7 ps against a
  required time of 886.8 ps

::

    119.3  119.3 v g_lane[2].u_deskew.out_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    112.2  231.5 v _52114_/Y (OR4x2_ASAP7_75t_SL)
     66.0  297.5 ^ _52115_/Y (AOI21x1_ASAP7_75t_L)
     68.5  365.9 ^ place6842/Y (BUFx2_ASAP7_75t_L)
     ...
     88.8  811.4 v _71653_/Y (NOR2x1_ASAP7_75t_L)     fanout 21
     76.2  887.6 v _89391_/Y (AO222x2_ASAP7_75t_L)

The path is set by the RTL. ``frla_merge`` forms ``pop`` from the
``out_valid`` of all four lanes, and each ``frla_deskew`` turns ``pop`` in the
same cycle into ``output_load``, ``correct_move``, ``fifo_take``, the count
``fifo_kept`` and the insert position that selects each FIFO entry's next
value. The four deskew output registers stand in their own quarters of the
south edge, about 108 um apart for lanes 0 and 2, so one cycle must cover a
wire across half the die and the whole FIFO control. Repair stops at zero
slack, and legalization leaves the path between +0.2 and -0.8 ps from run to
run. That is inside this stage's budget, but clock skew of up to 80 ps will
break it. A registered ``pop``, or an insert position that does not
depend on ``fifo_take`` of the same cycle, would remove it.

The worst path of the ``path delay`` group runs from the ``core_rst_n`` port
through the reset synchronizer's ``test_mode`` bypass and the gate on
``pt_out_valid`` to the east edge, against the 330 ps left by the
800 ps reset bound and the 470 ps output delay (309.2 ps, +20.8 ps).

The layout picture is ``layout_placed.png``: macros grey, flops dark blue,
other cells light blue, members of the placement regions green, regions red.

Runtime
-------

On 8 threads: synthesis 1 min 50 s, floorplan with power grid 55 s, global
placement 3 min 50 s, repair 1 min 15 s, detailed placement 1 min 20 s, so
about 9 minutes from RTL to a placed database.

Not checked
-----------

Hold repair, the fast corner, clock trees and routing are later stages and
were not run. The SRAM timing rests on their typical-only views with the 10%
derate, so the paths through them are estimates.
