r20 and r21: the top routed
===========================

Run r20 rebuilt both levels from an empty build folder at commit 018358c
with ``make pipe`` and ``make top``, on a machine that had lost the earlier
build. Run r21 took r20's tree database through the global route again with
the router weighing wire resistance (commit 2ec99d3). All figures are at
909 ps, setup at SS and hold at FF.

The partition again
-------------------

The partition came out as in runs r09 and r17, and passed ``signoff`` in
full again:

.. code-block:: text

   route_summary: ... router_violations 0
   eco: setup -13.0 ps, hold -22.2 ps, 21 slew and 0 capacitance violations
   eco: 262 cells added, 547 nets to reroute
   final_summary: setup_wns_ps 0.7, hold_wns_ps 4.6, cells 35030
   SIGNOFF PASS stencil_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top through the global route
--------------------------------

The top's tree and global route repeated r19 to the last figure (the same
flow and RTL):

.. code-block:: text

   cts_summary: stage 4_cts, setup_wns_ps -72.7, setup_tns_ps -6039.1, hold_wns_ps -57.7, hold_tns_ps -411.5, cells 60919
   global_route: before repair, setup -413.7 ps, hold -103.9 ps
   grt_summary: stage 5_1_grt, setup_wns_ps -582.6, setup_tns_ps -201012.3, hold_wns_ps -141.1, hold_tns_ps -34010.5, cells 62495

Detailed route
--------------

r20's detailed route started from that global route, although timing was
far off, so that the top would reach GDS and a full sign-off run. At 14
threads it took 20 minutes and left no violation:

============= ============ ===========
iteration     violations   minutes
============= ============ ===========
0             27,736       7.1
1             4,928        6.2
2             3,785        3.5
3             185          2.1
4             62           0.6
5 to 7        7, 4, 4      0.4
8 (stubborn)  0            0.4
============= ============ ===========

ECO on the routed database
--------------------------

Extracted, the routed top missed by more than the global route's estimate:

.. code-block:: text

   eco: setup -627.0 ps, hold -227.6 ps, 1687 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 316 buffers in 308 nets.
   [INFO RSZ-0099] Repairing 192 out of 1929 (10.00%) violating endpoints...
          0* | ... | -490.293 |   -66191.3 |  -227248.2 |   1929 | g_link\[3\].u_link.q_data\[172\]_reg/D
       final | ... | -294.485 |   -47926.8 |  -172367.1 |   1893 | g_link\[3\].u_link.q_data\[21\]_reg/D
   [INFO RSZ-0046] Found 3326 endpoints with hold violations.
       final |       0 |    2213 |            0 |    +0.4% | -37.749 | -191.657 | u_distributor.g_queue[0].u_queue.take_count[0]_reg/D
   eco: 3920 cells added, 10095 nets to reroute

Setup repair swapped 2,413 cells to SLVT and sized 1,207 up, but could not
buffer the distributor queues' head registers (``RSZ-0075 makeBufferedNet
failed`` for ``g_head[3].head[4]_reg`` and its neighbours, hundreds of
times). The repair's slack after each move rests on wire-load estimates for
the nets that it changes (``EST-0027``), since the stage reads extracted
parasitics and no routed estimate.

The ECO stage then spent 77 minutes in the incremental global route of
those 10,095 nets (``GlobalRouter::endIncremental`` into
``FastRouteCore::mazeRouteMSMD`` in a stack of the process, no progress
line), and had started its detailed route when it was stopped, at 13 to
16 GB, to free memory for the sign-off run below. r20 has no repaired
database.

Sign-off on the routed database
-------------------------------

So that the top could be signed off in full once, the routed database of
r20 was filled and written as the final one without the ECO round, by a
short script of the session that ran the ECO stage's own filler and write
steps (the stage's branch for a database that needs no repair), and merged
to GDS with ``flow/gds.sh``. This is not what ``make top`` builds: the
committed flow repairs in the ECO stage first. ``signoff run
signoff/zrop.toml -j 8`` ran on it in a separate checkout of 018358c.

Layer assignment on the global route (run r21)
----------------------------------------------

In r19's global route the worst path's nets lay mostly on M2 and M3
(46 and 36 ohm/um by the flow's wire figures) and little on M6 and M7
(12 ohm/um), so that each wire buffer across the north strip took 60 to
110 ps. The global router can weigh a net's resistance when it assigns
layers (``global_route -resistance_aware``), which the flow had not used.
A trial routed r20's tree database with it, in a session of its own at
3 threads, and r21 then ran the global route stage with it (commit 2ec99d3,
``grt_resistance_aware`` for the top only) on the same database at the
stage's 8 threads:

.. code-block:: text

   Total         12767687       2510374           19.66%             0 /  0 /  0
   global_route: before repair, setup -76.8 ps, hold -69.5 ps
   [INFO RSZ-0038] Inserted 1325 buffers in 630 nets.
   grt_summary: stage 5_1_grt, setup_wns_ps -304.1, setup_tns_ps -75181.8, hold_wns_ps -82.7, hold_tns_ps -9717.5, cells 62244

======================================= ============ ============
global route, same tree                 r20          r21
======================================= ============ ============
extra rip-up rounds                     none         13
usage of the resources                  20.51%       19.66%
setup before repair (ps)                -413.7       -76.8
hold before repair (ps)                 -103.9       -69.5
slew violations before repair           899          767
buffers from repair_design              1,576        1,325
setup after repair_design (ps)          -582.6       -304.1
setup TNS after repair_design (ns)      -201.0       -75.2
hold after repair_design (ps)           -141.1       -82.7
hold TNS after repair_design (ns)       -34.0        -9.7
======================================= ============ ============

repair_design still costs much of the gain: its slew repair puts the
distributor's head registers behind ``BUFx2`` fanout buffers. The worst
path is the same one as in r19, with 133 ps of adverse skew instead of 212:

.. code-block:: text

   752.6   clock network delay (propagated)
   954.2 ^ u_distributor.g_queue[3].u_queue.g_head[3].head[4]_reg/QN (SDFHx1_ASAP7_75t_L)   slew 332.8
  1091.1 ^ fanout26608/Y (BUFx2_ASAP7_75t_SL)   23 loads, 64.0 fF, slew 367.4
  1292.7 ^ fanout26607/Y (BUFx2_ASAP7_75t_SL)   24 loads
  1474.7 to 1798.8   seven BUFx6f wire buffers, 38 to 69 ps each
  1825.3 v g_link[3].u_link.q_data[149]_reg/D   clock 619.1, slack -304.1

The partition's global route is unchanged by the new variable. It was run
three times at 4 threads on the partition's tree database, each in a
session of its own: once with the script before the change and twice with
the changed one. Two runs, one of each, gave the SHA-256 that the
partition's route stage had recorded (58712c44...). The other run of the
changed script differed in 24 bytes of object ids with an identical log, so
the partition's global route does not always repeat byte for byte, and make
may then redo the partition's later stages.

What the run gave (``signoff 1.6d``, ``-j 8``, about 80 minutes up to the
last check that had reported when this record was written):

.. code-block:: text

   PASS  size, design, bench, coverage, mutants
   FAIL  equiv, gatesim, rtl, antenna, lvs, placement, grid, macros, parasitics, corners, drc
           fail pending/*: nothing fails under the pending row zrop:...: remove the row
   OPEN  structure    fail constant_output: reg_rdata[24] ... [31]; fail unread_input: reg_wdata[24] ... [31]
   OPEN  crossings    fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_pipe3.scan_in[3] (clk)
   OPEN  electrical   fail slew/func/SS: 1687 pins over; worst _55199_/A1 0.6862 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.62699 ns, ...g_head[3].head[4]_reg/QN to g_link[3].u_link.q_data[172]_reg/D; 1942 of 32209 endpoints miss, by 231.4 ns in all
                      fail output_setup/func/SS: -0.044709 ns, co_stall_held_reg/QN to qi_stall
                      fail hold/func/FF: -0.22765 ns, u_pipe1/c_cov[10] to coverage[26]_reg/D; 3220 of 32230 endpoints miss, by 146.3 ns in all
                      fail output_hold/func/FF: -0.008966 ns, l2_req_tag[0]_reg/QN to l2_req_tag[0]
           drc note: the deck ran on 350 of the die's 1749 windows
           lvs note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins

Later in the same run, after 83 minutes (the timing audits took about
17 minutes a mode at SS):

.. code-block:: text

   OPEN  clocks       fail port_skew/func/SS/clk: 0.10002 ns (at most 0.04545), u_engine.req_credit_in_reg/CLK at 0.6913, mean 0.7913; 848 of 1642 port registers over
                      fail slew/func/TT: 235.01 ps (at most 60), u_distributor.g_queue[3].u_queue.entry[1324]_reg/CLK; 106 of 15085 pins over
   FAIL  exceptions, constrained, sdc, power
           fail pending/*: nothing fails under the pending row zrop:...: remove the row
           power note: each stencil_pipe counts with the 54.41 mW of its own run

and after 96 minutes:

.. code-block:: text

   OPEN  ir           fail drop/VDD: 12.191 % (at most 2.5), 85.3 mV at clkbuf_4_0_0_clk_regs (111.834, 242.73)
                      fail drop/VSS: 3.6486 % (at most 2.5), 25.5 mV at u_engine.u_evict_stage.u_ram (509.969, 303.888)
                      note: static, with ideal supplies: VDD at the 594 points of power.sources; VSS at the 540 points of power.sources

The drop on VDD is five times the top's share and peaks at a clock buffer
north of the west column, where the distributor is densest. Its cause (a
gap in the top's grid or too few feed points there) has not been looked
at yet.

The run ended after 104 minutes with ``routing`` and ``levels`` passing
(only their pending rows failed) and this line:

.. code-block:: text

   figures: ... cell_area_um2=11495 wire_length_um=1.5034e+06 power_mw=250.5 period_ns=0.909 setup_slack_ns=-0.62699 hold_slack_ns=-0.22765 timed_endpoints=65257 ...
   SIGNOFF FAIL zrop (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, levels; open: structure, crossings, ir, slack, clocks, electrical, record

Every check whose pending row said that the top had no routed database or
had only an early run now passes, and those rows were removed. The
structure and crossings misses are configuration: no register has a field
above bit 23, and the functional SDC cuts setup from ``scan_in``, which
makes it an asynchronous input into the pipes' scan inputs. Both are now
listed in ``signoff/zrop.toml`` (commit b299c5a), and ``signoff run
--only structure,crossings`` at b299c5a on the same database passed both
(``static/scan_in`` listed with a reason and not verified). Slack, slew, the
port registers' clock skew and the IR drop are real misses, and ``record``
stays open until a passing run of the top is recorded.

The project's own scripts on the same databases:

.. code-block:: text

   scan_shift_zrop          PASS  (21 chains through the routed top and its four partitions)
   scan_shift_stencil_pipe  PASS
   reset_four_state         PASS
   floorplan_zrop           PASS  utilization 56.6%, SLVT 5.3%, channels 10.85 um
   floorplan_stencil_pipe   PASS
   withdrawn, bumps_current PASS
   flat_timing func SS      FAIL  setup worst slack -627.0 ps, total -231614.2 ps
   flat_timing func FF      FAIL  hold worst slack -251.9 ps
   flat_timing shift FF     FAIL  hold worst slack -251.9 ps
   clock_skew SS            FAIL  top registers 733.9 to 1091.4 ps, mean 843.5; partitions' registers 278.2 to 327.3 ps before that mean, staging buffers 73.8 ps
   clock_skew FF            FAIL  partitions' registers 210.1 to 249.3 ps before the top's mean, staging buffers 58.7 ps

``check_floorplan.py`` first failed on the separate checkout because the
placed database that it reads beside the final one was missing. It passed
with that file in place.

Diagnosis
---------

The routed top confirms what r19 saw on the global route, and by more. The
top's register tree arrives at a mean of 843.5 ps at SS, while the
partitions' taps, balanced on placement estimates, put their registers
near 550 ps, so every path from a partition into the top loses hold by up
to 228 ps, and every path from the top into a partition gains the same in
setup. The distributor queues' registers are the latest (up to 1,091 ps),
which with the links at about 620 to 680 ps gives their data paths over
130 ps of adverse skew on top of 1,070 ps of data. With
resistance-aware layer assignment the data path is about 300 ps shorter
on the global route (r21).

Open after r20 and r21
----------------------

- The ECO round's incremental global route does not finish in reasonable
  time on the top's 10,095 touched nets. It needs a different scheme, for
  instance repair in several smaller rounds.
- The partitions' clock taps must be balanced against the top's tree as
  routed, about 280 ps later at SS than on placement estimates.
- The distributor queues' head registers drive about 50 loads each through
  two ``BUFx2`` fanout buffers, and setup repair fails to buffer them
  (``RSZ-0075``).
- r21's detailed route was stopped after its first iteration (31,703
  violations, against r20's 27,736) to give the sign-off run the cores and
  memory. r21 has no routed database.
- A routed top from ``make top`` at 2ec99d3 has not been built: the stages
  after the global route were run by hand in this session.
