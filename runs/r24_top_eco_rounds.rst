Run r24: select gates in the link band, incremental ECO rounds, core reset fix
=============================================================================

Run r24 rebuilt the top from synthesis on RTL a2cf2d7 with flow 8d6908f and
later, and the partition's sign-off again on its unchanged database (RTL
890e450 for the partition; its SDC gained the functional-mode scan exception).
Trial r24a ran the new ECO rounds on r23's routed top database, ahead of the
run, and found the faults that the stage now handles.

What changed since r23
----------------------

- RTL. The bench's new core-reset sweep (a second reset at every cycle from 1
  to 128 after the first, the 20-cycle wait removed) failed at four offsets: a
  register read that the core had completed just before the reset was
  acknowledged from the register side's stale synchronized done level, with
  ``core_rdata`` at its reset value 0, because the reset value 0 of
  ``core_done_phase`` matched the request's phase. Both registers are a
  qualified crossing into ``reg_clk`` and now have no reset (``reg_block.sv``).
  All 12 bench runs pass on the fixed RTL.
- Constraints. Setup to ``scan_out`` is cut at the top and in sign-off's
  functional mode of the partition (finding F1). Hold stays on every scan port.
- Placement. Each ``g_link`` register's select gate (the gate on its D pin that
  takes the register's own output) and the inverters between them are moved
  beside the register after global placement. ``scripts/check_floorplan.py``
  finds 195 such gates per link. On r23's placement 58 to 73 of them per link
  stood outside the band, the check fails there, and on r24's placement none
  do.
- ECO stage (``flow/eco_zrop.tcl``). Rounds on the routed database replace the
  full tear-up and reroute of r23. See below.

Trial r24a: ECO rounds on r23's routed top
------------------------------------------

The new stage was run by hand at 6 threads on r23's ``5_2_route.odb`` (RTL
890e450, r23's SDC), beside run r24's earlier stages. It met five faults
before it worked through a round, and each is now handled in the stage:

.. code-block:: text

   eco: routed, setup -184.0 ps (TNS -54.6 ns), hold -84.0 ps, 5520 slew and 23 capacitance violations
   eco: clock round 1, 91 buffers added or removed, 116 nets to reroute
   [ERROR DRT-1231] Pin u_distributor.g_queue\[1\].u_queue.entry\[1041\]_reg/SE does not have access point
   eco: wires of 160 more nets torn up around 1 pins, routing round clock1 again
   eco: round clock1 routed, 256 violations left
   eco: after clock round 1, setup -183.2 ps (TNS -50.6 ns), hold -63.4 ps, 5533 slew and 23 capacitance violations
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _00247_
   eco: round 1, 2853 cells new or resized, 5206 nets to reroute

- ``DRT-1231``. The incremental detailed route stopped 3 minutes into its first
  iteration on the scan enable of a queue flop that the round had not touched,
  with a new clock buffer legalized next to it. Padding the new cells by one
  and then two sites did not prevent it. Tearing up the nets of that flop and
  of every cell within 2 um and routing again ran through, as it did for the
  same pin in the first signal round. The stage now catches the error, reads
  the pin from the router's log, and does this up to three times.
- Shorts left. The detailed router keeps the unchanged nets' wires, and after
  64 iterations 256 violations stayed, 154 of them shorts between torn clock
  nets and kept wires in the west column. The stage now tears up every net
  named in a violation and routes again, up to twice.
- Pads short of their wires. The first clock round padded the pipes' clock
  pins on extracted parasitics, but each pad's own wire was not counted, and
  pipes 0 and 1 came out 18 and 13 ps late after routing (348.2 and 343.4 ps
  for 330.3 ps wanted). A pad cannot be taken back, so the first round now
  aims 20 ps short and the second tops up with the pads' wires.
- ``RSZ-3006``. To keep clock nets out of the signal rounds the registers were
  marked dont_touch, which also stopped slew repair from buffering their D
  pins. Sequential library cells are now barred from resizing instead.
- Incremental global route. After the first signal round's repair (955 slew
  buffers, 604 hold buffers, 1,317 cells resized) 5,206 nets were torn up,
  and the incremental global route of them was still in FastRoute's maze
  routing after 22 minutes, with ``-infinite_cap`` too (a stack sample showed
  ``mazeRouteMSMD`` under ``updateDirtyRoutes``). The first signal round now
  opens no incremental session and routes every net globally, as the global
  route stage does, while the detailed router routes only the torn nets.

Partition
---------

The partition's database is r23's: its stage stamps did not change, and its
views were written again byte for byte the same. ``signoff`` was run again
for the new functional-mode scan exception. Its first run failed only on
``record`` (3 exceptions and 4 excepted endpoints against 2 and 0 recorded),
a run with ``--only timing --record`` renewed ``runs/signoff.csv``, and the
full run (``-j 3``, about 30 minutes beside the top's stages) then gave:

.. code-block:: text

   SIGNOFF PASS stencil_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its setup (+0.7 ps) and hold (+4.6 ps) are r23's.

Top: placement, tree, global and detailed route
-----------------------------------------------

The select gates moved with the link registers. ``check_floorplan.py`` on the
placed top:

.. code-block:: text

   check_floorplan: pass 195 select gates of g_link[0] registers lie in its band (0 outside [])
   check_floorplan: pass 195 select gates of g_link[3] registers lie in its band (0 outside [])

====================== =============== ===============
stage                  r23             r24
====================== =============== ===============
global route, setup    -85.1 ps        -67.3 ps
global route, TNS      -15.2 ns        -9.7 ns
global route, hold     -21.1 ps        -19.1 ps
overflow               0               0
detailed route         0 violations    0 violations
routed, extracted      -184.0 / -84.0  -166.6 / -86.2
cells after the tree   60,491          60,402
====================== =============== ===============

The last row is setup and hold in ps as the ECO stage read them on the
extracted routed database, before any change. The stage times were longer
than r23's because the trial and the partition's sign-off ran beside them
(global route 1,583 s, detailed route 3,219 s at 14 threads).

Where the cells come from (finding F3), counted by ``scripts/cell_roles.py``
by the names that each step gives its cells:

============================= ========= ========= =============
cells                         placed    tree      routed
============================= ========= ========= =============
synthesized logic and scan    41,907    41,907    41,907
wire buffers (long nets)      6,477     6,476     6,476
fanout buffers                2,218     2,215     2,215
port buffers                  1,509     1,509     1,509
slew and load buffers         211       214       214
setup rebuffering             55        168       168
clock tree buffers            0         2,989     2,989
clock balancing delay         0         612       612
hold delay cells and buffers  0         4,312     4,312
============================= ========= ========= =============

Of the 18,500 cells that the flow adds to the synthesized 41,907, placement
adds 10,470, mostly wire buffers on the long nets from the west column to the
links and the north strip, and the tree stage 8,000, half of them hold cells
from its repair on estimates (mostly scan paths between clock-gate groups,
which its scan reorder reports as 500 to 880 steps a chain losing more than
5 ps of hold). These are the cells that a better structure would save:
shorter west-to-link nets (the west pins placed against the distributor rows
that read them), and hold repair after the tree only on routed parasitics.
Neither was tried in this run.

Top: ECO rounds in the run
--------------------------

``make top`` reached the ECO stage (flow 1f03094, two clock rounds and at
most two signal rounds) 2 hours 45 minutes into the session, and its first
clock round took 46 minutes without finishing:

.. code-block:: text

   eco: routed, setup -166.6 ps (TNS -43.5 ns), hold -86.2 ps, 5764 slew and 35 capacitance violations
   eco: clock tree routed: 1563 trunk, 1435 leaf, 612 balancing delay and 0 pin pad buffers, registers at SS from 561.6 to 742.6 ps, mean 669.7 ps
   eco: SS target 670.2 ps, 24 delay buffers removed
   clock_balance: SS 15135 sinks from 561.6 to 698.0 ps, target 669.8 ps, 42 delay buffers added
   eco: u_pipe2/clk at 217.2 ps, 318.3 ps after 5 buffers, wanted 323.0 ps
   eco: clock round 1, 81 buffers added or removed, 96 nets to reroute
   [ERROR DRT-1231] Pin u_engine.evict_pair\[209\]_reg/SE does not have access point
   eco: wires of 114 more nets torn up around 1 pins, routing round clock1 again
   eco: round clock1 left 442 violations, wires of the 235 nets in them torn up, routing again
   eco: round clock1 left 442 violations, wires of the 235 nets in them torn up, routing again

The pin access retry worked again. The violations did not: 272 shorts, 112
end-of-line keep-outs and the rest spacing, between the clock nets of the
west column (the distributor queues' entry clocks and the west port's lane
clocks) on M2 to M6, where the delay buffers had been removed and added.
None of these nets carries a non-default rule. Tearing up every net named
in a violation and routing again gave the same 442 twice, so the detailed
router, with every other net's wires kept and the same guides, finds the
same answer. The run was stopped there.

What this says about the next attempt:

- Changes inside the west column's clock subtrees cannot be routed
  incrementally among the kept wires there. The clock rounds should pad only
  at the pipes' and memories' clock pins, which stand in the less crowded
  north strip, and the subtree balancing should move to the global route
  stage, where the full detailed route still follows.
- The first signal round tears up over 5,000 nets, whose incremental global
  route does not end and whose detailed route after a full global route
  started from 66,948 violations in trial r24a (stopped in its second
  iteration). Repair before the detailed route, on the global route's
  parasitics, would leave the ECO rounds the small differences between
  those and the extracted ones.

Trial r24b: r23's ECO stage on r24's routed top
-----------------------------------------------

To get a routed top of the fixed RTL within the session, r23's ECO stage
(``flow/eco_zrop.tcl`` at c5c0419: clock steps and repair on extracted
parasitics, then every signal wire torn up and the whole top routed again)
was run by hand at 12 threads on r24's ``5_2_route.odb``, and ``make top``
then wrote the final report, picture and GDS. It took 100 minutes, beside the
partition's global route trials.

.. code-block:: text

   eco: clock pins delayed, setup -167.2 ps, hold -40.6 ps, 5764 slew and 35 capacitance violations
   eco: repaired, setup -51.5 ps, hold -25.8 ps, 662 slew and 1 capacitance violations
   eco: wires of 62069 nets torn up
   eco: global route, setup -116.6 ps, hold -48.1 ps, 655 slew and 0 capacitance violations
   eco: 0 violations left
   final: stage 6_final, setup_wns_ps -146.0, setup_tns_ps -14204.6, hold_wns_ps -48.8, hold_tns_ps -388.0, cells 62099, cell_area_um2 11399.7, slvt_pct 8.8, wire_length_um 1583505, router_violations 0

============================== ============ ============
final database (extracted)     r23          r24b
============================== ============ ============
setup at SS                    -236.5 ps    -146.0 ps
setup TNS                      -23.2 ns     -14.2 ns
hold at FF                     -50.9 ps     -48.8 ps
router violations              0            0
cells                          62,139       62,099
SLVT share                     7.6%         8.8%
============================== ============ ============

The r23 figures are ``signoff``'s, the r24b figures the flow's final report,
which equalled ``signoff`` in r23. ``signoff`` was not run on r24b for lack
of time. The worst setup paths are now the pipe 3 queue's ``count[3]_reg``
into ``g_link[3].u_link.q_data`` (-146.0 ps to -113.9 ps): with the select
gates beside the link registers, the queue's select signal crosses the die
to 128 gates instead. A registered copy of the select beside each link, or
the queue's output stage moved to the link, is the next fix; either is an
RTL change. The top's registers sit at a mean of 670.9 ps at SS.

``runs/pictures/zrop_route_r24b.png`` is this database. It is not the
database that the committed ECO stage would give, and ``make top`` will run
the committed stage again, because the stage stamp was removed after the
trial.

Partition global route repeatability
------------------------------------

Two runs of the partition's global route stage at 4 threads on the same
``4_cts.odb`` gave databases that differ in 24 bytes, from
``repair_timing -setup`` on: the pin access update after it numbers the
access points of two swapped ``AND3x1`` cells in either order. Netlist,
placement, guides and slack are the same. Of 21 runs, only the signed-off
database (``58712c44``) and one other (``745c4b41``) appeared. One thread
around ``repair_timing`` alone still gave both; the whole stage at one
thread gave the other database every time (6 of 6), at 25 minutes instead of
8. A fix that repeats the signed-off database is not found yet, and
whether the 24 bytes change the detailed route was not checked.

Not run
-------

- ``signoff`` on any top database of r24, the flat timing and clock skew
  scripts on it, and its scan shift simulation. The four-state reset
  simulation was run on the fixed RTL and passes.
- The committed ECO stage to its end on the top.
- ``make handoff`` at the top.
