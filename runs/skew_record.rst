Skew record: test=skew on the RTL and the final netlist
=======================================================

The customer's record asks for a run with independent rx clock phases and 96
characters of lane skew that shows lane lock and no lost or corrupted
character. ``make skew-record`` (``tests/skew_record.py``) runs ``test=skew``
with Verilator on the RTL and on the netlist of a routed database, and fails
unless each log holds every record line, a lane at 96 characters, zero lost
and zero corrupted characters and one BENCH PASS. ``make skew-record-bad``
changes one payload character on lane 2 and must fail; it reported
"corrupted characters 4" with 14,343 of 14,344 characters equal, and failed.

The run below used the testbench of commit 5b13a3e. It was first run on the
RTL and the final netlist of run v3, and again on the RTL and the final
netlist of run v5 (``6_final.v`` of that run's database, in its clean clone),
on the RTL and the final netlist of run v7 (``make skew-record``'s command
in run v7's clone, both ``pass``, the netlist's ``skew:`` lines equal to the
RTL's word for word, one BENCH PASS), and on the RTL and the final netlist of
run v8, the signed-off run of release 1.0 (the same command in run v8's
clone, beside its ``make signoff``; both ``pass``, the 14 ``skew:`` lines of
each log equal to run v7's), and on the RTL and the final netlist of run
v11, the signed-off run of release 1.1 (the same command in run v11's clone
on 25 December, 05:22 to 05:49 UTC, after its sign-off run; both ``pass``,
netlist build 1,227 s and run 96 s, the 14 ``skew:`` lines of each log equal
to run v8's), and on the RTL and the final netlist of run v15, the
signed-off run of release 1.3, with the testbench of commit 4ae61c4 (the
same command in run v15's clone on 26 December, 17:35 to 18:02 UTC, after
its ``make signoff``; both ``pass``, netlist build 1,329 s and run 102 s,
the 14 ``skew:`` lines of each log equal to run v5's below, word for word),
and on the RTL and the final netlist of run v16, the signed-off run of
release 1.4, with the testbench of commit dfd7cd7 (the same command in run
v16's clone on 26 December, 22:58 to 23:25 UTC, after its ``make signoff``;
both ``pass``, netlist build 1,343 s and run 84 s, the 14 ``skew:`` lines of
each log equal to run v5's below, word for word), with the platform's cell models, the macro models and ``+output_delay_ns=0.1``
for the flop models' output delay. The four logs of runs v3 and v5 have the
same ``skew:`` lines, word for word, and one BENCH PASS each, and those of
runs v7 and v8 print the same lines again. Run v5's:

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
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Lane
     - Skew (characters)
     - rx clock phase (ns)
     - Locked by core cycle
   * - 0
     - 0
     - 0.657
     - 801
   * - 1
     - 96
     - 1.993
     - 971
   * - 2
     - 31
     - 2.334
     - 1,575
   * - 3
     - 64
     - 0.464
     - 915

The lanes were aligned by core cycle 2,417. Of 26,028 characters taken in,
14,344 were the payload of 30 packets, and all 14,344 were delivered and
compared equal with the reference model. In run v5, building took 310 s for
the RTL and 1,288 s for the netlist, with sign-off running beside it, and the
runs under 1 s and 98 s:

.. code-block:: text

   skew_record rtl: pass, build 310 s, run 0 s, log build/sim/skew_record/rtl/base/skew.log
   skew_record netlist: pass, build 1288 s, run 98 s, log build/sim/skew_record/netlist/base/skew.log

Run v8's, whose final database signed off:

.. code-block:: text

   skew_record rtl: pass, build 247 s, run 0 s, log build/sim/skew_record/rtl/base/skew.log
   skew_record netlist: pass, build 1043 s, run 89 s, log build/sim/skew_record/netlist/base/skew.log

Run v9's final netlist, whose sign-off failed only its routing and DRC checks,
gave the same record lines (lanes at 0, 96, 31 and 64 characters, aligned by
core cycle 2,417, 14,344 characters compared, 0 lost, 0 corrupted):

.. code-block:: text

   skew_record rtl: pass, build 387 s, run 1 s, log build/sim/skew_record/rtl/base/skew.log
   skew_record netlist: pass, build 1302 s, run 108 s, log build/sim/skew_record/netlist/base/skew.log

Not run by this script: the record on the synthesized netlist. Sign-off's own
gate-level check runs ``test=skew`` on both netlists of each full run, and
passed 24 of 24 in runs v5, v7, v8 and v9.
