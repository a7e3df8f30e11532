Run r29: the second release run, its top ECO signal round lost to the out-of-memory killer
=========================================================================================

Run r29 was the second release run: ``make signoff SIGNOFF_STEP_JOBS=3
SIGNOFF_RELEASE=1 SIGNOFF_RUN=r29`` from a fresh clone of commit f10145f
with an empty build folder, on RTL 4c10ce8, started at the beginning of the
working session. Commit f10145f bounds the top's ECO stage to one signal
round, 15 router iterations for the changed nets and two pin access
retries before the full reroute, so that the run could end inside the
session. It is also the first full run of commits badf34e (pipe clock pins
padded to the mean arrival of the pipe's registers) and 9076973 (hold
repair free to delay the net behind an input cell with one load).

The run went through every step. The partition was signed off again with
the release bars. The top's ECO signal round was killed by the kernel's
out-of-memory killer while it routed, because two trials ran beside it on
the same machine (trial r29a's detailed route, 15 GB, and the
legalization probe below, next to the round's 16.7 GB):

.. code-block:: text

   [32529.723678] Out of memory: Killed process 7868 (openroad.bin) total-vm:17825588kB, anon-rss:16717692kB
   eco: signal round 1 stopped, no more rounds: child killed: kill signal
   eco: best round clock2, setup -84.84490921541493 ps, hold -40.20828130969888 ps, 0 router violations

The stage then did what it does when a round stops: it kept the best
round before it, clock round 2, filled it and wrote the final database.
Everything after it ran on that database. Because a rebuild of f10145f
would run the signal round and give another database, release 1.0 is not
declared on this run (see "Verdict" below).

Steps
-----

============================= ========================== ========
step                          verdict                    time (s)
============================= ========================== ========
reset_four_state              PASS                       2
build_pipe                    PASS                       2,214
signoff_stencil_pipe          SIGNOFF PASS, 28 passed    648
scan_shift_stencil_pipe       PASS                       218
floorplan_stencil_pipe        PASS                       13
build_top                     PASS                       9,434
bumps_current                 PASS                       2
floorplan_zrop                PASS                       119
withdrawn                     PASS                       1
scan_shift_zrop               PASS                       786
signoff_zrop                  SIGNOFF FAIL, 25 passed    7,191
flat_timing_func_SS           FAIL (setup -84.8 ps)      167
flat_timing_func_FF           FAIL (hold -40.2 ps)       168
flat_timing_shift_FF          FAIL (hold -40.2 ps)       139
clock_skew_SS                 FAIL (memories)            162
clock_skew_FF                 FAIL (script error)        162
handoff                       PASS                       836
============================= ========================== ========

The run started at 02:55 and its top sign-off ended at 08:09 (UTC). Both
levels' sign-off ran with ``--release``. ``clock_skew_FF`` measured a pass
(every mean within 45 ps) and then failed on its own script: run on its
own, ``scripts/clock_skew.tcl`` sources ``flat_timing.tcl`` and then
called ``return`` at the top level, which ``sta`` reports as an error.
Every earlier run failed before that line, so it was never reached. The
script now exits 0 there; see "What was not run".

The partition
-------------

.. code-block:: text

   SIGNOFF PASS stencil_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are r09's again (setup +0.7 ps, hold +4.6 ps, 35,030 cells,
3.68 quads a cycle, latency 12 cycles at most). The build took 2,214 s.

The top's build
---------------

================ ============================== ============================== ==============================
stage            r27                            r28                            r29
================ ============================== ============================== ==============================
tree             -83.1 / -10.5 ps, 58,584 cells -83.1 / -10.5 ps, 58,584 cells -83.1 / -10.5 ps, 58,491 cells
global route     -51.1 / -14.6 ps               -48.1 / -16.1 ps               -61.7 / -13.8 ps
detailed route   0 violations                   0 violations                   0 violations, 1,744 s
routed extracted -95.7 / -21.0 ps, 4,213 slew   -107.9 / -24.4 ps, 4,028 slew  -122.8 / -40.2 ps, 4,005 slew
================ ============================== ============================== ==============================

The tree stage of badf34e gave trial r28a's figures (pins at 328.7 to
347.7 ps on placement parasitics for a target of 336.8 ps). The global
route again did not repeat an earlier one. The routed pipe pins came out
at 364.3 to 389.3 ps at SS for a target of 374.3 ps (round 1, aimed 20 ps
short of the register mean of 669.7 ps less the pipe's 275.4 ps), so the
routed wires added about 35 to 40 ps to the tree stage's estimate and the
clock rounds had only small work:

.. code-block:: text

   eco: u_pipe1/clk at 364.3 ps, 396.3 ps after 1 buffers, wanted 374.3 ps
   eco: round clock1 routed, 0 violations left
   eco: u_pipe0/clk at 378.5 ps, 410.4 ps after 1 buffers, wanted 394.3 ps
   eco: u_pipe2/clk at 372.7 ps, 405.0 ps after 1 buffers, wanted 394.3 ps
   eco: u_engine.u_evict_stage.u_ram/clk at 656.9 ps, 703.1 ps after 1 buffers, wanted 669.7 ps
   eco: u_engine.u_fill_stage.u_ram/clk at 653.8 ps, 700.0 ps after 1 buffers, wanted 669.7 ps
   eco: round clock2 routed, 0 violations left
   eco: after clock round 2, setup -84.8 ps (TNS -8.2 ns), hold -40.2 ps, 4005 slew and 4 capacitance violations

Both clock rounds routed clean, unlike trial r28b's 16 shorts in the link
band. One BUFx2 in front of a staging buffer's clock pin adds about 46 ps,
so both memories went from 13 to 16 ps early to 30 to 33 ps late; commit
b304690 pads a memory only where it is early by more than half a pad.

The worst hold miss of the routed top is the core reset register's scan
input at FF (-40.2 ps): ``u_reg_block.addr[10]_reg`` launches at 472.1 ps
and ``u_core_reset.aligned_rst_n_reg`` captures at 565.3 ps, the latest
register of the top (754.8 ps at SS). ``scan_en`` into the same flop's
scan enable follows at -38.8 ps.

Signal round 1 repaired on extracted parasitics to -62.8 ps of setup (TNS
-2.0 ns), -26.3 ps of hold and 441 slew misses, sized up 573 buffers, and
changed 1,750 cells (7,369 nets to reroute). Its incremental detailed route
met DRT-1231 on ``u_distributor.g_queue[2].u_queue.entry[136]_reg/D`` in
its third iteration, as run r28 and trial r29a did on the same pin, and
was killed in the retry. The final database is clock round 2's: setup
-84.8 ps (TNS -8.2 ns), hold -40.2 ps, 58,496 cells, 1,256,157 um of wire
and no router violation. The ECO stage took 4,927 s.

The top's sign-off
------------------

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 3474 s
   FAIL  slack        31 of 39 items passed, 3475 s
   FAIL  clocks       15 of 16 items passed, 6702 s
   SIGNOFF FAIL zrop (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

With ``--release`` a pending item fails instead of leaving the level open.
The figures, against run r27 (signal round 1 kept):

======================= ============================== ==============================
item                    r27                            r29 (clock round 2 database)
======================= ============================== ==============================
setup, func SS          -90.5 ps, 147 endpoints,       -84.8 ps, 402 endpoints,
                        TNS -2.7 ns                    TNS -8.0 ns
output budget           passes                         ``l2_req_addr[26]`` -7.3 ps
hold                    -24.5 ps SS, -9.4 ps TT,       -27.0 ps SS, -29.5 ps TT,
                        -10.1 ps FF                    -40.2 ps FF (171 endpoints)
slew over 320 ps        221 SS, 55 TT, 37 FF           4,005 SS, 449 TT, 252 FF
capacitance             passes                         4 pins over (67.4 fF worst)
clock slew              56.4 ps                        48.6 ps
port register skew      51.1 ps SS (``link_up_reg``)   53.1 ps SS (``link_up_reg``),
                                                       41.3 ps TT, 34.9 ps FF
clock latency, SS       672.1 ps                       669.7 ps
power                   249.6 mW                       249.7 mW
IR drop                 2.02%                          2.02%
cells                   59,615                         58,496
======================= ============================== ==============================

Without the signal round, slew, capacitance and hold are what the routed
top had before any repair on routed parasitics; setup is 5.7 ps better
than r27's because no round put a buffer on a long wire. The worst setup
path runs from ``u_engine.g_port[0].u_evict.rst_n_reg`` into
``u_engine.g_port[0].u_fill.fd_valid_reg``; the worst hold paths are
``l2_rsp_data[0]`` into ``u_engine.rsp_data[0]_reg`` at SS and the core
reset register's scan input at TT and FF.

Flat timing agrees with sign-off for the first time (setup -84.8 ps, hold
-40.2 ps in both modes). Its register mean, partitions included, is 682.6 ps
at SS and 436.2 ps at FF against the top's 669.7 ps and 435.6 ps (r27:
631.1 ps against 672.1 ps), because the pipe pins are now padded to the
mean of the partition's registers. ``clock_skew.tcl`` finds every
partition's registers within the limit:

============ ===================== =====================
group        SS (ps)               FF (ps)
============ ===================== =====================
u_pipe0      +33.2, memories +54.0 +8.1, memories +22.2
u_pipe1      +19.4, memories +40.1 -4.8, memories +9.4
u_pipe2      +28.2, memories +49.0 +3.3, memories +17.3
u_pipe3      +1.6, memories +21.8  -1.9, memories +11.8
top memories +31.5                 +8.8
============ ===================== =====================

A positive figure is later than the top's registers. In run r27 the
partitions' registers were 47.4 to 76.8 ps early at SS.

The memories of pipes 0 and 2 miss by 9.0 and 4.0 ps at SS. Those two pins
were padded in clock round 2 to 410.4 and 405.0 ps for a target of
394.3 ps, one BUFx2 each, so the pad step overshoots as it does at the
staging buffers.

Trial r29a: delay cells in front of the hold misses that the repair leaves
--------------------------------------------------------------------------

Trial r29a ran the signal round of commit f1d84a1 by hand at 4 threads on
trial r28b's clock round 2 database, beside run r29. After
``repair_timing -hold`` each register or memory data pin still under the
6 ps hold margin got HB1xp67 cells in front of it alone with
``insert_buffer -load_pins``, while it kept 20 ps of setup slack:

.. code-block:: text

   eco: 90 delay cells in front of the hold misses that the repair left, 2 endpoints still under the margin
   eco: hold left at lane_quad[12]_reg/D at -3.0 ps, setup slack 258.7 ps, after 4 cells
   eco: hold left at u_engine.rsp_listed_reg/D at 4.7 ps, setup slack 5.8 ps, after 0 cells
   eco: round 1 repaired, on extracted and estimated parasitics, setup -55.8 ps (TNS -1.7 ns), hold -3.0 ps, 397 slew and 1 capacitance violations

``u_engine.rsp_data[0]_reg/D``, which the repair had left at -24.3 ps,
met hold after three cells (+9.8 ps at FF). With eight cells a pin allowed
(the committed limit), the same step on the same database left the worst
hold at +4.7 ps before routing (the legalization probe below). The trial's
incremental detailed route met DRT-1231 on the same two pins as run r28
(``entry[136]_reg/D``, then ``u_engine.evict_pair[1198]_reg/SI``); its
third attempt was at 4,318 violations after two iterations when it was
stopped to free memory for run r29's sign-off. No routed figure exists for
the step.

The pins of DRT-1231
--------------------

The same two pins failed in run r28, run r29 and trial r29a, so the cause
is in the database and not in the order of the work. The probe wrote the
legalized database of the round and compared it with the one before. Near
``entry[136]_reg`` (SDFHx1, MX, in the west column) only one new cell
stands within 3 um (``wire33774``, a BUFx3 in the row below, 1.6 um east);
near ``evict_pair[1198]_reg`` only one resized cell (a BUFx12f in the row
above, 2.4 um west). Neither touches the flop, so the pad of two sites
that the legalizer keeps around changed cells does not explain it. The D
and SI pins of SDFHx1 are M2 shapes with one preferred access point each.
Why those access points are lost in the third router iteration was not
found.

Trial r29b: delay buffers for early registers on inner tree nodes
-----------------------------------------------------------------

Run r27's port register skew miss was ``link_up_reg``, 51 ps before the
port registers' mean. On r28's routed top it sits at 614.3 ps against a
register mean of 665.9 ps, on ``clknet_4_12_0_clk_regs``, a net between
two levels of the tree builder's buffers: the builder hung the register
straight on an inner node, whose latest sink lies in a deeper child, so
the leaf balancing, which pads a node by its latest sink, left it early.
Only four registers of 15,133 sat more than 40 ps before the mean, all on
such nets. Commit 4e3c904 gives an early register on an inner node
buffers of its own. Trial r29b ran that tree stage and the global route by
hand at 4 threads on r28's placed top:

=========================== ============================== ===================
figure                      run r29 (without)              trial r29b (with)
=========================== ============================== ===================
balancing buffers           645                            739 (80 registers
                                                           padded on their own)
``link_up_reg`` on the tree 579.9 ps, mean 626.8 ps (r28)  622.9 ps, mean 624.2 ps
estimate
tree, after repair          -83.1 / -10.5 ps, 58,491 cells -90.4 / -22.8 ps, 58,283 cells
global route                -61.7 / -13.8 ps               -53.1 / -22.8 ps
=========================== ============================== ===================

The trial was not routed.

What was not run
----------------

- The signal round of the ECO stage on this run's top (killed), and so
  any routed figure of commits f10145f's bounds, f1d84a1 (delay cells in
  front of hold misses), 4e3c904 (pads for early registers on inner nodes),
  b304690 (memory pads) and 10dddf4 (no pin access retry). Trial r29a was
  stopped before its route finished and trial r29b was not routed.
- Release 1.0: the top's final database is not what a rebuild of f10145f
  gives, so it is not declared. The hand-off views were built from it and read back (the
  integration notes give the figures).
- ``scripts/clock_skew.tcl`` with its ``exit 0`` fix was run once on its
  own on this run's FF databases (it printed the pass and exited 0); it was not run again inside
  ``make signoff``.
