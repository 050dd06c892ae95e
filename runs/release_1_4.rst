Release 1.4: the descriptor queues and the run it rests on
=========================================================

Release 1.4 is a new implementation of the RTL of release 1.3 with one
change in the repacker: each descriptor queue now takes 127 descriptors
instead of 128. It rests on run v16, a clean ``make signoff
SIGNOFF_FLAGS=--record`` of commit dfd7cd7 (section Run v16).

A full queue read from an odd position
--------------------------------------

``u_video_queue`` and ``u_island_queue`` keep two 13-bit descriptors in each
word of their 64 x 28 macros. A descriptor at an even tail writes
``{2'b00, 13'd0, half}``, which clears the odd half of the same word, and one
at an odd tail writes ``{2'b00, half, low}`` from a copy of the even half.
``video_queue_room`` and ``island_queue_room`` started at ``QUEUE_ENTRIES`` =
128. When a queue already held 127 descriptors with its head at an odd entry,
the tail's even entry lay in the head's word, and writing the 128th
descriptor cleared the unread head. Its switch, error and length bits then
read as zero, so the packet left with a length of one and a single payload
word that held all its characters. The reader keeps each kind's start as the
sum of the lengths before it (``video_read_start``, ``island_read_start``),
so a lost length longer than one word moved every later packet of that kind
onto the wrong words, and a lost switch bit broke the order between the two
queues. It takes ``tun_ready`` low long enough for more than 127 short
packets of one kind to end, after an odd number of that kind has been read.

``QUEUE_ENTRIES`` is now 127. The room counts cover the descriptor FIFO and
the macro, so a queue never holds a descriptor in the odd half of the word
that its tail writes. Keeping 128 would need the unread odd half at the
time of the even write, which the writer does not hold, so it would cost a
read of the macro before the write or a bypass in the reader, for one
descriptor. The dense-island phase, which sized the queue, holds at most 73
islands (``runs/release_1_3.rst``, paragraph Dense islands), so 127 still
leaves room.

``test=backpressure`` gained the phases ``full video queue`` and ``full
island queue`` (``doc/testbench.rst``, section Directed phases). On release
1.3's RTL both fail, each also when run alone, and with seeds 2 to 6:

.. code-block:: text

   ERROR full video queue: unused character 1 of the last word of a 1-character packet is 4b05
   ERROR full video queue: packet 114 (type 01, 2 characters, ...) differs: 2 words forwarded, 2 expected
       header word 01000001000000000000000000000000, model 01000002000000000000000000000000
   ERROR full video queue: 2 characters of the forwarded packets differ from the model
   backpressure: full video queue, 132 of 140 packets forwarded and 8 dropped, head moved by 2
   ERROR full island queue: unused character 1 of the last word of a 1-character packet is c296
   ERROR full island queue: 3 characters of the forwarded packets differ from the model
   BENCH FAIL: 7 errors

With 127 both pass, with 131 of 140 packets forwarded and 9 dropped in each,
and seeds 2 to 8 pass too. While ``tun_ready`` is low the reader takes four
descriptors into its output stages, so 127 + 4 packets are forwarded and the
head stays odd. The count check alone does not see the fault (132 + 8 = 140
on release 1.3's RTL); the comparison with the model does. The function
checks of commit dfd7cd7 (``make function-check``, 19:22 to 19:28 UTC on 26
December, 4 cores) passed: bench 19 of 19, coverage, and mutants with the
same two survivors as before.

Run v16, the release run
------------------------

Run v16 was one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit dfd7cd7, on 8 threads, with ``build`` pointing at an
empty folder, from 19:22 to 22:56 UTC on 26 December 2026. The machine ran
nothing else but the function checks of the same commit (``make
function-check``, 4 cores, 19:22 to 19:28, during synthesis and placement).
Every stage ran from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Ended (UTC)
     - Figures
   * - Synthesis to the tree
     - 19:37
     - 60,643 cells synthesized (release 1.3: 60,563)
   * - Global route
     - 19:59
     - 0 overflow; worst setup +12.1 ps (release 1.3: +9.1 ps)
   * - Detailed route
     - 20:46
     - 0 violations, 42.6 minutes of routing, 25.9 GB at most
   * - ECO
     - 21:56
     - before: setup +14.2 ps, hold +6.3 ps, 97 slew misses; 67 nets to
       route again; held round 4 violations and 34 new markers, so full
       route, 45 minutes, 25.0 GB, 0 violations; after: +10.1 ps, +6.5 ps,
       0 misses
   * - Final database and GDS
     - 22:03
     -
   * - Sign-off run
     - 22:18
     - SIGNOFF PASS, 29 checks
   * - Own reports, simulations, views, read-back
     - 22:56
     - every one passed and rejected its bad input, ``make exit 0``

.. code-block:: text

   [INFO FLW-0990] before the ECO: worst setup 14.2 ps, worst hold 6.3 ps, 97 slew and 0 capacitance violations
   [INFO FLW-0968] round 1: the router ended with 4 violations, its checker found 34 new markers
   [WARNING FLW-0967] the held route did not end clean, every signal net is routed again from its guides
   [INFO FLW-0972] full route ended with 0 violations
   [INFO FLW-0990] after the ECO: worst setup 10.1 ps, worst hold 6.5 ps, 0 slew and 0 capacitance violations
   PASS  bench        19 of 19 items passed, 94 s
   PASS  slack        42 of 42 items passed, 176 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off read setup +10.1 ps at SS in ``func``, from
``u_repack.pending_read[1]`` to the island buffer's write data
(``u_repack.u_island_lo.u_ram``, ``wd_in[13]``), and +20.6 ps in ``shift``,
from ``core_rst_n`` to ``pt_out_valid``. Hold was +5.9 ps at FF in both
modes, from ``cfg_data[4]`` to ``u_config.request_data[4]``, and +16.1 ps at
SS. The clock slew at TT is 59.7 ps against the limit of 60 ps, at
``u_repack.island_queue_count[1]``, which is also the core clock's latest
sink at SS (304.1 ps). The die is 220.883 x 148.703 um (32,846 um2), with
58.7% of the core in use.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run v15 (release 1.3)
     - Run v16 (release 1.4)
   * - Setup, SS, ``func`` / ``shift``
     - +4.9 / +37.6 ps
     - +10.1 / +20.6 ps
   * - Hold, FF
     - +4.7 ps
     - +5.9 ps
   * - Clock slew, TT
     - 43.6 ps
     - 59.7 ps
   * - Core clock at SS, insertion and skew
     - 329.2, 66.1 ps
     - 304.1, 64.6 ps
   * - Port clock skew, ``core_clk``, SS
     - 36.7 ps
     - 25.1 ps
   * - Cells synthesized, placed
     - 60,563, 68,863
     - 60,643, 68,149
   * - IR drop, VSS
     - 2.50%
     - 2.50%
   * - Power, ``test=workload``, TT
     - 91.4 mW
     - 91.1 mW
   * - Detailed route, ECO full route
     - 63 min, 46 min
     - 46 min, 45 min

The change of one reset value gave a different synthesis (80 cells more)
and so a different placement and tree from release 1.3's. Setup and hold
are wider than in run v15, and every limit is met; the clock slew and the
worst load sit close to their limits. ``runs/reports_v16.txt`` has the
excerpts of the own reports, and ``runs/signoff.csv`` holds run v16's record
for ``frla``.
