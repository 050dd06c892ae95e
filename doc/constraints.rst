Timing constraints
==================

``frla`` has five clocks, one per clock port. ``core_clk`` runs the core and
all 16 macros, and each ``rx_clkN`` runs the input register and the write side
of its lane's elastic buffer. The lane clocks are asynchronous to ``core_clk``
and to each other, and the only logic between them is the elastic buffer. The
constraints describe these clocks, the budgets at the ports and the few
exceptions that the crossings and resets need. Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty.

Every mode has its own SDC, and the three SDCs source one shared file.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``constraints/frla_func.sdc``
     - Mode ``func``: functional clocks, ``scan_en`` and ``test_mode`` held at 0
   * - ``constraints/frla_shift.sdc``
     - Mode ``shift``: all clocks at 10 ns, ``scan_en`` and ``test_mode`` held at 1
   * - ``constraints/frla_flow.sdc``
     - The SDC that the flow reads: functional clocks, ``scan_en`` and
       ``test_mode`` free
   * - ``constraints/frla_common.tcl``
     - Derates, drivers and loads, core-side and scan budgets, the lane
       crossings and the reset ports

Clocks
------

Each clock is created on its own port and named after it, as *Timing
constraints in practice, section 3: clock constraints* does for several master
clocks (subsection 2.3). There are no generated clocks. The clock gates are
ICG cells, which OpenSTA follows without a clock of their own.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 941
     - 10000
     - 30
     - 8
   * - ``rx_clk0`` to ``rx_clk3``
     - 3000
     - 10000
     - 90
     - 8

Before clock tree synthesis the clocks are ideal. The flow sets
``::clock_tree_built`` to 1 after the tree is built and sources
``frla_flow.sdc`` again. Each SDC then makes every clock propagated, and the
port budgets move to a reference pin at the mean clock arrival (see `Port
budgets`_). Reading an SDC twice in one session is safe, because every
command in it replaces its earlier setting.

ORFS reads a copy of the flow SDC from its results folder. The flow SDC
therefore looks for ``frla_common.tcl`` beside itself first, and then in
``$DESIGN_DIR/../constraints``. Note also that ORFS takes the synthesis clock
for ABC from the first ``-period`` in that file, which must stay the 941 ps of
``core_clk``.

Modes
-----

In ``func`` the test inputs are held low, as in operation. Every clock gate
then follows its enable, and every reset passes through its synchronizer.

In ``shift`` all five clock pins run at 100 MHz. ``scan_en`` at 1 selects the
scan input of every flop and opens every clock gate through its test enable.
``test_mode`` at 1 passes each reset port straight past its synchronizer, so
the tester controls the resets.

The flow reads neither mode. OpenSTA passes no edge through an ICG whose
``SE`` is held at 1, so with the shift SDC the registers behind the clock
gates would be unclocked and their shift paths would get no hold repair. The
flow SDC therefore leaves ``scan_en`` and ``test_mode`` free and times them
as core inputs from the mean ``core_clk`` arrival, with 0 ps outside. Their
paths into the lanes would fall under the 800 ps bound of the lane crossings
below, which is meant for the read pointer; since both inputs are static in
operation and in shift, the flow SDC bounds those paths at one lane period,
3,000 ps (exception 11). Sign-off applies the case analysis of each mode.

Operating conditions and ports
------------------------------

Cells and nets are derated by 5% early and late. The SRAM macros have only a
typical view, so their cell delays are derated by 10% instead, which makes
every SRAM figure an estimate. Every input, the clock ports included, is
driven by ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF.

Port budgets
------------

Core-side budgets count from the mean ``core_clk`` arrival at the registers,
because the router balances its tree to ours. The SDC takes the clock from
``at_mean_arrival``, which gives ``-clock core_clk`` before the tree and adds
``-reference_pin`` after it. Lane inputs count from the ``rx_clkN`` pin,
because the PHY launches data and clock together at our boundary.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Clock, reference
     - Max / min
     - Inside (setup)
     - Mode
   * - ``tun_data``, ``tun_valid``, ``tun_sop``, ``tun_eop`` (out)
     - ``core_clk``, mean
     - 420 / 0
     - 491
     - all
   * - ``tun_ready``, ``cfg_data``, ``cfg_valid`` (in)
     - ``core_clk``, mean
     - 470 / 0
     - 441
     - all
   * - ``cfg_ready`` (out)
     - ``core_clk``, mean
     - 420 / 0
     - 491
     - all
   * - ``pt_in_data``, ``pt_in_valid`` (in), ``pt_out_data``,
       ``pt_out_valid`` (out)
     - ``core_clk``, mean
     - 470 / 0
     - 441
     - all
   * - ``rx_dataN``, ``rx_validN`` (in)
     - ``rx_clkN``, pin
     - 1200 / 100
     - 1710
     - ``func``, flow
   * - ``rx_dataN``, ``rx_validN`` (in)
     - ``rx_clkN``, mean
     - 1200 / 100
     - 8710
     - ``shift``
   * - ``scan_in[c]``, ``scan_out[c]``
     - chain clock, mean
     - 30% of period / 0
     - 629 (core), 2010 (lanes), 6910 (shift)
     - all

"Inside" is the period less the outside delay and the setup uncertainty. For
example ``cfg_data`` leaves 941 - 470 - 30 = 441 ps from the pin to the first
register, less its setup time.

The scan budget is ours to choose. Chains 0 to 3 shift on ``rx_clk0`` to
``rx_clk3`` and chains 4 to 15 on ``core_clk``. We give each scan port 30% of
its chain clock's period outside, 3 ns at the 10 ns shift clock, which leaves
the tester or the router a third of the cycle on each side. The same share
applies in the functional clocks (282 ps on ``core_clk``, 900 ps on the lane
clocks), because ``scan_in`` still reaches the ``SI`` pins there and
``scan_out`` is driven by a functional flop. A chain head or tail has then
at least 600 ps to cross the die.

In ``shift`` the functional ports keep their budgets, so that every port and
endpoint stays constrained, but the lane inputs count from the mean arrival.
The specification gives shift budgets for none of them, and the pin reference
is only meaningful for the PHY's functional launch.

Note that the lane inputs' minimum of 100 ps is counted from the pin, so every
picosecond of ``rx_clkN`` insertion delay at the input register comes out of
that hold margin at FF.

Crossings and resets
--------------------

Between ``core_clk`` and a lane clock only these paths exist:

* the Gray write pointer ``g_lane[N].u_elastic.wr_ptr_gray`` into
  ``u_wr_ptr_sync.stage1`` (``rx_clkN`` to ``core_clk``)
* the Gray read pointer ``rd_ptr_gray`` into ``u_rd_ptr_sync.stage1``
  (``core_clk`` to ``rx_clkN``)
* the entries ``g_entry[e].entry_data`` into ``rd_data_reg`` (``rx_clkN`` to
  ``core_clk``), which are read only after the synchronized write pointer
  shows them written

*TCL command manual (2): timing constraints and design analysis*, section
"Clock groups and routing control", declares such clocks asynchronous with
``set_clock_groups``. That would also remove the upper bound that the Gray
buses rely on. We keep the intent and write each direction as
``set_max_delay -ignore_clock_latency 800`` plus ``set_false_path -hold``,
which is how the same manual's section "Path delays and timing exceptions"
treats a two-flop synchronizer (its ``-datapath_only``). The bound counts
clock-to-output, wire and setup, and leaves out both clock trees. For
example, a write-pointer bit that leaves its flop 60 ps after the ``rx_clk0``
edge at that flop and needs 20 ps of setup at ``stage1`` may spend 720 ps on
its wire. The 250 ps spread limit of each Gray bus is not an SDC
constraint. It is measured from the timing reports for the Gray-bus report.

No path joins two lane clocks, and no exception or clock group is written
between them. ``make lane-report`` finds no such path in ``func`` or
``shift`` (see `Review`_). We leave out a ``set_clock_groups`` for the lane
clocks for three reasons:

* It would match no path. Sign-off's exceptions check rejects an exception
  that matches no path in any mode, and it rejected the groups when they were
  tried on the run v3 database.
* The manual's section "Timing analysis report commands" reviews exceptions
  with ``report_timing_exception`` and ``report_timing_ignored``, and an
  exception that covers no path is a finding of that review.
* A later change that joined two lanes would be hidden by a group from the
  crossing checks. Without one, such a path is timed between unrelated edges
  and fails sign-off, which is where it should be caught.

OpenSTA finds no common period for 941 ps and 3000 ps (warning 1010). This
does not matter, because the bound replaces the clock relation on every
crossing path.

The reset ports ``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are asserted
asynchronously and released through ``frla_reset_sync``, so they have no
input delay. They get the same 800 ps bound and no hold or removal check,
both ending at the registers and the output ports. In ``func`` their paths
end at the clear pins of the 18 reset synchronizer flops. In ``shift`` and in
the flow, ``test_mode`` lets them through to the synchronous reset of every
flop, and the flow builds their buffer trees to the same bound.

With ``test_mode`` at 1 a reset port also reaches the enable (``ENA``) of
most clock gates, since a gate opens while its registers are reset. We leave
those enables out of the bound. In ``shift`` ``SE`` holds every gate open,
so ``ENA`` is never sampled, and in ``func`` the reset stops at its
synchronizers. The clock tree step also clones each gate by placement
(``flow/clock_gates.tcl``), and every clone has its own ``ENA``. While the
bound had no end, its coverage in ``shift`` was 1,757 register and port
endpoints plus the 202 gates that the reset reaches and their clones, which
was 1,054 in run v8 and 1,057 in a later build of the same inputs. Named
ends keep it at 1,757 on any placement. Each ``ENA`` is still timed from the
registers that drive it, and only the reset's path into it is unconstrained.

Exceptions
----------

Every exception has its reason in a comment right above it. The crossing
exceptions are written once in a loop over the lanes, so each row stands for
four commands.

.. list-table::
   :header-rows: 1
   :widths: 5 23 22 28 22

   * - No.
     - Exception (file, modes)
     - Reason
     - Paths covered
     - Proof
   * - 1
     - ``set_max_delay -ignore_clock_latency 800 -from rx_clkN -to core_clk``
       (common, all)
     - Write pointer and entries cross between asynchronous clocks and must
       arrive within 800 ps
     - Write pointer into ``u_wr_ptr_sync.stage1/D`` and entries into
       ``rd_data_reg/D``. In ``shift`` plain OpenSTA shows only the pointer,
       since ``rd_data_reg`` sits behind a clock gate held open by ``SE``
     - ``signoff`` crossings (synchroniser and qualified entries), slack at SS
       and FF, Gray-bus report
   * - 2
     - ``set_false_path -hold -from rx_clkN -to core_clk`` (common, all)
     - No hold relation exists between asynchronous clocks
     - The paths of row 1, with no hold check
     - ``signoff`` crossings, bench runs with independent rx clock phases
   * - 3
     - ``set_max_delay -ignore_clock_latency 800 -from core_clk -to rx_clkN``
       (common, all)
     - Read pointer crosses between asynchronous clocks and must arrive
       within 800 ps
     - Read pointer into ``u_rd_ptr_sync.stage1/D``. In the flow the paths
       from ``scan_en`` and ``test_mode`` fall under exception 11 instead
     - ``signoff`` crossings (synchroniser entry), slack at SS and FF,
       Gray-bus report
   * - 4
     - ``set_false_path -hold -from core_clk -to rx_clkN`` (common, all)
     - As row 2
     - The paths of row 3, with no hold check
     - As row 2
   * - 5
     - ``set_max_delay -ignore_clock_latency 800 -from`` reset ports
       (common, all)
     - Asynchronous assertion, synchronized release, bounded like the
       crossings
     - Registers and outputs. ``func``: clear pins of the nine
       synchronizers. ``shift`` and flow: also the synchronous resets and
       three outputs, but no clock gate enable
     - ``signoff`` crossings (reset entry in ``func``), bench tests of each
       reset alone in mid-traffic
   * - 6
     - ``set_false_path -hold -from`` reset ports (common, all)
     - Removal is not needed because the release is synchronized
     - The paths of row 5, with no hold or removal check
     - As row 5
   * - 7
     - ``set_case_analysis 0 scan_en`` (``func``)
     - Held low in operation
     - Every endpoint that ``scan_en`` reaches, held constant
     - ``signoff`` equivalence in functional mode (``[[inserted]]`` holds
       ``scan_en`` at 0)
   * - 8
     - ``set_case_analysis 0 test_mode`` (``func``)
     - Held low in operation, so resets pass their synchronizers
     - Every endpoint that ``test_mode`` reaches, held constant, so the
       reset ports end at the synchronizers
     - ``signoff`` crossings (reset entry)
   * - 9
     - ``set_case_analysis 1 scan_en`` (``shift``)
     - Shift selects ``SI`` and opens every clock gate
     - Every endpoint that ``scan_en`` reaches, held constant
     - Scan shift simulation through every chain
   * - 10
     - ``set_case_analysis 1 test_mode`` (``shift``)
     - The tester controls resets during shift
     - Every endpoint that ``test_mode`` reaches, held constant
     - ``signoff`` crossings (test-mode entry of the resets), scan shift
       simulation
   * - 11
     - ``set_max_delay -ignore_clock_latency 3000 -from {scan_en test_mode}
       -to rx_clkN`` (flow only)
     - Both inputs are static in operation and in shift; the 800 ps of
       exception 3 is meant for the read pointer
     - 24 endpoints a lane (clock gates and reset logic of the rx side); the
       port exception takes precedence over the clock-to-clock bound
     - Not timed in sign-off, where rows 7 to 10 hold both inputs constant

Review
------

The reference manual above reviews exceptions with its exception and
ignored-path reports, section "Timing analysis report commands". OpenSTA has
neither, so ``flow/report_exceptions.tcl`` (``make exception-report``) counts
what each exception covers on the final database, in a session for each mode
and corner with sign-off's extracted parasitics. It reads the mode's SDC with
the clocks propagated, writes the constraints back with ``write_sdc`` and takes
every exception from that file, so each is reviewed as OpenSTA resolved it,
with one entry a lane for rows 1 to 4. The script fails when an exception of
the table above is missing, when the constraints hold one that the table
lacks, when a max delay or a false path matches no path, or when a line of the
written constraints cannot be parsed.

A max delay covers the endpoints of the paths that it bounds, and its worst
slack is that of the bound. A false path leaves no path to report, so the
script lifts it (``unset_path_exceptions -hold``), counts the endpoints of
the paths that appear and sets it again. Its hold is not checked, so it has
no slack. A case analysis covers every endpoint that its port reaches through
any arc, and holds it constant. The script would lift a clock group in the
same way with ``unset_clock_groups``. The constraints hold none, and one
added to them fails the review as an exception that the table lacks.

The tables below come from the final database of run v8, read with the
constraints in which the reset bounds end at the registers and outputs. ``make
exception-doc`` writes them from the reports (``flow/exception_table.tcl``) and
fails when a mode, a corner or an exception is missing, or when a report holds
an exception that the review does not list, so a later run
replaces them with ``make exception-report exception-doc EXCEPTION_RUN="run
NAME"``.

.. Exception tables begin. Generated by 'make exception-doc' (flow/exception_table.tcl), do not edit.

.. list-table:: Exception 1, ``set_max_delay -ignore_clock_latency 800`` from ``rx_clkN`` to ``core_clk``
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``func``, SS
     - 160 (40 a lane)
     - 498.5
   * - ``func``, FF
     - 160 (40 a lane)
     - 640.4
   * - ``shift``, SS
     - 16 (4 a lane)
     - 664.0
   * - ``shift``, FF
     - 16 (4 a lane)
     - 732.5

.. list-table:: Exception 2, ``set_false_path -hold`` from ``rx_clkN`` to ``core_clk``
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``func``, SS
     - 160 (40 a lane)
     - not checked
   * - ``func``, FF
     - 160 (40 a lane)
     - not checked
   * - ``shift``, SS
     - 16 (4 a lane)
     - not checked
   * - ``shift``, FF
     - 16 (4 a lane)
     - not checked

.. list-table:: Exception 3, ``set_max_delay -ignore_clock_latency 800`` from ``core_clk`` to ``rx_clkN``
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``func``, SS
     - 16 (4 a lane)
     - 660.4
   * - ``func``, FF
     - 16 (4 a lane)
     - 730.8
   * - ``shift``, SS
     - 16 (4 a lane)
     - 660.4
   * - ``shift``, FF
     - 16 (4 a lane)
     - 730.8

.. list-table:: Exception 4, ``set_false_path -hold`` from ``core_clk`` to ``rx_clkN``
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``func``, SS
     - 16 (4 a lane)
     - not checked
   * - ``func``, FF
     - 16 (4 a lane)
     - not checked
   * - ``shift``, SS
     - 16 (4 a lane)
     - not checked
   * - ``shift``, FF
     - 16 (4 a lane)
     - not checked

.. list-table:: Exception 5, ``set_max_delay -ignore_clock_latency 800`` from the reset ports to the registers and outputs
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``func``, SS
     - 18
     - 557.9
   * - ``func``, FF
     - 18
     - 673.7
   * - ``shift``, SS
     - 1,757
     - 37.5
   * - ``shift``, FF
     - 1,757
     - 176.5

.. list-table:: Exception 6, ``set_false_path -hold`` from the reset ports to the registers and outputs
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``func``, SS
     - 18
     - not checked
   * - ``func``, FF
     - 18
     - not checked
   * - ``shift``, SS
     - 1,757
     - not checked
   * - ``shift``, FF
     - 1,757
     - not checked

.. list-table:: Exception 7, ``set_case_analysis 0 scan_en``
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``func``, SS
     - 14,538
     - held constant
   * - ``func``, FF
     - 14,538
     - held constant

.. list-table:: Exception 8, ``set_case_analysis 0 test_mode``
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``func``, SS
     - 2,995
     - held constant
   * - ``func``, FF
     - 2,995
     - held constant

.. list-table:: Exception 9, ``set_case_analysis 1 scan_en``
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``shift``, SS
     - 14,538
     - held constant
   * - ``shift``, FF
     - 14,538
     - held constant

.. list-table:: Exception 10, ``set_case_analysis 1 test_mode``
   :header-rows: 1
   :widths: 30 40 30

   * - Mode, corner
     - Endpoints
     - Worst slack (ps)
   * - ``shift``, SS
     - 2,995
     - held constant
   * - ``shift``, FF
     - 2,995
     - held constant

.. list-table:: Endpoints under a max delay or a false path, run v8 database
   :header-rows: 1
   :widths: 30 35 35

   * - Mode, corner
     - Excepted
     - Timed
   * - ``func``, SS
     - 388
     - 29,042
   * - ``shift``, SS
     - 3,578
     - 5,420
   * - Both modes, SS
     - 3,966
     - 34,462
   * - ``func``, FF
     - 388
     - 29,042
   * - ``shift``, FF
     - 3,578
     - 5,420
   * - Both modes, FF
     - 3,966
     - 34,462
.. Exception tables end.

Sign-off's record of run v8 counts 6,776 excepted endpoints of 58,089 timed
(``excepted_endpoints`` and ``timed_endpoints``). Both are summed over the two
modes at SS. Every max delay and false path counts the endpoints that it
covers, once for each lane, and case analysis counts none. The script gives
398 excepted and 29,047 timed in ``func``, and 6,090 and 5,420 in ``shift``
(run v8, SS, the same counts as in run v7), with the reset bounds not yet
ending at the registers and outputs. With those ends the script gives 388
and 29,042 in ``func`` and 3,578 and 5,420 in ``shift`` on the same
database. The five ``func`` endpoints that left are bypass-gate inputs
whose output ``test_mode`` holds constant, so nothing behind them was timed. In run v5 sign-off's record was 5,724 of 56,959, against the
script's 398 and 28,482 in ``func`` and 5,038 and 4,855 in ``shift``; there,
taking sign-off's ``func`` figures as equal to the script's (as read per mode
in run v3), sign-off counted 5,326 excepted in ``shift``, and the difference
of 288 = 4 x 36 x 2 was the ``rd_data_reg`` endpoints under rows 1 and 2,
which plain OpenSTA leaves unclocked behind clock gates whose ``SE`` is held
at 1 (see `Modes`_) and sign-off times. Sign-off's audit of run v8 shows the
same split (``timing/shift/SS/audit.tsv``: 40 endpoints a lane under rows 1
and 2, 3,013 under rows 5 and 6), so 6,776 - 398 = 6,378 in ``shift``
against the script's 6,090 leaves 288 again.

``flow/report_lanes.tcl`` (``make lane-report``) finds no path between any
two lane clocks in either mode at SS on the database of run v8, as on runs v3, v5 and v7,
and reports ``clock groups: 0``. Every crossing endpoint between ``core_clk`` and a lane
clock is under the 800 ps bound, 176 in ``func`` and 32 in ``shift``, with no
hold check. The trial with the lane clock groups and sign-off's verdict on it
are recorded in *Lane clocks and exception review, run v3 database*.

Not reviewed here: the flow SDC, whose exception 11 is in no mode, and the
hold slack under rows 2, 4 and 6, which no tool checks. The standalone SDCs of
the hand-off views are read back against the final netlist by ``make
handoff-check`` (*Hand-off views and their read-back*), last on run v8's
database, where it passed in 3 sessions and rejected its bad SDC.
