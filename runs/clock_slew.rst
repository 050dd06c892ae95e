Clock slew on the gated nets, and the extracted slew miss of run v4
===================================================================

Run v4 (``make signoff SIGNOFF_FLAGS=--record``, clean clone) failed two
checks after routing: clock slew at TT (89.4 ps against 60 ps on 5 of 13,187
clock pins) and data slew at SS (one pin at 0.330 ns against 0.32 ns). This
record gives the cause of each, as read from run v4's databases, and the fix
that went into the flow.

Clock slew: one gated net
-------------------------

The five pins are flops of ``u_repack.g_channel[0]``, all on one gated net,
``u_repack.g_channel[0].channel_clk_clone1``. The clock gates are cloned
before the tree by location (``flow/clock_gates.tcl``), and each clone
drives its cluster without a buffer. This clone drives 17 flops that span
25.3 x 28.3 um (53.6 um half perimeter), from an ICGx5 at the cluster's
centre.

Slew at the gated nets' loads, by the span of the net, from run v4's final
database with sign-off's TT parasitics (OpenSTA, TT libraries; 799 gated
nets):

==========  =====  ==============
Span (um)   Nets   Worst slew
==========  =====  ==============
0 to 10     138    50.1 ps
10 to 20    320    41.6 ps
20 to 30    232    43.8 ps
30 to 40     79    39.1 ps
40 to 50     26    53.4 ps
50 to 60      3    89.4 ps
60 to 70      1    44.9 ps
==========  =====  ==============

The net's twin in channel 1 spans 53.8 um and reads 44.8 ps: the miss is the
route of one long net, not the span alone. OpenRCX gives the channel-0 net
20.3 fF and 4,133 ohm in all, with one segment of 693 ohm; the channel-1 net
has 13.3 fF and 2,856 ohm. The ECO stage's full reroute of run v4 did not
cause it: the same net carried 19.9 fF and 4,116 ohm before the ECO, and its
driver's slew was the same within 1 ps.

Fix: a cluster is also split while its sinks span more than 40 um. All 769
nets of 40 um or less stayed at 50.1 ps or below. The clock tree stage was run
again on run v4's placed database (6 threads, scratch build):

===============  ======  =================  ===============  ===========
Bound            Clones  Setup after tree   Hold after tree  Hold buffers
===============  ======  =================  ===============  ===========
none (run v4)    536     +29.0 ps           +8.8 ps          4,273
30 um            700     +12.3 ps           +9.3 ps          (not read)
40 um            574     +10.5 ps           +8.8 ps          4,772
===============  ======  =================  ===============  ===========

The worst setup paths after the tree end on the enables of the
``u_repack.g_pending`` clock gates, whose enable nets fan out to every clone
(8 loads, 27 fF, 105 ps at SS with a 40 um bound). The tree stage's repair
works to a 10 ps margin, which both bounded runs meet; the global route
stage repairs to the same margin on its own parasitics. The 40 um bound was
kept, since it adds a quarter of the clones of the 30 um bound.

Data slew: an INVx1 on 45 um
----------------------------

``_057673_/A2`` is driven by ``_057669_``, an INVx1 45 um away. OpenRCX read
322.9 ps at SS, sign-off's extraction 330.2 ps (2.3% more). The ECO stage saw
the miss and ran ``repair_design``, which inserted 12 buffers on 13 other
nets and left this one: in the ECO's session there are no placement or
global route parasitics (EST-0027), so it judged the nets by their pins.

Fix (``flow/eco.tcl``): the ECO resizes the drivers of the nets within 10% of
a slew or capacitance limit on the extracted parasitics, one drive strength
up in the same family and threshold voltage, for up to three rounds. Clock
nets, ports and macros are left alone and reported. Any pin within 3% of its
limit starts this repair, for the 2.3% by which sign-off's extraction read
more than OpenRCX.

Trial on run v4's routed database with its OpenRCX parasitics (placement
and routing left out; scratch session): 14 resizes of 12 drivers,
``_057669_`` INVx1 to INVx2 (322.9 ps), seven AO21x1 to AO21x2 and four
buffers, one of them in three rounds from BUFx10 to BUFx24 (310.3, 305.1,
then 299.4 ps, a wire-bound net); slew misses 1 to 0, setup +5.0 ps and hold
+4.1 ps unchanged.

Run v5: a gated net across a video macro
----------------------------------------

Run v5 (``runs/runs.csv``) built the clock gate clusters with the 40 um bound
(573 clones). Its ECO mended every data slew miss, and sign-off passed every
check but one: clock slew at TT, 106.3 ps against 60 ps on 5 of 13,187 clock
pins, in both modes:

.. code-block:: text

   FAIL  clocks       32 of 34 items passed, 1144 s
           fail slew/func/TT: 106.32 ps (at most 60), u_repack.g_channel[0].held_address[3]$_DFF_P_/CLK; 5 of 13187 pins over

The worst pin is again in ``u_repack.g_channel[0]``. Its gated net,
``u_repack.g_channel[0].channel_clk_clone1``, has four flops and spans only
32.3 um: three lie next to the clock gate at (91.4, 117.7), and
``held_address[3]`` lies at (68.6, 121.5), in the channel between the video
macros ``u_repack.g_video[1].u_video_lo`` (x = 46.2 to 62.9) and
``u_video_hi`` (x = 73.4 to 90.2). The wire to it must cross or pass the
``u_video_hi`` macro. In run v4 the failing net held the same kind of flop in
the same channel (``held_data[105]`` at (68.9, 132.8) and ``held_address[3]``
at (68.6, 121.5)).

An OpenSTA session with the flow's SDC, run v5's final database and sign-off's
TT parasitics reads 106.3 ps on that net and, of the 836 gated nets, 64.1 ps
on ``u_repack.u_stage_gate.u_icg_clone3`` (6 flops, 39.9 um) and 63.4 ps on
``_102378__clone1`` (12 flops, 31.2 um); all others stay at 56.8 ps or
below. A span bound alone therefore leaves nets of 30 to 40 um near the
limit, and does not see a macro between the sinks.

``signoff/pending`` listed the miss after run v5.

Clusters kept off the macros (flow/clock_gates.tcl)
---------------------------------------------------

The cluster split now has more rules. Where a macro lies inside the bounding
box of a cluster's sinks and has sinks on two opposite sides, the cluster is
cut on the macro's centre line, so that no gated net has to cross or round a
macro to reach a flop on its far side. Every gate, split or not, goes to its
cluster's centre, or where that falls on a macro, to the sink nearest the
centre. The bounds are 14 flops and 25 um.

Each step was read after the tree on the database of a build from the same
scripts (synthesis to placement are the same inputs as the next run, at 8
threads), with ``runs/gated_nets.tcl`` (TT libraries,
``constraints/frla_func.sdc``, clock wires on M5; wires estimated from
placement, or from global routing where named):

.. list-table::
   :header-rows: 1

   * - Rules
     - Clones
     - Gated nets across a macro
     - Widest span (with the gate)
     - Worst slew, placement
     - Worst slew, global route
     - Setup after the tree
   * - 20 flops, 30 um, macro cut, split gates moved
     - 677
     - 0
     - 35.6 um
     - 46.4 ps
     - 58.9 ps (``_102407_``, 18 flops, 32.7 um, gate left by the placer)
     - +11.75 ps
   * - 20 flops, 25 um, every gate moved
     - 777
     - 0
     - 30.8 um
     - 41.3 ps
     - not run
     - +11.78 ps
   * - 14 flops, 25 um, every gate moved (committed)
     - 1,142
     - 0
     - 29.9 um
     - 28.0 ps
     - 30.8 ps (``_102401__clone1``, 14 flops, 21.2 um); setup +12.31 ps, no overflow
     - +10.54 ps

The first rules left 58.9 ps at global route against the limit of 60 ps at
TT, too close for extracted wires, and legalization had moved some gates up
to 8 um from their cluster's centre (``g_lane[3].u_elastic.g_entry[4]``,
clone 1, into a row full of flops). Fewer flops a gate take load and span
together. With the committed rules the clock trees after the tree, from
``flow/report_clock_tree.tcl`` at SS on the same database (estimated wires):
``core_clk`` 234.0 to 315.6 ps, skew 48.1 ps; lane clocks at most 141.0 ps
and 24.8 ps.

.. code-block:: text

   [INFO FLW-0974] 263 clock gates sized to ICGx5_ASAP7_75t_L, 1142 clones added, 96 clusters split at a macro, 1 gates moved off a macro
   gated nets 1405, widest span 29.9 um (driver and sinks, half perimeter), nets with a macro inside their box 25
   slew ps   span um  sinks clock gate
   28.0      29.9     9     g_lane[2].u_elastic.g_entry[2].u_gate.u_icg_clone1
   27.6      28.5     9     g_lane[2].u_elastic.g_entry[3].u_gate.u_icg_clone1
   27.1      21.2     14    _102401__clone1

The nets whose box still overlaps a macro overlap it at a corner only: their
sinks lie beside one side of the macro and below or above it, none on the
opposite side. Three were read pin by pin with the 20-flop rules:
``u_config.g_queue[2].u_gate.u_icg_clone2`` (nine flops in the channel east
of ``g_video[3].u_video_lo`` and two below its bottom edge),
``u_repack.u_event_gate.u_icg_clone8`` (flops in the channel between the
``g_video[1]`` macros and in the row below them) and
``g_lane[1].u_deskew.g_slot[6].u_slot_gate.u_icg`` (flops above the top edge
of the lane 1 deskew buffer). None of them crosses a macro.

Run v7: clock slew met, port clock skew missed
----------------------------------------------

Run v7 (``runs/runs.csv``), one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 5320423, built 1,138
clones with these rules. Sign-off's clock slew at TT, which failed runs v4
and v5, passed: worst 44.1 ps against 60 ps (``clock_slew_ps`` in its
report). Its one failing item is new:

.. code-block:: text

   FAIL  clocks       33 of 34 items passed, 720 s
           fail port_skew/func/SS/core_clk: 0.052901 ns (at most 0.04705), u_tunnel_out.main_word[93]$_DFF_P_/CLK at 0.3143, mean 0.2614; 15 of 692 port registers over

Run v5 had 23.5 ps here. The worst register lies at (148.8, 144.5), under the
north pins, on ``u_tunnel_out.main_clk_clone12``, a gated net of nine pins
driven by ``u_tunnel_out.u_main_gate.u_icg_clone12`` at (150.3, 143.9).
Each gate is balanced on the tree through one of its flops and hung where
that flop was (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), so its flops
come the gate's own delay after the free registers. With more, smaller
clusters the tunnel-output port registers are behind more clone gates. Which
of the 15 registers sit behind which gates, and the delay of each gate, have
not been read yet. Two ways to close it, neither run: let the tree builder
balance the port registers' gates with a sink offset of the gate's delay, or
hang those gates one buffer earlier on the tree; the ECO could also move a
late port register's gate onto an earlier leaf. The section below read the
paths, and found another cause.

Run v7's port clock skew: cause and fix
---------------------------------------

Sign-off's SS sinks and port registers (``timing/func/SS/sta.tsv`` and
``audit.tsv`` of run v7's sign-off run) were read: of 692 port registers, 23
lie 45 to 53 ps after the mean of 261.4 ps, all ``u_tunnel_out.main_word``
bits behind ``u_main_gate`` clones 10, 11 and 12 and ``u_skid_gate`` clone 11.
Every other port register lies within 20 ps of the mean. The clock path of
``main_word[93]`` at SS on run v7's final database and sign-off's SS.spef
(``report_checks -format full_clock_expanded``), against a gated register on
the neighbouring leaf (columns: fanout, capacitance fF, slew ps, delay ps,
time ps):

.. code-block:: text

   main_word[93]
        8   25.5   37.2   39.7 1118.7 ^ clkbuf_5_27__f_core_clk/Y (BUFx12_ASAP7_75t_L)
                   60.9   15.0 1133.7 ^ clkbuf_leaf_119_core_clk/A (BUFx12_ASAP7_75t_L)
        7   60.1   78.3   54.1 1187.8 ^ clkbuf_leaf_119_core_clk/Y (BUFx12_ASAP7_75t_L)
                   82.1    8.9 1196.7 ^ u_tunnel_out.u_main_gate.u_icg_clone12/CLK (ICGx5_ASAP7_75t_L)
        8    3.9   19.7   35.4 1232.1 ^ u_tunnel_out.u_main_gate.u_icg_clone12/GCLK (ICGx5_ASAP7_75t_L)
   main_word[76]
        8   25.5   37.2   39.7 1118.7 ^ clkbuf_5_27__f_core_clk/Y (BUFx12_ASAP7_75t_L)
                   60.0   14.6 1133.4 ^ clkbuf_leaf_120_core_clk/A (BUFx12_ASAP7_75t_L)
        7    9.4   20.9   37.4 1170.8 ^ clkbuf_leaf_120_core_clk/Y (BUFx12_ASAP7_75t_L)
                   21.1    0.8 1171.6 ^ u_tunnel_out.u_main_gate.u_icg_clone9/CLK (ICGx5_ASAP7_75t_L)
        7    4.3   18.5   26.3 1197.9 ^ u_tunnel_out.u_main_gate.u_icg_clone9/GCLK (ICGx5_ASAP7_75t_L)

``clknet_leaf_119_core_clk`` drives 60 fF where its neighbour drives 9: it
carries the clock pins of ``u_repack.g_video[2].u_video_lo`` and
``u_video_hi`` besides four gates. ``flow/cts_post.tcl`` hangs each SRAM
clock pin on its nearest leaf through as many buffers as bring it to the
median register arrival, and for these two that number came out 0 (run v7's
CTS log, FLW-0973: "0 buffers from clknet_leaf_119_core_clk ... clock at
296 ps for a target of 291 ps"). The leaf's slew rose to 78 ps, its delay by
17 ps, the wire to the gates by 8 ps and the gates' own delay by 9 ps. The
clone gates themselves were not the cause.

Fix (commit 74de827): every SRAM clock pin hangs behind at least one BUFx12,
so that no SRAM pin loads a register leaf. The two video[2] macros are then
clocked like the other twelve, 20 ps after the median register instead of 5
(FLW-0973: 312 and 313 ps for a target of 291 ps). The CTS stage was run
again on run v7's placed database (scratch build, 8 threads) and read at SS
with placement parasitics by ``runs/sink_arrivals.tcl`` (port registers as
listed in run v7's sign-off audit) and ``flow/report_clock_tree.tcl``; both
columns use the same estimate:

=====================================  ============  ============
core_clk at SS, after the tree         Run v7's CTS  With the fix
=====================================  ============  ============
Register sinks, mean                   292.1 ps      292.0 ps
Register sinks, latest                 332.8 ps      310.6 ps
Register sinks, spread                 64.2 ps       41.9 ps
Port register furthest from the mean   40.8 ps       21.4 ps
Own clock report, skew with SRAMs      (not run)     43.8 ps
=====================================  ============  ============

Run v7 went from 40.8 ps here to 52.9 ps at sign-off, after routing and
extraction. The routed and extracted figures with the fix are those of the
closure run.

Run v8, with the fix (one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of 74de827), passed sign-off. Its
``clocks`` check, from the run's report:

.. code-block:: text

   PASS  clocks       34 of 34 items passed, 821 s
   port_skew/func/SS/core_clk: 0.029364 ns (at most 0.04705), u_tunnel_out.main_word[93]$_DFF_P_/CLK at 0.2901, mean 0.2608; 0 of 692 port registers over
   slew/func/TT: 43.102 ps (at most 60), g_lane[1].u_lane_rx.wr_data[12]$_DFF_P_/CLK; 0 of 13187 pins over

The own clock report reads ``core_clk`` at 324.0 ps of insertion and 71.0 ps
of skew at SS (run v7: 336.9 and 83.2 ps), and 208.3 and 56.6 ps at FF
(``runs/reports_v8.txt``). The latest ``core_clk`` sinks at both corners are
now the two ``g_video[2]`` macros, behind their buffers. Hold at FF fell from
+5.5 ps in run v7 to +1.7 ps, on a scan input in ``u_config``
(``runs/eco.rst``).
