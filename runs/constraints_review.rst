Lane clocks and exception review, run v3 database
=================================================

The four lane clocks ``rx_clk0`` to ``rx_clk3`` come from independent PHY
lanes, and no path joins two of them. We tried declaring them asynchronous
with ``set_clock_groups``, one group a lane clock and ``core_clk`` in none.
Sign-off's exceptions check rejected the groups, because they match no path.
The constraints now declare no clock groups, and the lane crossings keep their
``set_max_delay -ignore_clock_latency 800`` and ``set_false_path -hold``
towards and from ``core_clk``.

We dropped the groups for three reasons:

* No path joins two lane clocks. ``make lane-report`` counts 0 max and 0 min
  paths for each of the 12 ordered pairs in ``func`` and in ``shift``.
* A group would therefore match no path. Sign-off's exceptions check rejects
  such an exception, and the review of exceptions in *TCL command manual (2):
  timing constraints and design analysis*, section "Timing analysis report
  commands", with ``report_timing_exception`` and ``report_timing_ignored``,
  treats an exception that covers no path as a finding.
* A group would hide a path that a later change created between two lanes
  from the crossing checks. Without a group, such a path is timed between
  unrelated edges and fails sign-off.

Everything below ran on the final database of run v3 (``6_final.odb``, from
the release of that run) with sign-off's extracted SS and FF parasitics. No
flow stage was run again.

Trial with the groups
---------------------

The groups were added to ``frla_common.tcl`` and checked with
``flow/report_lanes.tcl`` at SS in both modes, once with the constraints of
commit 9699f29 and once with the groups. A clock group hides its paths even
from ``-unconstrained``, so with the groups the pairs were counted again
after ``unset_clock_groups``. Then ``signoff run signoff/frla.toml --only
sdc,constrained,exceptions,slack -D variant=base`` ran on the run v3
database with the groups and printed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 147 s
   FAIL  exceptions   2 of 3 items passed, 686 s
           fail paths: 1 of 11 exceptions match no path in any mode: set_clock_groups at constraints/frla_common.tcl:85
   PASS  constrained  19 of 19 items passed, 686 s
   PASS  sdc          26 of 26 items passed, 687 s
   figures: period_ns=0.941 setup_slack_ns=0.02599 hold_slack_ns=0.005009 timed_endpoints=56885 exceptions=11 excepted_endpoints=5656 max_delays_ns=0.8
   SIGNOFF FAIL frla (not signed off): 3 passed; failed: exceptions; not run: lock, design, ...

Slack, the constraint checks and the excepted endpoints (5,656) were as in
run v3. Only the paths item of the exceptions check failed, on the group.

Lane clocks without the groups
------------------------------

``make lane-report`` was run again with the groups removed. It prints
``clock groups: 0``, finds no path between any two lane clocks and lists the
same bounded crossing endpoints as the report of commit 9699f29 (``diff`` of
the two lists).

.. code-block:: text

   clock groups: 0
   bounded crossing endpoints: 176
   report_lanes: passed at corner slow
   clock groups: 0
   bounded crossing endpoints: 32
   report_lanes: passed at corner slow

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at SS, run v3 database
     - Before the groups
     - With the groups
     - Groups removed
   * - Paths between two lane clocks, as read (``func`` and ``shift``)
     - 0
     - 0
     - 0
   * - The same with the groups lifted
     - no groups
     - 0
     - no groups
   * - Crossing endpoints under the 800 ps bound, ``func`` / ``shift``
     - 176 / 32
     - 176 / 32
     - 176 / 32
   * - Crossing endpoints timed by the clock relation, or with a hold check
     - 0
     - 0
     - 0
   * - Worst slack of the bound in ``func``, lane to core / core to lane (ps)
     - 494.9 / 666.7
     - 494.9 / 666.7
     - 494.9 / 666.7
   * - Sign-off exceptions check
     - passed (run v3)
     - failed
     - not run

``make lane-report-bad`` moves ``rx_clk1`` onto the ``rx_clk0`` port
(``tests/cases/lane_clock_path.tcl``). With the groups, only the lifted count
saw that path. Now the report fails on the constraints as read:

.. code-block:: text

   FAIL 693 max paths from rx_clk0 to rx_clk1, as read
   FAIL 657 max paths from rx_clk1 to rx_clk0, as read
   lane_clock_path: the bad input was rejected

Exception review
----------------

The group was removed from the review's expected list
(``flow/report_exceptions.tcl``) and from its tables
(``flow/exception_table.tcl``). The report still parses a clock group, and
one in the constraints fails it as an exception that the review lacks. The
table generator fails on a report with an exception row that the mode does
not list. ``make exception-report`` ran in ``func`` and ``shift`` at SS and
FF, about 40 s a session, and ``make exception-doc EXCEPTION_RUN="run v3"``
wrote the tables of the constraints document (section Review) from the four
reports. The figures of rows 1 to 10 are those of the trial.

.. code-block:: text

   excepted endpoints 398
   timed endpoints 28445
   report_exceptions: passed in mode func at corner slow
   excepted endpoints 4970
   timed endpoints 4818
   report_exceptions: passed in mode shift at corner slow

FF gives the same counts in both modes. Against sign-off's record of run v3:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode at SS
     - Excepted, sign-off
     - Excepted, script
     - Timed, sign-off
     - Timed, script
   * - ``func``
     - 398
     - 398
     - 28,445
     - 28,445
   * - ``shift``
     - 5,258
     - 4,970
     - 28,440
     - 4,818
   * - Both
     - 5,656
     - 5,368
     - 56,885
     - 33,263

Sign-off's per-mode figures were read from its own audit of run v3, where
``func`` counts 4 x (40 + 40 + 4 + 4) + 23 + 23 and ``shift`` 4 x (40 + 40 + 4
+ 4) + 2,453 + 2,453. The ``shift`` difference of 288 is the 36 ``rd_data_reg``
endpoints a lane under exceptions 1 and 2 that plain OpenSTA leaves unclocked
behind their clock gate. The timed difference in ``shift`` has the same cause
on a larger scale, since with ``SE`` at 1 every register behind a clock gate
is unclocked in plain OpenSTA. The groups counted no endpoint, so the account
is the same with them and without them.

``make exception-report-bad`` shows each part failing:

.. code-block:: text

   FAIL exception 1 missing in mode func: set_max_delay 800 -ignore_clock_latency -from rx_clk2 -to core_clk
   FAIL exception not in the review: set_clock_groups -asynchronous -group rx_clk0 -group rx_clk1 -group rx_clk2 -group rx_clk3
   FAIL tests/cases/exceptions_row_missing.txt has 0 entries of exception 5, not 1
   FAIL tests/cases/exceptions_row_extra.txt has exception 12, which the review of mode func does not list

The first comes from the write-pointer bound of lane 2 lifted after reading
(``tests/cases/exception_missing.tcl``), the second from the lane clock groups
of the trial added after reading (``tests/cases/lane_clock_groups.tcl``). The
last two come from a report with the line of exception 5 taken out and from
one with the line of the groups added.

Not checked: a whole ``signoff run`` with the groups removed. The commands of
the ``func`` and ``shift`` SDCs are again those of run v3, so we expect its
verdict, but sign-off was not run on them. Also not checked are the flow SDC (exception 11 is in no
mode) and the ``shift`` endpoints behind the clock gates, which only sign-off
times.

Reset bounds and clock gate clones, run v8 database
---------------------------------------------------

A clean rebuild of run v8's inputs on another machine failed sign-off's
``record`` check: 6,790 excepted endpoints against the recorded 6,776, all 14
of them in ``shift``. Its placement differed from run v8's. The rebuild's
own files were not kept, so the cause was found on run v8's databases and on
a second clean rebuild on this machine (called build A below), each at the
clock tree and at global route, with ``flow/report_exceptions.tcl`` and
estimated parasitics.

Only the reset bounds (rows 5 and 6) changed between the placements. With
``test_mode`` at 1 the reset ports reach, besides the synchronous resets,
the ``ENA`` pin of 202 clock gates and of every clone that the clock tree
step makes of them by placement (``flow/clock_gates.tcl``). The bounds had
no end, so their coverage in ``shift`` was 1,757 + 202 + the number of those
clones, and each row counted it once:

.. code-block:: text

   exception   5      3013           37.5  set_max_delay 800 -ignore_clock_latency -from {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}
   exception   6      3013    not checked  set_false_path -hold -from {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}

On run v8's final database (sign-off's SS parasitics) the 3,013 endpoints
were 1,736 ``D`` pins of scan flops, 18 clear pins of synchronizer flops,
three outputs (``tun_valid``, ``pt_out_valid``, ``cfg_ready``) and 1,256
``ENA`` pins, 1,054 of them on clones. Build A had 1,057 such clones, nine
gates with one clone more or less than in run v8, and 3,016 endpoints. The
other machine's 14 are 2 x 7, seven clones more than run v8 under both rows.
Every other endpoint of the two rows was the same pin on both placements.

The ``ENA`` pins need no reset bound. In ``shift`` ``SE`` holds every gate
open, so ``ENA`` is never sampled, and in ``func`` the reset stops at its
synchronizers. Both bounds now end at ``[all_registers]`` and
``[all_outputs]`` (``constraints/frla_common.tcl``), with the reason above
them. Each ``ENA`` is still timed from the registers that drive it, and
the reset's path into it is now unconstrained. The review names the ends
``{all_registers all_outputs}`` in its key, and
``FRLA_ENDPOINTS`` makes it list the endpoints of each row, which the
comparisons below were made from.

.. list-table:: Endpoints of rows 5 and 6 in ``shift``, SS, each row
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database, parasitics
     - Before
     - After
     - Timed, before and after
   * - run v8 ``4_cts.odb``, estimated
     - 3,013
     - 1,757
     - 5,420
   * - build A ``4_cts.odb``, estimated
     - 3,016
     - 1,757
     - 5,424
   * - run v8 ``5_1_grt.odb``, estimated
     - 3,013
     - 1,757
     - 5,420
   * - build A ``5_1_grt.odb``, estimated
     - 3,016
     - 1,757
     - 5,424
   * - run v8 ``6_final.odb``, sign-off's SPEF
     - 3,013
     - 1,757
     - 5,420

After the change the 1,757 endpoints are the same pins on both placements.
In ``func`` the reset reaches no clock gate, and rows 5 and 6 count 23
before and 18 after on build A's ``5_1_grt.odb`` as on run v8's databases.
The timed count still follows the clones (5,424 against 5,420), because
every ``ENA`` is an endpoint of its own. Sign-off holds that figure to 2%,
not to an exact count.

On run v8's final database with sign-off's SS parasitics, the new
constraints except no endpoint that the old ones did not, in either mode,
and no endpoint timed before is lost in ``shift``. In ``func`` rows 5 and 6
went from 23 to 18 endpoints. The five that left (``_064200_/A``,
``_083079_/B``, ``_084194_/B``, ``_086373_/B``, ``_087258_/B``) are
bypass-gate inputs whose output ``test_mode`` holds constant, and they were
endpoints only under the bound, so the ``func`` timed count went from
29,047 to 29,042. The worst slack of row 5 is unchanged in ``shift`` (37.5
ps at SS, at ``tun_valid``) and moved from 536.3 to 557.9 ps in ``func``.
``make exception-report exception-doc EXCEPTION_RUN="run v8 database"``
then wrote the tables of the constraints document, and ``make
exception-report-bad`` rejected all four bad inputs.

.. list-table:: Run v8 final database, SS, ``flow/report_exceptions.tcl``
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Excepted, before
     - Excepted, after
     - Timed, before
     - Timed, after
   * - ``func``
     - 398
     - 388
     - 29,047
     - 29,042
   * - ``shift``
     - 6,090
     - 3,578
     - 5,420
     - 5,420

``signoff run signoff/frla.toml -j 2 -D variant=base --only
sdc,constrained,exceptions`` then ran on run v8's final database with the
new constraints (28 minutes) and printed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1672 s
   PASS  constrained  19 of 19 items passed, 1673 s
   PASS  sdc          26 of 26 items passed, 1674 s
   figures: timed_endpoints=58084 exceptions=10 excepted_endpoints=4254 max_delays_ns=0.8

Sign-off counts 4,254 = 388 + 4 x 88 + 2 x 1,757 in place of run v8's
6,776, and 58,084 timed endpoints in place of 58,089, the five bypass-gate
inputs of ``func`` fewer. Both follow from the netlist alone now, but
``runs/signoff.csv`` still holds run v8's 6,776, which ``record`` compares
exactly, so the next recorded sign-off must write it again. Since
``frla_common.tcl`` is an input of synthesis, ``make signoff`` builds the
design again from synthesis. Not run: the slack, ``record`` and the other
sign-off checks with the new constraints, and the hand-off views apart from
the read-back of a ``shift`` SDC written from them (``handoff_check.tcl``,
passed, worst slack 37.5 ps max and 24.3 ps min). The flow SDC reads the
same bounds, so the flow no longer builds the reset's paths into the clock
gate enables to 800 ps; no build has run with it yet.
