Lane clock groups and exception review, run v3 database
=======================================================

The four lane clocks ``rx_clk0`` to ``rx_clk3`` are now declared asynchronous
in ``constraints/frla_common.tcl``, with one group for each lane clock and
``core_clk`` in none, so ``func``, ``shift`` and the flow SDC all carry them.
No path joins two lane clocks, so the groups change no timed path today. They
keep a path between two lanes from ever being timed against an unrelated
edge. The crossings between ``core_clk`` and each lane clock keep their
``set_max_delay -ignore_clock_latency 800`` and ``set_false_path -hold``, since
a group would remove that bound (``doc/constraints.rst``, Crossings and
resets).

Everything below ran on the final database of run v3 (``6_final.odb``, from
the release of that run) with sign-off's extracted SS and FF parasitics. No
flow stage was run again.

Lane clocks before and after
----------------------------

``flow/report_lanes.tcl`` (``make lane-report``) was run at SS in both modes,
once with the constraints of commit 9699f29 and once with the groups. For
each of the 12 ordered pairs of lane clocks it counts max and min paths with
``-unconstrained``. A clock group hides its paths even from
``-unconstrained``, so with the groups the pairs are counted again after
``unset_clock_groups``, which shows that no path exists at all. It also lists
every endpoint between ``core_clk`` and a lane clock and fails if one is not
under the 800 ps bound or has a hold check.

.. code-block:: text

   clock groups: 1
     set_clock_groups -name lane_clocks -asynchronous  -group [get_clocks {rx_clk0}] -group [get_clocks {rx_clk1}] -group [get_clocks {rx_clk2}] -group [get_clocks {rx_clk3}]

   from      to        delay       bounded     other worst slack
   rx_clk2   core_clk  max              40         0      494.9
   core_clk  rx_clk2   max               4         0      666.7

   lane clock pairs, without clock groups
   from      to              max       min
   rx_clk0   rx_clk1           0         0
   ...
   report_lanes: passed at corner slow

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure at SS
     - ``func`` before
     - ``func`` after
     - ``shift`` before
     - ``shift`` after
   * - Paths between two lane clocks, as read (12 pairs, max and min)
     - 0
     - 0
     - 0
     - 0
   * - The same with the groups lifted
     - no groups
     - 0
     - no groups
     - 0
   * - Crossing endpoints under the 800 ps bound
     - 176
     - 176
     - 32
     - 32
   * - Crossing endpoints timed by the clock relation, or with a hold check
     - 0
     - 0
     - 0
     - 0
   * - Worst slack of the bound, lane to core / core to lane (ps)
     - 494.9 / 666.7
     - 494.9 / 666.7
     - 663.5 / 666.7
     - 663.5 / 666.7

The lists of bounded endpoints are identical before and after in both modes
(``diff`` of the two reports). ``shift`` has 4 endpoints a lane into
``core_clk`` where ``func`` has 40, because plain OpenSTA leaves
``rd_data_reg`` unclocked behind its clock gate with ``SE`` at 1.
``make lane-report-bad`` moves ``rx_clk1`` onto the ``rx_clk0`` port
(``tests/cases/lane_clock_path.tcl``). The report then fails with
``FAIL 693 max paths from rx_clk0 to rx_clk1, without clock groups``, which
also shows that only the lifted count sees such a path.

Sign-off
--------

``signoff run signoff/frla.toml --only sdc,constrained,exceptions,slack -D
variant=base --out build/so_sdc`` on the run v3 database, with the groups,
printed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 147 s
   FAIL  exceptions   2 of 3 items passed, 686 s
           fail paths: 1 of 11 exceptions match no path in any mode: set_clock_groups at constraints/frla_common.tcl:85
   PASS  constrained  19 of 19 items passed, 686 s
   PASS  sdc          26 of 26 items passed, 687 s
   figures: period_ns=0.941 setup_slack_ns=0.02599 hold_slack_ns=0.005009 timed_endpoints=56885 exceptions=11 excepted_endpoints=5656 max_delays_ns=0.8
   SIGNOFF FAIL frla (not signed off): 3 passed; failed: exceptions; not run: lock, design, ...

The reason comment is accepted (``0 of 11 exceptions have no reason``), and
slack, the constraint checks and the excepted endpoints (5,656) are as in run
v3. The exceptions check fails on its paths item, because the group matches
no path in either mode, which is exactly what the design intends. The groups
are kept on this branch, so until this is settled a whole ``signoff run``
fails its exceptions check on them. Dropping the ``set_clock_groups`` command
restores the verdict of run v3.

Exception review
----------------

``make exception-report`` ran ``flow/report_exceptions.tcl`` in ``func`` and
``shift`` at SS and FF, one session each, and ``make exception-doc`` wrote the
tables of ``doc/constraints.rst`` (Review) from its four reports. Each session
took about one minute. The summary lines were:

.. code-block:: text

   excepted endpoints 398
   timed endpoints 28445
   report_exceptions: passed in mode func at corner slow
   excepted endpoints 4970
   timed endpoints 4818
   report_exceptions: passed in mode shift at corner slow

FF gives the same counts in both modes. Against sign-off's record:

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
is unclocked in plain OpenSTA.

``make exception-report-bad`` shows both parts failing. With the write-pointer
bound of lane 2 lifted after reading (``tests/cases/exception_missing.tcl``)
the report prints ``FAIL exception 1 missing in mode func: set_max_delay 800
-ignore_clock_latency -from rx_clk2 -to core_clk``, and with the line of
exception 5 taken out of a report (``tests/cases/exceptions_row_missing.txt``)
the table generator stops with ``has 0 entries of exception 5, not 1``.

Not checked: the flow SDC (exception 11 is in no mode), and the ``shift``
endpoints behind the clock gates, which only sign-off times.
