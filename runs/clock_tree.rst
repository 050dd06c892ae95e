Clock trees
===========

The core clock feeds about 11,800 flops, 16 SRAMs and 263 clock gates from
one pin at the middle of the north edge. Each lane clock feeds about 340 flops
from its south pin. The limits are 350 ps of insertion delay on every clock and
80 ps of skew in each domain, SRAM clock pins included. Every figure below is at
the slow corner with the late derate, placement-estimated parasitics and clock
wires on M5, from the scratch scripts that build the tree as the flow's CTS
stage does and stop before repair.

Stock tree
----------

Run ``trial-cts`` (RTL before commit 84dae7f, stock ``clock_tree_synthesis``
with BUFx12, SRAM pins hung on the nearest leaf of the old clock net):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latency (ps)
   * - SRAM clock pins
     - 198 and up
   * - Registers, free and gated
     - up to 462

The tree builder puts the clock gates on a tree of their own and the free
registers on another, and balances the second to the first with a string of
delay buffers at its root (five, about 130 ps). A gate driven by a BUFx12 and
256 flops behind it took about 150 ps from its clock pin to its flops. The
SRAMs had been hung on leaves of the gate tree, which sit a level early.

Synthesis had also put 48 of its own gates behind four stage-wide gates in the
RTL (deskew prefetch FIFO and correction stage, locator setup and scan
stages). Those branches carried two gates and two subtrees, and set the depth
that everything else was balanced to. Commit 84dae7f removes the stage-wide
gates and lets the per-register gates of synthesis stand alone.

Gate cloning and SRAM chains
----------------------------

``flow/clock_gates.tcl`` clones every gate so that each clone drives one
cluster of at most 20 flops, split in halves along the longer side and placed
at the cluster's centre, and sizes every gate to ICGx3.
``flow/cts_post.tcl`` hangs each SRAM clock pin on the nearest leaf of the
core clock's tree through a chain of BUFx12 beside the pin, as long as it takes
to meet the median register latency.

On the placed database of commit 84dae7f (263 gates, 536 clones):

.. list-table::
   :header-rows: 1

   * - Variant
     - Free flops (ps)
     - SRAM pins (ps)
     - Gate clock pins, median (ps)
   * - a: clusters of 20, SRAMs on the nearest register leaf
     - 334 to 366
     - 370 to 475
     - 279
   * - a2: as a, SRAMs through buffer chains
     - 334 to 355
     - 364 to 402
     - 279
   * - c: as a, gates clustered in groups of 16
     - 358 to 389
     - 394 to 499
     - 275
   * - d: clusters of 32
     - 334 to 365
     - 370 to 475
     - 272
   * - e: as a, gated nets left unbuffered (skip_nets)
     - 334 to 397
     - 358 to 402
     - 282
   * - g: as a, BUFx16f and BUFx24 in the trunk
     - 339 to 363
     - 365 to 404
     - 280

Variant a2 is the flow's setting. The chain length in a2 was estimated at 27 ps
a buffer and came out about 30 ps a buffer plus 13 ps for the first one's wire,
so every SRAM ended 10 to 48 ps late. The flow now uses those two figures.
Larger clusters, bigger trunk buffers and unbuffered gated nets gave nothing.
The lane trees stay at 177 to 213 ps with 20 to 30 ps of spread in every
variant.

Extracted tree of run v2-final
------------------------------

Traced at SS on the routed database with the extracted parasitics of its
sign-off run (a scratch trace outside the flow): the
port reaches the root buffer at the die centre at 31 ps, five BUFx12 levels
bring the clock gates' clock pins to 294 ps (median), and each gate clone
still carried a two-level subtree of its own (about 45 ps a level) below its
own 40 ps, which made the latest flop 439.4 ps. The register tree was held
back by three root delay buffers to meet the gates' tree. Against the
placement estimate of the same tree (``4_cts.odb``), extraction added about
6% at the median and 11% at the latest flop.

Gates represented on the register tree
--------------------------------------

``flow/cts_pre.tcl`` now moves one flop of each clock gate (the one nearest
to the gate) onto the gate's clock net and takes the gate off it, so the tree
builder sees only registers: one tree, no delay buffers, and no subtree below
any gate. ``flow/cts_post.tcl`` gives each flop back to its gate and hangs the
gate's clock pin on the leaf net where its flop was. The free flops of each
leaf net then move behind one buffer at their centre, which stands for the
gate's delay. Figures at SS, placement estimate with clock wires on M5, on the
placed database of run v2-final, before repair (scratch runs of the flow's
scripts outside the flow):

.. list-table::
   :header-rows: 1

   * - Variant
     - Gated flops (ps)
     - Free flops (ps)
     - SRAM pins (ps)
     - core_clk insertion / skew (ps)
   * - v2-final tree (``4_cts.odb``, for comparison)
     - 307.9 to 393.8, all flops
     - (included)
     - 339.7 to 373.4
     - 393.8 / 85.8
   * - p1: ICGx3 clones, BUFx4f before free flops
     - 293.2 to 341.6
     - 284.3 to 309.5
     - 307.7 to 332.1
     - 341.6 / 57.2
   * - q1: ICGx5 clones, BUFx4f
     - 292.0 to 335.4
     - 284.3 to 309.5
     - 307.7 to 332.1
     - 335.4 / 51.0
   * - q2: as q1, leaf clusters of 20 sinks, 60 um
     - 275.5 to 351.6
     - 277.0 to 317.0
     - 305.6 to 349.9
     - 351.6 / 76.1
   * - q3: as q1, leaf clusters of 30 sinks, 80 um
     - 267.6 to 356.3
     - 276.5 to 327.2
     - 306.9 to 354.5
     - 356.3 / 88.8
   * - q5: ICGx5, BUFx2 before free flops (the flow's setting)
     - 291.6 to 335.4
     - 287.4 to 319.8
     - 307.2 to 332.1
     - 335.4 / 47.9
   * - q6: gates hung one level up, on the leaf buffer's input net
     - 269.1 to 362.2
     - (no free buffer)
     - 321.3 to 375.3
     - 375.3 / 109.2

In q5 the worst slack before repair is -77.6 ps setup and -36.2 ps hold,
against -206.4 and -82.2 in variant a2 above. The lane trees come to 115 to
144 ps with about 30 ps of spread. Hanging the gates one level up (q6) put
about 25 gates on each parent net, and the heavier nets gave back more than
the leaf buffer saved. The largest clock slew at a register in q5 is 75 ps at
SS and 41 ps at FF (lane 1's rx data flops behind one gate).

If extraction again adds 6 to 11%, q5's 335.4 ps of insertion becomes 355 to
372 ps, still over the 350 ps limit; the skew of 47.9 ps would pass.

Buffer distance on the trunk
----------------------------

With q5's setting, the tree builder's distance between buffers on long
segments (``-distance_between_buffers``, ``CTS_BUF_DISTANCE``) moved the whole
register tree. Dummy loads and the sink clustering levels changed nothing.

.. list-table::
   :header-rows: 1

   * - Variant
     - Gate clock pins, median (ps)
     - core_clk insertion / skew (ps)
   * - q5: builder's default
     - 274.6
     - 335.4 / 47.9
   * - r1: as q5, no dummy loads
     - 272.1
     - 334.8 / 49.5
   * - s1: as q5, two sink clustering levels
     - 274.6
     - 335.4 / 47.9
   * - s9: 40 um
     - 274.6
     - 335.2 / 47.9
   * - s8: 60 um
     - 261.1
     - 323.3 / 47.5
   * - s6: 80 um (the flow's setting)
     - 251.4
     - 311.3 / 46.9
   * - s3: 100 um
     - 253.4
     - 316.7 / 50.6
   * - s7: 120 um
     - 265.2
     - 355.7 / 85.0
   * - s4, s5: 150 and 250 um
     - 303.5
     - 375.6 / 98.3

Run v3, extracted
-----------------

Run v3 built the tree with q5's setting and a buffer every 80 um
(``CTS_BUF_DISTANCE``), kept the double-spacing rule on the clock port nets and
the tree's first three levels (16 nets) through routing, and routed with no
overflow. With sign-off's extracted parasitics (``make reports``):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk sinks (ps)
     - SRAM pins (ps)
     - core_clk insertion / skew (ps)
     - Lane clocks insertion / skew (ps)
   * - SS
     - 226.7 to 323.8
     - 275.3 to 300.2
     - 323.8 / 63.6
     - 135.0 to 150.3 / 24.2 to 35.0
   * - FF
     - 138.7 to 203.9
     - 167.3 to 185.8
     - 203.9 / 44.8
     - 79.4 to 90.9 / 17.1 to 26.2

Every limit is met: 350 ps of insertion and 80 ps of skew on every clock.

Against the placement estimate of the same tree (318.0 ps insertion and
53.8 ps skew at SS on ``4_cts.odb``), extraction added 5.8 ps of insertion (2%) and 9.8 ps of skew, against 6 to 11% on the first full pass.
