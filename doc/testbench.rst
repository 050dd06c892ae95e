Testbench notes
===============

The testbench (``tb/frla_tb.sv``) builds its own character stream, stripes it
over the lanes in super blocks, encodes and corrupts each code word, and drives
every lane from its own clock with its own phase and skew. The reference model
(``tb/frla_model.sv``) decodes the same lane characters and predicts every
tunnel packet, response and counter. The runs and what each shows are listed
in *Dromedary-FRLA specification*, section Verification. These notes cover
what the run list does not: the locator pool under overload, the directed
phases at the end of four runs, counter polling and saturation, the mutants
that survive, and the record of the skew run.

Locator pool under overload
---------------------------

At the specified rates a lane asks the locator pool at most once in 158 core
cycles and an engine needs 60, so no lane ever has two requests waiting and the
rule that gives up a code word is never used. To reach it, ``test=fec`` ends
with a phase in which every counter is cleared, the lanes run at 2.0 ns instead
of 3.0 ns and every code word carries one or two symbol errors on GAP-only
traffic. Four lanes then ask once in about 26 cycles against one engine result
in 30, the pool fills, and code words are given up. The lanes still deliver
less than the merge can take (1.0 against 1.06 characters per nanosecond), so
nothing else overflows.

After the lanes return to 3.0 ns and the error blocks have passed, the run
checks that alignment was never lost (``ALIGN_LOSS`` and ``OVERRUN`` read 0,
``STATUS`` reads ``1F``), that ``CORRECTED[N]`` plus ``UNCORRECTABLE[N]``
equals the number of code words of lane N sent with errors, so each code word
is counted exactly once, and that lane 3 has had at least one code word given
up. The run of commit 2e3a391 prints:

.. code-block:: text

   fec: locator overload at 2.0 ns lanes, 14 code words given up (lane 3: 4) of 224 with errors

The gate-level check of sign-off draws new random stimulus, so the phase was
also run from ten other seeds (``+verilator+rand+reset+2``). Every one passed,
with 14 to 16 code words given up, 3 or 4 of them on lane 3.

Directed phases
---------------

Four runs end with phases, each of which drives one case of *Interface of frla* at the
exact cycles that matter. While a phase runs, every failure message starts
with its name.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Run
     - Phase
     - Passes when
   * - ``test=three_lane``
     - ``4 lanes in step``, ``3 lanes in step``
     - A packet is forwarded within 3,000 cycles of the traffic's start, and
       every packet by the end of the drain. ``ALIGN_LOSS`` reads 2 after both
   * - ``test=island``
     - ``dense nine-character islands``
     - Every read of ``PKT_DROP`` gives 0 and every packet is forwarded in
       order
   * - ``test=backpressure``
     - ``response order``
     - In each of eight rounds ``tun_*`` sends the video of 200, the response,
       then the video of 7
   * - ``test=backpressure``
     - ``full video queue``, ``full island queue``
     - Every forwarded packet matches the model, at least 127 of the 140 are
       forwarded, the first ones sent, and the rest raise ``PKT_DROP``
   * - ``test=framing``
     - ``video after a cut packet``, ``island after a cut packet``
     - ``PKT_DROP`` rises by exactly 1 and all four complete packets are
       forwarded

Lanes in step. After its three-lane traffic, ``test=three_lane`` holds every
lane in reset and moves lanes 1 to 3 onto lane 0's clock phase and skew. Each
lane keeps its clock low until lane 0's next rising edge and from there sends
the same characters on the same edges. The active lanes are released together,
so each locks, and writes the SSB that locks it, in the same core cycle as the
others. This is done first with four lanes (``CTRL`` = ``0043``) and then with
three (``0047``, lane 3 stopped in reset). Once ``STATUS`` shows the lanes
aligned, ordinary packets are sent, and the run fails at once if none has been
forwarded 3,000 cycles later.

Dense islands. ``test=island`` ends with 8,000 cycles of packets of 9 payload
characters back to back at full rate, with ``tun_ready`` high. An island is
sent whenever the islands in the last 2,048 characters, each counted as 12,
leave room for one more, and a video packet otherwise. The islands therefore
come in bursts of 85 in every 2,048 characters, as dense as the source's rule
allows for islands of this length. A read is taken every 8 cycles,
alternately of ``PKT_DROP`` and of ``STATUS``.

Response order. ``test=backpressure`` then runs eight rounds of a video of 200
characters followed by a video of 7. ``tun_ready`` falls after the word before
the last one of the first packet is taken and stays low for 400 to 700 cycles,
so the last word is held at the port. A read of ``STATUS`` is taken while it is
held, in the cycle in which the last word is first presented in round 0, one
and two cycles later in rounds 1 and 2, and at a random cycle at least 100
cycles before ``tun_ready`` rises in the others. The video of 7 ends on the
lanes a few cycles after the first one, so it is stored long before the
boundary. The run lists the packets in the order in which they leave ``tun_*``
and compares that list with the order that the interface demands.

Full queues. After the response rounds, ``test=backpressure`` fills each
descriptor queue from an odd read position. One or two packets of the kind
are forwarded first, so that the queue's head is at an odd entry. Then 140
packets of one payload word (videos of 2 to 8 characters, islands of 2 to 4),
each after 40 GAPs, are sent with ``tun_ready`` low, and ``tun_ready`` rises
once they have all passed the lanes. The queue holds 127 descriptors, and the
reader has taken four more into its output stages, which leaves the head odd.
No packet of the fill has one character, because a descriptor cleared in the
macro reads as a length of one.

Room after a cut packet. ``test=framing`` ends with two sequences sent with
``tun_ready`` low into empty buffers. In the first, video packets of 2,048,
2,048 and 1,600 characters take 712 of the 1,024 video words. A fourth
declares 2,048 characters but carries only 1,600 before the PKT of a fifth of
2,048, which cuts it short. The fifth needs 256 words, and 312 are free once
the cut packet is gone. The second sequence does the same with islands of 256,
256 and 200 characters (178 of the 256 entries), one declared at 256 and cut
after 200, and a last one of 256, with GAPs before each island as the source's
rule requires. ``PKT_DROP`` is read before and after, once ``tun_ready`` is
high again.

Counter polling and saturation
------------------------------

A write to a counter fetches and clears it (*Interface*, section
Configuration requests). Every write answer is checked, and ``test=config``
ends with a poll of all 20 counters by back-to-back writes alone while their
events come: flooded violations and uncorrectable code words, a run of 300 PKT
characters for ``PKT_DROP``, bursts of short packets for ``PKT_SENT``, one or
two symbol errors in every code word for ``CORRECTED``, ``enable`` cleared
under a run of writes for ``ALIGN_LOSS``, and each lane stopped right after an
SSB for ``OVERRUN`` and ``TIMEOUT[N]``. A write taken in the cycle after
another answers exactly the increment that met the earlier write. The run
counts those meetings per counter and fails if a counter has none, or if no
write to ``VIOLATION[N]`` met an increment of two. At the end the answers plus
the count left must equal the events that the model counted, exactly.
Sign-off plants two faults in ``frla_config`` (``tests/faults/old_rule.patch``,
a write that clears to zero, and ``tests/faults/increment_bit1.patch``, a write
that keeps only bit 0 of the increment), and the bench must fail on each.

No run reaches 2\ :sup:`32` events, so saturation is checked on
``frla_config`` alone by ``tests/config_unit.py`` (Verilator; Icarus cannot
read the unit). It sets a counter's count and ``high_full`` through
hierarchical references and checks every counter in every cycle and every
response. ``make config-unit-bad`` runs it on a copy of the unit with the
clear-on-write rule of release 1.1, which fails with ``PKT_SENT holds
00000000, expected 00000001`` after a write to a saturated counter.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ``--only mutants`` at commit 9699f29
     - 29 of 30
     - 18 of 20
     - 25, 100, 107
   * - ``--only lock,design,bench,coverage,mutants`` at commit 5b13a3e
     - 29 of 30
     - 19 of 20
     - 25, 100
   * - ``--only lock,design,bench,coverage,mutants`` at commit 54f39f4
     - 29 of 30
     - 19 of 20
     - 24, 100

Mutant 107 inverts ``!rst_n`` in the enable of the clock gate of lane 3's
request entry 0 in ``frla_locator_pool``, so the entry loads the lane's request
port in every cycle. The lane's request port changes only when the lane sends a
new request, which the pool takes into the other entry, so the mutant shows
only when a lane has two requests waiting. The overload phase above makes that
happen. The older request is overwritten by the newer one, its result never
comes back, lane 3 stalls the merge and the deskew buffers overrun. With the
mutant the run fails with ``ALIGN_LOSS`` and ``OVERRUN`` at 2.

Mutant 24 of commit 54f39f4 is mutant 25 above, numbered again because the
RTL changed the draw.

The other two change no output, and the proof of sign-off gives up on them
only because of the size of the design.

Mutant 25 holds ``|video_first_later`` at 0 in ``frla_repack``, so that
``video_now_done`` becomes ``video_first_now[7] | loop_first_end``. The two
differ only in a cycle in which ``loop_first_end`` is set, some bit of
``video_first_later`` is set and ``video_first_now[7]`` is clear. We show that
such a cycle cannot occur. The group register is loaded only from
``group_valid_next``, whose bit i is ``char_index < head_count``, so the valid
characters of a group are always lanes 0 to n - 1 and never have a hole. The
parser marks a lane in ``first_mask`` only while it is in payload and slot two
has not started, and a control character or a later header ends slot one for
the rest of the group. ``first_mask`` is therefore a run of consecutive lanes
that starts at lane 1 when lane 0 holds the packet's header and at lane 0
otherwise. In the first case ``video_base`` is 0 and the three characters land
at positions 0 to 2, so ``video_first_later`` stays 0. In the second case the
characters land at consecutive positions from ``video_base``, which is at most
7. If one of them reaches position 8 or more, an earlier one landed on 7 and
set ``video_first_now[7]``. Either way the two forms of ``video_now_done``
agree in every cycle.

Mutant 100 holds bit 7 of ``search_count`` at 1 in lane 1's ``frla_deskew``
wherever the lane is locked, through the mux that keeps the count while
``next_locked`` is set. ``search_count`` is read only in the searching branch
of the lock search, which runs only while ``next_searching`` is set. That flag
is set in exactly one place, on an SSB while neither locked nor searching, and
the count is set to zero in the same step. Reset, lock and the timeout all clear
the flag, so a lane is never locked and searching at once. A count written
while the lane was locked is therefore always replaced by zero before it is
read again. The count drives no port and nothing else reads it.

Skew record
-----------

``test=skew`` runs the lanes with skews of 0, 96, 31 and 64 characters and
with rx clock phases drawn independently for each lane, and its log gives the
figures of the customer's record in plain lines that start with ``skew:``.
Lock and alignment come from ``STATUS``, which the run reads in every cycle or
two from reset until the lanes align. The cycle given for each lane is that of
the first read that shows it locked. The period and phase of each rx clock are
measured at the ports. Characters taken in are those written into the elastic
buffers. Delivered characters are the payload of the forwarded tunnel packets,
each compared with the model's packet by position. A lost character is one of a
model packet that was never forwarded, or a payload character that never
reached the elastic buffer. A corrupted character is one that differs from the
model, or a header word that differs. The run fails unless lost and corrupted
are both zero and every payload character taken in was delivered and compared.

``make skew-record`` runs ``tests/skew_record.py``, which builds the bench on
the RTL and on the netlist of ``FRLA_ODB`` with Verilator, on the platform's
cell models and the macro models, and fails unless each log has every record
line, a lane at 96 characters, zero lost and corrupted and a single BENCH PASS.
Icarus cannot read the bench, so Verilator builds both views. Logs are kept in
``build/sim/skew_record``. ``make skew-record-bad`` changes one payload
character on lane 2 after alignment, together with both check characters of its
code word, which makes the code word uncorrectable without telling the model.
The record must then fail.

Core cycles are counted from the first rising edge of ``core_clk`` in the run.
The RTL view of ``tests/skew_record.py`` at commit 5b13a3e printed:

.. code-block:: text

   skew: core_clk first rising edge at 0.471 ns, period 0.941 ns; core logic out of reset in core cycle 40
   skew: lane 0 skew 0 characters, rx_clk0 phase 0.657 ns, period 3.000 ns (3768 rising edges from 0.657 ns)
   skew: lane 1 skew 96 characters, rx_clk1 phase 1.993 ns, period 3.000 ns (3767 rising edges from 1.993 ns)
   skew: lane 2 skew 31 characters, rx_clk2 phase 2.334 ns, period 3.000 ns (3767 rising edges from 2.334 ns)
   skew: lane 3 skew 64 characters, rx_clk3 phase 0.464 ns, period 3.000 ns (3768 rising edges from 0.464 ns)
   skew: lane 0 locked by core cycle 801, on the SSB of super block 1 at its port in core cycle 788 (0 cycles after lane 0's)
   skew: lane 1 locked by core cycle 971, on the SSB of super block 1 at its port in core cycle 959 (171 cycles after lane 0's)
   skew: lane 2 locked by core cycle 1575, on the SSB of super block 2 at its port in core cycle 1561 (52 cycles after lane 0's)
   skew: lane 3 locked by core cycle 915, on the SSB of super block 1 at its port in core cycle 903 (115 cycles after lane 0's)
   skew: lanes aligned by core cycle 2417 (STATUS read at most 2 cycles apart)
   skew: characters taken in 26028 on the lanes (6556 6458 6522 6492), 14344 of them payload of 30 packets
   skew: characters delivered 14344 in 30 tunnel packets
   skew: characters compared with the reference model 14344, equal 14344
   skew: lost characters 0, corrupted characters 0

Lane 2 locks one super block later than the others. Its skew is odd, so the
pair that would carry its first SSB begins one character before the stream and
is sent with ``rx_valid`` low, and its search starts on the SSB of super block
1. Lane 1's SSB reaches its port 171 core cycles after lane 0's, more than
the 153 cycles of 96 characters alone, because the pauses of ``rx_valid``
(about one rx cycle in eight, at the same cycle numbers on every lane) fall
inside the skew.

The netlist view of the same target, on the final database of the last full
run (run v3), printed the same lines, word for word. The netlist's flop models
put 0.1 ns on every flop output, so that view runs with
``+output_delay_ns=0.1``, which lets the core outputs follow the edge of
``core_clk`` by that much in the check of output timing. The times below are
from these two runs on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - View
     - Netlist written and built
     - Run
     - Result
   * - RTL
     - 232 s
     - 1 s
     - pass
   * - Final netlist, run v3
     - 1,100 s
     - 95 s
     - pass
   * - RTL with ``tests/cases/skew_corrupt_char.txt``
     - build reused
     - 1 s
     - rejected (corrupted characters 4, equal 14,343 of 14,344)

The synthesized netlist was not run through the record. The same bench runs on
it in the gate-level check of sign-off, which was not part of these runs.
