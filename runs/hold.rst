Hold margin from the clock tree through global route
====================================================

Run v8 signed off with +1.7 ps of hold at FF, on the scan path from
``u_config.g_queue[2].entry_word[39]`` to ``g_queue[3].entry_word[35]/SI``,
and a clean rebuild of the same commit gave +5.8 ps. The flow repairs hold to
``HOLD_SLACK_MARGIN`` = 10 ps (``flow/config_late.mk``) after the clock tree
and again at global route. This record explains why the global route repair
ended short of that margin, and the fix in ``flow/grt_pre.tcl``.

What the stages do
------------------

Both stages load the slow and the fast corner and read the flow constraints
(``constraints/frla_flow.sdc``), in which ``scan_en`` and ``test_mode`` are
left free. Shift paths into the ``SI`` pins are therefore timed and repaired
together with the functional paths. The tree stage repairs in
``flow/cts_post.tcl`` after the constraints are read again with propagated
clocks. Run v8's tree stage left +9.73 ps after legalization
(``4_1_cts.log``). The global route stage then runs the stock
``global_route.tcl``: ``repair_design``, ``repair_timing`` with 10 ps of
setup and hold margin, legalization and an incremental reroute.

Cause
-----

At global route the estimated wires moved hold at FF well below the tree's
figure: the repair started at -29.0 ps on the data pins of the
``u_repack.g_video[2]`` SRAMs, with 802 endpoints under 10 ps. Run v8's log
then reads::

    [INFO RSZ-0046] Found 802 endpoints with hold violations.
        final |       0 |       8 |            0 |    +0.4% |   5.721 |   0.000 | u_passthrough.out_data[100]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8 hold buffers.

The stage was run again on a copy of run v8's ``4_cts.odb`` with the
repair's debug output (``set_debug_level RSZ repair_hold 3``, otherwise the
same scripts), and it repeated these lines exactly. The debug output shows
what happened. The first pass worked through all 802 endpoints. The second
pass found 29 endpoints still under the margin and buffered each of them,
but some of these buffers were taken out again before the repair returned
(``hold14869`` and ``hold14870`` on ``u_passthrough.out_data[100]/SI``, and
``hold14884``, are missing from run v8's ``5_1_grt.odb``), and the repair
stopped there with RSZ-0064. "Inserted 8 hold buffers" is a net count of
the last pass: run v8's ``5_1_grt.odb`` holds 1,053 more hold buffers than
its ``4_cts.odb`` (5,763 against 4,710).

Setup did not block the repair. The endpoints left over had 240 to 800 ps of
setup slack at SS, and the worst setup slack stayed at +11.4 ps. Nor was
the repair confined to one corner: it takes the worst slack of both corners,
and every endpoint left under 10 ps is under it at FF only.

Two further effects apply after the repair:

- Legalization and the incremental reroute follow the repair without a
  second look at hold. On run v8's final ``5_1_grt.odb`` the worst hold at
  FF is -0.50 ps (``u_repack.g_video[2].u_video_lo.u_ram/wd_in[50]``), which
  the repair had left above +5.7 ps.
- The input ports' budgets count from a reference register picked by
  ``at_mean_arrival`` when the tree stage read the constraints, and
  ``4_cts.sdc`` keeps that pick. Picked afresh on the routed layout, as
  sign-off does, the reference clock arrives 1.9 ps earlier at FF in the
  flow constraints and 7.4 ps earlier in the shift constraints
  (``constraints/frla_shift.sdc``). Every port path into a flop loses that
  much hold slack (74 ``pt_in_data`` paths into
  ``u_passthrough.stage1_data`` and five ``cfg_data`` paths under 10 ps in
  the flow constraints, and 18 ``cfg_data`` paths in the shift
  constraints).

The sign-off path itself read +10.49 ps at FF after global route in run v8.
Its launch flop (an SDFHx1) drives 14 fF through a 76 ps slew on the
estimate and 10.6 fF on sign-off's extraction, and the two leaf clocks came
out closer at sign-off, so it lost 8.8 ps between global route and sign-off.
A 10 ps margin at global route does not cover such a path.

Fix
---

``flow/grt_pre.tcl`` wraps ``repair_timing`` as it already wraps
``global_route``. After the stock call the wrapper runs ``repair_timing
-hold`` again with a target of the margin plus 2 ps, up to four times and
while the worst hold still improves. After the legalization and reroute
that follow, hold is read again on the rerouted nets, and if the worst
endpoint is under the margin plus 1 ps the repair, legalization and
incremental reroute run once more. A target of the margin plus 8 ps was
tried first. It gave 7,969 endpoints to repair, at about 150 endpoints a
minute, and was stopped.

Results
-------

The global route step (``do-5_1_grt``, 4 threads) was run on copies of run
v8's ``4_cts.odb`` and ``4_cts.sdc`` in a scratch folder. Each result
database was then timed in one OpenSTA session per mode with both corners,
the constraints read afresh from ``constraints/`` and the parasitics
estimated from global routing, as the stage estimates them. "Before" is run
v8's own ``5_1_grt.odb``.

==========================  =============  =============
Global route result         Before (v8)    After (fix)
==========================  =============  =============
Worst hold, flow, SS        +10.09 ps      +12.00 ps
Worst hold, flow, FF        -0.50 ps       +10.12 ps
Worst hold, func, SS        +10.09 ps      +12.00 ps
Worst hold, func, FF        -0.50 ps       +10.12 ps
Worst hold, shift, SS       +21.47 ps      +21.47 ps
Worst hold, shift, FF       +3.25 ps       +5.20 ps
Endpoints under 10 ps, FF   87 flow,       0 flow,
                            87 func,       0 func,
                            21 shift       12 shift
Worst setup, SS             +11.42 ps      +11.42 ps
Hold buffers added          1,053          2,259
Design area                 18,411 um2     18,499 um2
Total overflow              0              0
==========================  =============  =============

The stage log of the fixed run reads::

    [INFO FLW-0981] hold repair round 1 from 5.72 ps to 12.0 ps
    [INFO FLW-0982] worst hold 5.72 ps after repair, target 12.0 ps
    [INFO FLW-0983] worst hold 3.80 ps after legalization
    [INFO FLW-0981] hold repair round 1 from 3.80 ps to 12.0 ps
    [INFO FLW-0981] hold repair round 2 from 11.84 ps to 12.0 ps
    [INFO FLW-0982] worst hold 11.84 ps after repair, target 12.0 ps
    [INFO FLW-0983] worst hold 11.84 ps after legalization

The first extra round improved the other endpoints but again lost the
buffer on ``out_data[100]/SI``. The check after legalization found 3.80 ps
and repaired it. The initial global route reports 0 overflow on every
layer, and no incremental reroute wrote a congestion report.

The shift constraints still leave 12 endpoints under 10 ps at FF, and the
worst is +5.20 ps: 10 ``cfg_data`` paths into ``u_config.request_data``
and ``request_valid``, and two scan paths from ``scan_in`` ports. All are
port paths, which lose the 7.4 ps of the shift constraints' reference pick.
The repair works on the flow constraints only, so it can't see them, and
the same paths read at least +10.1 ps in the flow constraints. They need
either a repair against the shift constraints or a port budget that holds
in both modes; both lie outside this stage's scripts.

Not checked
-----------

Only the global route step was run, on a copy of run v8's ``4_cts.odb``.
Detailed routing, the ECO stage and sign-off were not run, so the extracted
hold at sign-off is not known; it comes only from a full run. The tree
stage's repair (``flow/cts_post.tcl``) was left as it is and was not run
again. The overflow of the incremental reroutes is read from the logs (no
congestion report was written), not from a separate check.
