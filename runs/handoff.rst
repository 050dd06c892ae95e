Hand-off views and their read-back, run v3 database
===================================================

``make handoff`` now writes a standalone SDC for each mode and the Gray-bus
report beside the other views, and ``make handoff-check`` reads every view
back in fresh sessions, as the router reads them. Both ran on the final
database of run v3 (``HANDOFF_RESULTS`` pointed at that run's results, with
no flow stage run again).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - Content
     - Written by
   * - ``frla.gds``, ``frla.v``, ``frla.spef``
     - Layout, final netlist and the flow's extracted parasitics
     - Copies of ``6_final.*``
   * - ``frla.lef``
     - Abstract, 220.88 x 148.70 um, 872 signal pins
     - Session at SS
   * - ``frla_SS.lib``, ``frla_FF.lib``
     - Timing views with ideal input transitions
     - One session for each corner
   * - ``frla_func.sdc``, ``frla_shift.sdc``
     - Each mode's constraints as OpenSTA resolved them at SS, 2,690 lines
       each, sourcing nothing
     - One session for each mode
   * - ``frla_gray.txt``
     - ``flow/report_gray.tcl`` at SS and FF: launch and first synchronizer
       flop of every bit of the eight pointer buses, delay against 800 ps and
       spread against 250 ps
     - One session for each corner

Each SDC session reads the database and the SPEF, then the mode's SDC once
more before ``write_sdc``. The second read matters because
``at_mean_arrival`` picks the reference pin of the port budgets from the clock
arrivals, which are only right once the SPEF is in. Sign-off reads in the same
order, and the ``func`` SDC now takes its core-side budgets from
``u_repack.g_pending[5].data[30]$_DFF_P_/CLK``, the pin of sign-off's ``func``
timing at SS, where the earlier view had ``g_lane[2].u_deskew.fifo[10]``.

The earlier ``frla_func.sdc`` was written in the session of the Liberty view,
after ``set_input_transition 0 [all_inputs]``, and carried 467
``set_input_transition 0`` lines. A router reading it would have timed every
input port with an ideal transition in place of the ``BUFx4_ASAP7_75t_R``
driver. The SDCs now have sessions of their own and carry none.

The Gray-bus report passed at both corners, with the figures of run v3:

.. code-block:: text

   pass lane 2 write   delay   124.0 ps, limit 800 ps
   pass lane 2 read    spread   38.4 ps, limit 250 ps
   report_gray: passed at corner slow
   pass lane 2 write   delay    62.4 ps, limit 800 ps
   pass lane 2 read    spread   17.7 ps, limit 250 ps
   report_gray: passed at corner fast

Read-back
---------

``flow/handoff_check.tcl`` first checks that every view exists and is not
empty and that no SDC sources a file, includes one or calls a sign-off
helper. It then runs three sessions, each under a 30 minute time-out, and
fails on a crash, a time-out, any error, and any warning that is not in its
list.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Session
     - Read
     - Printed
   * - ``abstract`` (OpenROAD)
     - Technology LEF, ``frla.lef``, ``frla_SS.lib``, ``frla_FF.lib``
     - No message. 872 signal pins in the LEF and in both Liberty cells,
       the same names
   * - ``frla_func`` (OpenSTA 3.1.0)
     - SS Liberty of the cells and of the 4 macro types, ``frla.v`` (66,028
       instances, 872 ports), ``frla_func.sdc``, ``frla.spef``, then
       ``check_setup -verbose`` and the worst slacks
     - 30 warnings 1212 from the platform's Liberty; the 5 reset ports without
       input delay; worst slack 26.0 ps setup and 10.6 ps hold
   * - ``frla_shift`` (OpenSTA 3.1.0)
     - The same with ``frla_shift.sdc``
     - The same warnings; 14,183 unconstrained endpoints; worst slack 30.4 ps
       setup and 8.8 ps hold

The accepted messages and their reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Message
     - Reason
   * - Warning 1212, timing group from an output port
     - In the platform's own Liberty files; the flow suppresses it too
   * - Warning 1010, no common period
     - 941 and 3000 ps; the crossing bounds replace the clock relation. Not
       printed in these sessions
   * - 5 input ports missing ``set_input_delay``
     - Accepted only if the listed ports are exactly ``core_rst_n`` and
       ``rx_rst_n0`` to ``rx_rst_n3``, which are timed by their bound alone
   * - Unconstrained endpoints, ``shift`` only
     - Plain OpenSTA passes no edge through a clock gate whose ``SE`` is held
       at 1, so the registers behind the gates are unclocked. Sign-off times
       them

The setup figures and the ``func`` hold figure equal sign-off's at SS for
run v3. ``make handoff-check-bad`` reads ``tests/cases/handoff_unknown_pin.sdc``,
which sources the sign-off helpers and takes a budget from a flop that the
netlist lacks. It fails as it should:

.. code-block:: text

   FAIL handoff_unknown_pin.sdc is not standalone: source /opt/signoff/sdc.tcl
   FAIL handoff_unknown_pin: sta ended with status 1, see .../handoff_check_handoff_unknown_pin.log
   FAIL handoff_unknown_pin: Warning 363: handoff_unknown_pin.sdc line 5, pin 'u_config.no_such_flop/CLK' not found.
   FAIL handoff_unknown_pin: Error 130: handoff_unknown_pin.sdc line 5, pin  not found.
   handoff-check-bad: the bad SDC was rejected

Open and unchecked
------------------

This section describes run v3's views; the constraints for each mode and
corner on run v8 (last section) close both points. The ``shift`` SDC is not
resolved as sign-off resolves it. With the registers
behind the clock gates unclocked, ``at_mean_arrival core_clk`` picks
``g_lane[3].u_decode.out_chars[17]$_DFF_P_/CLK`` in plain OpenSTA, where
sign-off's ``shift`` timing at SS uses ``u_repack.g_pending[5].data[30]``.
The ``shift`` hold slack of the hand-off view is therefore 8.8 ps at SS on
``cfg_data[2]`` into ``u_config.request_data[2]``, against sign-off's 19.1 ps.
Both pass, but the router would see a tighter input budget in ``shift`` than
sign-off signed.

Both SDCs are resolved at SS. At FF sign-off picks another reference pin for
``func``, so a router timing the FF view with these files uses the SS
reference. The GDS is checked only for being present and not empty, and the
SPEF only for reading without a message against the netlist.

Run v5
------

``make handoff`` and ``make handoff-check`` ran in run v5's clone on its final
database, after its sign-off (which failed on clock slew at TT alone). All
nine views were written, and the read-back passed in three sessions, with the
same accepted warnings as on run v3's views:

.. code-block:: text

   == abstract: openroad frla.lef, frla_SS.lib, frla_FF.lib
      frla.lef: macro frla, 220.88 x 148.70 um, 872 signal pins
      frla_SS.lib: cell frla, 872 signal pins
      frla_FF.lib: cell frla, 872 signal pins
   == frla_func: sta frla.v, frla_func.sdc, frla.spef
      netlist: 66557 instances, 872 ports
      worst slack max 5.6
      worst slack min 14.7
   == frla_shift: sta frla.v, frla_shift.sdc, frla.spef
      netlist: 66557 instances, 872 ports
      worst slack max 23.4
      worst slack min 23.1
   handoff_check: passed, 3 sessions
   handoff-check-bad: the bad SDC was rejected

The standalone ``func`` SDC gives the same worst setup slack as sign-off at SS
(+5.6 ps) and the same hold slack at SS (+14.7 ps). The ``shift`` SDC's hold,
+23.1 ps, was not compared here with sign-off's ``shift`` hold at SS
(+14.7 ps, on a scan input), since the two pick their reference register
differently, as above.

Run v7
------

``make handoff`` and ``make handoff-check handoff-check-bad`` ran in run v7's
clone on its final database, after its sign-off (``make -k -j4``, see
``runs/reports_v7.txt``). All nine files were written: ``frla.gds``,
``frla.v``, ``frla.spef``, ``frla_SS.lib``, ``frla_FF.lib``, ``frla.lef``,
``frla_func.sdc``, ``frla_shift.sdc`` and ``frla_gray.txt``, each timing view
in a session of its own corner. The read-back printed
``handoff_check: passed, 3 sessions``; the warnings that it accepted were the
Liberty's STA-1212 lines (timing groups from an output port), the unconstrained
endpoints behind the clock gates held by case analysis, and the five reset
inputs with no input delay, as in run v5. The bad SDC was rejected
(``handoff-check-bad``: not standalone, and the unknown pin). Run v7 is not
signed off (port clock skew of ``core_clk``), so these views are those of a
design that is not signed off.

Run v8, the signed-off run
--------------------------

``make signoff`` of run v8 (a clean clone of commit 74de827, SIGNOFF PASS)
went on after the passing sign-off to ``make handoff``, ``make
handoff-check`` and ``make handoff-check-bad`` on the same final database.
All nine files were written (``frla.gds``, ``frla.v``, ``frla.spef``,
``frla_SS.lib``, ``frla_FF.lib``, ``frla.lef``, ``frla_func.sdc``,
``frla_shift.sdc``, ``frla_gray.txt``), each timing view in a session of its
own corner. The read-back, from run v8's log:

.. code-block:: text

   == abstract: openroad frla.lef, frla_SS.lib, frla_FF.lib
      frla.lef: macro frla, 220.88 x 148.70 um, 872 signal pins
      frla_SS.lib: cell frla, 872 signal pins
      frla_FF.lib: cell frla, 872 signal pins
   == frla_func: sta frla.v, frla_func.sdc, frla.spef
      netlist: 68026 instances, 872 ports
      accepted: Warning: There are 5 input ports missing set_input_delay.
      worst slack max 22.0
      worst slack min 17.2
      WARNING STA-1212: 30
   == frla_shift: sta frla.v, frla_shift.sdc, frla.spef
      netlist: 68026 instances, 872 ports
      accepted: Warning: There are 5 input ports missing set_input_delay.
      accepted: Warning: There are 14183 unconstrained endpoints.
      worst slack max 37.5
      worst slack min 24.3
      WARNING STA-1212: 30
   handoff_check: passed, 3 sessions
   handoff-check-bad: the bad SDC was rejected

The ``func`` view gives sign-off's SS figures of run v8: setup +22.0 ps and
hold +17.2 ps (``setup_slack_func_SS_ns`` 0.022026, ``hold_slack_func_SS_ns``
0.017192), and takes its core-side budgets from the same register as
sign-off's ``func`` timing at SS, ``g_lane[3].u_deskew.fifo[190]$_DFFE_PP_/CLK``.
The ``shift`` view's setup, +37.5 ps, equals sign-off's ``shift`` setup at
SS; its hold, +24.3 ps, is not sign-off's +19.5 ps, because plain OpenSTA
picks ``u_repack.fifo_count[1]$_SDFF_PN0_/CLK`` as the ``shift`` reference
register (see *Open and unchecked* above). These are the views of a
signed-off design.

Run v8, constraints for each mode and corner
--------------------------------------------

``make handoff`` now writes four standalone SDCs, ``frla_func_SS.sdc``,
``frla_func_FF.sdc``, ``frla_shift_SS.sdc`` and ``frla_shift_FF.sdc``, in
place of the two that were resolved at SS. It ran on run v8's final database
(``HANDOFF_RESULTS`` at run v8's results, ``HANDOFF_SIGNOFF`` at a copy of
run v8's sign-off ``report.json`` and ``timing/<mode>/<SS|FF>/sta.tcl`` and
``sta.tsv``), with no flow stage and no sign-off run again.
``make handoff-check`` and ``make handoff-check-bad`` then read these views
back.

Why the reference differed
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing of each mode and corner is one OpenROAD session
(``timing/<mode>/<corner>/sta.tcl``). It reads that corner's Liberty, the
database and its own SPEF, sources the SDC from the project's root with
``::clock_tree_built`` set, propagates the clocks, sets on-chip variation and
reads the SPEF again. It writes the register that it took for each clock as a
``reference`` line in ``sta.tsv``. We compared run v8's hand-off session with
it input by input:

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Input
     - Run v8's hand-off session
     - Sign-off's session
     - Effect on the reference
   * - Database
     - ``6_final.odb``
     - ``layout/final.odb``, the same bytes
     - None
   * - Parasitics
     - ``6_final.spef``
     - ``parasitics/SS.spef`` and ``FF.spef``, the same nets and values as
       ``6_final.spef`` (ASAP7 has one rule set)
     - None
   * - Order
     - SDC read before the SPEF and again after it
     - SPEF, SDC, SPEF again
     - None at SS (second session below)
   * - Corners
     - SS only, for both modes
     - One session for each mode and corner
     - No FF file existed
   * - Derates, loads, drivers
     - From the same SDC
     - The same
     - None
   * - SEQ Liberty
     - The platform's files
     - Sign-off's copies, in which the ten clock-gate cells of each file have
       no ``when : "(ENA) + (!ENA * SE)"`` on the clock arc
     - The cause in ``shift``

Two sessions on run v8's database, each changing one input, settled it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Session, ``shift`` at SS
     - ``core_clk`` reference
   * - Sign-off's order and SPEF, the platform's SEQ files
     - ``u_repack.fifo_count[1]$_SDFF_PN0_/CLK``, and the lane clocks on
       ``u_lane_rx.wr_data`` registers, exactly run v8's ``frla_shift.sdc``
   * - Run v8's hand-off order, sign-off's SEQ copies
     - ``g_lane[3].u_deskew.fifo[190]$_DFFE_PP_/CLK``, sign-off's

With the platform's clock gates, OpenSTA passes no clock through a gate whose
``SE`` is held at 1, so in ``shift`` every register behind a gate drops out of
the mean and another register lies nearest to it. Which one that is follows
the gated registers' arrivals, so a rebuild can match sign-off by chance.

Each SDC session now reads the libraries, the database and the SPEF named in
sign-off's ``sta.tcl`` of the same mode and corner, in sign-off's order, and
then compares the reference pins of the file that it wrote with sign-off's
``reference`` lines. A difference stops ``make handoff``, and so does a
hand-off database that is not byte for byte the one that sign-off timed
(given ``5_route.odb`` of run v8, the session stopped there). On run v8 all four
files took sign-off's five references:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Clock
     - ``func`` and ``shift`` at SS
     - ``func`` and ``shift`` at FF
   * - ``core_clk``
     - ``g_lane[3].u_deskew.fifo[190]$_DFFE_PP_``
     - ``g_lane[2].u_deskew.correct_mask[9]$_SDFFCE_PN0P_``
   * - ``rx_clk0``
     - ``g_lane[0].u_elastic.g_entry[0].entry_data[34]$_DFF_P_``
     - ``g_lane[0].u_elastic.g_entry[0].entry_data[10]$_DFF_P_``
   * - ``rx_clk1``
     - ``g_lane[1].u_elastic.g_entry[7].entry_data[24]$_DFF_P_``
     - ``g_lane[1].u_elastic.g_entry[1].entry_data[19]$_DFF_P_``
   * - ``rx_clk2``
     - ``g_lane[2].u_elastic.g_entry[2].entry_data[25]$_DFF_P_``
     - ``g_lane[2].u_elastic.g_entry[2].entry_data[25]$_DFF_P_``
   * - ``rx_clk3``
     - ``g_lane[3].u_elastic.g_entry[1].entry_data[5]$_DFF_P_``
     - ``g_lane[3].u_elastic.g_entry[6].entry_data[6]$_DFF_P_``

The Liberty views and the LEF were written as before. ``frla.lef`` and
``frla_SS.lib`` equal run v8's files byte for byte, and ``frla_FF.lib`` holds
the same lines in another order. The Gray-bus report passed at both corners.

Read-back against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back now runs five sessions: the abstract, and one OpenSTA session
for each SDC at its corner, with the libraries of sign-off's timing of that
mode and corner, ``frla.v`` and ``frla.spef``. It first checks each SDC's
reference pins against sign-off's ``reference`` lines, and then each session's
worst slack against sign-off's figures ``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` in ``report.json``. A figure is sign-off's
worst item of its side (``setup``, ``output_setup`` and ``recovery``, or
``hold``, ``output_hold`` and ``removal``), as ``report_worst_slack`` gives
it. More than 1 ps apart fails. On run v8's views and report:

.. code-block:: text

   verdict session                        mode   corner check    hand-off   sign-off
   pass   frla_func_SS                   func   SS     setup        22.0       22.0
   pass   frla_func_SS                   func   SS     hold         17.2       17.2
   pass   frla_func_FF                   func   FF     setup       223.4      223.4
   pass   frla_func_FF                   func   FF     hold          1.7        1.7
   pass   frla_shift_SS                  shift  SS     setup        37.5       37.5
   pass   frla_shift_SS                  shift  SS     hold         19.5       19.5
   pass   frla_shift_FF                  shift  FF     setup       176.5      176.5
   pass   frla_shift_FF                  shift  FF     hold          1.7        1.7

Each slack equals sign-off's figure to the last digit of the report (for
example 37.524 ps against 0.037524 ns). The only warnings left are the Liberty's
STA-1212 lines and the five reset inputs without an input delay. No endpoint
is unconstrained in ``shift`` any more, so that warning is no longer accepted.

A first read-back with the platform's Liberty failed in ``shift``: 81.9 and
24.3 ps at SS, 403.6 and 7.6 ps at FF, with 14,658 unconstrained endpoints.
``g_lane[3].u_deskew.fifo[190]`` is itself behind a clock gate, so with those
files every port budget that counts from it is untimed as well. A router that
times ``shift`` must therefore use clock-gate models that pass the clock with
``SE`` held at 1, as sign-off's copies do.

Supply pins and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract session lists every ``VDD`` and ``VSS`` shape of ``frla.lef``
(layer and rectangle) with the number of feed points of
``signoff/frla.power.toml`` on it, and fails for each feed point that lies on
no shape of its own net. Run v8's LEF fails, as expected:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Net
     - LEF pin shapes
     - Feed points
     - On a pin shape
     - On none
   * - ``VDD``
     - 20, M7
     - 162
     - 114
     - 48
   * - ``VSS``
     - 20, M7
     - 123
     - 101
     - 22

Every point that misses lies above y = 102.5 um, at y = 113.4 or 135.0 um
(``VDD``) and 124.2 um (``VSS``). Thirteen of the 20 M7 pin shapes of each net
stop at y = 102.528 um, and the straps over the video macros, such as
``VDD`` at x = 132.2 um, are no pins at all. These 70 points are the
read-back's only failures (``handoff_check: 70 failures``, with every slack
row passed). The check stays in until the
floorplan makes every strap that the drop analysis feeds a LEF pin.

Rejected inputs
~~~~~~~~~~~~~~~

``make handoff-check-bad`` gives the read-back three bad inputs and expects a
verdict for each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Verdict on run v8's views
   * - ``tests/cases/handoff_unknown_pin.sdc`` as ``func`` at SS
     - Not standalone (``source /opt/signoff/sdc.tcl``), pin
       ``u_config.no_such_flop/CLK`` not found, and none of sign-off's five
       references
   * - ``frla_func_SS.sdc`` as ``func`` at FF
     - Four of five references are not sign-off's FF references. Its setup
       slack, 224.1 ps against 223.4 ps, is within 1 ps, so the reference
       check alone catches it
   * - ``tests/cases/handoff_report_changed.json`` (run v8's figures, with
       ``hold_slack_shift_SS_ns`` raised to 0.024312) against
       ``frla_shift_SS.sdc``
     - ``FAIL frla_shift_SS: worst hold slack 19.5 ps, sign-off's
       hold_slack_shift_SS_ns 24.3 ps, 4.8 ps apart (at most 1 ps)``

All three were rejected (``handoff-check-bad: the bad inputs were
rejected``).

Open
~~~~

The views and the check now depend on a sign-off run of the same database:
without ``build/signoff/frla/timing`` the SDC sessions and the read-back fail.
The hand-off still ships one SPEF, which serves both corners because sign-off's
SS and FF extractions are the same. A router reading ``shift`` with the
platform's clock-gate models sees the untimed registers and budgets above.
The GDS is still checked only for being present and not empty.
