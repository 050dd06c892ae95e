Release 1.3: the change and the runs it rests on
================================================

Release 1.3 is a new implementation of the RTL. The sources now carry the
fetch-and-clear counter rule of release 1.2 directly (the patches of
``eco/`` applied to ``rtl/frla_config.sv`` and the testbench), and four mends
at the ports, to be laid out in one run from synthesis. Release 1.2's ECO
scripts and patches stay in ``eco/`` and run at its commit, 7110b05.
Release 1.3 rests on run v15, a clean ``make signoff SIGNOFF_FLAGS=--record``
of commit 4ae61c4 that ended in SIGNOFF PASS (section Run v15). Its first
run, v13, failed one goal (section Run v13), and run v14, on the fix, was
stopped by hand at the start of its ECO stage.

The four mends
--------------

Each mend has a directed phase in the testbench that fails on release 1.2's
RTL and passes on release 1.3's (``doc/testbench.rst``, section Directed
phases). The failure lines on release 1.2's RTL, from the bench of commit
80de9bb:

.. code-block:: text

   4 lanes in step: STATUS shows the lanes aligned, but none of the 16 packets sent since was forwarded in 3,000 cycles
   dense nine-character islands: PKT_DROP reads 4, 1751 cycles after the nine-character packets started with tun_ready high
   response order: round 0: tun_* sent video of 200, video of 7, response 69; the response waited 685 cycles at the boundary after the video of 200, so the order must be video of 200, response 69, video of 7
   video after a cut packet: PKT_DROP rose by 2 and 3 packets were forwarded; the cut packet holds no room, so 1 drop and 4 packets are expected

Lanes in step. The aligner counted a lane as captured on
``lane_captured | (lane_ssb_written & arm)``. With every active lane writing
its SSB in the cycle before ``arm`` rose, the second term made all lanes
count as captured while no deskew unit had captured, so no lane ever read.
The aligner now counts ``lane_captured`` alone, and the deskew unit's
``ssb_written`` output, used only there, is gone.

Response order. ``frla_tunnel_out`` let the next packet's first word enter its
skid register while the last word of the packet before waited at the port,
which fixed the order before the boundary. The skid register now marks a
packet's first word, and when the output register frees with such a word in
the skid register and a response waiting, the response goes into the output
register first. The data select does not depend on ``tun_ready``, which
still steers only the valid flops, the clock-gate enables and
``rsp_ready``.

Room after a cut packet. The repacker handed a cut packet's room and queue
entry back through registered releases, one cycle too late for the header
that follows the cutting PKT. The cut's release now enters the room sums in
its own cycle, and a header in the same group compares its need with the
room plus the cut packet's units, formed a cycle early
(``event_second_over_current``). The reader's own releases stay registered:
they free a forwarded packet's space two cycles after its last read, before
its last word reaches ``tun_*``.

Dense islands. The reader spent a cycle on every header, and a switch between
the video and island queues cost a second fetch. Now the next header goes out
with the last read of the packet before, the heads of both queues are read in
one cycle, and a single read needs room for one word in the output FIFO
(it needed room for two, so every chained header stalled the next read).
These alone did not end the drops: the island buffer's port carries three
writes and three reads for every island of 9 characters, so during a burst of
85 such islands the reader gets a third of the port, and 64 island
descriptors could not hold the islands that wait. Each descriptor queue macro
now holds two 13-bit descriptors a word, 128 in all; a packet starts where the
packet of its kind before it ended, so the reader keeps the start itself.
Because a queue of 128 lets more packets end while the island entry queue
waits for its port, a header is dropped while that queue (or the video
descriptor FIFO) holds 16 or more, which keeps both under their 20 entries;
legal traffic stays far below.

The dense-island phase was run on instrumented copies of the RTL
(``$display`` of the queue counts every 50 cycles, outside the repository) as
each step went in:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - RTL
     - Packets dropped
     - Island queue, most held
   * - Release 1.2
     - 7
     - 64
   * - Chained headers and the paired fetch (commit a797434)
     - 6
     - 64
   * - And one free word for a single read
     - 3
     - 64
   * - And reads ahead of writes while the entry queue holds under 8, in a
       queue of 28 (tried, not kept)
     - 1
     - 63
   * - And 128 descriptors a queue, the guard at 16 (commit 6a2f44a)
     - 0
     - 73, with 207 of 256 island entries in use

The last row ran from eight seeds with no drop. The arbitration of the fourth
row was dropped because it needs a deeper entry queue and still lost a
packet.

Run v13
-------

Run v13 was one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 54f39f4, on 8 threads, with ``build`` pointing at an
empty folder, from 08:18 UTC on 26 December 2026; a CI run shared the
machine in its first 20 minutes. Every stage ran from synthesis. The sign-off
run ended at 11:31 UTC:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 705 s
   PASS  drc          3 of 3 items passed, 750 s
   PASS  mutants      2 of 2 items passed, 804 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/min: 32790 (at least 32800)
   PASS  faults       2 of 2 items passed, 67 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL frla (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

The die was 220.694 x 148.577 um. The flow sized it from ``CORE_UTILIZATION``
= 52 and the synthesized area, and the mended RTL is a little smaller
(60,563 cells against 60,341; 16,231 um2 at floorplan), so the core came out
4,006 sites wide instead of 4,010 and the die fell under the locked goal of
32,800 to 32,900 um2. The specification fixes the outline at RTL freeze
(220.88 x 148.70 um). Commit 59590dd gives the flow that outline as
``DIE_AREA`` and ``CORE_AREA``, and the floorplan check now holds the die and
the core and rejects run v13's outline (``tests/cases/floorplan_die.tcl``).
Run v13's ``runs/signoff.csv`` rows were not kept.

The project's own clock-tree report failed too, on the core clock at SS:

.. code-block:: text

   core_clk    11521     16    228.0    361.3      133.4     99.0
   core_clk latest sink   u_repack.g_out[0].data[50]$_SDFF_PP0_/CLK
   FAIL core_clk  insertion  361.3 ps, limit 350 ps
   FAIL core_clk  skew        99.0 ps, limit 80 ps

The same report on the tree's own database (``4_cts.odb``, placement
estimates) read 331.7 ps and 65.3 ps, and on the routed database before the
ECO, with the platform's OpenRCX extraction, 363.2 ps and 100.7 ps, so the
ECO did not cause it. The latest sinks are the output FIFO's registers
behind ``u_repack.g_out[0].u_gate.u_icg_clone11``, whose leaf buffer
``clkbuf_leaf_110_core_clk`` drives 10 loads and 51.7 fF (74.8 ps, then
83.2 ps through the gate). The cause in the placement was not found in this
session.

Setup at SS in ``func`` was +2.3 ps (+31.7 ps in ``shift``), against
+31.7 ps in run v11. The worst path runs from ``u_repack.return_bank[0]``
through the output word's bank select, a buffer of 29 loads
(``place7654``, 127 ps) and the new header select to
``u_repack.g_out[0].data[50]``. Hold was +5.8 ps at FF, IR drop 2.50% and
power 91.7 mW.

The same ``make`` then ran the project's own reports and checks on run v13's
database. Besides the clock-tree report at SS, one check failed:
``handoff-check-bad`` lost its expected verdict on the sign-off report whose
shift hold figure at SS was changed. That input was a copy of run v8's
figures with the figure raised to 24.31 ps, and run v13's own figure is
24.39 ps, so the changed report no longer differed there. Commit f2f318f
writes the changed report from the run's own sign-off report, raising that
figure by 4.8 ps, and ``make handoff-check-bad`` with run v13's views then
rejected it (``frla_shift_SS: worst hold slack 24.4 ps, sign-off's
hold_slack_shift_SS_ns 29.2 ps, 4.8 ps apart``). Everything else passed or
rejected its bad input: the clock-tree report at FF, the Gray buses at SS
and FF, the cell report, all five bad inputs of the reports, the scan shift
through all 16 chains (1,021 shifts) and its two bad inputs, the four-state
runs on the RTL and the final netlist and their bad inputs, the lane and
exception reports and their bad inputs, the views' read-back
(``handoff_check: passed, 5 sessions``) and both ECO checks on their bad
inputs. The ``make`` ended at 12:07 UTC with ``make rc=2`` for the sign-off
run, the clock-tree report and ``handoff-check-bad``. ``runs/reports_v13.txt``
has the excerpts.

Run v14
-------

Run v14 was the same ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit 59590dd, on 8 threads, from 11:32 UTC on 26 December 2026, beside
run v13's own reports and a CI run in its first 35 minutes. Its floorplan has
the outline fixed at RTL freeze:

.. code-block:: text

   [INFO IFP-0001] Added 534 rows of 4010 site asap7sc7p5t.
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 220.883 148.703 ) um
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 218.700 146.340 ) um

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run v13
     - Run v14
   * - Setup and hold after the tree (flow's estimate)
     - +10.1 ps, +8.4 ps
     - +10.7 ps, +9.6 ps
   * - Core clock at SS on ``4_cts.odb``, insertion and skew
     - 331.7 ps, 65.3 ps
     - 316.6 ps, 52.1 ps
   * - Setup at global route, overflow
     - +8.6 ps, 0
     - +9.1 ps, 0
   * - Core clock at SS on the routed database (OpenRCX extraction),
       insertion and skew
     - 363.2 ps, 100.7 ps
     - 328.4 ps, 65.4 ps, latest sink ``u_repack.island_stage[40]``
   * - Routed database before the ECO (the ECO's own timing)
     - setup -3.0 ps, hold +2.6 ps, 37 slew misses
     - setup +5.4 ps, hold +4.5 ps, 143 slew misses

Detailed routing ended at 0 violations in 49 minutes. With the fixed outline
the core clock tree met the specification's limits on the routed database,
where run v13's missed them by 13 ps and 21 ps, so that miss went with run
v13's smaller die. The run was stopped by hand at 12:59 UTC at the start of
its ECO stage, because the ECO, sign-off and own reports could not finish in
the time left. Its stages are not records of a release; run v15 repeated
them from an empty build folder.

Run v15, the release run
------------------------

Run v15 was one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 4ae61c4, on 8 threads and alone on the machine, with
``build`` pointing at an empty folder, from 13:29 to 17:34 UTC on 26 December
2026. The RTL is that of commit 54f39f4, and the flow that of commit
59590dd; the commits in between change documents, records and the hand-off
read-back's bad input. Every stage ran from synthesis, and the routed
database before the ECO (``5_route.odb``) is byte for byte run v14's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Ended (UTC)
     - Figures
   * - Synthesis to the tree
     - 13:45
     - +10.7 ps setup, +9.6 ps hold after the tree (flow's estimate)
   * - Global route
     - 14:07
     - 0 overflow
   * - Detailed route
     - 15:11
     - 0 violations after 17 iterations, 63 minutes, 27.1 GB
   * - ECO
     - 16:29
     - before: setup +5.4 ps, hold +4.5 ps, 143 slew misses; 76 nets
       changed; held round 2 violations and 51 new markers, so full route,
       46 minutes, 25.0 GB, 0 violations; after: +4.9 ps, +4.7 ps, 0 misses
   * - Final database and GDS
     - 16:36
     -
   * - Sign-off run
     - 16:53
     - SIGNOFF PASS, 29 checks
   * - Own reports, simulations, views, read-back
     - 17:34
     - every one passed and rejected its bad input, ``make exit 0``

.. code-block:: text

   [INFO FLW-0990] before the ECO: worst setup 5.4 ps, worst hold 4.5 ps, 143 slew and 0 capacitance violations
   [INFO FLW-0968] round 1: the router ended with 2 violations, its checker found 51 new markers
   [WARNING FLW-0967] the held route did not end clean, every signal net is routed again from its guides
   [INFO FLW-0972] full route ended with 0 violations
   [INFO FLW-0990] after the ECO: worst setup 4.9 ps, worst hold 4.7 ps, 0 slew and 0 capacitance violations
   PASS  slack        42 of 42 items passed, 192 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off read setup +4.9 ps at SS in ``func``, from
``u_repack.pending_read[1]`` to the island buffer's write data
(``u_repack.u_island_lo.u_ram``, ``wd_in[16]``), and +37.6 ps in
``shift``. Hold was +4.7 ps at FF in both modes, from
``u_repack.low_hold[14]`` to ``u_repack.g_out[1].data[14]``, and +21.7 ps at
SS. The die is 220.883 x 148.703 um (32,846 um2), with 58.9% of the core in
use. The project's clock-tree report met the specification at SS with the
core clock at 329.2 ps insertion and 66.1 ps skew, where run v13 had 361.3 ps
and 99.0 ps:

.. code-block:: text

   core_clk    11521     16    227.4    329.2      101.8     66.1
   pass core_clk  insertion  329.2 ps, limit 350 ps
   pass core_clk  skew        66.1 ps, limit 80 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run v11 (release 1.1)
     - Run v13
     - Run v15
   * - Setup, SS, ``func`` / ``shift``
     - +31.7 / +27.4 ps
     - +2.3 / +31.7 ps
     - +4.9 / +37.6 ps
   * - Hold, FF
     - +7.0 ps
     - +5.8 ps
     - +4.7 ps
   * - Core clock at SS, insertion and skew
     - 330.1, 69.1 ps
     - 361.3, 99.0 ps
     - 329.2, 66.1 ps
   * - Port clock skew, ``core_clk``, SS
     - 29.1 ps
     - 34.5 ps
     - 36.7 ps
   * - Die area
     - 32,846 um2
     - 32,790 um2
     - 32,846 um2
   * - Cells synthesized, placed
     - 60,341, 69,660
     - 60,563, 69,191
     - 60,563, 68,863
   * - IR drop, VSS
     - 2.51%
     - 2.50%
     - 2.50%
   * - Power, ``test=workload``, TT
     - 91.4 mW
     - 91.7 mW
     - 91.4 mW

Setup and hold are thinner than release 1.1's, and both limits are met.
The worst setup paths now run through the repacker's new header select and
pending reads. The ECO repaired hold to its margin of 5 ps (one buffer) and
then, since its held route did not end clean, routed every net again. The
full route left the worst hold at +4.7 ps on another path, and the stage
does not repair again after a full route, so the result stands 0.3 ps under
the ECO's own margin. Sign-off reads the same +4.7 ps. The integration notes
tell a router that times the block flat to expect hold inside it a few ps
worse than alone.

``runs/reports_v15.txt`` has the excerpts of the own reports, and
``runs/signoff.csv`` holds run v15's record for ``frla``. The skew record
(``make skew-record``) ran afterwards in the same clone on run v15's final
netlist (``runs/skew_record.rst``).

