Design review
=============

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Every finding below came with a
failing case, and the plan was changed for each of them. No requirement was
eased. Severity is serious where the failing case loses or corrupts data,
stalls the block or breaks a limit at sign-off, and moderate otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 16 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A one-bit header error on a FILL, GAP, PKT or SSB turns it into data,
       and the code then restores its value. A FILL is kept, a packet start is
       missed, and characters are inserted or lost while the corrected count
       rises. The first character of a code word could also leave before its
       result existed.
     - serious
     - Control values carry their complement. A violated character is marked in
       its stored flag and the violations of each code word are counted, and
       a violated character's class is decided from its corrected value. Every character of a code word waits for its result.
       Correction, class decision and removal of SSB and check characters are
       done per character at the prefetch output.
     - ``test=fec``
     - passes (bench, commit 6891e09)
   * - 2
     - A lane whose valid or clock stops misses no SSB and stays locked. The
       merge stalls and the other deskew buffers overflow in about 360 core
       cycles, and only a reset gets out of it.
     - serious
     - Unlock after two super-block times without reaching an expected SSB
       position. A write that would overtake the read position breaks the
       alignment of all lanes. Both are counted.
     - ``test=lane_stop``
     - passes (bench, commit 6891e09)
   * - 3
     - With two-word configuration requests, the data word held on
       ``cfg_data`` through a core reset is taken as a header afterwards, and
       the request stream stays one word out of step.
     - serious
     - Single-word requests. Requests taken before a core reset get no
       response.
     - ``test=core_reset``, ``test=config``
     - passes (bench, commit 6891e09)
   * - 4
     - After a loss of alignment, the merge accumulator and the repacker are
       left mid-packet. The packet in flight is completed with a later part of
       the stream and forwarded with good status.
     - serious
     - A break marker goes from the aligner through the merge. The merge
       empties its accumulator, and the repacker drops the packet in
       progress, counts it and waits for the next PKT.
     - ``test=lane_reset``
     - passes (bench, commit 6891e09)
   * - 5
     - The synchronous reset reaches the port flops a buffer tree late, so a
       transfer can be shown a cycle into reset. Registers behind a closed
       clock gate miss the synchronous reset.
     - moderate
     - Port valid and ready are gated by the reset synchronizer output. Every
       clock gate is forced open during its domain's reset.
     - Reset checks in every bench run, counters read after
       ``test=core_reset``
     - passes (bench, commit 6891e09)
   * - 6
     - The merge emits only full 8-character words, so the last 1 to 7
       characters of a packet wait behind GAPs forever and the packet never
       completes. The SSB was removed nowhere.
     - serious
     - The merge output carries a count, and a partial word is emitted after
       two idle cycles. The SSB is removed with the check characters.
     - Every bench run ends on GAPs and checks the last packet
       (``test=workload`` first)
     - passes (bench, commit 6891e09)
   * - 7
     - In three-lane mode lane 3 may be held in reset with its clock absent,
       and the reset and realign rules then stop the tunnel or drop lanes 0 to
       2.
     - moderate
     - With the lane count at 3, lane 3's reset or stopped clock touches only
       lane 3. ``rx_clk3`` may be absent.
     - ``test=three_lane``
     - passes (bench, commit 6891e09)
   * - 8
     - The two single-port island macros give 64 bits a cycle for writes and
       reads together, and back-to-back islands at full rate need 78.7.
     - moderate
     - Island payload is bounded at 1,024 characters in any 2,048-character
       window, and the 1,024-character buffer absorbs such a burst.
     - ``test=island``
     - passes (bench, commit 6891e09)
   * - 9
     - The platform's SRAM models OR new data into the old word and the 64x28
       has no model, so every buffer is corrupted once it wraps.
     - moderate
     - Own behavioural models (plain overwrite) of all four macro types,
       named as the macros' models.
     - ``test=workload``, long enough to wrap every deskew buffer and the
       video buffer
     - passes (bench, commit 6891e09)
   * - 10
     - ``core_clk`` reaches the south lanes 216 um from a north-centre pin. An
       RVT tree of that reach is about 380 ps at SS, over 350, and a separate
       SRAM tree spreads arrivals well past 80 ps.
     - serious
     - LVT first for flops and clock cells, SLVT from repair only. Trunk to
       the centre (120 ps) plus distribution (180 ps). SRAM clock pins hung on
       the register tree after clock tree synthesis.
     - Clock-tree report (``flow/report_clock_tree.tcl``) on the final
       database with extracted parasitics
     - passes: insertion 323.8 ps and skew 63.6 ps at SS with extracted
       parasitics, SRAM pins at 275.3 to 300.2 ps (run v3). The gates are
       represented on the register tree by one of their flops, so the tree
       builder balances one tree (``runs/clock_tree.rst``)
   * - 11
     - With the shift SDC in the flow, OpenSTA passes no edge through a clock
       gate whose test enable is held at 1. Scan-shift hold is never repaired
       and on the order of 1,500 hold misses first appear at sign-off.
     - serious
     - The flow reads one SDC with ``scan_en`` and ``test_mode`` free. Case
       analysis is used only in the sign-off modes.
     - Sign-off timing (check slack) of mode ``shift`` at FF
     - passes: worst hold +5.0 ps at FF in ``func`` and ``shift`` (run v3)
   * - 12
     - Fed over every top strap, the block's drop reads under 1% and hides the
       real drop over the north row (1.6 W/mm2 from the video macros).
     - moderate
     - Feed points at the router's strap pitch as the power sources, and M7
       straps over the north row. The 3% limit stands.
     - Sign-off ir with those feed points
     - passes: 2.51% (17.55 mV), with the router's M8 straps assumed every
       21.6 um (run v3)
   * - 13
     - The 64x28 queues have all 65 pins on their 6 um short edge at a 0.09 um
       pitch, not on a long edge.
     - moderate
     - Queues placed R0 or MY only, with about 5 um kept clear in front of the
       pin face.
     - Floorplan check (``flow/check_floorplan.tcl``), and global route of the
       placed design with no overflow at the queues
     - passes: floorplan check on the placed design, and global route with
       no overflow at the queues (run v2-grt-3)

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five more cases.
Each got a directed test or a check, and each was run on the design of commit
84dae7f.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 14 10

   * - No.
     - Failing case
     - Severity
     - Rule or fix
     - Covered by
     - Status
   * - 14
     - A lane whose timer restarts only on a good SSB unlocks after one or
       two SSBs that symbol errors hide from the search, although the lock
       rule allows three misses.
     - serious
     - The timer restarts at every expected SSB position, good or not, and
       missing SSBs are left to the four-miss rule. The design already did
       this.
     - ``test=framing`` (correctable errors on the next two SSBs, then three
       in a row)
     - passes (bench, commit 84dae7f)
   * - 15
     - With ``tun_ready`` low, the buffers fill. If the repacker then stalled
       the merge, the deskew buffers would overrun and every lane would lose
       alignment.
     - serious
     - The repacker never stalls the merge. A packet that finds no room in its
       buffer or queue at its header is dropped whole and counted. The design
       already did this.
     - ``test=backpressure`` (``tun_ready`` low for 6,000 cycles at full rate)
     - passes (bench, commit 84dae7f)
   * - 16
     - A reset that asserts between clock edges reaches synchronous resets and
       the port gates at once, so flops of a running neighbour's path and the
       router's flops see their inputs change inside the setup window.
     - serious
     - Each reset synchronizer retimes the assertion through two more flops
       without a clear, so the logic and the port gates see both edges on a
       clock edge.
     - ``test=reset_edges`` (every reset falls between clock edges in
       mid-traffic; outputs may change only at ``core_clk`` edges)
     - fixed in commit 84dae7f; passes (bench)
   * - 17
     - An uncorrectable code word can carry a wrong packet length, and the
       repacker could then take the next packets in or forward a bad packet
       as good.
     - moderate
     - Every character carries its error mark through the merge, and a
       packet with a marked character is forwarded with status bit 0 set. A
       PKT or control character inside a payload drops the packet, so framing
       recovers at the next PKT. The design already did this; the interface
       now states it.
     - ``test=framing`` (headers read longer, shorter, as a reserved kind and
       as an oversize island)
     - passes (bench, commit 84dae7f)
   * - 18
     - A length kept in words cannot tell padding from payload, so the
       receiver would take the unused characters of the last word as data.
     - moderate
     - The descriptor keeps the last character's address, and the tunnel
       header gives the length in characters with unused characters zero.
       The design already did this.
     - ``test=framing`` (lengths 1 to 249 of both kinds)
     - passes (bench, commit 84dae7f)

Release 1.2: fetch-and-clear counters
-------------------------------------

Release 1.2 changes the counter rule and the write response (*Interface*,
section Configuration requests, revision 1.2) as an ECO on release 1.1's
database. Each row below gives a case that the change could break.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 16 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 19
     - Firmware reads a counter and clears it with a write. Every event
       counted from the read's cycle to the write's is lost from its totals,
       so the error rates it reports read low.
     - serious
     - Revision 1.2: a write answers with the counter before its own cycle's
       increments and leaves that cycle's increment. In ``frla_config`` only
       ``count[1:0]`` of each counter (their value on a clear) and read data
       bits 31:0 of a write's response change.
     - ``test=config`` poll of all 20 counters (patched bench), ``make
       config-unit``
     - passes (bench of the patched copy; fails on release 1.1's RTL)
   * - 20
     - The clear now selects the increment into the low count bits. A longer
       path from the request decode through the clear mux could miss setup
       at 1.0625 GHz at SS.
     - moderate
     - The new logic is copied from the resynthesized netlist, placed beside
       its loads, and timed on extracted wires before sign-off.
     - The ECO's timing at SS and FF, sign-off timing
     - passes (run eco1: setup +31.7 ps in func and +26.5 ps in shift at SS)
   * - 21
     - Hold: the ``increment`` register is clocked by the ungated core clock
       and the low count bits behind the counter's clock gate, whose clock
       arrives later. The new path from ``increment`` through the clear mux
       could be too short at FF.
     - serious
     - The ECO's timing checks hold at FF in both modes with a margin of
       5 ps and repairs it with buffers where it misses.
     - The ECO's timing at FF, sign-off hold at FF
     - passes (run eco1: +6.6 ps at FF in both modes, no repair)
   * - 22
     - A new register would change the scan chains and the clock trees,
       which an ECO cannot rebuild.
     - moderate
     - The change adds no register: the same 13,187 flops and 263 clock
       gates before and after, each gate clocking the same registers
       (``eco/netlist_patch.py``, FLW-1103).
     - Scan shift simulation, clock tree report and ``[frozen]`` clock tree
       of the changed design
     - passes (run eco1: ``[frozen]`` clock_tree 0 changes)
   * - 23
     - The counter's clock gate opens only on an increment, so a write with
       no increment in its cycle would leave the count unchanged.
     - serious
     - The gate's enable already holds the clear (``clear | increment != 0 |
       ~rst_n``), unchanged.
     - ``make config-unit``: a clear with no increment ticks the gated clock
       exactly once
     - passes
   * - 24
     - Reset and a clear in the same cycle, and the first write after reset.
     - moderate
     - Reset keeps its priority over the clear and gives zero.
     - ``test=core_reset``, four-state simulation of the changed netlist
     - passes (bench of the patched copy)
   * - 25
     - A write to a saturated counter must answer ``FFFFFFFF`` and leave only
       that cycle's increment.
     - moderate
     - Saturation is unchanged and the clear comes first.
     - ``make config-unit`` (no top-level run reaches 2\ :sup:`32` events)
     - passes
   * - 26
     - ``high_full`` lags the count by one increment. After a clear of a
       saturated counter it stays set for that increment, and a byte carry
       then would saturate the counter falsely.
     - serious
     - After a clear the count is at most 2, so at least 127 increments come
       before the next byte carry, and ``high_full`` is refreshed by the
       first of them.
     - ``make config-unit``: counting on through the carries at 256, 512 and
       768 after a saturated clear
     - passes
   * - 27
     - The database's flop names carry the synthesis cell type
       (``count[0]$_SDFF_PP0_``), which a rewritten clear can change, and
       synthesis keeps lane 0's merged Gray and binary top bit under another
       name. A patch that matched names literally would miss or duplicate
       registers.
     - moderate
     - Registers are matched by their RTL name without the suffix, merged
       registers by their next state, and the database's names are kept. The
       patch fails on a changed register that it cannot match.
     - ``eco/netlist_patch.py`` (FLW-1102, FLW-1190)
     - passes
   * - 28
     - The patched database must equal the patched RTL and nothing else may
       change.
     - serious
     - Every sink of the patched database is compared with the resynthesized
       netlist in random patterns, and every sink outside the change keeps
       its cone's structure. Sign-off's equivalence then compares the layout
       with the resynthesized netlist.
     - ``eco/netlist_patch.py`` (FLW-1106), sign-off ``equiv`` and ``rtl``
     - passes (run eco1)

Checked and found sound
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Covered by
   * - Link share of 63% and locator throughput with two engines
     - ``test=workload``
   * - Elastic-buffer depth, deskew occupancy and single-port deskew slots
     - ``test=workload``, ``test=skew``
   * - 96 characters of skew against half a super block
     - ``test=skew``
   * - Outline, fixed at RTL freeze (die 220.88 x 148.70 um, core
       216.54 x 144.18 um), and pin counts on every edge
     - ``flow/check_floorplan``, and the die-area goal of sign-off (run v3)
   * - Two-cycle merge (about 620 ps worst first cycle), pass-through
       stage to stage (about 440 ps) and its port budgets, as estimated in
       the plan
     - Sign-off timing (run v3: setup +26.0 ps at SS; three slew pins on
       the stage-to-stage wires left open)
   * - SRAM reads at SS from the typical-only views
     - Sign-off timing, as estimates
   * - Gray-bus bounds
     - Gray-bus report at SS and FF (run v3)
   * - Lane input hold at FF with a local tree
     - Sign-off timing at FF (run v3: worst hold of the block +5.0 ps)
