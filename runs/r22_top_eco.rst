r22: the top through its own ECO stage
======================================

Run r22 rebuilds both levels with ``make pipe`` and ``make top`` from an empty
build folder on the frozen RTL (890e450), to take the top through its new ECO
stage to GDS and then through ``signoff`` in full. It did not get that far
(see the end of this record).
Before it, two trials on r20's routed database decided the changes that it
carries: r22a rebuilt the top's power grid for static IR analysis, and r22b
tried the new ECO stage up to its repair. All timing figures are at 909 ps,
setup at SS and hold at FF.

What changed since r20 and r21
------------------------------

- RTL (890e450): each distributor queue keeps eight copies of its head
  pointer instead of four. A pointer bit drove about 50 loads through two
  ``BUFx2`` fanout buffers, the head of the worst setup path in r20 and r21.
  The bench passes all twelve runs; ``signoff --only
  bench,coverage,mutants`` at the top gives 99.8% of lines, 99.4% of
  branches, 29 of 30 mutants and 18 of 20 control mutants, as before.
- Grid (``flow/pdn_top.tcl``): the core grid's keep-out around the pipes and
  staging buffers ends between two rails, and M8 and M9 carry two 2 um
  straps a rail every 25 um instead of one of 1.6 um (r22a below).
- ECO (``flow/eco_zrop.tcl``, the top's own ECO stage): clock balancing on
  the extracted parasitics, repair, then a full reroute (r22b below).
- Global route weighs wire resistance (2ec99d3, run r21), which no
  ``make top`` had run before.

r22a: the top's grid on r20's routed database
---------------------------------------------

r20's static drop peaked at 12.2% on VDD along one rail, y = 242.73 um, from
x = 110 to 490 um: all 314 instance pins below 0.66 V stood on it. That rail
runs just north of the four pipes, where the pipes' 1.08 um grid keep-out
ends; the core grid's M5 straps start at y = 243.25 um there, so the rail got
no via and was fed only from its ends. Away from it, the pipes themselves,
which ``signoff`` models as a single node each, read 3.2% (VDD) and up to
3.4% (VSS), and the evict staging buffer 3.6% on VSS, against the top's 2.5%.

The trial read sign-off's own IR scripts of the r20 run (the instance powers,
layer resistances and feed points that ``signoff`` wrote for the solver), but
rebuilt the grid on the routed database first, with pdngen, in a session of
its own a variant:

============ ============= ================== ============ ==============
variant      keep-out (um)  M8/M9 straps a     VDD drop     VSS drop
                            rail every 25 um
============ ============= ================== ============ ==============
v0b (r20)    1.08          one of 1.6 um      12.19%       not run
v2           0.945         two of 2 um        2.39%        2.34%
v3           0.945 and M7  two of 2 um        2.39%        2.33%
             every 5.4 um
             over the pipes
v2b          0.945         two of 2 um        no result    no result
============ ============= ================== ============ ==============

v0b rebuilt r20's grid as it was and kept r20's feed points, and gave
r20's 12.19% exactly, so the rebuilt grids can be compared with the
sign-off figure. pdngen refuses M8 and M9 straps over 2 um (``PDN-0107``),
and of three stripe sets 3 um apart it laid two, 6 um apart. In v2 and v3
each feed point was moved onto the nearest strap of its rail, so each 16 um
pad fed one strap of its pair. v3's denser M7 over the pipes gained nothing
and was dropped. v2b fed both straps of each pair from the committed feed
points (``make bumps``), and the solver stopped on a connectivity error
(``PSM-0069``) whose cause the trial did not find. Two earlier attempts that
moved the feed points on the old grid lost one point off every strap and
gave a meaningless 151%; they are not in the table. The grid change went
into r22 with both rails' pairs centred where the single straps were, so
r22's figure comes from ``signoff`` itself.

r22b: the ECO stage on r20's routed database
--------------------------------------------

r20's ECO round never finished: its incremental global route of 10,095 nets
ran 77 minutes. The top now has an ECO stage of its own, which routes the
whole top again after repair. Its steps up to the repair were tried on r20's
routed database at 6 threads, in two sessions:

.. code-block:: text

   eco: routed, setup -627.0 ps, hold -227.6 ps, 1687 slew and 0 capacitance violations
   eco: routed, clk sinks at SS from 691.3 to 1026.0 ps, 2% to 98% from 725.6 to 877.4 ps, median 798.4 ps
   eco: SS target 798.4 ps, 121 delay buffers removed
   eco: late delay buffers removed, clk sinks at SS from 685.1 to 918.2 ps, 2% to 98% from 725.2 to 846.0 ps, median 791.4 ps
   clock_balance: SS 15007 sinks from 685.1 to 918.2 ps, target 791.4 ps, 139 delay buffers added
   eco: early subtrees delayed, clk sinks at SS from 718.7 to 917.5 ps, 2% to 98% from 754.3 to 845.9 ps, median 790.6 ps
   eco: u_pipe0/clk at 282.3 ps, 469.9 ps after 10 buffers, wanted 464.5 ps
   ...
   eco: u_pipe3/clk at 235.2 ps, 457.7 ps after 12 buffers, wanted 464.5 ps
   eco: u_engine.u_evict_stage.u_ram/clk at 751.5 ps, 797.8 ps after 1 buffers, wanted 790.7 ps
   eco: clock pins delayed, setup -513.1 ps, hold -129.0 ps, 1686 slew and 0 capacitance violations
   eco: repaired, setup -160.2 ps, hold -43.2 ps, 181 slew and 0 capacitance violations

The first session, without the tree balancing (only the pipes and memories
padded), repaired to -269.7 ps and -37.7 ps with 3,147 hold buffers; the
second needed 73. Both figures rest on wire-load estimates for every net
that the repair changed (``EST-0027``), and on no wire for the nets of the
new clock buffers.

Why the routed tree is so spread: the expanded clock path of the worst
endpoint in r20 shows the west column's branch with stages of 56 to 67 ps
and three of the tree stage's delay buffers (``clkpad_8``, ``clkpad_9``,
``clkpad_10``), where the pipe links' branch has stages of 25 to 34 ps and
two. The tree stage balanced them on placement estimates. The branches' nets are
of unequal length: from ``clkbuf_1_0_1_clk_regs`` the west branch zig-zags
from x = 188 to 90 and back to 170 um, with nets of 90 and 118 um (mostly M4
and M5) at its third and fourth levels, where the links' branch has nets of
37 and 44 um. The tree stage estimates clock wires as M5 (``set_wire_rc
-clock -layer M5``), and on the route the longer nets lose more than the
estimate allows, so the branch that got the delay buffers as the early one
came out the late one. Keeping the estimate and the route on the same layers
(clock nets on M5 to M7 only, or a clock estimate with the routed mix) is
the fix to try at the tree stage; r22 does not carry it. Both branches share a stage of 215 ps from
``delaybuf_47_clk`` to ``delaybuf_48_clk`` near the root, which adds latency
but no skew.

The worst path after the trial's repair is still a distributor queue's
register (``credit[0]_reg``, clocked at 832.9 ps) through the send logic to
``g_link[3]``'s quad register (clocked at 706.2 ps), 934 ps of data, seven
``BUFx12f`` of them across the north strip.

Input hold: the quad inputs are budgeted against the register nearest the
tree's mean; the distributor queues' registers stand 120 ps later at FF, so
input paths into them miss hold with a minimum input delay of 0
(``qi_valid[2]`` to ``column_select[2]_reg``, -43.2 ps after repair).
Reading the SDC again after the SPEF changed nothing (the reference pin's
arrival is read live), so the stage does not.

r22: make pipe and make top
---------------------------

The partition was rebuilt at 4 threads in 2 hours (detailed route 60
minutes, ECO 29). Its global route gave the other of the two databases that
the stage has given (see the README), not r20's, yet ``signoff`` in full
gave the same figures as r09 and r20:

.. code-block:: text

   SIGNOFF PASS stencil_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=================== ============ ============
figure              r20          r22
=================== ============ ============
setup, func SS      +0.7 ps      +0.7 ps
hold, func FF       +4.6 ps      +4.6 ps
cells, routed       35,030       35,030
utilization         58.7%        58.7%
IR drop             0.43%        0.43%
router violations   0            0
=================== ============ ============

The partition's scan shift simulation, floorplan check and the four-state
reset simulation of both levels passed on it.

The top gave the same figures at every stage as a first attempt of r22 whose
machine was shut down during its ECO stage:

.. code-block:: text

   synth: 41714 cells (41699 without buffers and ties), 15213 flops, 2 macros, SLVT 7.1%
   cts: before repair, setup -264.3 ps, hold -86.4 ps
   cts_summary: stage 4_cts, setup_wns_ps -86.4, setup_tns_ps -11623.0, hold_wns_ps -26.7, hold_tns_ps -26.7, cells 60491, cell_area_um2 11181.3, slvt_pct 5.4
   global_route: before repair, setup -85.1 ps, hold -21.1 ps
   [INFO RSZ-0038] Inserted 1199 buffers in 562 nets.
   [INFO RSZ-0099] Repairing 107 out of 1078 (10.00%) violating endpoints...
   grt_summary: stage 5_1_grt, setup_wns_ps -237.0, setup_tns_ps -80817.4, hold_wns_ps -87.3, hold_tns_ps -27556.2, cells 61690, cell_area_um2 11413.4, slvt_pct 5.1

The global route left no overflow (19.19% of the resources used, M2 26.3%
and M6 26.2% the fullest). After the tree the top's registers arrive at a
mean of 617 ps at SS (587 to 674 ps). Setup before repair on the global
route, -85.1 ps, is far better than r20's -413.7 ps and r21's -76.8 ps on
the older RTL, but slew repair then costs 152 ps: the worst path after it
starts at ``u_distributor.g_queue[0].u_queue.rst_n_reg``, a queue's reset
copy, and ends on ``g_queue[3]``'s entry clock-gate enables. One queue's
reset copy thus drives the other queues' entries across the west column,
which suggests that synthesis merged the four equal copies; that has not
been checked in the netlist yet. The next worst run
from a queue's count register to ``g_link[2]``'s quad register (-208.2 ps).
Hold misses at -87.3 ps on paths from ``u_pipe0`` into its link's
registers, which the ECO stage's clock steps are for.

The first attempt's detailed route took 34 minutes at 14 threads. In this
run the global route stage took 102 minutes at 8 threads beside the
partition's sign-off (74 in the first attempt), and the detailed route was
stopped a few minutes in, because the session had no time left for it, the
ECO stage and ``signoff``. So the ECO stage (``flow/eco_zrop.tcl``) has not
yet run past its steps of trial r22b, the top has no r22 GDS, and the top's
latest ``signoff`` figures are still r20's.

Not run: the top's detailed route, ECO stage, GDS and ``signoff``, flat
timing and ``scripts/clock_skew.tcl`` on r22, the top's scan shift
simulation and floorplan check on a routed r22 database, and IR drop on the
new grid by ``signoff``.
