Dromedary-FRLA specification
============================

``frla`` is the HDMI 2.1 fixed-rate-link (FRL) receive tunnel adapter of the
dock router. It takes the four lanes of an FRL link from the PHY, moves each
lane into the core clock, decodes 16b/18b, aligns the lanes, corrects them with
Reed-Solomon, merges them into one character stream and repacks that stream
into 128-bit tunnel packets for the router. A 256-bit bus of the neighbouring
switch slice crosses the block from west to east in exactly two core cycles.
The router carries two of these adapters, one per HDMI input.

The block is one level, implemented flat in ASAP7 at a 941 ps core period
(1.0625 GHz), with 60,341 standard cells after synthesis and 16 SRAM macros
(see Cell count below). What is seen at the
ports and registers is given in *Interface of frla*, and the ports of every
unit in *Units and their interfaces*. Neither is repeated here.

Data flow and units
-------------------

Characters move from south to north. Each lane arrives at its own quarter of
the south edge and is buffered, decoded and aligned there. The aligned
characters cross the middle of the die to the merge, and tunnel words leave at
the north edge. The pass-through bus crosses the middle at mid-height.

.. list-table::
   :header-rows: 1
   :widths: 26 14 44 16

   * - Unit
     - Clock
     - Job
     - Storage
   * - ``frla_lane_rx`` (x4)
     - ``rx_clkN``
     - Registers the lane input and writes the elastic buffer
     - flops
   * - ``frla_elastic_buffer`` (x4)
     - both
     - Eight-entry asynchronous FIFO into ``core_clk``
     - 8 x 36 flops
   * - ``frla_decode`` (x4)
     - ``core_clk``
     - 16b/18b decode of two characters, code violations flagged
     -
   * - ``frla_deskew`` (x4)
     - ``core_clk``
     - Lock search, deskew buffer, syndromes, correction on read
     - one 256x34
   * - ``frla_rs_syndrome`` (x4)
     - ``core_clk``
     - Four 8-bit syndromes per code word, built as it is written
     - flops
   * - ``frla_lane_align``
     - ``core_clk``
     - Arms the lanes, runs the capture window, starts and breaks alignment
     - flops
   * - ``frla_locator_pool``
     - ``core_clk``
     - Oldest-first arbiter and result routing for the locator engines
     - flops
   * - ``frla_rs_locator`` (x ``NUM_LOCATORS``)
     - ``core_clk``
     - Error locator, root search and error values for up to two symbols
     - flops
   * - ``frla_merge``
     - ``core_clk``
     - 3- or 4-lane unstriping, GAP and FILL drop, compaction to 8 characters
     - flops
   * - ``frla_repack``
     - ``core_clk``
     - Packet parse, video and island buffers, descriptors, tunnel packets
     - 8 x 256x64, 2 x 256x32, 2 x 64x28
   * - ``frla_tunnel_out``
     - ``core_clk``
     - Packets and configuration responses onto ``tun_*``
     - flops
   * - ``frla_config``
     - ``core_clk``
     - Register reads and writes, counters, responses
     - flops
   * - ``frla_passthrough``
     - ``core_clk``
     - Two register stages from ``pt_in_*`` to ``pt_out_*``
     - 2 x 257 flops

SRAMs, clock gates and synchronizers sit behind the wrappers ``frla_sram_*``,
``frla_clock_gate``, ``frla_sync`` and ``frla_reset_sync``. The platform's own
SRAM models OR a new word into the old one, and the 64x28 has no model at all,
so we keep our own behavioural model of each of the four macro types (a write
replaces the word) and name it as the macro's model in the sign-off
configuration.

``NUM_LOCATORS`` sets the number of error-locator engines. Any value from 2 to
4 is accepted, and full rate holds at every value in that range (the locator
arithmetic below shows it for 2). Each engine adds about 2,500 cells, so the
parameter is set to 2, which gives the smallest block.

Lane front end
~~~~~~~~~~~~~~

Each lane delivers two 18-bit characters per ``rx_clkN`` cycle. The input
register writes them into the elastic buffer as one 36-bit entry, and the core
side pops every entry as soon as its synchronized write pointer shows it. The
core side reads at up to one entry per core cycle, more than three times the
write rate, so the buffer only ever holds the entries still in flight through
the pointer synchronizers. The decoder turns each character into a control flag
and a 16-bit value and marks code violations.

Deskew and correction
~~~~~~~~~~~~~~~~~~~~~

The deskew buffer of each lane is one 256x34 macro holding two decoded
characters per entry. A locked lane writes every character from its locking
SSB on. Syndromes are accumulated as each 99-character code word is written.
When a code word ends, a clean one completes at once and any other is queued to
the locator pool. No character of a code word leaves the prefetch FIFO until
the result of its code word is back, the first character included. Each lane
holds one request. A code word that ends while the lane's earlier request is
still waiting for an engine is given up as uncorrectable and counted so. At
the specified rates this never happens with two or more engines, because a
lane asks at most once in 158 core cycles and an engine takes at most 64.

Because a code word has an odd number of characters, every second code word
boundary falls inside an entry. We therefore apply the correction and the
class decision per character at the prefetch FIFO output, not per entry. The
SSB and the two check characters of each code word are dropped as they enter
the FIFO, so the merge sees payload, GAP and FILL only. A character whose header was violated becomes a
control character exactly when its corrected value is one of the four control
codes. For example, a FILL (``0FF0``) hit by a header error and by a value error
in its high byte is restored to ``0FF0`` by the code and then dropped by the
merge as a FILL, as it should be.

The macro is single-port. Writes come at most once per ``rx_clkN`` cycle and
take priority, and reads use the remaining cycles. The merge pops all active
lanes together, so the four-entry prefetch FIFO after each macro decouples the
lanes' read slots from each other.

Merge, repack and tunnel output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge takes one character per lane per cycle and is exactly two cycles
from the deskew output registers to its own output register. Cycle one
classifies the four characters and computes their offsets. Cycle two places
them into an 11-character accumulator and emits an 8-character word when it
holds eight or more. After two cycles with no new character a partial word is
emitted with its count, so the tail of a packet is never held behind a run of
GAPs. A break marker from the aligner empties the accumulator and is passed on
behind every earlier word.

The repacker parses packets character by character. Video payload goes to
four banks of 128-bit words (two 256x64 macros side by side per bank,
interleaved on the two low address bits), and island payload to the two 256x32
macros used as one 64-bit buffer. Every complete packet writes a 13-bit
descriptor (switch, error and length) into the video or island queue, two to
a word of the 64 x 28 macro. A descriptor at an even entry writes its whole
word and clears the odd half, so each queue holds 127 packets. With
128, the tail's even entry could share a word with an unread head at the odd
entry. Packets are stored whole before they are sent, so the tunnel header can
carry the length and the error status.
On a break marker the repacker rewinds its write address to the start of the
packet in progress, writes no descriptor and counts the drop.

The tunnel output sends packets in the order in which they ended in the stream
and inserts configuration responses only between packets.

Configuration
~~~~~~~~~~~~~

A request is a single 32-bit word, so a core reset can never leave the request
stream out of step. Each request is answered by one configuration-type tunnel
packet, in request order. Requests taken before a core reset get no response.
The register map and the outcome of a write that meets an increment are in
*Interface of frla*, section Configuration requests.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 18 20

   * - Clock
     - Pin side
     - Period (func)
     - Period (shift)
     - Uncertainty setup / hold
     - Registers
   * - ``core_clk``
     - north
     - 0.941 ns
     - 10 ns
     - 30 / 8 ps
     - all core logic, all 16 macros
   * - ``rx_clk0`` to ``rx_clk3``
     - south, at each lane
     - 3.0 ns
     - 10 ns
     - 90 / 8 ps
     - lane input register, elastic-buffer write side, read-pointer synchronizer

The rx clocks come from the PHY's CDR and are asynchronous to ``core_clk`` and
to each other. The 3.0 ns period is the 12 Gb/s rate (36 bits per cycle).
Lower rates give slower rx clocks and change nothing in the core except the
lane timeout.

Each domain has its own active-low reset, taken through ``frla_reset_sync`` in
its own clock. Its first two flops are cleared at once by the port and released
on the clock, and two more flops without a clear retime the assertion too, so
the logic and the port gates see both edges of the reset on a clock edge. The
logic resets synchronously, and a reset that reached it between clock edges
would change some flops of a running neighbour's path and not others. Only the
first two flops of each reset synchronizer have an asynchronous clear, because the ASAP7 scan flops have no reset pin, and
every other flop with a reset uses it synchronously. Each clock gate is forced
open while its domain is in reset so that the synchronous reset reaches the
registers behind it. An elastic buffer stays in reset while either of its two
domains is in reset, so a reset of one side alone never leaves its pointers
inconsistent.

A reset of one lane unlocks that lane and, if the lane is active, breaks the
alignment of all lanes. The lanes realign once it locks again. With the lane
count at 3, lane 3 is outside these rules: its reset, or a stopped
``rx_clk3``, touches only lane 3. The effect of each reset alone is tabled in
*Interface of frla*, section Clocks and resets.

While the logic behind a port is in reset, that port neither presents nor
accepts a transfer. ``tun_valid``, ``cfg_ready`` and ``pt_out_valid`` are gated
at the port by the output of the core reset synchronizer, which falls on the
same clock edge at which the core logic enters reset. The port flops themselves
clear one edge later, which is why the gate is needed.

Crossings
~~~~~~~~~

Exactly three kinds of signal cross between clocks:

* the eight Gray pointer buses (write and read pointer of each elastic
  buffer), each through a two-flop ``frla_sync``
* the elastic-buffer data words, which are qualified by the synchronized write
  pointer and are stable when read
* the reset inputs, through ``frla_reset_sync``

Every asynchronous clock pair is constrained in both directions with
``set_max_delay -ignore_clock_latency`` of 0.8 ns and ``set_false_path -hold``,
in place of ``set_clock_groups``. Clock groups would also drop the upper bound
that the Gray buses rely on. Each exception carries its reason in the SDC.

Modes and scan
~~~~~~~~~~~~~~

The block has two modes, ``func`` and ``shift``, each with its own SDC. In
``shift`` all five clocks run at 10 ns, ``scan_en`` and ``test_mode`` are held
at 1 by case analysis and every clock gate is open.

The flow itself reads a third SDC with the functional clocks and with
``scan_en`` and ``test_mode`` left free. OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1, so with the shift SDC in the flow
the scan-shift paths would be untimed and their hold misses would first show
at sign-off. The case analysis appears only in the sign-off modes.

Scan is full. Every flop is a scan flop except the first two of each reset synchronizer
and the first stage of each data synchronizer. There are 16 chains. Chains 0
to 3 are the rx domains of lanes 0 to 3 and chains 4 to 15 the core domain.
No chain crosses a clock domain and none ends on a synchronizer's first stage.
The scan ports are declared in the RTL with ``scan_out`` tied low, and the
chains are stitched after placement. The ASAP7 scan flop has only an inverted
output and the stitcher adds no inverters, so every flop of a chain inverts.
``scan_out[k]`` is ``scan_in[k]`` delayed by the chain's length, and inverted
when that length is odd. The shift test (``tests/scan_shift.py``) finds each
chain's length from the netlist and checks it by flushing a pattern through
every chain at 100 MHz.

Sizes and margins
-----------------

Link rate
~~~~~~~~~

One lane at 12 Gb/s carries 12 / 18 = 0.667 G characters per second. Four
lanes give 2.667 G characters per second against 4 x 1.0625 = 4.25 G that the
core can take, a share of 63%. Per 1,000 core cycles the lanes deliver
2,509.8 characters. The sustained workload run must count at least 2,490 of
them, which allows for its start-up.

Elastic-buffer depth
~~~~~~~~~~~~~~~~~~~~

The depth covers the round trip of a pointer through both synchronizers. We
count from the rx edge that writes an entry to the rx edge at which the write
side sees it free again:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - Write pointer to the core synchronizer (Gray-bus bound)
     - 0.80 ns
   * - Two synchronizer stages and the pop, three core cycles
     - 2.82 ns
   * - Read pointer to the rx synchronizer (Gray-bus bound)
     - 0.80 ns
   * - Capture and two synchronizer stages, three rx cycles at most
     - 9.00 ns
   * - One extra cycle on each side for metastability resolution
     - 3.94 ns
   * - Total
     - 17.4 ns

17.4 ns is 5.8 rx cycles, so at most six entries are ever counted as used at
12 Gb/s. Eight entries leave two spare and keep the pointers a power of two,
as the Gray code needs.

Deskew buffer occupancy
~~~~~~~~~~~~~~~~~~~~~~~

One lane writes an entry per rx cycle, which is 1 / 3.1875 = 0.314 entries per
core cycle. The buffer of the earliest lane must hold:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Share
     - Characters
     - Entries
   * - Lane skew
     - 96
     - 48
   * - One code word, written before its syndromes are known
     - 99
     - 50
   * - Locator wait, two rounds of a 64-cycle engine at 0.314 entries a cycle
     -
     - 40
   * - Prefetch FIFO (4), straddle and pipeline (1)
     -
     - 5
   * - Total
     -
     - 143 of 256

This leaves 113 entries spare. A write that would reach the read position
drops the alignment of every lane and is counted in ``OVERRUN``. If one lane
stops delivering while the others run, their buffers fill in
113 / 0.314 = 360 core cycles when they hold their worst occupancy, but
nearly empty buffers take 256 / 0.314 = 815 cycles and more. The lane timeout
below can fire about 632 cycles after the lane stops (1,263 cycles after its
last expected SSB position), so it can come first. Whichever comes first
breaks the alignment, which is counted once in ``ALIGN_LOSS`` either way.

The result table of each lane has eight slots, one per code word of two super
blocks. A slot is reused 792 characters after it was last written, and the
buffer holds 512 characters, so a code word that has not left by then has
already caused an overrun.

Locator throughput
~~~~~~~~~~~~~~~~~~

A code word of 99 characters takes 49.5 rx cycles per lane, which is
49.5 x 3.1875 = 157.8 core cycles. Four lanes deliver one code word every
39.4 core cycles on average. With two engines each may take
2 x 39.45 = 78.9 cycles per code word, and an engine is busy at most 64. The
margin is 19% at the smallest engine count. Requests are served oldest first,
and the requests of the four lanes for one super block arrive within 96
characters of each other. With two engines the last of four such requests
therefore waits at most one 64-cycle round before it starts, which is the
second round in the occupancy budget above. Both engines are free again
128 cycles after a burst, before the next code word of the same lane ends
157.8 cycles on.

Lane timeout
~~~~~~~~~~~~

A lane that stops delivering (``rx_validN`` low or ``rx_clkN`` stopped) misses
no SSB, so the four-miss rule alone would keep it locked and stall the merge.
We therefore also unlock a lane when it has gone two super-block times without
reaching an expected SSB position. The timer restarts whenever the lane writes
the character at an expected SSB position, whether or not that character is an
SSB. A running lane reaches such a position every super block, so the timer
leaves a margin of one full super block, and a corrupted SSB is left to the
four-miss rule. If the timer restarted only on a good SSB, a single missed SSB
would put the next one exactly on the threshold.

Two super blocks are 792 characters of 18 bits. In core cycles at 1.0625 GHz,
rounded up:

.. list-table::
   :header-rows: 1

   * - Lane rate
     - 792 x 18 bits
     - Core cycles
   * - 3 Gb/s
     - 4,752 ns
     - 5,049
   * - 6 Gb/s
     - 2,376 ns
     - 2,525
   * - 8 Gb/s
     - 1,782 ns
     - 1,894
   * - 10 Gb/s
     - 1,425.6 ns
     - 1,515
   * - 12 Gb/s
     - 1,188 ns
     - 1,263

The rate codes that select these values are in *Interface of frla*, section
Rate and lane timeout.

Skew bound
~~~~~~~~~~

A super block is 396 characters, so an SSB capture is unambiguous while the
skew stays below half of that, 198 characters. The specified skew of 96
characters leaves 102 characters of margin, which also covers the few
characters by which the elastic-buffer crossings can shift one lane against
another. The aligner's capture window is those same 198 characters, counted on
the lane that captured first.

Island buffer
~~~~~~~~~~~~~

The island buffer is 256 entries of 64 bits (four characters) on two
single-port macros. Each island character costs a quarter of a write and a
quarter of a read, half a port slot in all. At full rate the stream brings
2.45 payload-slot characters per core cycle (check characters and SSB
removed), so an all-island stream would need 1.23 slots per cycle against the
one available.

The source keeps island payload, each island rounded up to four characters,
to at most 1,024 characters in any window of 2,048 stream characters. Such a
window lasts 2,048 / 2.45 = 835 core cycles and needs at most 256 writes and
256 reads, 512 of its 835 slots. The 256 entries hold the whole payload of one
window even if no read is served during it.

The island descriptor queue, not the buffer, limits how many islands can
wait. The worst case is a burst of islands of 9 characters, which count as
12: 85 of them back to back, 935 stream characters or 382 cycles. Each island
brings three writes in 4.5 cycles, which leaves the reader 1.5 cycles for the
three reads that it needs, so at least 43 islands still wait when the burst
ends. The next burst can start only once the first island of this one has
left the window, 1,113 stream characters or 454 cycles later, and those
cycles carry 101 videos of 9 characters. The reader needs 43 x 3 + 101 x 2 =
331 of them, but the tunnel output, which also carries the responses, is
busy for most of that time, so the reader reaches the next burst's islands
only after the videos before them. Island writes also arrive in spurts, and
up to 73 islands wait in the testbench's dense-island phase. The island queue's
127 descriptors cover that with room to spare.

The island entries and the video descriptors wait for their single-port
macros in queues of 20 that write one a cycle. A packet can add at most a
quarter entry more than the cycles that its characters take to arrive at
four a cycle, so only a long run of very short packets can fill them. A
header is therefore dropped while its queue holds 16 or more, which keeps
both queues under 20 whatever the descriptor room. Packets of 8 or more
characters at the link rate never come near that.

Sustained rate
~~~~~~~~~~~~~~

Every packet costs fixed slots no matter how short it is: one tunnel header
word, one descriptor write and one descriptor read, and a partly filled last
word. The reader issues one buffer read a cycle, 128 bits from the video
buffer or 64 from the island buffer, and an island read cannot share a cycle
with a write of the island buffer. A header word needs no read, and while
packets follow one another it goes out with the last read of the packet
before, so it costs the reader no cycle. The promise that every packet is forwarded at full rate with
``tun_ready`` high therefore holds for packets of at least 8 payload characters
and at most one configuration request in 8 core cycles. Shorter packets are
legal and are never corrupted, but under load some of them can be dropped at
their header and counted in ``PKT_DROP``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Resource and worst payload length
     - Load at full rate
     - Capacity
   * - Tunnel words, 9 characters (3 words per 11 stream characters)
     - 0.67 a cycle
     - 1 a cycle
   * - Configuration responses
     - 0.125 a cycle
     - shared with the above
   * - Island buffer slots, 9 characters (3 writes and 3 reads an island,
       85 islands a window)
     - 510 per window
     - 835 per window
   * - Reader cycles, 9 characters (3 reads an island, 2 a video; 85
       islands and 101 videos a window)
     - 457 per window, 255 of them island reads
     - 835 per window, 580 of them free of island writes
   * - Descriptor queue slots, 8 characters (2 per 10 stream characters)
     - 0.49 a cycle
     - 1 a cycle

Cell count
~~~~~~~~~~

The planned size of the block is 60,341 standard cells and 16 macros, which is
what the frozen RTL (commit 84dae7f) synthesizes to with ``NUM_LOCATORS`` at 2.
Among them are 13,187 flops and 263 clock gates. The original estimate was
about 48,000 cells. The first synthesis of the full RTL already gave 51,282,
and two fixes since then added about 9,000 more. The repacker keeps
descriptor queues of 20 entries in flops in front of the queue macros, so that
a packet is dropped only for the reasons given in *Interface of frla*
(5,687 cells). The deskew unit prepares both outcomes of its FIFO select ahead
of the merge's pop, which keeps that path inside one core cycle (3,372 cells).
The engine count is already the lowest of its range, so 60,341 is the
corrected planned size rather than a miss. Nothing was padded or cut to reach
it.

The repacker holds about a third of the cells, and the four deskew units with
their syndromes nearly another third. The counts of every unit are in *Cell
count against NUM_LOCATORS and by unit*, section Cells per unit.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64`` (video)
     - 8
     - 16.72 x 42
     - 5,617.9
   * - ``fakeram7_256x34`` (deskew)
     - 4
     - 8.93 x 42
     - 1,500.2
   * - ``fakeram7_256x32`` (island)
     - 2
     - 8.36 x 42
     - 702.2
   * - ``fakeram7_64x28`` (queues)
     - 2
     - 14.63 x 6
     - 175.6
   * - Total
     - 16
     -
     - 7,996

The outline is fixed from the synthesized RTL. At floorplan the netlist
occupies 16,259 um2, of which 8,263 um2 are standard cells and 7,996 um2
macros (run v3). At 52% starting utilization the core is
16,259 / 0.52 = 31,268 um2. With a width of 1.5 times the height this gives a
height of sqrt(31,268 / 1.5) = 144.4 um and a width of 216.6 um, which the
flow snaps to rows and sites as 216.54 x 144.18 um (31,220.7 um2). With the
core margin of 2.16 um the die is 220.88 x 148.70 um, which is 32,846 um2.
The die area is a goal of sign-off, locked at 32,800 to 32,900 um2. The flow
takes this outline as fixed coordinates (``DIE_AREA`` and ``CORE_AREA`` in
``flow/config.mk``), so a later change of the RTL's area does not move it.

The cells fill 8,263 / 21,816 = 38% of the rows beside the macros and their
halos at the start, and 46.2% in the final database of run v3, after scan,
repair and the clock trees.

Arrangement
~~~~~~~~~~~

.. code-block:: text

                  north: core_clk core_rst_n tun_* cfg_* scan_* test_mode
    +------------------------------------------------------------------+
    | VB0][VB1  VB2][VB3    repack, tunnel out,    VB4][VB5  VB6][VB7  |  42 um
    |                       config                                     |
    |                       DI0][DI1   DQ0  DQ1                        |
    |                                                                  |
  W | PT1 ========== pass-through, M6, mid-height ============== PT2   | E
    |                                                                  |
    |        locator pool            merge                             |
    |                                                                  |
    | DS0  lane 0   | DS1  lane 1   | DS2  lane 2   | DS3  lane 3      |  42 um
    +------------------------------------------------------------------+
                  south: lanes 0 to 3, west to east (rx_clkN rx_dataN
                         rx_validN rx_rst_nN)

In the sketch a pair written as ``X][Y`` faces a shared pin channel. The video
macros fill the north row in two groups of four, with the repacker, tunnel
output and configuration between them near the north pins. The island macros
and the two queues stand under the repacker. The island macros are 42 um tall
and reach down toward the pass-through, which passes over them on M6.

Each deskew macro stands in its own lane's quarter of the south edge, and that
lane's rx flops, elastic buffer and synchronizers sit in a small region beside
the lane's pins. The locator pool and the merge fill the middle band above the
deskew row.

Every macro has all its pins on one edge, on M4, and blocks M1 to M4 only, so
wires on M5 to M7 pass over it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Macros
     - Placement rule
   * - VB0 to VB7
     - Mirrored pairs (west one MY, east one R0), pin edges facing a shared
       channel
   * - DS0 to DS3
     - At the lane's quarter of the south edge, pin edge facing the lane's
       logic
   * - DI0, DI1
     - Mirrored pair under the repacker, pin edges facing a shared channel
   * - DQ0, DQ1
     - R0 or MY only, with about 5 um kept clear of cells in front of the pin
       face

The queues need the clearance because all 65 of their pins sit on the 6 um
short edge at a 0.09 um pitch. The clear strip gives room for escape wires and
hold buffers.

Pass-through stage 1 sits at the west edge and stage 2 at the east edge, both
at mid-height beside their pins. The 257 wires between them run on M6, which
is horizontal in ASAP7, and leave M2 to M5 in the middle band to the crossbar
wires that run north from the deskew row. Signal routing ends at M7.

Timing budgets
--------------

The core-side port budgets count from the mean clock arrival at the registers,
and the lane inputs from the ``rx_clkN`` pin. The budgets are tabled in
*Integration notes*, section Port budgets.

Merge
~~~~~

The merge has exactly two cycles from the deskew output registers to its
output register, and this cannot change. The critical path is cycle
one from the outer deskew registers. DS0 and DS3 sit about 80 um east or west
of the die centre and their output registers about 35 um below the merge, so
the wire is about 115 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period less setup uncertainty
     - 911
   * - Cycle one estimate at SS (115 um of wire, classification, offsets)
     - 620
   * - Left for detours, OCV and placement spread
     - 291

Cycle two is local to the merge and is not critical.

Pass-through
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Budget
   * - ``pt_in_*`` pin to stage 1 (941 - 470 - 30)
     - 441 ps
   * - Stage 1 to stage 2, about 200 um on M6, estimate
     - 440 of 911 ps
   * - Stage 2 to ``pt_out_*`` pin (941 - 470 - 30)
     - 441 ps

Stage 1 is clock-gated on ``pt_in_valid``, so the enable of its clock gate
must meet the same 441 ps as the data. The valid flops themselves are not
gated. The minimum input delay on ``pt_in_*`` is zero, so hold buffers are
expected on those 257 inputs at FF.

Clocking
--------

Core clock tree
~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the north edge. The farthest register
sinks are the core-side lane logic of lanes 0 and 3, about 80 um across and
136 um down, 216 um Manhattan from the pin. An RVT tree of that reach is about
380 ps at SS, over the 350 ps insertion limit. We therefore use LVT as the
first Vt for flops and clock cells, and SLVT only where repair asks for it.
Clock wire RC is estimated on M5.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - SS estimate
   * - Trunk from the pin to the die centre
     - 120 ps
   * - Distribution from the centre to the farthest sink
     - 180 ps
   * - Insertion
     - 300 of 350 ps
   * - Skew per domain
     - at most 80 ps

These are the plan's estimates. With extracted parasitics run v3 measured an
insertion of 323.8 ps and a skew of 63.6 ps at SS, and 203.9 and 44.8 ps at
FF. The figures of every clock are tabled in *Integration notes*, section
Clocks.

The SRAM clock pins are taken off the tree builder and hung on the register
tree after clock tree synthesis. A separate macro tree, which the builder
makes by default, spreads macro arrivals against the registers well past the
80 ps skew limit.

The tree builder also puts every clock gate on a tree of its own, apart from
the free registers, and balances the free registers to the deepest gated
branch with delay buffers at their root. The flow therefore builds one
register tree with the gates out of the builder's view:

- Each gate is cloned before the tree is built (``flow/clock_gates.tcl``),
  so that every clone, an ICGx5, drives one cluster of at most 14 flops next
  to it, and a gate is never placed behind another gate.
- One flop of each gate, the nearest, moves onto the gate's clock net in
  place of the gate (``flow/cts_pre.tcl``). The builder then sees registers
  only, and balances them on one tree without delay buffers. The gated nets
  are out of its reach and stay unbuffered.
- After the tree is built, each flop goes back behind its gate, and the
  gate's clock pin hangs on the leaf net where its flop was. The free flops
  of each leaf net move behind one BUFx2 at their centre, which stands for
  the gate's delay (``flow/cts_post.tcl``).
- Each SRAM clock pin hangs on the nearest leaf net through a chain of BUFx12
  beside the pin, as long as it takes to meet the median register latency.
- The clock port nets and the nets of the tree's first three levels keep the
  builder's double-spacing rule through routing; the other clock nets do
  without (``flow/grt_pre.tcl``).

The variants that were tried and their latencies are in
``runs/clock_tree.rst``.

Lane clock trees
~~~~~~~~~~~~~~~~

Each rx domain is small and local to its lane's pins, so its tree is short.
It must stay short. The lane inputs are timed from the ``rx_clkN`` pin with a
minimum input delay of 0.1 ns, and every picosecond of rx insertion delay is
taken from that hold margin at FF.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Each of the eight buses is bounded at 800 ps from the launch flop to the first
synchronizer flop, and at 250 ps of spread across its bits, at SS and at FF.
The read pointer can step once per core cycle, so two of its values are
941 ps apart. A spread under 250 ps keeps every capture within one step,
which is what makes the Gray code safe, with a wide margin. The 800 ps bound
keeps each crossing inside one core period, which the elastic-buffer depth
above assumes. Placing each lane's crossing logic in one small region keeps
the bits short and matched. The SDC bounds only the delay, so the spread is
measured from the timing reports and written to the Gray-bus report.

Threshold voltage share
~~~~~~~~~~~~~~~~~~~~~~~

SLVT is limited to 25% of the cells. Because synthesis and clock trees start
in LVT, SLVT cells come only from timing repair, and the share is read from
the final netlist (run v3: 185 of 66,012 cells, 0.3%).

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Macro
     - Count
     - mW each
     - mW total
     - Power density
   * - ``fakeram_256x64``
     - 8
     - 1.8
     - 14.4
     - 2.56 W/mm2 per macro
   * - ``fakeram7_256x34``
     - 4
     - 1.2
     - 4.8
     -
   * - ``fakeram7_256x32``
     - 2
     - 1.2
     - 2.4
     -
   * - ``fakeram7_64x28``
     - 2
     - 0.4
     - 0.8
     -
   * - Total
     - 16
     -
     - 22.4
     -

The video macros put 14.4 mW into the north row (216.5 x 42 um), which is
1.6 W/mm2 over the whole row and the worst spot of the block. The standard
cells add the power of the sustained workload. The table gives the plan's
figures per macro, which the sign-off configuration also gives for the drop
analysis. The power analysis of run v3 (TT, activity of the workload run)
gave 89.3 mW for the block, 70.4 mW of it in the macros. Both macro figures
are estimates.

The static drop is at most 3% of the supply on each rail. Fed over every strap
of the block, the analysis would read a drop under 1% and hide the north row.
We therefore feed the grid only where the router's straps meet ours, and give
those points to the sign-off analysis as its power sources.

Signals are routed up to M7, so the router cannot reach a strap below M7. The
block's supply pins are therefore M7 straps across the core, a VDD and VSS
pair every 10.8 um, tied down to the M6 straps of the core grid. Over the
north row the M7 pairs are twice as dense to carry the video macros' current.
Those extra straps belong to the macros' own grid and are not pins, and 13 of
the 20 pin pairs stop below the row (run v3, *Integration notes*, section
Power).
The router's M8 straps cross the block horizontally, VDD and VSS in turn, each
net every 21.6 um, and drop onto our M7 straps at every crossing. No document
of the router gives its pitch, so 21.6 um (four core-grid pitches) is our
assumption, stated in *Integration notes*, section Power. ``flow/power_sources.tcl``
writes those crossings from the routed database into
``signoff/frla.power.toml``.

Verification
------------

The self-checking testbench compares every tunnel packet and response with the
reference model. Every run also checks that ``pt_out_*`` repeats ``pt_in_*``
exactly two cycles later, that no port presents or accepts a transfer while
its domain is in reset, and that after the stimulus ends with GAPs only the
last packet still arrives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``test=workload``
     - Four lanes at 12 Gb/s with packets of 8 or more payload characters,
       long enough to wrap every deskew buffer and the video buffer. Measures the throughput and gives the activity for
       power
   * - ``test=skew``
     - Independent rx clock phases and 96 characters of lane skew. Every lane
       locks and no character is lost or corrupted
   * - ``test=fec``
     - Header and value errors on GAP, FILL, PKT and SSB, and on the first and
       last characters of code words
   * - ``test=lane_stop``
     - One lane's valid stopped, then its clock, in mid-traffic
   * - ``test=lane_reset``
     - Each rx reset alone in mid-packet, and a packet in the first cycle
       after release
   * - ``test=core_reset``
     - Core reset in mid-traffic and mid-request stream, and a request in the
       first cycle after release
   * - ``test=three_lane``
     - Three lanes with ``rx_clk3`` stopped and ``rx_rst_n3`` held low
   * - ``test=island``
     - The largest island burst allowed by the source at full rate
   * - ``test=backpressure``
     - ``tun_ready`` held low for long stretches. Packets are dropped whole and
       every forwarded packet is correct
   * - ``test=config``
     - Every register and every write's answer. All 20 counters polled by
       writes alone while their events come, with increments of one and two
       meeting writes; the answers plus the count left must equal the events
       exactly. No run reaches a saturated counter (2\ :sup:`32` events)
   * - ``test=framing``
     - Packet lengths that are no multiple of eight, headers and PKT
       characters in uncorrectable code words, a control character inside a
       payload, packets cut short by the next PKT, and SSBs hit by
       correctable errors, two and three in a row
   * - ``test=reset_edges``
     - Every reset falling and rising between the edges of its clocks in
       mid-traffic. Outputs change only at ``core_clk`` edges, and the other
       lanes stay locked while one lane is in reset

Counter saturation is checked on the configuration unit alone
(``tests/config_unit.py``, ``make config-unit``), from counts and
``high_full`` set near ``FFFFFFFF`` through hierarchical references:
saturation with increments of one and two, a write to a saturated counter,
counting on through the next byte carries after that clear, a clear with no
increment, and carries through the upper bytes. ``make config-unit-bad``
runs the same checks on a copy of the unit with the clear-on-write rule of
release 1.1, which must fail them.

The flow adds its own checks on the placed design (macro orientation,
keep-outs, pin sides), the clock tree report (skew per domain and insertion
per clock, SRAM clock pins included) and the Gray-bus report at SS and FF.

Open points
-----------

* The router's strap pitch is not yet known. The feed points assume its M8
  straps every 21.6 um for each net.
* The platform has one typical Liberty view per SRAM macro. Macro delays are
  derated by 10% in place of the 5% OCV, and every figure that includes a
  macro path is an estimate.
* The supply straps over the video row are not pins of the abstract LEF, and
  the drop figure of run v3 assumes that the router drops onto them too
  (*Integration notes*, section Power).
