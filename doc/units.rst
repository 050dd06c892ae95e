Units and their interfaces
==========================

Every unit is one module in ``rtl/``, instantiated as ``rtl/frla.sv`` shows. All
core units run on ``core_clk`` with a synchronous, active-low ``rst_n`` taken
from a reset synchronizer. Only the flops inside ``frla_reset_sync`` have an
asynchronous reset. Registers that hold data only (buffers, pipeline data) have
no reset. Each unit with clock gates takes ``test_enable`` (``scan_en``) for the
test pin of ``frla_clock_gate``, and forces each gate's enable on while its
``rst_n`` is low.

Wrappers
--------

``frla_reset_sync`` (``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``): two flops
(``stage1``, ``stage2``) with asynchronous clear, set to one in turn after
release, followed by two flops without a clear (``retime1``, ``retime2``) that
retime both edges; ``rst_n_out`` is ``retime2``, or ``rst_n_in`` while
``test_mode`` is high. The logic therefore enters reset at the second or third
clock edge after ``rst_n_in`` falls and leaves it at the fourth or fifth after
it rises. ``retime1`` samples ``stage2`` on the clock, so a fall that reaches
``stage2`` too late for the first edge is taken one edge later.

``frla_sync #(WIDTH)`` (``clk``, ``d``, ``q``): two flops per bit (``stage1``,
``stage2``), no reset.

``frla_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``): one
``ICGx1_ASAP7_75t_L``, enable on ``ENA``, ``test_enable`` on ``SE``. A gate is
never placed behind another one. Synthesis adds its own gates for registers
that load on an enable, so a unit gates a stage as a whole only where the
registers behind it have no enables of their own.

``frla_sram_256x34``, ``frla_sram_256x64``, ``frla_sram_256x32``,
``frla_sram_64x28`` (``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``): one
macro each, instance ``u_ram``. A read gives ``rdata`` after the next clock edge
(one cycle). ``models/NAME.sv`` holds each macro's behavioural model: the
write overwrites the word, and the read in a write cycle returns the old word.
``rdata`` is used only in the cycle after a read, because the macro's output
after a cycle without ``ce`` is not defined.

Lane front-end (per lane)
-------------------------

``frla_lane_rx`` registers ``rx_data`` and ``rx_valid`` and drives ``wr_en`` and
``wr_data`` of the elastic buffer one cycle later.

``frla_elastic_buffer`` is eight entries of 36 bits, written on ``wr_clk`` and
read on ``rd_clk``, with 4-bit Gray pointers (``wr_ptr_gray``, ``rd_ptr_gray``)
crossing through ``frla_sync`` (``u_wr_ptr_sync`` in the read clock,
``u_rd_ptr_sync`` in the write clock; registers ``stage1`` and ``stage2``). The
entries are ``entry_data`` and the read register ``rd_data_reg``. Each
entry has its own clock gate. The read side pops every entry as soon as the
synchronized write pointer shows it, and presents it for one cycle on
``rd_valid`` and ``rd_data`` from registers. A write into a full buffer is
dropped (the read side drains one entry a cycle, so this does not happen in
operation).

``frla_decode`` takes ``in_valid`` and ``in_data`` and one cycle later gives
``out_valid``, ``out_chars`` (two 17-bit decoded characters, the earlier one in
bits 16:0) and ``out_violation`` (one bit per character). A decoded character
is ``{flag, value}``. The flag is 0 for a data character, and 1 for a control
character or a code violation; ``out_violation`` tells the two apart.

Deskew and FEC buffer (per lane)
--------------------------------

``frla_deskew`` holds the lane's lock search, its 256 x 34 buffer (two decoded
characters an entry, instance ``u_buffer``), the syndromes of the code words
being written (``frla_rs_syndrome``, instance ``u_syndrome``), a result table
of eight slots, the read side and its four-entry prefetch FIFO.

Write side, while locked: every character is written with its position in the
super block. At the end of each code word the four syndromes are known. A code
word whose syndromes are zero and which has at most four violations completes
at once (its slot is written clean). One with more than four violations
completes at once as uncorrectable. Any other is requested from the locator
pool with its slot number. With ``fec_enable`` low every code word completes at
once, clean. The slot of a code word is ``{super block number bit 0, code word
number}``, and the writer clears a slot when it writes the first character of
its code word. ``corrected`` and ``uncorrectable`` pulse for one cycle when the
code word's outcome is known. ``violations`` gives the number of violations
decoded this cycle (0 to 2). ``chars_written`` gives the characters written
this cycle.

Lock and alignment signals: ``locked`` (level), ``timeout`` (pulse at an unlock
by time), ``arm`` (from the aligner, level: capture the next SSB written),
``captured`` (level, until ``arm`` falls), ``read_start`` (pulse: start reading at
the captured SSB), ``read_enable`` (level: aligned; when low the read side
stops and empties its prefetch FIFO), ``overrun`` (pulse: a write while aligned
would reach the read position).

Read side: entries are read in the cycles without a write. Each character
carries its position; a character leaves only when the result of its code
word is in its slot. The correction and the class decision are applied to
each character at the FIFO output: the value is XORed with the error values
at its two symbols, and the flag becomes ``flag & is_control_code(value)``.
The SSB (character 0 of code word 0) and check characters (97 and 98) are
dropped as they enter the FIFO. The result slot is freed after the code word's last character
leaves. ``out_valid`` and ``out_char`` (``{error, control, value}``) come from
the output register, which loads the next character when ``pop`` is high or the
register is empty.

Locator requests and results
----------------------------

``req_syndromes`` is ``{S3, S2, S1, S0}``, 8 bits each, with S_j = r(alpha^j).
``res_data[33:32]`` is the status (0 clean, 1 one error, 2 two errors, 3
uncorrectable), ``[31:24]`` the first symbol position, ``[23:16]`` its error value,
``[15:8]`` the second position and ``[7:0]`` its value. A position is the symbol
index k in order of transmission (0 to 197); an unused position has value 0.
A request is taken when ``req_valid`` and ``req_ready`` are high; a lane holds at
most two requests. ``frla_locator_pool`` serves requests oldest first (those
that arrive in one cycle in lane order) on ``NUM_LOCATORS`` engines
``frla_rs_locator`` (instances ``g_engine[i].u_locator``), each busy at most 64
cycles a code word, and returns each result on its lane's ``res_*`` for one
cycle, at most one a lane a cycle.

Aligner
-------

``frla_lane_align`` arms the active lanes when all are locked, runs the
198-character window on the first lane's ``chars_written``, pulses
``read_start`` and raises ``aligned``, and on any loss lowers ``aligned``, pulses
``break_out`` and ``align_loss`` (and ``overrun_event`` when an overrun caused it).

Merge
-----

``frla_merge`` pops all active lanes together (``pop`` = ``aligned`` and every
active lane valid). Cycle one registers the four characters with a keep bit
(not GAP or FILL) and their offsets. Cycle two places them in an 11-character
accumulator after the characters already there, in lane order, and emits an
8-character word when it holds eight or more. When no character has arrived
for two cycles a partial word is emitted. ``out_data`` holds character i in
bits 16i+15:16i, ``out_ctrl[i]`` and ``out_err[i]`` its flags and ``out_count`` the
number of characters (1 to 8). ``break_in`` empties the accumulator and stage
one, and ``out_break`` pulses (with ``out_valid`` low) two cycles later, after
every word that came before it.

Repacker
--------

``frla_repack`` parses the merge words as the interface document gives, at up
to eight characters a cycle, writes video payload into four banks of
256 x 128 bits (bank = word address bits 1:0; instances
``g_video[b].u_video_lo`` and ``u_video_hi``, bits 63:0 and 127:64), island
payload into 256 x 64 bits (``u_island_lo``, ``u_island_hi``), and a 13-bit
descriptor per packet into ``u_video_queue`` or ``u_island_queue``. Each
64 x 28 queue macro holds two descriptors a word (bits 12:0 and 25:13, bits
27:26 zero). A write at an even entry clears the odd half of its word, so a
queue takes at most 127 descriptors (``QUEUE_ENTRIES``). A packet starts where the packet of its kind before
it ended, so the reader keeps the start of each kind itself and the descriptor
needs no address:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12
     - Switch: the previous descriptor written went to the other queue
   * - 11
     - Error status
   * - 10:0
     - Length in characters minus one

The reader sends next the head of the queue that it last read if that head's
switch bit is 0, else the head of the other queue; after reset it counts the
video queue as last read. It reads the heads of both queues in one cycle
where it can, so a switch costs no second read. It builds the header word and then the payload
words on ``pkt_*``; island words take two 64-bit reads each. While packets
follow one another, the next header goes out in the cycle of the last read of
the packet before, so a header costs the reader no cycle and the output FIFO
takes two words in that cycle. ``pkt_dropped`` and ``pkt_sent`` pulse once per
packet.

Tunnel output and configuration
-------------------------------

``frla_tunnel_out`` takes words from ``pkt_*`` and single-word responses from
``rsp_*``, switching only between packets with the response first, and drives
``tun_*`` from registers. The next packet's first word may already wait in the
skid register behind the last word of a packet; a response that is waiting
when that last word is taken goes out ahead of it. ``tun_ready`` and the
``cfg_*`` inputs are registered before they steer anything wide.

``frla_config`` registers each request, executes it and queues its response.
It drives ``enable``, ``fec_enable``, ``three_lanes`` and ``rate`` from CTRL, and
counts the event inputs into its counters.

Pass-through
------------

``frla_passthrough``: stage 1 (``stage1_valid``, ``stage1_data``) at the west
edge and stage 2 (``stage2_valid``, ``stage2_data``) at the east edge. The data
stages are gated by ``frla_clock_gate`` on valid; the valid flops are not gated
and reset to 0.
