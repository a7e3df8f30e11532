Run r31: both levels on the mended RTL and constraints
======================================================

Run r31 is ``make signoff SIGNOFF_STEP_JOBS=3 SIGNOFF_JOBS=12
SIGNOFF_RELEASE=1 SIGNOFF_RUN=r31`` in a fresh clone of d010560, whose RTL
(80fba99) and constraints carry every mend of the L2 response match, the
STATUS idle term and the shift-mode timing of ``scan_en``. Before the top's
ECO stage read it, the clone moved to 4f2d882, which changes only that
stage's signal round script (``flow/eco_zrop_signal.tcl``, read by no other
stage): the round now goes to the full signal reroute at once.

Two parts of the build were not rerun, because every input of theirs was
the same by content, which is what the flow's stamps compare:

- The partition's build, from synthesis to its views, is run r30's (same
  RTL, flow and constraints; every input hash of its stamps matched). Its
  sign-off, scan shift simulation and floorplan check were run again here.
- The top's stages from synthesis to placement are trial t30a's, which ran
  them on 80fba99 at the same thread count (8). The top's tree stage, which
  t30a ran at 4 threads, was run again at 8 and gave the same figures and
  the same log lines as t30a's.

Note that the partition's global route has been seen to give one of two
databases from the same inputs (run r25 record), so a rebuild from an empty
build folder may not give r30's partition byte for byte.

The partition
-------------

.. code-block:: text

   signoff: signoff_stencil_pipe PASS in 1151 s
   signoff: scan_shift_stencil_pipe PASS in 616 s
   signoff: floorplan_stencil_pipe PASS in 28 s

The top's build
---------------

==================== ================= ================= =================
stage                r29               r30               r31
==================== ================= ================= =================
RTL                  4c10ce8           87064c1           80fba99
cts WNS / TNS        -83.1 / -6.8 ns   -120.6 / -8.3 ns  -67.4 / -5.9 ns
cts hold             -10.5             -24.7             +0.3
cells after cts      58,491            58,162            58,699
grt WNS / TNS        -61.7 / -6.6 ns   -63.3 / -7.2 ns   -47.5 / -4.4 ns
grt hold             -13.8             -26.1             -12.2
grt overflow         0                 0                 0
route DRC            0                 0                 0
routed, extracted    n/a               -139.6 / -17.4 ns -81.7 / -10.3 ns
routed hold          n/a               -97.8             -46.3
routed slew pins     n/a               3,909             3,924
after ECO (flow)     -84.8 / -8.2 ns   n/a               -114.6 / -1.0 ns
after ECO hold       -40.2             n/a               -2.6
after ECO slew pins  4,005             n/a               228
cells, final         58,496            n/a               59,749
==================== ================= ================= =================

r29's ECO row is its second clock round (its signal round was killed);
r31's is its signal round, the first signal round since r27 to route to the
end.

Stage times of the top: tree 3,273 s (beside the partition's sign-off),
global route 1,855 s, detailed route 3,218 s.

The ECO stage
-------------

.. code-block:: text

   eco: routed, setup -81.7 ps (TNS -10.3 ns), hold -46.3 ps, 3924 slew and 5 capacitance violations
   eco: clock round 1 changes nothing
   eco: 108 delay cells in front of the hold misses that the repair left, 1 endpoints still under the margin
   eco: round 1 after sizing up, setup -29.0 ps (TNS -0.3 ns), hold 3.6 ps, 343 slew and 2 capacitance violations
   eco: round 1, 1386 cells new or resized, every net routed globally
   eco: round 1 tears up every signal net (57570) and routes them along their guides
   eco: round 1 routed in full, 0 violations left
   eco: after round 1, setup -114.6 ps (TNS -1.0 ns), hold -2.6 ps, 228 slew and 0 capacitance violations

The full reroute took about an hour (first pass 32,861 violations, then
3,674, down to 0). TNS fell from -10.3 ns to -1.0 ns and hold from -46.3 ps
to -2.6 ps, but one path lost 86 ps between the repair's estimate and the
routed extraction and is now the worst by far (the next is -33.8 ps, at
``co_cov[43]_reg/D`` from ``co_stall``):

.. code-block:: text

   Startpoint: l2_rsp_tag[2] (input port clocked by clk)
   Endpoint: u_engine.rsp_listed_reg (rising edge-triggered flip-flop clocked by clk)
     1    0.6   25.7   76.2 1279.4 v hold30583/Y (HB4xp67_ASAP7_75t_L)
     2   13.5   70.3   44.4 1323.9 v input19458/Y (BUFx2_ASAP7_75t_L)
     2    8.8  131.8  177.7 1501.5 v hold34645/Y (HB4xp67_ASAP7_75t_L)
     1    1.0   23.8   86.7 1588.2 v _58065_/Y (OA211x2_ASAP7_75t_L)
                            -114.6   slack (VIOLATED)

The response tag feeds the outstanding-bit lookup of ``rsp_listed``, whose
hold miss the repair left (``hold left at u_engine.rsp_listed_reg/D at 5.6
ps, setup slack 9.4 ps``). The path's cause is the two delay cells in series
on the tag's trunk: a tree-stage hold cell and a delay cell of the signal
round, and the second drives two loads over 8.8 fF once routed (177.7 ps),
on a path that had 9.4 ps of setup slack on the repair's estimate. The fix, delay cells on each load's own branch in place of the one on the shared net, is run r32's final ECO stage (``runs/r32_final_eco.rst``).

The top's sign-off
------------------

The top's build step passed in 14,347 s (tree stage on), and its scan
shift simulation (1,445 s), floorplan check, bump check and withdrawn-shape
check passed. ``signoff run signoff/zrop.toml -j 12 --release`` started at
04:18 and had given these verdicts when it was stopped at landing:

.. code-block:: text

   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  structure    7 of 7 items passed, 164 s
   PASS  bench        16 of 16 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  gatesim      24 of 24 items passed, 584 s
   PASS  crossings    11 of 11 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  grid         7 of 7 items passed, 2200 s
   PASS  rtl          6 of 6 items passed, 2240 s
   PASS  macros       11 of 11 items passed, 3755 s
   PASS  placement    4 of 4 items passed, 4249 s
   PASS  power        4 of 4 items passed, 5559 s
   PASS  drc          3 of 3 items passed, 5624 s
   FAIL  electrical   7 of 13 items passed, 6017 s
           fail slew/func/SS: 228 pins over; worst wire25423/A 0.8412 ns (at most 0.32)
           fail slew/func/TT: 26 pins over; fail slew/func/FF: 22 pins over (and the same in shift)
   PASS  parasitics   3 of 3 items passed, 6020 s
   FAIL  slack        33 of 39 items passed, 6024 s
           fail setup/func/SS: -0.11549 ns, l2_rsp_tag[2] to u_engine.rsp_listed_reg/D; 107 of 32459 endpoints miss, by 1.051 ns in all
           fail hold/func/FF: -0.002589 ns, u_engine.evict_pair[1127]_reg/QN to u_engine.u_evict_stage.u_ram/wd_in[103]; 2 of 32480 endpoints miss
           fail setup/shift/SS: -3.4589 ns, scan_en to held_addr[4]_reg/SE; 78 of 47886 endpoints miss
           fail setup/shift/TT: -3.0932 ns, scan_en to held_addr[4]_reg/SE
   PASS  corners      11 of 11 items passed, 6025 s

Its timing reports for three of the six mode and corner pairs were written
(the verdicts of slack and electrical were not):

============ ============== ============ ==============
mode, corner worst setup    worst hold   slew pins
============ ============== ============ ==============
func SS      -115.5 ps      +10.4 ps     229
func TT      +27.5 ps       +2.4 ps      27
func FF      +107.5 ps      -2.6 ps      23
shift TT     -3,093.2 ps    +2.4 ps      27
shift FF     -2,890.1 ps    -2.6 ps      23
============ ============== ============ ==============

The functional setup miss at SS is the path above (``l2_rsp_tag[2]`` into
``u_engine.rsp_listed_reg``), with the next at -34.6 ps. The hold miss at
FF runs from ``u_engine.evict_pair[1127]_reg`` into the evict staging
buffer. The shift-mode setup misses are ``scan_en``'s paths into
``reg_clk`` under the locked crossing bound (listed in ``signoff/pending``).

The rest of the top's sign-off
------------------------------

In the next session, with the machine kept, the four checks that had no
verdict were run on r31's final database alone, in the same clone:
``signoff run signoff/zrop.toml --only clocks,lvs,routing,ir -j 8 --out
/var/cache/rel31/so_rest`` (a run with ``--only`` is no sign-off and cannot
take the release bars). Excerpts of its report:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3999 s
   FAIL  clocks       16 of 17 items passed, 10212 s
           fail pending/*: nothing fails under the pending row zrop:clocks: remove the row
           port_skew/func/SS/clk: 0.030634 ns (at most 0.04545), lane_quad[127]_reg/CLK at 0.6274, mean 0.658; 0 of 1638 port registers over
           port_skew/func/FF/clk: 0.0205 ns (at most 0.04545); slew/func/TT: 46.201 ps (at most 60)
   PASS  ir           2 of 2 items passed, 10893 s
           drop/VDD: 1.863 % (at most 2.5), 13 mV at clkpad_390; drop/VSS: 2.0221 % (at most 2.5), 14.2 mV at u_pipe3
   PASS  routing      6 of 6 items passed, 11883 s
           0 of 61455 signal nets open, 0 violations, 0 shorts, 0 nets above M7

Every clock item passed: ``link_up_reg``'s port register skew, open since
run r27, is gone (4e3c904 pads such registers on their own), and the only
failure is the pending row that no longer has a miss under it, which is
removed. With these, every check of the top has a verdict on r31's
database except sdc, constrained, exceptions, levels, goals, faults and
record, which the stopped release run had not reached: slack and
electrical fail, the rest pass.

What was not run
----------------

- The sdc, constrained, exceptions, levels, goals, faults and record
  checks on r31's database.
- The flat timing, clock skew and hand-off steps on r31's databases; they
  were run on run r32's instead.
- The fix of the ``rsp_listed_reg`` path is run r32's final ECO stage.
