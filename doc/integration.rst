Integration notes
=================

``frla`` is placed in the router top level as one hard block, once per HDMI
input. It is routed up to M7, and the router passes over it on M8 and above.
It meets its timing against the port budgets below, which count from the clock
arrival inside the block. The router must keep the clock, reset and pin
arrangements that those budgets assume.

Release 1.4 is the RTL of release 1.3 with one change in the repacker, where
each descriptor queue now holds 127 descriptors instead of 128. Like release
1.3, it carries release 1.2's counter rule (a write fetches and clears a
counter) and four mends at the ports: lanes released in step align, islands
as dense as the source rule allows are forwarded at full rate, a response
waiting at a packet boundary goes before the next packet, and a packet cut
short frees its room at once (*Interface of frla*). Its layout is new from
synthesis and is signed off on run v16. It keeps the outline, pin plan,
supply pins and port budgets below, with clock trees and views of its own.
Section Firmware gives what the router's firmware needs to know.

Every figure here names its run and comes from run v16 unless marked
otherwise. Run v16 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit dfd7cd7, run with 8 threads on 26 December 2026, and it
ended in ``SIGNOFF PASS`` with 29 checks passed (``runs/release_1_4.rst``).
Release 1.3 rests on run v15 (commit 4ae61c4), a layout of its own whose
views carry other clock trees, reference registers and slacks than release
1.4's. Release 1.2's views (run v12) come from the layout of release 1.1 and
carry their own figures. Release 1.0 rests on run v8 (commit 74de827), whose
views differ from release 1.4's where this text says so.

Outline and pins
----------------

The outline is fixed. The die is 220.88 x 148.70 um (``SIZE 220.883 BY
148.703`` in the abstract LEF) and the core 216.54 x 144.18 um. The die area,
32,846 um2 in run v16, is a goal of sign-off locked at 32,800 to 32,900 um2.
The abstract LEF blocks M1 to M7 over the whole die.

The pins are placed by ``flow/pins.tcl``. The pins below were read from the
final database of run v16 (``runs/integration_figures.tcl`` with sign-off's SS
parasitics). The south, west and east pins are placed in a fixed order and
are each where run v8 had them. Inside each north group the pin placer
chooses the order after global placement, so a north pin other than
``core_clk`` can sit elsewhere within its group's span than in the views of
an earlier release. Run v16 moved most of them against run v15 (for example
``cfg_data[0]`` from x = 105.61 to 103.98 and ``core_rst_n`` from 101.96 to
108.49), while each group kept its span. A north pin's exact position must
therefore be read from ``frla.lef`` of release 1.4.
Positions are of the pin's centre, in um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 44 9 9 28

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - North
     - ``core_clk``
     - 1
     - M5
     - x = 110.46, the M5 track nearest the die's centre (110.44)
   * - North
     - ``cfg_data[31:0]``, ``cfg_valid``, ``cfg_ready``, ``core_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 69
     - M5
     - x = 86.51 to 109.36
   * - North
     - ``tun_data[127:0]``, ``tun_valid``, ``tun_sop``, ``tun_eop``,
       ``tun_ready``
     - 132
     - M5
     - x = 111.47 to 124.04
   * - South
     - Lane N: ``rx_clkN``, ``rx_dataN[35:0]``, ``rx_validN``,
       ``rx_rst_nN`` (39 pins a lane, west to east in that order)
     - 156
     - M5
     - Lane 0 at x = 24.40 to 28.04, lane 1 at 75.08 to 78.73, lane 2 at
       129.04 to 132.68, lane 3 at 183.08 to 186.73
   * - West
     - ``pt_in_data[255:0]``, ``pt_in_valid``
     - 257
     - M4
     - Bit i at y = 62.124 + 0.096 i, ``pt_in_valid`` at 86.700
   * - East
     - ``pt_out_data[255:0]``, ``pt_out_valid``
     - 257
     - M4
     - Bit i at y = 62.028 + 0.096 i, ``pt_out_valid`` at 86.604
   * - Core
     - ``VDD``, ``VSS``
     - 44 and 42 straps
     - M7
     - See Power

There are 872 signal pins, each 0.024 by 0.084 um except ``core_clk``, which
is 0.024 x 0.2 um (x = 110.448 to 110.472, y = 148.503 to 148.703). Every pin
lies wholly inside the die, and the LEF's obstruction ends at the die edge,
where ``SIZE`` puts it, so a neighbour may abut the north edge. Note that
release 1.0's views (run v8) differ here. Their ``core_clk`` pin was centred
on the edge at x = 110.44, between two M5 tracks, and reached 0.1 um past it
to y = 148.80, and so did their obstruction.

Note that the pass-through pins do not line up across the block. Each
``pt_out_data`` bit sits one M4 track (0.096 um) lower than the ``pt_in_data``
bit of the same index, so ``pt_out_data[i]`` is at the height of
``pt_in_data[i-1]``. The neighbours' pins must follow these heights, or every
bit needs a jog of one track at one of the two edges.

Clocks
------

``core_clk`` runs at 1.0625 GHz (941 ps) and is delivered to the north pin by
the router's clock tree. The router must balance its own tree to the mean
register arrival inside the block, because that is the reference of every
core-side budget below.

``rx_clk0`` to ``rx_clk3`` come straight from the PHY's CDR, 333.3 MHz at
12 Gb/s and slower at lower rates. The PHY must launch each lane's data and
clock together at our south pins, because the lane budgets count from the
clock pin. The four rx clocks are asynchronous to ``core_clk`` and to each
other. ``rx_clkN`` may stop while ``rx_rst_nN`` is low, and with the lane
count at 3 ``rx_clk3`` may be absent altogether. Lane 3's counters and STATUS
bit 3 are then undefined unless ``rx_rst_n3`` is held low. In scan shift all
five clock pins run at 100 MHz.

The clock trees of run v16, from ``make clock-report`` on the final database
with the parasitics that sign-off extracted, are in ps from the clock pin:

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 10 12 12 10

   * - Clock
     - Sinks
     - SS insertion
     - SS earliest
     - SS skew
     - FF insertion
     - FF earliest
     - FF skew
   * - ``core_clk``
     - 11,521 and 16 macros
     - 304.1
     - 208.4
     - 64.6
     - 184.0
     - 120.0
     - 47.0
   * - ``rx_clk0``
     - 344
     - 130.0
     - 94.0
     - 17.5
     - 76.3
     - 54.2
     - 12.9
   * - ``rx_clk1``
     - 344
     - 130.7
     - 96.8
     - 15.7
     - 76.3
     - 55.0
     - 11.7
   * - ``rx_clk2``
     - 344
     - 142.2
     - 92.6
     - 32.8
     - 83.4
     - 52.1
     - 22.8
   * - ``rx_clk3``
     - 344
     - 128.7
     - 95.1
     - 16.2
     - 73.8
     - 54.5
     - 10.2

Insertion is the latest sink with the late derate of 5%, earliest the first
sink with the early derate, and skew the spread of the sinks with the late
derate on both. The specification limits insertion to 350 ps and skew to
80 ps on every clock. The SRAM clock pins of ``core_clk`` see 256.4 to
295.8 ps at SS and 148.1 to 179.5 ps at FF. The latest sink at both corners
is ``u_repack.island_queue_count[1]``, 8.3 ps after the latest macro at SS
and 4.5 ps at FF. Sign-off's port check puts the ``core_clk`` port registers
within 25.1 ps of their mean at SS (mean 253.7 ps, limit 47.05 ps), and the
lane port registers within 17.5 ps of theirs (limit 150 ps). The widest
lane figure is lane 2's, whose input register
``g_lane[2].u_lane_rx.wr_data[14]`` is also the latest ``rx_clk2`` sink.

The core-side budgets, and those of the scan ports, refer to the register
whose clock arrival lies nearest the mean arrival of its clock. Sign-off's
timing picks it in each mode and corner, and each hand-off SDC names the
register that sign-off picked for its mode and corner, which ``make
handoff`` checks. In run v16 both modes took the same registers at each
corner (the four SDCs of ``build/handoff``, each checked against sign-off's
five references):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Clock
     - SS, ``frla_func_SS.sdc`` and ``frla_shift_SS.sdc``
     - FF, ``frla_func_FF.sdc`` and ``frla_shift_FF.sdc``
   * - ``core_clk``
     - ``u_repack.video_stage[88]$_SDFF_PP0_``
     - ``u_repack.g_out[1].data[121]$_DFF_P_``
   * - ``rx_clk0``
     - ``g_lane[0].u_elastic.g_entry[2].entry_data[11]$_DFF_P_``
     - ``g_lane[0].u_elastic.g_entry[2].entry_data[1]$_DFF_P_``
   * - ``rx_clk1``
     - ``g_lane[1].u_elastic.g_entry[2].entry_data[33]$_DFF_P_``
     - ``g_lane[1].u_elastic.g_entry[4].entry_data[9]$_DFF_P_``
   * - ``rx_clk2``
     - ``g_lane[2].u_elastic.g_entry[3].entry_data[22]$_DFF_P_``
     - ``g_lane[2].u_elastic.g_entry[5].entry_data[1]$_DFF_P_``
   * - ``rx_clk3``
     - ``g_lane[3].u_elastic.g_entry[3].entry_data[13]$_DFF_P_``
     - ``g_lane[3].u_elastic.g_entry[3].entry_data[23]$_DFF_P_``

The mean arrival over the clock pins of the ``core_clk`` registers in run
v16 is 253.7 ps after the pin at SS and 150.7 ps at FF (sign-off's
``clock_arrival_core_clk_func_SS_ns`` and ``_FF_ns``), and the reference is
the register nearest that mean at each corner. A router that times the block
at FF must therefore read the FF SDC, whose budgets count from another
register. The references of release 1.3 (run v15) and of run v8 were other
registers.

The Liberty views carry the trees as minimum and maximum clock-tree paths
without the derates. For the rising edge of ``core_clk`` in run v16 they are
219.4 and 289.6 ps at SS and 126.4 and 175.3 ps at FF (``frla_SS.lib`` and
``frla_FF.lib``). With the early and late derates of 5% these give the
earliest and latest sinks of the table above (219.4 x 0.95 = 208.4 ps and
289.6 x 1.05 = 304.1 ps at SS). The falling edge reads up to 296.4 ps at SS
and 182.9 ps at FF.

Resets
------

Every reset is active low, may be asserted at any time and is taken through a
synchronizer in each clock of the logic that it resets. The logic enters
reset at the second or third rising edge of its clock after the port falls and
leaves it at the fourth or fifth edge after the port rises. A reset must be
held for at least four cycles of each clock of the logic that it resets, with
that clock running. ``rx_clkN`` may be stopped while ``rx_rst_nN`` is low,
but it must then run for those four cycles before the reset is released.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Port
     - Synchronizers (clock)
     - What it resets, and what the router sees
   * - ``core_rst_n``
     - ``u_core_reset`` (``core_clk``), and every lane's two below
     - All core logic and every lane. From the second or third ``core_clk``
       edge after it falls until the core leaves reset, ``tun_valid``,
       ``cfg_ready`` and ``pt_out_valid`` are low and the pass-through stages
       are emptied. Packets in the buffers and requests taken before the reset
       get no tunnel packet or response
   * - ``rx_rst_nN``
     - ``g_lane[N].u_rx_reset`` (``rx_clkN``) and ``g_lane[N].u_lane_reset``
       (``core_clk``), both fed with ``rx_rst_nN`` and ``core_rst_n``
     - Lane N: its input register, both sides of its elastic buffer,
       its decoder and its deskew state. The lane unlocks, and if it is
       active the packet in progress is dropped and counted and the lanes
       realign. The pass-through bus is untouched. With the lane count at 3,
       a reset of lane 3 touches nothing but lane 3

The reset ports have no input delay. Each is bounded at 800 ps from the port
to every register and output that it reaches, without hold or removal check.
In functional mode these are the clear pins of its synchronizer flops. With
``test_mode`` high the synchronizers are bypassed and the ports reach the
synchronous reset of every flop directly, which is how the tester controls
the resets in shift. The router need not time them against a clock. A reset
port also reaches the enable of most clock gates in shift, and that path is
left out of the bound, because ``scan_en`` holds every gate open there
(*Timing constraints*, section Crossings and resets). The full table of
effects is in *Interface of frla*, section Clocks and resets.

Port budgets
------------

Core-side budgets count from the mean ``core_clk`` arrival at the block's
registers, and lane budgets from the ``rx_clkN`` pin. The router's share is
the outside delay below. Inputs are timed with ``BUFx4_ASAP7_75t_R`` driving
them and outputs with a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 12 20 30

   * - Ports
     - Direction
     - Clock, reference
     - Outside delay, max / min
   * - ``tun_data``, ``tun_valid``, ``tun_sop``, ``tun_eop``
     - out
     - ``core_clk``, mean
     - 420 / 0 ps
   * - ``tun_ready``
     - in
     - ``core_clk``, mean
     - 470 / 0 ps
   * - ``cfg_data``, ``cfg_valid``
     - in
     - ``core_clk``, mean
     - 470 / 0 ps
   * - ``cfg_ready``
     - out
     - ``core_clk``, mean
     - 420 / 0 ps
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - ``core_clk``, mean
     - 470 / 0 ps
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - ``core_clk``, mean
     - 470 / 0 ps
   * - ``rx_dataN``, ``rx_validN``
     - in
     - ``rx_clkN``, pin
     - 1,200 / 100 ps
   * - ``scan_in[c]``, ``scan_out[c]``
     - in, out
     - chain clock, mean
     - 30% of the period / 0: 282 ps on ``core_clk``, 900 ps on the lane
       clocks, 3 ns in shift
   * - ``core_rst_n``, ``rx_rst_nN``
     - in
     - none
     - no input delay (see Resets)
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - held low in functional mode (see Scan)

For example, ``cfg_data`` may reach our pin up to 470 ps after the
``core_clk`` edge at the mean register arrival, which leaves the block
941 - 470 - 30 = 441 ps, less setup, to its first register. What each budget
leaves inside is tabled in *Timing constraints*, section Port budgets.

Pass-through bus
----------------

``pt_out_*`` repeats ``pt_in_*`` exactly two ``core_clk`` cycles later. The
first stage is registered at the west edge and the second at the east edge, so
the router counts the block as the two pipeline stages of the neighbouring
slice's bus and adds none of its own. The data stages load only with valid,
so ``pt_out_data`` holds the last valid word while ``pt_out_valid`` is low.
From a core reset until the first valid word, ``pt_out_data`` is undefined.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V. Its supply pins are
all of its M7 straps, each 0.544 um wide and wholly inside the die. The
abstract LEF gives each net one pin with one ``PORT``, of 44 shapes for VDD
and 42 for VSS:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 34 30

   * - Grid
     - Net
     - Straps
     - x of the centres, um
     - y, um
   * - Core
     - VDD
     - 20
     - 3.90 + 10.8 k
     - 2.15 to 102.53 (13), to 146.35 (7)
   * - Core
     - VSS
     - 20
     - 3.16 + 10.8 k
     - 2.15 to 102.53 (13), to 146.35 (7)
   * - Video
     - VDD
     - 24
     - over the eight video macros, 5.4 um apart
     - 105.51 to 143.60
   * - Video
     - VSS
     - 22
     - over the eight video macros, 5.4 um apart
     - 105.13 to 143.22

The seven full-height core straps of each net are those at k = 2, 6, 9, 10,
11, 14 and 18. The other thirteen stop below the video macros of the north
row, where the video grid's denser straps carry the macros' current of
1.6 W/mm2.

The router must run M8 straps across the block, VDD and VSS in turn, each net
every 21.6 um (VDD at y = 5.4 + 21.6 k and VSS at y = 16.2 + 21.6 k), and drop
vias onto every M7 pin shape of the same net that they cross. No document of
the router gives its strap pitch, so 21.6 um is our assumption, and the drop
figures below hold only for it. ``flow/power_sources.tcl`` writes those
crossings with the LEF's pin shapes as the feed points of the drop analysis
(``signoff/frla.power.toml``), 162 for VDD and 123 for VSS, and stops if an
M7 strap is not a pin shape. ``make handoff-check`` lists every supply pin
shape of ``frla.lef`` with the feed points on it, and fails for a feed point
that lies on no shape of its own net.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Net
     - Worst static drop
     - Share of 0.7 V
     - Feed points
     - Run
   * - VSS
     - 17.5 mV
     - 2.50%
     - 123
     - v16
   * - VDD
     - 13.3 mV
     - 1.91%
     - 162
     - v16

The specification limits the drop to 3% on each rail. The router's own grid
drop adds to ours, and the router's share of the chip-level budget must leave
the 3% to this block. Run v16's power analysis gave 91.1 mW for the block at
TT with the activity of the sustained workload, 70.4 mW of it in the macros.
Both rails' worst drop lies at ``u_repack.u_video_queue``, as in runs v8 and
v15, at
(89.4, 95.6 um) on VSS and (89.4, 96.0 um) on VDD.

Run v16's abstract LEF holds these 44 and 42 shapes, and ``make
handoff-check`` found every feed point on one of them. Note that release
1.0's abstract LEF (run v8) shows only the 20 core straps
of each net as pins, and 48 of the VDD and 22 of the VSS feed points lie on
no pin of it. Fed only at that LEF's pins, run v8's block drops 2.96% on VDD
and 2.74% on VSS, with the worst points in the video row
(``runs/supply_pins.rst``). A router working from those views must therefore
take the video straps from the GDS and drop onto them too.

Scan
----

Scan is full, with 16 chains stitched after placement. Chains 0 to 3 shift on
``rx_clk0`` to ``rx_clk3`` and chains 4 to 15 on ``core_clk``, and no chain
crosses a clock domain. The ASAP7 scan flop has only an inverted output and
the stitcher adds no inverters, so ``scan_out[c]`` is ``scan_in[c]`` delayed
by the chain's length and inverted when that length is odd.

.. list-table::
   :header-rows: 1
   :widths: 20 24 20 36

   * - Chains
     - Clock
     - Flops each
     - ``scan_out[c]``
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 338
     - not inverted
   * - 4, 6, 8, 11 and 13
     - ``core_clk``
     - 956
     - not inverted
   * - 5, 7, 9, 10, 12, 14 and 15
     - ``core_clk``
     - 957
     - inverted

The lengths are those of run v16, where the shift test (``tests/scan_shift.py``)
flushed a pattern through all 16 chains at 100 MHz on the final database
(1,021 shifts, 16 chains traced, 0 failures). The chains hold 12,831 flops.
The other 50 are the first stage of every data synchronizer bit and the two
flops with a clear in each of the nine reset synchronizers. Release 1.3's
chains (run v15) have the same lengths but were stitched in another order,
and release 1.0's (run v8) are longer on ``core_clk``, with 982 flops on
chains 4 to 14 and 983 on chain 15. The scan patterns of neither release fit
release 1.4.

In shift, ``scan_en`` is high, which selects the scan input of every flop and
opens every clock gate, and ``test_mode`` is high, which passes every reset
port straight past its synchronizer. In functional mode both must be held
low. Neither has a clock, and both are static in either mode. Timing
``shift`` needs clock-gate models that pass the clock with ``SE`` held high
(see the caveats under Hand-off views).

Gray pointer buses
------------------

Each lane's elastic buffer passes its write pointer to ``core_clk`` and its
read pointer to ``rx_clkN`` as a 4-bit Gray count through a two-stage
synchronizer. The specification bounds each bit's delay from the launch
flop's clock pin to the first synchronizer stage at 800 ps, and the spread
across the four bits of a bus at 250 ps. Run v16's figures, in ps, from
``make gray-report`` on the final database with sign-off's SS and FF
parasitics (``build/handoff/frla_gray.txt`` gives every bit):

.. list-table::
   :header-rows: 1
   :widths: 12 32 30 7 7 6 6

   * - Bus
     - Launch registers
     - First synchronizer stage
     - SS delay
     - SS spread
     - FF delay
     - FF spread
   * - Lane 0 write
     - ``g_lane[0].u_elastic.wr_ptr_gray[3:0]`` (bit 3: ``wr_ptr_bin[3]``, merged with it by synthesis)
     - ``g_lane[0].u_elastic.u_wr_ptr_sync.stage1[3:0]``
     - 120.0
     - 24.6
     - 60.8
     - 10.5
   * - Lane 0 read
     - ``g_lane[0].u_elastic.rd_ptr_gray[3:0]`` (bit 3: ``rd_ptr_bin[3]``, merged with it by synthesis)
     - ``g_lane[0].u_elastic.u_rd_ptr_sync.stage1[3:0]``
     - 115.8
     - 28.8
     - 58.5
     - 13.3
   * - Lane 1 write
     - ``g_lane[1].u_elastic.wr_ptr_gray[3:0]``
     - ``g_lane[1].u_elastic.u_wr_ptr_sync.stage1[3:0]``
     - 119.6
     - 29.2
     - 60.0
     - 13.4
   * - Lane 1 read
     - ``g_lane[1].u_elastic.rd_ptr_gray[3:0]``
     - ``g_lane[1].u_elastic.u_rd_ptr_sync.stage1[3:0]``
     - 118.6
     - 29.7
     - 59.7
     - 13.7
   * - Lane 2 write
     - ``g_lane[2].u_elastic.wr_ptr_gray[3:0]``
     - ``g_lane[2].u_elastic.u_wr_ptr_sync.stage1[3:0]``
     - 122.4
     - 29.3
     - 61.7
     - 13.7
   * - Lane 2 read
     - ``g_lane[2].u_elastic.rd_ptr_gray[3:0]``
     - ``g_lane[2].u_elastic.u_rd_ptr_sync.stage1[3:0]``
     - 119.4
     - 32.0
     - 60.3
     - 13.6
   * - Lane 3 write
     - ``g_lane[3].u_elastic.wr_ptr_gray[3:0]``
     - ``g_lane[3].u_elastic.u_wr_ptr_sync.stage1[3:0]``
     - 133.1
     - 38.3
     - 67.2
     - 18.3
   * - Lane 3 read
     - ``g_lane[3].u_elastic.rd_ptr_gray[3:0]``
     - ``g_lane[3].u_elastic.u_rd_ptr_sync.stage1[3:0]``
     - 126.5
     - 29.9
     - 64.2
     - 14.4

At most 133.1 ps of delay and 38.3 ps of spread at SS, and 67.2 and 18.3 ps
at FF, all four on lane 3's write bus. The delay is the late-derated maximum
of a bus's bits; the spread is the late-derated delay of its slowest bit less
the early-derated delay of its fastest.

Firmware
--------

Every write to a counter answers with the counter's value before the
increments of the write's own cycle and leaves only those increments. A poll
that writes each counter once per interval and adds each answer to its total
counts every event exactly once; no read is needed. Firmware written for
release 1.1, which cleared a counter on a write and answered zero, and which
reads a counter and then clears it with a write, keeps working, but it still
loses the events between its read and its write unless it adds the write's
answer instead of the read. A write to CTRL answers with CTRL before the
write, and a write to STATUS answers with STATUS. A write to an address that
is not a register answers with zero read data and status bit 1.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/handoff``, building the design up to the GDS first if needed, and
``make signoff`` runs it after sign-off. Each timing view is written in a
session of its own corner. Each SDC is written in a session of its own mode
and corner that reads the libraries, the database and the parasitics that
sign-off's timing of that mode and corner read, in the same order, and
``make handoff`` stops if the SDC's reference registers are not the ones that
sign-off chose there.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - Layout
     - ``frla.gds``
     - Full layout, macros included
   * - Netlist
     - ``frla.v``
     - Final Verilog netlist with the scan chains stitched
   * - Abstract
     - ``frla.lef``
     - Outline, signal pins, every M7 supply strap as a pin, obstruction over
       M1 to M7 ending at the die
   * - Timing, SS and FF
     - ``frla_SS.lib``, ``frla_FF.lib``
     - Timing model of the block at each corner, clock trees included
   * - Parasitics
     - ``frla.spef``
     - The flow's extraction of the routed block, for both corners
   * - Constraints, ``func``
     - ``frla_func_SS.sdc``, ``frla_func_FF.sdc``
     - Standalone SDC of each corner, every command as OpenSTA resolved it,
       nothing sourced
   * - Constraints, ``shift``
     - ``frla_shift_SS.sdc``, ``frla_shift_FF.sdc``
     - The same for mode ``shift``
   * - Gray-bus report
     - ``frla_gray.txt``
     - Delay and spread of each of the eight Gray pointer buses at SS and FF,
       as plain text

``make handoff-check`` reads the eleven files back in five sessions, as the
router would read them. The first reads the technology LEF, ``frla.lef`` and
both Liberty views in OpenROAD and checks that they hold the same 872 signal
pins. It also lists every supply pin shape of the LEF with the feed points of
the drop analysis on it. Each of the other four reads one SDC at its corner
in OpenSTA, with the libraries of sign-off's timing of that mode and corner,
``frla.v`` and ``frla.spef``. The check fails on a missing or empty view, an
SDC that sources a file, another reference register than sign-off's, a worst
setup or hold slack more than 1 ps from sign-off's figure of the same mode
and corner, a feed point on no supply pin of its net, and any error or
unexpected warning.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - ``frla_func_SS``
     - +10.1 ps
     - +10.1 ps
     - +16.1 ps
     - +16.1 ps
   * - ``frla_func_FF``
     - +216.1 ps
     - +216.1 ps
     - +5.9 ps
     - +5.9 ps
   * - ``frla_shift_SS``
     - +20.6 ps
     - +20.6 ps
     - +22.3 ps
     - +22.3 ps
   * - ``frla_shift_FF``
     - +161.7 ps
     - +161.7 ps
     - +5.9 ps
     - +5.9 ps

Run v16's ``make signoff`` wrote all eleven files after its sign-off run,
and ``make handoff-check`` printed ``handoff_check: passed, 5
sessions``. The abstract and both Liberty views hold the same 872 signal
pins, every feed point lies on a supply pin of its net, and the only warnings
were the platform Liberty's STA-1212 lines and the five reset inputs without
input delay. ``make handoff-check-bad`` rejected its three bad inputs.
Release 1.0's own hand-off, written by run v8's ``make signoff``, holds nine
files, with one SDC for each mode resolved at SS.

To rebuild the views alone, run ``make handoff``. ``make signoff`` rebuilds
them together with sign-off and the project's own reports, whose figures
then replace those of run v16 here.

The views have these caveats:

- Figures that include an SRAM path rest on the platform's single typical
  view of each macro, derated by 10% in place of the 5% OCV, and are
  estimates. This holds for the Liberty views and for every slack figure.
- The Liberty views are written with ideal input transitions, because the
  ports' driving cell would otherwise be counted into every arc and the
  router's own drivers are counted at its level. The router must therefore
  time the transition of every input it drives, clock pins included.
- The Liberty views carry the clock-tree paths without derates, so they
  differ from the clock figures above by the 5% derates (see Clocks).
- One SPEF serves both corners, because sign-off's SS and FF extractions are
  the same (ASAP7 has one rule set).
- In ``shift``, the platform's own clock-gate models pass no clock through a
  gate whose ``SE`` is held at 1. A router that times ``shift`` with those
  models therefore leaves every register behind a gate unclocked, and also
  every port budget that counts from such a register. Both ``core_clk``
  references of run v16 (``u_repack.video_stage[88]`` behind
  ``u_repack.u_stage_gate`` and ``u_repack.g_out[1].data[121]`` behind
  ``u_repack.g_out[1].u_gate``) are such registers, so all of the core-side
  budgets would be untimed. Sign-off's copies of those models pass the
  clock, and ``make handoff-check`` reads them. A router must time
  ``shift`` with clock-gate models that pass the clock, as sign-off's do.
- The hold slack at FF is thin, and in run v16 it lies at a port. It is
  +5.9 ps in both modes, from ``cfg_data[4]`` to
  ``u_config.request_data[4]``, with the minimum outside delay of 0 ps. In
  that path the capture register's clock arrives 24.9 ps after the FF
  reference's, and ``cfg_data[27]`` and ``cfg_data[30]`` follow at +7.8 and
  +8.7 ps. The router must therefore meet the minimum of 0 ps on
  ``cfg_data`` with its own clock skew and variation counted, because the
  block has only a few ps to spare there. The worst hold inside the block is
  +6.5 ps (into ``u_repack.g_pending[11].data[37]``), and a router that
  times the block flat should expect it a few ps worse than alone. Release
  1.3 (run v15) had +4.7 ps inside ``u_repack``, with ``cfg_data[4]`` at
  +40.2 ps, and run v8 had +1.7 ps, on a scan input inside ``u_config``.
