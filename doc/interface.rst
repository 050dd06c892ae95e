Interface of ``frla``
=====================

This document gives what is seen at the ports and registers of the FRL receive
tunnel adapter, in enough detail to verify the block from it. Codes and
constants are also in ``rtl/frla_pkg.sv``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0625 GHz (941 ps)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``rx_clkN`` (N = 0..3)
     - in
     -
     - Recovered clock of lane N, 333.3 MHz at 12 Gb/s
   * - ``rx_rst_nN``
     - in
     - async
     - Reset of lane N, active low
   * - ``rx_dataN[35:0]``
     - in
     - ``rx_clkN``
     - Two 18-bit characters; bits 17:0 hold the earlier one
   * - ``rx_validN``
     - in
     - ``rx_clkN``
     - ``rx_dataN`` holds two characters in this cycle
   * - ``tun_data[127:0]``
     - out
     - ``core_clk``
     - Tunnel word
   * - ``tun_valid``
     - out
     - ``core_clk``
     - A tunnel word is presented
   * - ``tun_sop``, ``tun_eop``
     - out
     - ``core_clk``
     - First (header) and last word of a tunnel packet
   * - ``tun_ready``
     - in
     - ``core_clk``
     - The router takes the word when ``tun_valid`` and ``tun_ready`` are high
   * - ``cfg_data[31:0]``
     - in
     - ``core_clk``
     - Configuration request word
   * - ``cfg_valid``
     - in
     - ``core_clk``
     - A request is offered
   * - ``cfg_ready``
     - out
     - ``core_clk``
     - The request is taken when ``cfg_valid`` and ``cfg_ready`` are high
   * - ``pt_in_data[255:0]``, ``pt_in_valid``
     - in
     - ``core_clk``
     - Pass-through bus from the west neighbour
   * - ``pt_out_data[255:0]``, ``pt_out_valid``
     - out
     - ``core_clk``
     - Pass-through bus to the east neighbour, two cycles later
   * - ``scan_en``
     - in
     -
     - Scan shift enable; also opens every clock gate
   * - ``test_mode``
     - in
     -
     - Test mode; every reset synchronizer passes its reset input straight through
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - per chain
     - Scan chains 0 to 3 on ``rx_clk0`` to ``rx_clk3``, 4 to 15 on ``core_clk``

In functional mode ``scan_en`` and ``test_mode`` are held low. ``scan_out`` is
low until the chains are stitched in the layout.

Clocks and resets
-----------------

The five clocks are asynchronous to each other. Each reset port is taken
through a reset synchronizer in each clock of the logic that it resets. The
logic enters reset at the second or third rising edge of its clock after the
port falls, and leaves it at the fourth or fifth edge after the port rises, so
both edges of the reset reach the logic, and the ports, on a clock edge. A
reset must be held for at least four cycles of each clock of the logic that it
resets, with that clock running. ``rx_clkN`` may be stopped while
``rx_rst_nN`` is low, but must then run for those four cycles before the reset
is released.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Resets all core logic and, through the lane resets, every lane: both sides
       of every elastic buffer, every lock and the alignment. Registers return to
       their reset values and counters to zero. Packets in the buffers and
       requests taken before the reset are lost, and get no tunnel packet or
       response. From the second or third rising edge of ``core_clk`` after
       it falls until the core leaves reset, ``tun_valid``, ``cfg_ready`` and
       ``pt_out_valid`` are low and the pass-through stages are emptied.
       Transfers at the first two edges are real, and one at the third may be.
       A word shown there has been sent, and a request taken there is lost.
   * - ``rx_rst_nN``
     - Resets lane N: its input register, both sides of its elastic buffer, its
       decoder and its deskew buffer state. The lane unlocks. If lane N is
       active the alignment is lost (see `Alignment`_): the packet in progress is
       dropped and counted, and the lanes realign once lane N locks again.
       Other lanes keep their lock. With the lane count at 3, a reset of lane 3
       touches nothing but lane 3.

No port accepts or presents a transfer while the logic behind it is in reset.
``cfg_ready`` first rises one edge after the core leaves reset, at the fifth or
sixth rising edge of ``core_clk`` after ``core_rst_n`` rises. The first request
offered after reset is taken in the first cycle in which ``cfg_ready`` is high.

Lane characters
---------------

A character is 18 bits: a 2-bit header (bits 17:16) and a 16-bit value (bits
15:0). In ``rx_dataN`` the earlier character is in bits 17:0 and the later one
in bits 35:18.

.. list-table::
   :header-rows: 1

   * - Header
     - Meaning
   * - ``01``
     - Data character
   * - ``10``
     - Control character
   * - ``00``, ``11``
     - Code violation

A control value is an 8-bit type followed by its complement. Four are defined:

.. list-table::
   :header-rows: 1

   * - Name
     - Type
     - Value
     - Use
   * - SSB
     - ``E1``
     - ``E11E``
     - Super-block start, first character of each super block
   * - GAP
     - ``55``
     - ``55AA``
     - Idle, dropped
   * - FILL
     - ``0F``
     - ``0FF0``
     - Idle, dropped
   * - PKT
     - ``C6``
     - ``C639``
     - Packet start

A character with header ``10`` and a value that is none of these codes is a code
violation too. ``VIOLATION[N]`` counts every violated character that lane N
takes while out of reset, locked or not and whatever ``fec_enable``. The class
of a violated character is decided after error correction, from its corrected
value: it is a control character exactly when that value is one of the four
codes. A data character whose header is violated and whose corrected value
happens to equal a control code (4 values in 65,536) is therefore taken as
that control character.

Super blocks and Reed-Solomon code words
----------------------------------------

Each lane carries a sequence of super blocks of 396 characters. A super block
is four code words of 99 characters. Characters 0 to 96 of a code word are
message characters and characters 97 and 98 are check characters. The first
character of code word 0 is the SSB. The other 387 characters of a super block
are payload slots.

The code is RS(198,194) over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 and primitive element alpha = 2. The generator
polynomial is (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3). Character i
of a code word holds symbols 2i (bits 15:8) and 2i + 1 (bits 7:0) of its value.
Symbol k, in order of transmission, is the coefficient of x^(197 - k), and the
encoding is systematic: the check symbols are the remainder of the message
polynomial times x^4, divided by the generator. The code covers values only,
not headers.

Each code word is decoded up to its bound of two symbol errors. A code word
with syndromes all zero is clean. One with one or two symbol errors is
corrected and counted in ``CORRECTED[N]``. Any other, and any code word with
more than four code violations, is uncorrectable: its characters pass
uncorrected with an error mark and it is counted in ``UNCORRECTABLE[N]``. Note
that three or more symbol errors can also decode to another code word, as with
any bounded-distance decoder. With FEC disabled (``CTRL.fec_enable`` = 0), code
words pass uncorrected and unmarked, and ``CORRECTED[N]`` and
``UNCORRECTABLE[N]`` count nothing. The setting is taken at the end of each
code word.

SSB and check characters are removed after correction.

Lane striping
-------------

All lanes of a link carry super blocks in step at the transmitter. The
character stream (packets, GAP and FILL) is striped over the active lanes:
stream character n is carried in lane n mod L, in that lane's payload slot
floor(n / L), where L is the lane count (3 or 4). With three lanes, lane 3
takes no part in alignment or the stream, and may be held in reset with its
clock stopped. If it runs, it still locks and counts its own events in its
counters and in STATUS bit 3.

Lock and alignment
------------------

A lane looks for an SSB: a character whose value is ``E11E`` and whose header is
not ``01``. It is locked when a second SSB follows exactly 396 characters after
one. While locked it expects an SSB every 396 characters. It unlocks after four
expected SSBs in a row are missing, or when no character has been written at an
expected SSB position for two super-block times at the configured rate (see
`Rate and lane timeout`_). The timer restarts at every expected SSB position,
whether or not the character there is an SSB, so a lane that keeps delivering
never unlocks by time and one that stops does.
An unlock by time is counted in ``TIMEOUT[N]``. A locked lane writes its
characters into its deskew buffer from the SSB that locked it.

.. _Alignment:

When every active lane is locked, each captures the buffer position of the next
SSB that it writes. The first capture opens a window of 198 characters, counted
on the lane that captured first. If every active lane has captured before the
window closes, reading starts on every lane at its captured SSB, and the lanes
are aligned (``STATUS.aligned``). Otherwise the captures are discarded and taken
again after the window. Lane skew of up to 96 characters is aligned without
loss. The lanes align within four super-block times once every active lane
delivers clean characters, after a reset or a loss. While ``CTRL.enable`` is 0
the lanes keep their lock and go on counting their events, but do not align.

Alignment is lost when an active lane unlocks or is reset, when a lane's write
would overtake its read position in the 512-character deskew buffer (counted in
``OVERRUN``), when ``CTRL.enable`` is cleared, or when the lane count changes.
Each loss is counted once in ``ALIGN_LOSS``. A clear of ``CTRL.enable`` counts
there only while the lanes are aligned. The packet in progress at the loss
is dropped and counted in ``PKT_DROP``, and the next packet that starts after
realignment is forwarded.

Rate and lane timeout
---------------------

.. list-table::
   :header-rows: 1

   * - ``CTRL.rate``
     - Lane rate
     - Timeout (core cycles)
   * - 0
     - 3 Gb/s
     - 5,049
   * - 1
     - 6 Gb/s
     - 2,525
   * - 2
     - 8 Gb/s
     - 1,894
   * - 3
     - 10 Gb/s
     - 1,515
   * - 4 to 7
     - 12 Gb/s
     - 1,263

The timeout is two super blocks (792 characters) of 18 bits at the lane rate,
in core cycles: 792 x 18 x 1.0625 / rate in Gb/s, rounded up.

FRL packets
-----------

After the SSB and check characters are removed and GAP and FILL are dropped,
the stream is a sequence of packets:

#. PKT, a control character.
#. A header, a data character: bits 15:14 are the kind (0 video, 1 data
   island), bits 13:11 are sent as zero and ignored, and bits 10:0 are the length in characters
   minus one.
#. The payload: that many data characters.

A video packet has 1 to 2,048 payload characters and a data-island packet 1 to
256. The source keeps data-island payload to at most 1,024 characters in any
2,048 characters of the stream, counting each island as its length rounded
up to a multiple of four (the island buffer stores four characters an entry).

The repacker drops a packet, and counts it in ``PKT_DROP``, when its header is a
control character, its kind is 2 or 3, an island is longer than 256 characters,
a control character arrives before its payload is complete, its buffer or its
descriptor queue has no room for it when its header arrives, or the alignment
is lost before it is complete. The island buffer and the video descriptor
queue each take writes through a queue of 20 entries, and a header is also
dropped while its kind's write queue holds 16 or more, which packets of 8 or
more characters at the link rate never reach. A forwarded packet's space is free again by the
cycle in which its last word is presented on ``tun_*``, and a dropped packet
holds none. A PKT that arrives inside a packet starts a new
packet, so a PKT where a header is due drops one packet and starts the next.
``PKT_DROP`` counts every drop, one a cycle, from a backlog of up to 255 drops;
only a long run of PKT characters without headers, which drops up to four
packets a cycle, can overfill it and be undercounted.
Data characters outside a packet are
discarded without a count.

The repacker sees each character only as control or data, with its error
mark, so errors that an uncorrectable code word leaves in the stream are
handled by the rules above. A header whose length was read wrong ends the
packet early, or lets a control character or the next PKT arrive inside it, so
framing recovers at the next PKT. A PKT that became a data character leaves
its packet outside any packet, and it is discarded without a count. An SSB
value in a payload slot is removed by position only, so it reaches the
repacker as a control character. Only PKT starts a packet. Any other control
character ends the packet in progress, which is dropped and counted, and the
characters up to the next PKT are outside a packet.

Tunnel packets
--------------

Tunnel packets leave on ``tun_*`` whole and in the order in which the FRL packets
ended in the stream. A configuration response is sent only between packets.
When a response and a packet are both waiting at a packet boundary, the
response goes first. A response is waiting from the third core cycle after its
request is taken. A packet boundary is the cycle in which a packet's last word
is taken, or any cycle in which no packet is being sent.

A packet of kind video or island is a header word (``tun_sop``) followed by
ceil(length / 8) payload words, the last one with ``tun_eop``:

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 127:120
     - Type: ``01`` video, ``02`` data island
   * - 119:112
     - Status: bit 0 set when any character of the packet, its PKT and
       header included, came from an uncorrectable code word; other bits zero
   * - 111:96
     - Length in characters, 1 to 2,048
   * - 95:0
     - Zero

Payload character j is in word floor(j / 8), bits 16(j mod 8) + 15 down to
16(j mod 8). Unused characters of the last word are zero. ``PKT_SENT`` counts
tunnel packets of both kinds.

A configuration response is one word with ``tun_sop`` and ``tun_eop``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - Type ``03``
   * - 119:112
     - Status: bit 1 set when the address is not a register; other bits zero
   * - 111:104
     - Address
   * - 103:97
     - Tag
   * - 96
     - Write flag
   * - 95:64
     - Read data; zero for an address that is not a register. A write
       answers with the register as a read in its place would
   * - 63:0
     - Zero

Once ``tun_valid`` is high it stays high, with ``tun_data``, ``tun_sop`` and
``tun_eop`` unchanged, until the word is taken or the core enters reset.
The router may hold ``tun_ready`` low for any time. The buffers then fill, and
new packets are dropped at their header and counted; every packet that is
forwarded is whole and correct. With ``tun_ready`` high and four lanes at
12 Gb/s the block forwards every packet, provided that packets have at least 8
payload characters and configuration requests come at most once in 8 cycles.
Shorter packets cost more tunnel words than stream characters; they are legal
and never corrupted, but under sustained load some may be dropped and
counted.

Configuration requests
----------------------

A request is one word on ``cfg_data``: bit 31 is the write flag, bits 30:24 the
tag, bits 23:16 the register address and bits 15:0 the write data. Each request
is answered by one response, in request order.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``00``
     - CTRL
     - rw
     - ``0043``
     - bit 0 enable, bit 1 fec_enable, bit 2 three_lanes, bits 6:4 rate
   * - ``01``
     - STATUS
     - ro
     - 0
     - bits 3:0 lane locked, bit 4 aligned
   * - ``02``
     - ALIGN_LOSS
     - counter
     - 0
     - Losses of alignment
   * - ``03``
     - OVERRUN
     - counter
     - 0
     - Losses caused by a deskew buffer overrun
   * - ``04``
     - PKT_DROP
     - counter
     - 0
     - FRL packets dropped by the repacker
   * - ``05``
     - PKT_SENT
     - counter
     - 0
     - Tunnel packets of video and island kind sent
   * - ``10`` + N
     - CORRECTED[N]
     - counter
     - 0
     - Code words of lane N with one or two corrected symbols
   * - ``14`` + N
     - UNCORRECTABLE[N]
     - counter
     - 0
     - Uncorrectable code words of lane N
   * - ``18`` + N
     - VIOLATION[N]
     - counter
     - 0
     - Code violations of lane N (up to two a cycle)
   * - ``1C`` + N
     - TIMEOUT[N]
     - counter
     - 0
     - Unlocks of lane N by time

Unused bits read zero and are ignored on a write. A write to STATUS is ignored. Counters are 32 bits and
saturate at ``FFFFFFFF``. A read returns the value before the increments of
its own cycle. A CTRL write takes effect in the next cycle.

A write to a counter fetches and clears it:

* It answers with the counter's value before the increments of its own cycle,
  which is the value that a read in its place would return.
* It sets the counter to the increment of its own cycle: 0 or 1, and up to 2
  for ``VIOLATION[N]``. Saturation at ``FFFFFFFF`` still holds, so a write to
  a saturated counter answers ``FFFFFFFF`` and leaves only that cycle's
  increment.
* A write to CTRL answers with CTRL before the write, and a write to STATUS
  answers with STATUS as a read would. The write flag is returned in the
  response.
* A write to an address that is not a register answers with zero read data
  and status bit 1, as a read does.

Firmware that polls each counter with writes alone, and adds each answer to its
total, then counts every event exactly once. For example, a counter that holds
5 and sees one increment in the write's cycle answers 5 and holds 1
afterwards. The next write answers 1 plus the increments that came in between.

Data-island and video buffers
-----------------------------

These are not seen at the ports except through the order and timing of tunnel
packets, but two of their rules decide what a verifier sees under load. A write
and a read that meet on one video bank in the same cycle: the write is done and
the read waits one cycle. The island buffer and each descriptor queue are
single-port: a write goes first and a read waits. Neither rule changes the
content or order of packets.

Pass-through
------------

``pt_out_valid`` equals ``pt_in_valid`` exactly two ``core_clk`` cycles earlier,
and while it is high ``pt_out_data`` equals ``pt_in_data`` of that cycle. The
data stages load only when their valid is high, so ``pt_out_data`` holds the
last valid word while ``pt_out_valid`` is low. From a core reset until the first
valid word, ``pt_out_data`` is undefined.
