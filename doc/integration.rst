Integration notes
=================

``frla`` is placed in the router top level as one hard block, once per HDMI
input. It is routed up to M7 and meets its timing against the port budgets
below, which count from the clock arrival inside the block. The router sees
it through the views listed here and must keep the clock, reset and pin
arrangements that those budgets assume.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - Routed GDS
     - Full layout of the block, macros included
   * - Netlist
     - Final Verilog netlist, scan chains stitched
   * - SDC, mode ``func``
     - ``constraints/frla_func.sdc`` with ``constraints/frla_common.tcl``
   * - SDC, mode ``shift``
     - ``constraints/frla_shift.sdc`` with ``constraints/frla_common.tcl``
   * - Liberty
     - Timing model of the block at SS and FF, clock insertion included
   * - LEF
     - Abstract with pins, obstructions and the supply straps
   * - SPEF
     - Extracted parasitics of the routed block
   * - Gray-bus report
     - Delay and spread of each of the eight Gray pointer buses at SS and FF

Figures in these views that include an SRAM path rest on the platform's single
typical view of each macro, derated by 10%, and are estimates.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - North
     - ``core_clk``, ``core_rst_n``, ``tun_*``, ``cfg_*``, ``scan_en``,
       ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - South
     - Lanes 0 to 3 from west to east, each with ``rx_clkN``, ``rx_rst_nN``,
       ``rx_dataN[35:0]`` and ``rx_validN`` grouped in its own quarter of the
       edge
   * - West
     - ``pt_in_data[255:0]``, ``pt_in_valid`` at mid-height
   * - East
     - ``pt_out_data[255:0]``, ``pt_out_valid`` at mid-height

The west and east pins are at the same height, so the neighbouring slices can
abut the bus straight through.

Clocks
------

``core_clk`` runs at 1.0625 GHz (941 ps) and is delivered to the north pin from
the router clock tree. Its insertion delay inside the block is at most 350 ps
and is given in the Liberty view. The router must balance its own tree to our
mean register arrival, because that is the reference of every core-side budget
below.

``rx_clk0`` to ``rx_clk3`` come straight from the PHY's CDR, 333.3 MHz at
12 Gb/s and slower at lower rates. The PHY must launch each lane's data and
clock together at our south pins, because the lane budgets count from the
clock pin. The four rx clocks are asynchronous to ``core_clk`` and to each
other. ``rx_clkN`` may stop while ``rx_rst_nN`` is low, and with the lane count
at 3 ``rx_clk3`` may be absent altogether.

In scan shift all five clock pins run at 100 MHz.

Resets
------

Every reset is active low, may be asserted at any time and is released through
a synchronizer inside the block. A reset must be held for at least four cycles
of each clock of the logic that it resets. ``core_rst_n`` also resets every
lane. While the core is in reset, ``tun_valid``, ``cfg_ready`` and
``pt_out_valid`` are low. A lane reset alone drops the packet in progress and
the lanes realign, and the pass-through bus is untouched. The full table is in
*Interface of frla*, section Clocks and resets.

In functional mode ``scan_en`` and ``test_mode`` must be held low.

Port budgets
------------

Core-side budgets count from the mean ``core_clk`` arrival at the block's
registers. Lane budgets count from the ``rx_clkN`` pin. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
     - Left inside
   * - ``rx_dataN``, ``rx_validN``
     - ``rx_clkN``
     - 1.2 / 0.1 ns
     -
     - 1.8 ns
   * - ``tun_data``, ``tun_valid``, ``tun_sop``, ``tun_eop``
     - ``core_clk``
     -
     - 420 / 0 ps
     - 521 ps
   * - ``tun_ready``
     - ``core_clk``
     - 470 / 0 ps
     -
     - 471 ps
   * - ``cfg_data``, ``cfg_valid``
     - ``core_clk``
     - 470 / 0 ps
     -
     - 471 ps
   * - ``cfg_ready``
     - ``core_clk``
     -
     - 420 / 0 ps
     - 521 ps
   * - ``pt_in_data``, ``pt_in_valid``
     - ``core_clk``
     - 470 / 0 ps
     -
     - 471 ps
   * - ``pt_out_data``, ``pt_out_valid``
     - ``core_clk``
     -
     - 470 / 0 ps
     - 471 ps
   * - ``scan_in``, ``scan_out`` (shift)
     - chain clock
     - 3 / 0 ns
     - 3 / 0 ns
     - 7 ns
   * - ``core_rst_n``, ``rx_rst_nN``
     - asynchronous
     - 800 ps to the first synchronizer flop
     -
     -

"Left inside" is the period less the outside budget, before uncertainty.

Pass-through bus
----------------

``pt_out_*`` repeats ``pt_in_*`` exactly two ``core_clk`` cycles later. The
first stage is registered at the west edge and the second at the east edge, so
the router counts the block as the two pipeline stages of the neighbouring
slice's bus and adds none of its own. The data stages load only with valid,
so ``pt_out_data`` holds the last valid word while ``pt_out_valid`` is low.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are M7 straps
across the whole core, a VDD and VSS pair every 10.8 um, and every 5.4 um over
the north row, where the video macros draw 1.6 W/mm2. The router must run M8
straps across the block, VDD and VSS in turn, each net at most every 21.6 um
(VDD at y = 5.4 um + 21.6 k and VSS at 16.2 um + 21.6 k from the die's lower
edge), and drop vias onto every M7 strap of the same net that they cross. The
block's static drop is at most 3% of the supply when fed only at those
crossings. The router's own grid drop adds to ours, so the router's share of
the chip-level drop budget must leave the 3% to this block.
