Slew on the pass-through stage-to-stage wires
=============================================

Run v3 ended with three pins over the 0.32 ns slew limit at SS, in ``func``
and ``shift``, and nothing else open:

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   u_passthrough.out_data[72]$_DFF_P_/D    0.320000    0.338085   -0.018085 (VIOLATED)
   u_passthrough.out_data[124]$_DFF_P_/D    0.320000    0.332961   -0.012961 (VIOLATED)
   u_passthrough.out_data[131]$_DFF_P_/D    0.320000    0.325816   -0.005816 (VIOLATED)

Each is the D pin of a stage-2 flop at the east edge, at the end of a wire
from a repeater near x = 65 um. The pass-through has 256 such paths from the
west stage (x = 2 to 14 um) to the east stage (x = 204 to 216 um).

Cause
-----

We traced the 256 paths on run v3's final database, back from each stage-2
D pin through its repeaters, and compared three figures for every wire
segment: the slew that the placement estimate gives (the platform's wire RC),
the slew after a fresh global route on the run's ``5_1_grt.odb`` with the
flow's settings (layer RC of the routed segments), and the slew with
sign-off's extracted parasitics at SS. The worst pin's net shows the
pattern:

.. code-block:: text

   net6949  BUFx3 at (65, 75) to u_passthrough.out_data[72] D at (214, 75)
   placement estimate   wire 25.9 fF   slew 200 ps
   routed, extracted    wire 40.5 fF   slew 338 ps
   routed length 183.1 um for 149.4 um pin to pin:
     M6 97.2, M4 43.3, M3 17.3, M5 16.8, M2 8.6 um

Of the 256 paths, 224 had one repeater, 21 none, 10 two and one three, most
of them from timing-driven global placement. 197 of the segments over 100 um
were driven by a BUFx3. By segment length (pin to pin):

.. list-table::
   :header-rows: 1

   * - Segment
     - Segments
     - Routed / pin-to-pin length
     - Placement estimate (ps)
     - Global-route estimate (ps)
     - Extracted (ps)
     - Worst extracted (ps)
   * - under 40 um
     - 72
     - 1.01
     - 66
     - 75
     - 78
     - 138
   * - 40 to 80 um
     - 173
     - 1.11
     - 92
     - 107
     - 112
     - 220
   * - 80 to 120 um
     - 148
     - 1.21
     - 119
     - 133
     - 148
     - 255
   * - 120 to 160 um
     - 110
     - 1.27
     - 165
     - 209
     - 211
     - 338

The longest segments detour most (27% on average), around the island and
queue macros in the middle of the die, and carry 0.27 fF per um of pin-to-pin
distance once extracted, against the 0.17 fF per um that the placement
estimate assumes. On average the global-route estimate tracks the extracted
slew, but not net by net: the detailed router moves long segments to other
layers and around the macros, so that net7000 read 193 ps after the global
route and 333 ps extracted. Repair at global route holds slew 15% under the
limit (272 ps), which covers the average error but not the worst of a
150 um segment behind a BUFx3. Capacitance was never the limit on these nets.

Fix
---

Placement repair (``flow/place_repair.tcl``) now bounds every wire at 80 um
between repeaters with ``repair_design -max_wire_length 80``, on top of the
15% slew and capacitance margins. At the extracted 0.27 fF per um an 80 um
segment carries about 22 fF, which a BUFx2 drives in about 0.27 ns at SS. The
tool warns that a bound under 151 um adds wire delay, which the pass-through's
stage-to-stage paths can afford (about 440 ps of the 941 ps period). No
limit, margin, derate or uncertainty was changed, and no net is excluded.

Result
------

Run slewA took run v3's database from global placement (``3_3_place_gp.odb``)
through the changed placement repair, the clock tree, routing and the ECO
stage, with the same scripts and 8 threads. Placement repair found 509 wires
over 80 um and put 520 buffers on them. The figures below are the flow's own
extraction with sign-off's rules (the ECO stage's report), at SS for slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run v3
     - Run slewA
   * - Worst slew on a stage-2 D pin, SS
     - 338.1 ps (``out_data[72]``)
     - 158.7 ps (``out_data[17]``)
   * - Pins over the slew limit, SS
     - 3
     - 0
   * - Worst slew in the design, SS
     - 338.1 ps
     - 315.0 ps (``_076680_/A``, a 127-load net in lane 1)
   * - Pins over the capacitance limit
     - 0
     - 0
   * - Worst setup, routed, before the ECO
     - +26.0 ps
     - -5.4 ps (``u_repack.g_pending[4].data[5]``)
   * - Worst setup after the ECO
     - (ECO failed)
     - +10.2 ps
   * - Worst hold, FF
     - +2.8 ps
     - +3.4 ps
   * - Buffers added at placement repair
     - 2
     - 522
   * - Hold buffers at the clock tree and at global route
     - 4,505 and 621
     - 4,171 and 486
   * - Standard-cell area after detailed routing
     - 18,066 um2
     - 18,105 um2

The stage-to-stage wires now have at least two repeaters each, and their worst
extracted slew is half the limit. The setup miss of run slewA is on a
repacker path that met with 10.8 ps of margin at global route. It has nothing
to do with the pass-through, and it shows how far an estimate can be off for
one path after routing. The ECO stage mended it with one threshold-voltage
swap (``runs/eco.rst``).

What was not checked
--------------------

The global-route figures above come from a fresh global route of run v3's
database with the flow's settings, not from the flow's own global route,
whose per-net parasitics were not saved.
