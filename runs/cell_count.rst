Cell count against NUM_LOCATORS
===============================

The first synthesis of the full RTL (flow synthesis, ASAP7 WC libraries, LVT
first, clock gates inferred, flops mapped to DFFHQN) was run once for each
value of the sizing parameter. Counts are from the flow's synthesis report
(``make synth NUM_LOCATORS=N FLOW_VARIANT=countN``), on the RTL of commit
00d2537.

.. list-table::
   :header-rows: 1

   * - NUM_LOCATORS
     - Cells
     - Buffers
     - Ties
     - Cells without buffers and ties
     - Flops
     - Clock gates
   * - 2
     - 51,298
     - 3,822
     - 2
     - 47,474
     - 11,248
     - 241
   * - 3
     - 53,803
     - 4,075
     - 2
     - 49,726
     - 11,616
     - 252
   * - 4
     - 56,226
     - 4,337
     - 2
     - 51,887
     - 11,984
     - 263

Each engine adds about 2,450 cells. The planned size is about 48,000 cells,
and two engines come nearest it by either count (47,474 without buffers and
ties, 51,298 in all), so ``NUM_LOCATORS`` is set to 2. Two engines are busy at
most 64 of the 78.9 cycles that full rate allows each of them a code word, so
full rate holds (the workload bench run measures it).

The repacker fix of commit a99ac34 (descriptor queues of 20 entries in front
of the queue macros, so that packets are dropped only for the reasons the
interface gives) raised the count with two engines to 56,998 cells (13,165
flops), in run base-6 of ``runs/placement.rst``. Three and four engines were
not synthesized again; each adds about 2,450 cells, so two engines remain the
nearest value. No value of the parameter comes near the estimate of 48,000:
the design is about 19% over it with the smallest engine count. Nothing was
cut to close the gap.
