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
