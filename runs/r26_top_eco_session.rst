Run r26: signal rounds in sessions of their own, rebuilt from an empty build folder
===================================================================================

Run r26 is one ``make signoff SIGNOFF_STEP_JOBS=3 SIGNOFF_RUN=r26`` on a
machine whose build folder started empty, on RTL 4c10ce8. It started on
commit 8f0b074, and the three commits that followed while it ran (10cf81a,
0ce84ea and 87e782b) changed only bench files, the ECO stage's scripts
before that stage began, and ``scripts/flat_timing.tcl`` before its step, so
every step ran on the files of 87e782b, which the hand-off manifest names.
The partition's stages had been built just before by ``make pipe views``
from commit 307ef22, whose partition inputs are the same, so ``make
signoff`` found them current. Trials r26a to r26c ran the signal round by
hand beside it, at 6 threads, on copies outside the build folder.

What changed since r25
----------------------

- ECO signal rounds (0023afc, 0ce84ea). Each signal round now runs in an
  OpenROAD session of its own (``flow/eco_zrop_signal.tcl``) on the best
  round's database and parasitics. In r25 the signal round followed the two
  clock rounds in one session, whose detailed router keeps its pin access
  from its first call and updates only the cells that changed. Before its
  full global route the round now finds every pin's access points
  (``pin_access``), as the global route stage does. The changed nets get 30
  iterations and one tear-up pass below 300 violations, and where they do
  not route clean every signal net is torn up and routed again along the
  guides, with the clock nets kept. The stage runs one signal round.
- ``make signoff`` can run independent steps side by side and ends with
  ``make handoff``.

Partition
---------

The partition's global route gave the database ``745c4b41``, the one that
the earlier runs could not get back to the signed-off ``58712c44``. Its final
database came out at the signed-off figures (setup +0.7 ps, hold +4.6 ps,
35,030 cells, 310,290 um of wire), and ``signoff`` passes it in full:

.. code-block:: text

   SIGNOFF PASS stencil_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So both global route databases lead to the same signed-off figures, which
answers the question that r25 left open at the level of sign-off's figures.
Whether the two routed databases are the same byte for byte was not
checked.

Top stages
----------

Every top stage up to the routed database repeated r25 to the figure:
placement -23.8 ps, tree -72.0 / -35.3 ps with 59,036 cells, global route
-57.0 / -17.9 ps with no overflow, detailed route with no violation
(1,264 s at 14 threads), extracted routed -91.3 / -129.3 ps. The clock
rounds again padded the four pipe clock pins (24 buffers, then one) and
took hold to -55.2 ps.

Signal round
------------

The signal round repaired exactly as in r25 and then routed clean:

.. code-block:: text

   eco: round 1 repaired, on extracted and estimated parasitics, setup -28.4 ps (TNS -0.3 ns), hold -42.0 ps, 502 slew and 2 capacitance violations
   eco: nets of 2619 flops beside a changed cell torn up as well
   eco: round 1, 2810 cells new or resized, 10697 nets to reroute
   eco: round signal1 routes every net globally
   [INFO DRT-0199]   Number of violations = 45122.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: round signal1 routed, 0 violations left
   eco: after round 1, setup -172.1 ps (TNS -14.3 ns), hold -33.2 ps, 324 slew and 0 capacitance violations
   eco: round 1 made things worse, the stage keeps round clock2

The detailed route of the 10,697 torn nets took 11 minutes 50 seconds at 14
threads and ended with no violation and no DRT-1231, where r25's, in the
clock rounds' session and without ``pin_access``, met DRT-1231 three times
and stuck at 3,754 violations. Which of the two changes did it was not
separated.

The routed round improved setup TNS (-15.3 to -14.3 ns), hold (-55.2 to
-33.2 ps), slew (4,271 to 324 pins) and capacitance (4 to 0 pins), but its
worst setup path went from -91.3 to -172.1 ps, so the stage's rule (no
figure more than 2 ps worse) rejected it and the final database is the
second clock round's, as in r25.

Trial r26a ran the same round by hand at 6 threads on the final database
with its filler removed, and repeated the figures exactly. Its worst paths
all pass one new hold cell on a quad input's trunk:

.. code-block:: text

   4   25.5  100.3   35.6 1147.5 ^ input20251/Y (BUFx3_ASAP7_75t_SL)
   2   13.8  266.7  225.7 1373.2 ^ hold34784/Y (HB4xp67_ASAP7_75t_L)
  11    8.6  101.4  113.0 1486.2 ^ _46234_/Y (AND3x1_ASAP7_75t_SL)
  ...
                          -172.1   slack (VIOLATED)

``hold34784`` (HB4xp67) stands at (35.6, 153.1) um, 34 um east of the west
edge, and drives two gates at (69.5, 195) um. That 76 um wire gives it a
266.7 ps slew and 225.7 ps of delay, which the repair, on estimated
parasitics for the cells that it adds, kept within its 20 ps setup margin.
This is the hazard that trial r24b found in the tree stage's hold cells,
now made by the ECO's own hold repair: a slow delay cell on an input's
trunk, far from the loads that need the delay.

Trial r26b ran a second signal round (``ECO_ROUND=2``, incremental global
route) on trial r26a's routed database:

.. code-block:: text

   eco: signal round 2 starts on /var/cache/eco_dbg/5_3_signal1.odb, setup -172.1 ps (TNS -14.3 ns), hold -33.2 ps, 324 slew and 0 capacitance violations
   eco: round 2 repaired, on extracted and estimated parasitics, setup -44.9 ps (TNS -0.3 ns), hold -20.5 ps, 115 slew and 0 capacitance violations
   eco: round 2, 1350 cells new or resized, 5244 nets to reroute
   eco: round signal2 routed, 0 violations left
   eco: after round 2, setup -183.5 ps (TNS -15.3 ns), hold -25.6 ps, 146 slew and 0 capacitance violations

The incremental global route of 5,244 nets, which ran without ending in
trial r24a, finished in a session of its own, and the detailed route was
clean again. The second round repaired the first round's hold cell, but
made the same mistake elsewhere: its worst path runs through a new
``hold36457`` (HB4xp67, 252.7 ps, 14.2 fF) behind ``qi_tile_y[12]``'s input
buffer into pipe 0's queue enable registers.

The ECO's hold repair keeps 20 ps of setup margin on the parasitics that it
estimates for its own new cells, and the quad inputs' trunks, whose loads
lie 40 to 80 um from the west edge, are where that estimate fails most. The
committed signal round (after 87e782b) now holds the port nets and the nets
behind the input buffers of the ``qi_``, ``co_stall`` and ``l2_`` inputs
as ``dont_touch`` during its hold repair, so that hold cells go on the
branches toward the registers that need them, as the trunk cells of the
tree stage should have. Trial r26c ran that round on r26's database:

.. code-block:: text

   eco: 2373 input trunks held for the hold repair
   eco: round 1 repaired, on extracted and estimated parasitics, setup -28.4 ps (TNS -0.4 ns), hold -32.3 ps, 502 slew and 2 capacitance violations
   eco: round 1, 3644 cells new or resized, 12528 nets to reroute
   eco: round signal1 routed, 0 violations left
   eco: after round 1, setup -121.2 ps (TNS -5.4 ns), hold -32.6 ps, 263 slew and 0 capacitance violations

============================ ============ ============ ============
extracted, routed            clock round  r26 round 1  trial r26c
============================ ============ ============ ============
setup at SS                  -91.3 ps     -172.1 ps    -121.2 ps
setup TNS                    -15.3 ns     -14.3 ns     -5.4 ns
hold at FF                   -55.2 ps     -33.2 ps     -32.6 ps
slew misses at SS            4,271        324          263
capacitance misses           4            0            0
router violations            0            0            0
============================ ============ ============ ============

No quad input trunk is on a failing path any more, and the repair put 1,551
hold cells on the branches instead. The round's hold estimate (-32.3 ps)
held after routing. Its worst setup path is now the core reset's copy to
``g_link[3].u_link.rst_n_reg``, through a new ``wire33953`` (BUFx2, SLVT)
that the setup repair put at the head of a long reset wire (46 fF, 405 ps
on the next buffer). It is the same fault in another form: a weak cell
chosen on estimated parasitics for a net that is long once routed. The
stage would still reject this round, because its worst setup is more than
2 ps worse than the clock round's, although every other figure is better.

Trial r26d ran a second round on trial r26c's routed database (7 threads).
It met DRT-1231 once in its incremental detailed route, on a queue flop's
scan enable beside a new cell, tore up the 135 nets around it and then
routed clean:

.. code-block:: text

   eco: round 2, 449 cells new or resized, 2263 nets to reroute
   eco: DRT-1231 on u_distributor.g_queue\[2\].u_queue.entry\[844\]_reg/SE
   eco: round signal2 routed, 0 violations left
   eco: after round 2, setup -94.7 ps (TNS -6.6 ns), hold -46.0 ps, 151 slew and 0 capacitance violations

The second round took setup back to -94.7 ps (TNS -6.6 ns) and slew misses
to 151, but hold fell from -32.6 ps to -46.0 ps, and its paths were not read.
A session of its own therefore does not prevent DRT-1231 in an incremental
round; the retry still does.

What the next run needs
-----------------------

- Judge a round by more than its worst path. r26c is better than the kept
  clock round in every figure but one, and a second round on its routed
  parasitics can repair that one, as trial r26b showed the incremental
  route working in a session of its own.
- Keep the repair from choosing weak cells for long nets: size new buffers
  on the routed length of the net they split, or bar the x1 and x2 buffers
  and HB4xp67 from the signal rounds. Build the reset copies as placed
  trees before the clock tree, so that no repair has to buffer them.
- Padding the pipe clock pins at SS leaves the partitions 60 to 75 ps early
  at FF (``clock_skew``). A short trunk to the four pipe clock pins and a
  shallower pipe tree remain untried.

Not run
-------

- The committed signal round (7f0a337) as a stage of ``make top``; only
  trial r26c ran it, and ``signoff`` has not read any signal-repaired
  database.
- ``signoff run --release`` at either level, and a release run from a fresh
  clone. Release 1.0 is not declared.
- A byte comparison of the partition's routed databases from its two global
  route databases.

Final database and sign-off
---------------------------

The final database is the second clock round's, and ``signoff`` on it
(``-j 8``, 90 minutes) reads r25's figures to the digit:

.. code-block:: text

   OPEN  slack        31 of 39 items passed, 2149 s
         fail setup/func/SS: -0.091314 ns (at least 0), u_engine.same_tile[0]_reg/QN to l2_req_addr[13]_reg/D; 570 of 32465 endpoints miss, by 15.48 ns in all
         fail output_setup/func/SS: -0.048563 ns (at least 0), co_stall_held_reg/QN to qi_stall
         fail hold/func/FF: -0.055214 ns (at least 0), u_pipe2/c_cov[0] to coverage[32]_reg/D; 975 of 32486 endpoints miss, by 12.51 ns in all
   OPEN  clocks       14 of 16 items passed, 4909 s
         fail slew/func/TT: 61.04 ps (at most 60), u_engine.g_fill_select[6].staged_reg/CLK; 1 of 15213 pins over
   OPEN  electrical   1 of 13 items passed, 2146 s
         fail slew/func/SS: 4271 pins over; worst wire25791/A 0.8721 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 2635 s
   PASS  ir           2 of 2 items passed, 3819 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN zrop (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

IR drop is 1.86% on VDD and 2.02% on VSS, ``die_aspect`` 1.6005 and the
die 174,230 um2. The ``make signoff`` summary:

.. code-block:: text

   signoff: build_pipe                 PASS          1 s
   signoff: signoff_stencil_pipe       PASS        574 s
   signoff: build_top                  PASS       6445 s
   signoff: bumps_current              PASS          1 s
   signoff: signoff_zrop               OPEN       5370 s
   signoff: scan_shift_stencil_pipe    PASS        187 s
   signoff: scan_shift_zrop            PASS        496 s
   signoff: reset_four_state           PASS          2 s
   signoff: flat_timing_func_SS        FAIL        170 s
   signoff: flat_timing_func_FF        FAIL        169 s
   signoff: flat_timing_shift_FF       FAIL        142 s
   signoff: clock_skew_SS              FAIL        166 s
   signoff: clock_skew_FF              FAIL        169 s
   signoff: floorplan_stencil_pipe     PASS         10 s
   signoff: floorplan_zrop             PASS         56 s
   signoff: withdrawn                  PASS          1 s
   signoff: handoff                    PASS        819 s
   signoff: 6 of 17 steps did not pass

The whole run took 3 hours 41 minutes with three steps side by side. The
hand-off views of both levels were built and read back (the top's LEF with
its pins on their edges and ``VDD`` and ``VSS`` on M9, 1,529 Liberty pins at
each corner), and the manifest names run r26 and commit 87e782b.

Flat timing against sign-off
----------------------------

Flat timing reads -70.6 ps of hold at FF in the functional mode (and
-59.0 ps in shift, its first run in that mode on this RTL) where ``signoff``
reads -55.2 ps. Its worst hold paths are inputs (``l2_rsp_tag[4]`` into
``u_engine.rsp_listed_reg``, quad inputs). Both read the same SDC, whose
port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). The procedure that measures that mean leaves out every
block master, so ``signoff`` on the top averages the top's registers alone,
while the flat design has the partitions' registers as plain cells and
counts them too. The new report line of ``scripts/flat_timing.tcl`` shows it:

.. code-block:: text

   flat_timing: clk budgets count from u_pipe1/g_buffer[3].u_buffer.entry_data[374]_reg/CLK, mean register arrival 681.8 ps
   flat_timing: clk budgets count from u_pipe0/tr_valid_reg/CLK, mean register arrival 418.8 ps

at SS and FF, against the top's 710.6 ps at SS in ``signoff``
(``clock_latency_ns``). The flat design therefore launches every input
29 ps earlier at SS, and its inputs' hold reads worse by about that much.
The top's own mean at FF was not read, so the size of the shift at FF is
inferred, not measured. This, and not the partition's view, is why the two
disagree on r26. Both readings
close only once the partitions' registers sit at the top's mean, which is
the ``clock_skew`` miss (32.0 to 47.2 ps early at SS, 60.7 to 75.5 ps at
FF). Padding the pipe clock pins at SS cannot close FF as well, because the
top's tree carries more wire delay, which does not shrink at FF.
