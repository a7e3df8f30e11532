Run r28: the release run from a fresh clone, stopped in the top's ECO stage
==========================================================================

Run r28 was meant as the release run: ``make signoff SIGNOFF_STEP_JOBS=3
SIGNOFF_RELEASE=1 SIGNOFF_RUN=r28`` from a fresh clone of commit 8f27149
with an empty build folder, on RTL 4c10ce8. The partition was rebuilt and
signed off with the release bars. The top reached its ECO stage, whose
first signal round was still routing 2 hours 24 minutes after the run
started, and the run was stopped by hand there, because the top's sign-off
(about 2 hours in run r27) could no longer finish inside the working
session. Nothing after the top's build ran. Release 1.0 is therefore not
declared.

Two causes found while the run went on were fixed and tried by hand on its
databases (trials r28a and r28b below).

First attempt
-------------

The first start, on commit 57b362d, failed one step at once:

.. code-block:: text

   signoff: reset_four_state started, log in build/scripts_signoff/reset_four_state.log
     reset_four_state: FAIL no cell models build/platform/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   signoff: reset_four_state FAIL in 0 s

The reset simulation reads the kit's cell models from the platform copy in
the build folder, which the partition's build step makes. With an empty
build folder and ``SIGNOFF_STEP_JOBS=3`` it started before the copy
existed. Why run r26, also from an empty build folder, did not meet it was
not looked at. Commit 8f27149
makes the platform copy first, and the run was started again on it.

Steps
-----

============================= ======================= ========
step                          verdict                 time (s)
============================= ======================= ========
build_pipe                    PASS                    2,440
signoff_stencil_pipe          SIGNOFF PASS, 28 passed 825
scan_shift_stencil_pipe       PASS                    283
floorplan_stencil_pipe        PASS                    17
reset_four_state              PASS                    3
build_top                     stopped by hand         8,640
every other step              not run                 n/a
============================= ======================= ========

.. code-block:: text

   SIGNOFF PASS stencil_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The partition's sign-off ran with ``--release``. Its figures are r09's
again (setup +0.7 ps, hold +4.6 ps, 35,030 cells). The partition's build
step ran beside the CI dry run of the same commit and took 2,440 s, against
about 35 minutes alone in earlier runs.

The top
-------

================ ======================================= =======================================
stage            r27                                     r28
================ ======================================= =======================================
tree             -83.1 / -10.5 ps, TNS -6.830 ns, 58,584 -83.1 / -10.5 ps, TNS -6.830 ns, 58,584
global route     -51.1 / -14.6 ps                        -48.1 / -16.1 ps
detailed route   0 violations                            0 violations, 1,442 s at 14 threads
routed extracted -95.7 / -21.0 ps, 4,213 slew pins       -107.9 / -24.4 ps, 4,028 slew pins
================ ======================================= =======================================

The tree stage gave r27's figures to the tenth of a picosecond and the same
cell count, but the global route on it did not give r27's figures. r27's
global route ran by hand in a folder of its own and r28's under ``make``,
both at 8 threads; the partition's global route is known not to repeat
(run r25 record), and this shows the same at the top. Whether the two tree
databases are the same byte for byte was not checked.

The ECO stage's clock round padded nothing (pipe pins at 313.2 to
336.5 ps, target 319.8 ps). Signal round 1 ran the committed round of
838c061 for the first time as a stage:

.. code-block:: text

   eco: round 1 repaired, on extracted and estimated parasitics, setup -57.1 ps (TNS -1.9 ns), hold -24.4 ps, 395 slew and 1 capacitance violations
   eco: 565 new or resized buffers and inverters on nets over 40 um sized up
   eco: round 1, 1309 cells new or resized, 6179 nets to reroute
   eco: DRT-1231 on u_distributor.g_queue\[2\].u_queue.entry\[136\]_reg/D
   eco: DRT-1231 on u_engine.evict_pair\[1198\]_reg/SI
   eco: round signal1 routed, 3295 violations left
   eco: round 1 tears up every signal net (58148) and routes them along their guides

The incremental detailed route met DRT-1231 twice, each costing a restart,
and left 3,295 violations. The round then tore up all 58,148 signal nets
to route them in full, and the run was stopped during that route.

Cause: the pipe clock pins aimed at the latest pipe register
------------------------------------------------------------

``clock_skew.tcl`` found every pipe's registers 47 to 77 ps before the
top's at SS in run r27. The tree stage and the ECO's clock round pad each
pipe clock pin to the top's mean register arrival less the pipe's
insertion, and took that insertion from the pipe's Liberty view
(``max_clock_tree_path``). The views stage was run by hand on r28's routed
partition with one more step that reads the mean clock arrival of its
registers (``mean_clock_arrival clk``, one corner a session):

====== ====================== ======================= ===================
corner ``min_clock_tree_path`` ``max_clock_tree_path`` registers' mean
====== ====================== ======================= ===================
SS     239.2 ps               326.1 ps                275.4 ps
TT     not read               not read                204.1 ps
FF     141.9 ps               200.4 ps                163.1 ps
====== ====================== ======================= ===================

The view's figure is the latest register, 51 ps past the mean at SS, so
every pin aimed 51 ps too early, which with the spread between the pins
accounts for the 47 to 77 ps. Commit badf34e writes the mean beside each
corner's Liberty in the views stage and pads to it.

Trial r28a ran the tree stage of badf34e by hand on r28's placed top at 4
threads. The pads went from 0 to 2 BUFx4 a pin to 2 to 4, and the pins from
280.4 to 299.3 ps to 328.7 to 347.7 ps (target 336.8 ps). The stage ended
at the same setup and hold as r28's (-83.1 ps, -10.5 ps, TNS -6.831 ns)
with 58,491 cells, 93 fewer.

Cause: hold repair with no pin to repair on
-------------------------------------------

In r28's signal round 1 the hold repair found 198 endpoints, inserted 165
buffers and left the worst at -24.4 ps:

.. code-block:: text

   eco: 2373 input trunks held for the hold repair
   [INFO RSZ-0046] Found 198 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -24.417 | -247.358 | u_engine.rsp_data[0]_reg/D
       final |       0 |     165 |            0 |    +0.0% | -24.417 | -183.839 | u_engine.rsp_data[0]_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

On r28's routed database, ``l2_rsp_data[0]`` drives only ``input19374``
(BUFx2), whose net ``net19374`` drives only ``u_engine.rsp_data[0]_reg/D``.
The round holds every input port's net and every net behind the cells that
the port drives, so that no delay cell goes on a quad input's trunk (runs
r23 and r26). Both nets of this input were held, so there was no pin left
to delay. That was one cause only: with the net free, trial r28b still left
the endpoint at -24.3 ps. The same holds for ``l2_rsp_data[9]`` (``input19629``), r27's
worst hold endpoint. Commit 9076973 leaves free a net behind an input cell
that drives a single pin, since that net is already the branch to the
register.

Trial r28b
----------

Trial r28b ran the ECO stage of commit 9076973 (both fixes) by hand at 14
threads on r28's routed database, in a folder of its own. With the pipe
pins now aimed at the mean, the clock rounds had work to do:

.. code-block:: text

   eco: u_pipe0/clk at 326.8 ps, 376.3 ps after 2 buffers, wanted 370.6 ps
   eco: u_pipe1/clk at 313.2 ps, 362.5 ps after 2 buffers, wanted 370.6 ps
   eco: u_pipe2/clk at 321.8 ps, 371.4 ps after 2 buffers, wanted 370.6 ps
   eco: u_pipe3/clk at 336.5 ps, 369.1 ps after 1 buffers, wanted 370.6 ps
   eco: round clock1 routed, 16 violations left
   eco: after clock round 1, setup -108.0 ps (TNS -19.3 ns), hold -24.3 ps, 4030 slew and 3 capacitance violations
   eco: round clock2 routed, 16 violations left
   eco: after clock round 2, setup -100.9 ps (TNS -8.1 ns), hold -24.3 ps, 4030 slew and 3 capacitance violations

Each BUFx2 pad added 25 to 50 ps with its routed wire. Both clock rounds
left 16 shorts, all beside the pad buffers on pipe 2's pin in the crowded
link band above the pipe (for example ``clknet_eco_1_pipe_2_133244``
against ``fd_data[278]``), which two tear-ups did not clear. In a full run
the tree stage pads to the mean on placement (trial r28a), so the ECO's
pads would cover only what routing adds.

Signal round 1 then held 1,347 input nets instead of 2,373, found 458 hold
endpoints (198 in r28: the later pipe clocks make the paths into the pipes
tighter), inserted 731 hold buffers and took the hold TNS from -1.18 ns to
-0.18 ns, but left ``u_engine.rsp_data[0]_reg/D`` at -24.3 ps again. Read
on the clock round 2 database, that path has 154.4 ps of setup slack at SS
and its net is neither held nor marked dont_touch, so why ``repair_timing
-hold`` does not delay it is still not known. A step that puts delay cells
in front of such pins one at a time was written and tried on that database,
and OpenROAD crashed (signal 11 in ``sta::Path::vertex``) while walking the
result of ``find_timing_paths -path_delay min``; the step was not committed.
The round then repaired to -55.8 ps of setup (TNS -1.7 ns) and 397 slew
misses on estimates, changed 1,743 cells, met DRT-1231 again in its
detailed route, and was stopped by hand before it finished, to land the
session.

What was not run
----------------

- The top's sign-off, the flat timing and clock skew scripts, the top's
  scan shift, floorplan and withdrawn-shape checks and ``make handoff`` in
  this run. ``signoff run --release`` at the top was not run.
- The rest of signal round 1 and round 2 of the ECO stage of 8f27149, and
  the rest of trial r28b's signal round 1 and its round 2. No routed
  figure exists for either fix after a signal round.
- The hand-off views of run r28, so the integration notes' read-back figures
  stay r26's.
