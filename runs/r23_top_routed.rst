r23: the frozen RTL routed to GDS at both levels
================================================

Run r23 rebuilds both levels with ``make pipe`` and ``make top`` from an
empty build folder on the frozen RTL (890e450) with the flow of commit
8e8fcaf, and takes the top for the first time through its own ECO stage
(``flow/eco_zrop.tcl``) to GDS and then through ``signoff`` in full. All
timing figures are at 909 ps, setup at SS and hold at FF. After it, trial
r23a ran the partition's incremental ECO round (``flow/eco.tcl``) on the
top's final database.

What changed since r22
----------------------

- The partition's detailed route and ECO stage run at 12 threads instead of
  4 (its tree and global route keep 4), since nothing runs beside them: the
  top waits for the partition's views.
- The top's global route stage no longer repairs slew (``grt_design_repair
  0`` in ``flow/config_zrop.tcl``). In r22 that repair put 1,199 buffers on
  562 nets and took setup on the route's estimates from -85.1 ps to
  -237.0 ps, and it served only a detailed route that the ECO stage tears
  up after repairing again on extracted parasitics.

The r22 record read the start of r22's worst global-route path,
``u_distributor.g_queue[0].u_queue.rst_n_reg``, as a sign that synthesis
had merged four reset copies. It had not: that flop is the west region's
copy of the core reset synchronizer (``u_core_reset``, ``g_copy[0]``),
which the RTL gives to the west port and the whole distributor, and yosys
named it after one of the nets that it drives. The net has 75 loads in the
synthesized netlist.

Partition
---------

At 12 threads the partition's detailed route took 686 s (3,599 s at 4
threads in r22) and its ECO stage 389 s (1,739 s); the whole ``make pipe``
took 37 minutes. ``signoff`` in full (``-j 4``, 1,129 s) gave the same
figures as r09, r20 and r22:

.. code-block:: text

   final_summary: stage 6_final, setup_wns_ps 0.7, setup_tns_ps 0.0, hold_wns_ps 4.6, hold_tns_ps 0.0, cells 35030, cell_area_um2 5832.1, slvt_pct 8.8
   SIGNOFF PASS stencil_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its scan shift simulation (104 s), floorplan check and the four-state reset
simulation of both levels passed.

Top: tree, global and detailed route
------------------------------------

The tree stage (957 s) repeated r22 to the last figure. The global route
stage, without repair, took 1,185 s (r22's with repair: 74 and 102
minutes) and left no overflow (19.19% of the resources used):

.. code-block:: text

   cts_summary: stage 4_cts, setup_wns_ps -86.4, setup_tns_ps -11623.0, hold_wns_ps -26.7, hold_tns_ps -26.7, cells 60491, cell_area_um2 11181.3, slvt_pct 5.4
   grt_summary: stage 5_1_grt, setup_wns_ps -85.1, setup_tns_ps -15168.1, hold_wns_ps -21.1, hold_tns_ps -1302.8, cells 60491, cell_area_um2 11181.3, slvt_pct 5.4

The detailed route took 2,140 s at 14 threads and left no violation.

Top: ECO stage
--------------

The stage (3,372 s at 14 threads) ran to the end for the first time:

.. code-block:: text

   eco: routed, setup -184.0 ps, hold -84.0 ps, 5520 slew and 23 capacitance violations
   eco: routed, clk sinks at SS from 602.5 to 743.5 ps, 2% to 98% from 625.8 to 676.9 ps, median 656.1 ps
   eco: SS target 656.1 ps, 16 delay buffers removed
   clock_balance: SS 15135 sinks from 602.5 to 720.5 ps, target 655.8 ps, 57 delay buffers added
   eco: early subtrees delayed, clk sinks at SS from 602.5 to 720.5 ps, 2% to 98% from 637.2 to 674.0 ps, median 655.8 ps
   eco: u_pipe0/clk at 212.8 ps, 331.6 ps after 6 buffers, wanted 329.4 ps
   eco: u_pipe1/clk at 211.9 ps, 329.4 ps after 6 buffers, wanted 329.4 ps
   eco: u_pipe2/clk at 276.0 ps, 325.7 ps after 2 buffers, wanted 329.4 ps
   eco: u_pipe3/clk at 236.0 ps, 320.3 ps after 4 buffers, wanted 329.4 ps
   eco: clock pins delayed, setup -184.0 ps, hold -45.3 ps, 5520 slew and 23 capacitance violations
   [INFO RSZ-0038] ... 955 buffers (repair_design, 733 nets), RSZ-0051 1129 instances resized, RSZ-0032 628 hold buffers
   eco: repaired, setup -49.3 ps, hold -24.1 ps, 592 slew and 5 capacitance violations
   eco: wires of 62173 nets torn up
   eco: global route, setup -177.4 ps, hold -11.9 ps, 674 slew and 0 capacitance violations
   eco: 0 violations left
   final_summary: stage 6_final, setup_wns_ps -236.5, setup_tns_ps -22766.0, hold_wns_ps -50.9, hold_tns_ps -15217.0, cells 62139, cell_area_um2 11348.0, slvt_pct 7.6

The routed, extracted top before the stage (-184.0 ps, -84.0 ps) is far
better than r20's (-627.0 ps, -227.6 ps), which had the four head copies
and no resistance-aware route. The repair took it to -49.3 ps and
-24.1 ps, but on wire-load estimates for every net that it made, and the
stage then routes the whole top again, so the final database, extracted
by the final report, reads -236.5 ps and -50.9 ps.

Why the repair did not hold. The final worst paths are the link registers
of pipe 3 looping to themselves (``g_link[3].u_link.q_data[7]_reg`` to its
own D, -236.5 ps, and five more of the ten worst). The register stands in
its link band at x = 405 um, but the ``AO32x1`` that selects between the
queue's entry and the register's own value (``_48779_``) stands in the west
column at (81, 149) um, beside the distributor queue that feeds its other
three inputs, so the loop crosses 320 um each way through 15 buffers. Two
of them, ``wire34966`` and ``wire34882``, are ``BUFx2_ASAP7_75t_SL`` that
the ECO's slew repair inserted on nets with no wire yet; routed, they drive
55 and 58 fF at 236 and 327 ps of slew, and the stage after each takes 175
and 212 ps. The other family is the quad inputs into the pipe 3 queue's
clock-gate enable registers (``qi_tile_x[12]`` to
``u_distributor.g_queue[3].u_queue.g_entry[4].u_gate.enable_reg``,
-194.6 ps, and the other four of the ten worst): there the ECO's hold
repair put a delay cell (``hold35772``, ``HB4xp67``) on the input's
buffered net with four loads, which takes 227 ps at SS, and the enable
register is clocked 76 ps before the mean latency that the input budget
counts from. Hold misses by up to 50.9 ps from ``u_pipe2`` into the
engine's ``evict_pair`` registers and ``g_link[2]``: pipe 2's clock pin got
two delay buffers on placement-free estimates and the new wires of its
branch were not counted.

So the fixes for the next run are: keep each link's select gates in its
link band (the placement rule that holds the link registers there does not
hold the gates that only feed them), and repair again after the full
reroute, with the nets routed, as an incremental round (trial r23a below).

Top: sign-off
-------------

``signoff run signoff/zrop.toml -j 12`` (``signoff 1.6d``) on the final
database took 6,193 s, drc 2,341 s of it:

.. code-block:: text

   PASS  lock, size, bench, structure, design, equiv, coverage, gatesim, crossings, mutants, rtl, lvs,
         placement, drc, grid, parasitics, corners, macros, constrained, exceptions, sdc, power, routing,
         levels, goals
   OPEN  electrical   fail slew/func/SS: 1009 pins over; worst fanout29832/A 0.8741 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.23653 ns, g_link[3].u_link.q_data[7]_reg/QN to g_link[3].u_link.q_data[7]_reg/D; 555 of 32465 endpoints miss, by 23.21 ns in all
                      fail output_setup/func/SS: -0.095546 ns, u_pipe3/scan_out[0] to scan_out[12]; 2 of 407 endpoints miss
                      fail hold/func/FF: -0.050884 ns, u_pipe2/ed_data[104] to u_engine.evict_pair[1000]_reg/D; 615 of 32486 endpoints miss, by 15.23 ns in all
   OPEN  clocks       fail port_skew/func/SS/clk: 0.10801 ns (at most 0.04545), u_core_reset.aligned_rst_n_reg/CLK at 0.7712, mean 0.6632; 3 of 1642 port registers over
                      fail slew/func/TT: 82.695 ps (at most 60), link_up_reg/CLK; 1 of 15213 pins over
   FAIL  ir           fail pending/*: nothing fails under the pending row zrop:ir: remove the row
                      (passing items, from report.json) drop/VDD: 1.9031 % (at most 2.5), 13.3 mV at clkpad_6 (491.913, 327.51)
                      drop/VSS: 2.0224 % (at most 2.5), 14.2 mV at u_pipe3 (452.709, 133.893)
   OPEN  record
   figures: ... cell_area_um2=11348 wire_length_um=1.435e+06 power_mw=250.53 period_ns=0.909 setup_slack_ns=-0.23653 hold_slack_ns=-0.050884 timed_endpoints=65769 ...
   SIGNOFF FAIL zrop (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``ir`` failed only on its pending row: the grid of r22 holds the static
drop to 1.90% on VDD and 2.02% on VSS against the top's 2.5%, and the row
is removed. DRC passed on the whole die (r20's run had read 350 of 1,749
windows). Against r20, setup misses at 555 endpoints instead of 1,942,
hold at 615 instead of 3,220, slew at 1,009 pins instead of 1,687, and
port register skew at 3 registers instead of 848.

The project's scripts on the same runs: flat timing (``sta``, both levels'
final netlists and signoff's SPEF) gives setup -236.5 ps at SS and hold
-113.7 ps at FF in func (``u_pipe2/ed_data[125]_reg`` to
``u_engine.evict_pair[1021]_reg``) and -80.5 ps in shift, all failing;
``clock_skew.tcl`` finds each partition's registers before the top's
(SS means: pipe 0 -75.8 ps, pipe 1 -63.3 ps, pipe 2 -178.4 ps, pipe 3
-119.6 ps; limit 45 ps) and the staging buffers 10.7 ps before them. The
top's registers read a mean of 707.6 ps at SS here, where the ECO stage
had padded the pipes' clock pins for 655.5 ps on estimates without the
pads' wires. The scan shift simulation flushed all 21 chains of the top
(557 s), and the floorplan, withdrawn-shape and bump feed point checks
passed.

Trial r23a: an incremental ECO round on the top's final database
---------------------------------------------------------------

The partition's ECO stage (``flow/eco.tcl``: repair on extracted
parasitics with only moves that keep unchanged cells' pins, legalize the
changed cells, tear up only their nets, incremental global route, detailed
route) was run at 3 threads beside the sign-off run on a copy of r23's
final database with its 2,272,804 filler cells removed:

.. code-block:: text

   eco: setup -236.5 ps, hold -50.9 ps, 1009 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 230 buffers in 276 nets.        (slew repair)
          0* | ... |  -194.593 | ... |    516 | u_distributor.g_queue\[3\].u_queue.g_entry\[4\].u_gate.enable_reg/D
       final | ... |   -57.162 | ... |    150 | co_cov\[40\]_reg/D      (setup, sizing only, worst 10% of endpoints)
       final |       0 |     540 |            0 |    +0.1% | -23.369 | -48.582 | u_engine.rsp_data[32]_reg/D   (hold buffers)
   eco: 776 cells added, 2884 nets to reroute
   [INFO DRT-0199]   Number of violations = 23366.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 868.       (iteration 1)
   [ERROR DRT-1231] Pin u_distributor.g_queue\[0\].u_queue.entry\[546\]_reg/SI does not have access point

After slew repair the link loops were no longer the worst paths (the
worst was the quad-input path at -194.6 ps), and sizing took setup to
-57.2 ps on the estimates. The incremental global route of 2,884 nets
ended within minutes, unlike r20's of 10,095 nets. The detailed route
stopped in its third iteration on a pin without an access point on a net
that the round had not touched (``DRT-1231``). Tearing up that net's
wires too and routing again is the next step; it was not taken. The
trial was not repeated for lack of time, so it has no routed or extracted
figure.

Not run
-------

- The incremental ECO round of trial r23a to a routed, extracted result.
- Any fix named above: the link's select gates in the link band, a repair
  round after the full reroute in the committed ECO stage, clock-pin pads
  judged with their wires, and the input hold budget of the quad inputs.
