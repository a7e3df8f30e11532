r19: the top's clock skew on the global route
=============================================

Run r19 built the top from commit 55b481d's RTL on the partition views of
run r17 (the build folder was kept from the previous session), first with
r17's flow, then with two changes to the top's clock tree stage (commit
e7654a1) and one to its global route (commit abaa52a). All figures are at
909 ps, setup at SS and hold at FF.

Why r17 lost hold on the global route
-------------------------------------

r17's clock tree database was routed globally again in a session of its own,
and every flop's clock arrival was reported on placement estimates and on
the routed estimates:

.. code-block:: text

   15201 flops, FF arrival change: mean +80.7 ps, min +28.4, max +220.8
   placement  FF p1 372.5  p50 421.5  p99 437.2 ps
   routed     FF p1 445.0  p50 505.5  p99 581.6 ps
   912 flops more than 30 ps later than the median change: engine fill ports
   (262), fill data registers (128), link 1 (126), distributor queues (338)

The worst hold path on the routed estimates (-120.8 ps, a scan path between
two distributor queue entries) ended on a leaf net with 155.7 ps from its
buffer to the flop, against a few ps on the placement estimate. That net's
buffer stood at (86.0, 233.4) um, west of partition 0, and its eight flops at
x 116 to 147 um, y 244 to 249 um, just north of the partition. Its global
route went 60 um north on M3 and back east on M2: 295 um of route guides for
77 um of half-perimeter. Over all clock nets the guides came to 136,093 um
for 62,695 um of half-perimeter, 86,140 um of it on M1 to M3.

The global router keeps only non-leaf clock nets on the clock layers (M4 to
M7; ``GlobalRouter::isNonLeafClock``). Leaf nets route as signals, and north
of the west column, where the distributor's buses leave it, they went round
the congestion. 200 of r17's 1,426 leaf nets had their buffer more than
10 um from the median of their flops, 69 more than 20 um: the tree builder
places a clock gate's subtree on the grid of its H tree.

Most hold buffers were on scan inputs
-------------------------------------

Of r17's 11,674 hold buffers, 9,168 drove a scan input directly. The chains
were stitched by location before the tree, so that most shift paths ran
between flops whose clock paths part high in the tree, often behind
different queue entry gates. With the 5% derates, a shift path whose two
clock paths part 150 ps above the flops loses about 15 ps of hold even at
equal arrival.

Fixes (commit e7654a1)
----------------------

- A leaf buffer more than 10 um from the median of its flops moves to that
  median with its dummy loads, so that the long wire is on its parent net,
  which the router keeps on the clock layers.
- Each top chain keeps its first and last flop and its members and is
  reordered by nearest neighbour after the tree. A step from flop A to flop
  B whose clock paths part at node C loses about
  1.05 (M(B) - M(C)) - 0.95 (M(A) - M(C)) of hold, M being the mean of the
  early and late arrival at FF; a step losing more than 5 ps counts 1 um
  further for each ps beyond that.

Trials on one tree built at 55b481d with r17's flow, hold on placement
estimates before repair:

=================================== ========== ========== ========== ==========
trial                               hold eps   hold TNS   scan wire  setup WNS
=================================== ========== ========== ========== ==========
as stitched (r17's flow)            7,519      -100.4 ns  45,800 um  -208.4 ps
reordered by arrival only           7,064      -80.7 ns   23,400 um  -217.8 ps
reordered by skew, 1 um a ps        2,567      -58.9 ns   45,000 um  -214.2 ps
reordered by skew, 3 um a ps        1,837      -58.5 ns   60,900 um  -244.5 ps
reordered by skew, 8 um a ps        1,688      -58.4 ns   72,000 um  -214.2 ps
leaf buffers moved, not reordered   7,470      -102.9 ns  45,800 um  -208.4 ps
=================================== ========== ========== ========== ==========

The weight of 1 um a ps was kept: three times the weight saved 730 more
endpoints for 15,900 um more scan wire, most of it in the west column. The
remaining TNS is mostly the quad inputs' hold budget (764 ``lane_quad``
endpoints, -35.6 ns). ``check_floorplan`` passed on the reordered database.

Clock tree stage
----------------

.. code-block:: text

   cts: 238 leaf buffers moved to the median of their flops, 5246 um in all
   cts: scan chain 16, 3751 flops, 843 steps losing more than 5 ps of hold, scan wire 12927 um, was 11739 um
   cts: scan chain 17, 3751 flops, 1231 steps losing more than 5 ps of hold, scan wire 14133 um, was 11691 um
   cts: scan chain 18, 3751 flops, 549 steps losing more than 5 ps of hold, scan wire 9826 um, was 11147 um
   cts: scan chain 19, 3750 flops, 928 steps losing more than 5 ps of hold, scan wire 8382 um, was 10955 um
   cts: before repair, setup -214.2 ps, hold -105.0 ps
   [INFO RSZ-0046] Found 4021 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 177 hold buffers.
   cts_summary: stage 4_cts, setup_wns_ps -72.7, setup_tns_ps -6039.1, hold_wns_ps -57.7, hold_tns_ps -411.5, cells 60919

=============================== ========== ==========
after the tree                  r17        r19
=============================== ========== ==========
hold endpoints before repair    10,972     4,021
hold buffers inserted           6,352      177
hold WNS after repair (ps)      -51.3      -57.7
hold TNS after repair (ns)      -1.286     -0.412
setup WNS after repair (ps)     +2.4       -72.7
cells                           69,138     60,919
=============================== ========== ==========

The hold that is left is the quad inputs' budget (``lane_quad``, -57.7 ps),
which repair leaves as it was in r17. Setup now misses on ``co_stall`` into
the east port's coverage registers (-72.7 ps): 425 ps from the pin to
``co_cov[38]_reg`` through eight gates, which commit 55b481d made deeper
(four in r17, see r18). Setup repair after the tree works on a tenth of the
failing endpoints and did not reach it.

Global route with r17's flow
----------------------------

.. code-block:: text

   Total         12767687       2618558           20.51%             0 /  0 /  0
   global_route: before repair, setup -413.7 ps, hold -103.9 ps
   [INFO RSZ-0034] Found 899 slew violations.
   [INFO RSZ-0038] Inserted 1576 buffers in 765 nets.
   [INFO RSZ-0046] Found 2147 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -141.120 | -34010.461 | coverage[18]_reg/D

The same session-of-its-own route of this tree gave, before any repair,
1,176 hold endpoints (-30.0 ns) against r17's 5,418 (-107 ns), few of them on
scan inputs (98 of the 711 listed by a report of the worst endpoints). The flops still move later on
the routed estimates (median +85.9 ps at FF), but 687 of them more than
30 ps beyond the median (912 in r17), nearly all in the distributor queues;
the engine, fill data and link 1 outliers are gone. The distributor's queue
leaf nets still span about 60 um each and their routes still go round the
congestion north of the west column (265 um of guides for 61 um of
half-perimeter).

The worst hold path is new in kind: partition 1's coverage output into the
top's ``coverage`` registers, -103.9 ps. The partition's clock pin arrives
at 198.5 ps on the routed estimates, as after the tree (205.1 ps), while the
top's register tree moved about 86 ps later, so the partitions' taps,
balanced on placement estimates, are early on the route. Top-to-partition
setup paths lose the same amount.

repair_design took 28 minutes. Hold repair then printed no progress line in
10 minutes. A stack of the process showed why:

.. code-block:: text

   #2  drt::FlexPA::updateDirtyInsts()
   #3  drt::TritonRoute::updateDirtyPAData()
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #5  est::EstimateParasitics::updateParasitics()
   #6  rsz::RepairHold::makeHoldDelay(...)

Every hold buffer re-routes its nets and updates the detailed router's pin
access before the next. The partition's 261 endpoints take minutes this way;
the top's thousands do not finish. The run was stopped, and commit abaa52a
moves the top's hold repair to the ECO stage, on extracted parasitics, where
its setup repair already is. The partition's flow is unchanged: ``make pipe``
at abaa52a re-ran the partition's global route (1,218 s), whose database came
out byte for byte as before (the same SHA-256 as the route stage's stamp),
so make found every later partition stage up to date.

The top's global route stage was then run again from abaa52a on the same
tree database, with the command that make uses (the tree stage's inputs
changed only by the new variable, which nothing before the global route
reads):

.. code-block:: text

   global_route: before repair, setup -413.7 ps, hold -103.9 ps
   [INFO RSZ-0038] Inserted 1576 buffers in 765 nets.
   grt_summary: stage 5_1_grt, setup_wns_ps -582.6, setup_tns_ps -201012.3, hold_wns_ps -141.1, hold_tns_ps -34010.5, cells 62495, cell_area_um2 11495.4, slvt_pct 5.3

The worst setup path runs from a distributor queue's head register, clocked
at 891.3 ps, to the send registers of the link over partition 3, clocked at
678.8 ps: 212 ps of skew, a head register driving 26 fF with a 338 ps slew
into two ``BUFx2`` fanout buffers (55 fF), and four wire buffers of 60 to
110 ps each across the north strip. Detailed routing was not started with
setup and hold this far off.

A trial: balancing the tree on the global route
-----------------------------------------------

A trial in a session of its own took the clock tree of this run before
repair (rebuilt by the stage's own steps from the same placement), routed it
globally, and ran the flow's leaf balancing (two passes toward the 99th
percentile at SS) on the routed estimates, routing each pass's delay buffers
incrementally. The partitions' pins were left out of the balancing and not
padded. Figures on the routed estimates:

================================ ============ ============ ============ ============
top registers at SS (ps)         p1           p5           p50          p95
================================ ============ ============ ============ ============
placement estimates              629.8        634.4        647.0        659.3
global route                     724.3        737.5        807.7        839.4
after pass 1 (728 buffers)       846.5        868.5        898.1        913.4
after pass 2 (400 more)          887.3        907.6        921.5        936.1
================================ ============ ============ ============ ============

The partitions' pins stayed at 307 to 353 ps at SS (297 to 313 ps on
placement estimates). On this tree the registers moved 161 ps later at SS
from placement to global-route estimates (the repaired tree of the run, in
its own session, 86 ps at FF). Balancing on the route tightened the
registers from 102 ps (5% to 95%) to 29 ps, for 1,128 delay buffers and
114 ps more insertion, and with the partitions' taps still where placement
estimates put them, hold fell to -293.6 ps and setup stayed at -475.5 ps.
The trial shows that the tree's wires run far longer on the route than on
the placement estimate, for the trunk as well as the leaves: the pipes block
M1 to M6, so every east-west clock wire runs through the north strip or the
south margin, and
balancing on the route would have to pad the partitions' taps by the same
amount. A second session repeated the trial and then padded each
partition's pin with a chain of ``BUFx4`` (12 to 14 each, counted at 20 ps a
buffer) toward the registers' median less the partition's insertion:

.. code-block:: text

   proto taps u_pipe0/clk SS 649.6 FF 407.5
   proto taps u_pipe1/clk SS 702.7 FF 442.9
   proto taps hold wns -132.2 tns -115160.7 endpoints 4066
   proto taps setup wns -473.8 tns -293586.3 endpoints 2771

The pads overshot (the pins landed 55 to 107 ps past the target, a pad
costing more than 20 ps on the route), and setup stayed at -473.8 ps: the
worst setup paths on the routed estimates are long data paths from the
distributor to the links, not skew alone. Balancing on the route was not
taken into the flow.

Open after r19
--------------

- The partitions' clock taps are balanced on placement estimates, and the
  top's register tree arrives later on the global route (median 86 ps at
  FF on the repaired tree, 161 ps at SS on the trial's tree). The
  tree, its balancing and the taps need to be judged on routed estimates,
  and the tree's east-west wires need room in the north strip.
- The distributor queues' leaf nets are wide and detour in the congestion
  north of the west column.
- ``co_stall`` into ``co_cov`` misses setup after the tree at 55b481d.
- The distributor-to-link data paths miss setup by over 400 ps on the
  routed estimates even with the tree balanced there: their wires cross the
  north strip through wire buffers of 60 to 110 ps each, behind a queue
  head register that drives two weak fanout buffers.
