Run r30: the partition signed off with scan_en timed in shift, the top rebuilt on the mended RTL
================================================================================================

Run r30 is ``make signoff SIGNOFF_STEP_JOBS=3 SIGNOFF_RELEASE=1
SIGNOFF_RUN=r30``, started from a fresh clone of 4585802 with an empty build
folder. Before any step read them, the clone's working tree was moved to the
commits that mend the L2 response match (2bcb558), the STATUS idle term of
the east port register (87064c1) and the shift constraints (015ab41,
f3ef3db), and their tests (5ccc926). The partition's synthesis had already
started on 4585802, whose partition RTL, flow and functional constraints are
the same. The four-state reset step, which had run on 4585802, was run again
on the mended tree and passed.

What it decided:

- The partition passes ``signoff`` in full with the release bars after its
  shift mode stopped holding ``scan_en`` by case analysis.
- The new idle term made the register block's idle count the worst endpoint
  of the top's tree stage, so the RTL gained one more change (80fba99) and
  the top's result below is not that of the final RTL.
- ``scan_en``'s paths to chain 20's flops on ``reg_clk`` cannot meet the
  locked limits in the shift mode (see "Shift mode").

The partition
-------------

The first sign-off of the partition failed only its record check, because
the shift mode now times ``scan_en``:

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
           fail exceptions: 2, recorded as 3 (within 0.02)
           fail timed_endpoints: 41299, recorded as 33316 (within 666)

``signoff run signoff/stencil_pipe.toml --only sdc,constrained,exceptions
--record`` wrote the new figures to ``runs/signoff.csv`` (2c603bf), and the
step, run again with the release bars, passed:

.. code-block:: text

   SIGNOFF PASS stencil_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other figure is r09's (setup +0.7 ps, hold +4.6 ps, 35,030 cells).
The shift mode's 36 slack items pass, so ``scan_en`` meets its 10 ns check
at the partition. The partition's build took 4,991 s, against 2,214 s in
run r29, because the testbench, CI dry runs and the first sign-off ran
beside it. Its scan shift simulation (491 s) and floorplan check (19 s)
passed.

The top
-------

The top's tree stage read a worst setup of -120.6 ps, against -83.1 ps in
run r29, at ``u_reg_block.idle_count[2]_reg/D``. A report on the tree
database with placement parasitics shows why:

.. code-block:: text

   Startpoint: u_reg_block.rst_n_reg
   Endpoint: u_reg_block.idle_count[2]_reg
    102.8  959.4 v u_reg_block.rst_n_reg/QN (SDFHx1_ASAP7_75t_L)
    102.3 1275.5 ^ _47682_/Y (AND4x1_ASAP7_75t_SL)
     91.2 1440.7 ^ _47694_/Y (AND5x2_ASAP7_75t_SL)
    111.4 1686.8 ^ wire21188/Y (BUFx12f_ASAP7_75t_SL)
     28.5 1757.0 ^ _47718_/Y (AND3x1_ASAP7_75t_SL)
                 -89.5   slack (VIOLATED)

Synthesis merged the idle count's reset into the AND of the unit's idle
terms, and that AND now sits between the east port register on the east
edge and the register block in the west column, so the register block's
reset copy runs out to it and back. Commit 80fba99 registers ``unit_idle``
in the register block, so that the AND ends at a register and the count and
its reset stay local. Every term is one cycle late, so STATUS idle rises a
cycle later and never early. The 12 bench runs and the four-state reset
simulation pass on it.

==================== ================= ================= =================
stage                r29               r30               t30a
==================== ================= ================= =================
RTL                  4c10ce8           87064c1           80fba99
threads              8                 8                 4
cts WNS / TNS        -83.1 / -6.8 ns   -120.6 / -8.3 ns  -67.4 / -5.9 ns
cts worst endpoint   n/a               idle_count[2]     co_cov[43]
cts hold             -10.5             -24.7             +0.3
cells after cts      58,491            58,162            58,699
grt WNS / TNS        -61.7 / -6.6 ns   -63.3 / -7.2 ns   TBD
grt hold             -13.8             -26.1             TBD
grt overflow         0                 0                 TBD
==================== ================= ================= =================

Trial t30a builds the top of 80fba99 from r30's partition at 4 threads,
so its placement differs from r30's as well as its RTL. Its tree stage
repair ends with ``co_cov[43]_reg/D`` as the worst endpoint; the idle count
is no longer among the worst.

Shift mode
----------

With ``scan_en`` free in the shift mode, its paths to the scan enables of
``clk``'s flops and clock gates meet the 10 ns check with more than 5 ns to
spare, and its hold with +28.2 ps, on r30's tree database with placement
parasitics (a report with ``constraints/zrop_shift.sdc``, not ``signoff``).
Its paths to chain 20's flops, which run on ``reg_clk``, are clock
crossings. The shift SDC bounds every crossing to 909 ps, and the same
report gives:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: reg_rdata[10]_reg (rising edge-triggered flip-flop clocked by reg_clk)
   3000.0 ... input external delay
          4201.3   data arrival time
           843.3   data required time
         -3358.0   slack (VIOLATED)

Two ways round it were tried with ``signoff --early`` on the top's
synthesized netlist and refused. A 10 ns bound from ``scan_en`` to
``reg_clk`` fails the sdc check (``limits/shift: set_max_delay: 10 (at most
0.909)``). A budget on each clock, each cut to the other clock's flops,
leaves the crossing unbounded, and the constrained check fails
(``crossings/shift: reg_clk to clk: no bound on the paths to ... 196
more``). The locked limits give every shift-mode port a 3.0 ns budget and
every bound at most 0.909 ns, so no constraint meets both. The miss is
listed in ``signoff/pending``.

The top's ECO stage
-------------------

On r30's routed database (detailed route 0 violations, 3,498 s) the stage's
extraction read:

.. code-block:: text

   eco: routed, setup -139.6 ps (TNS -17.4 ns), hold -97.8 ps, 3909 slew and 2 capacitance violations
   eco: clock tree routed: 1538 trunk, 1419 leaf, 664 balancing delay and 0 pin pad buffers, registers at SS from 617.2 to 800.4 ps, mean 657.6 ps
   eco: clock round 1 changes nothing
   eco: round 1 repaired, on extracted and estimated parasitics, setup -72.3 ps (TNS -1.8 ns), hold 2.5 ps, 453 slew and 0 capacitance violations
   eco: eco: detailed route of round signal1 stopped: DRT-1231
   eco: round 1 tears up every signal net (51430) and routes them along their guides

The pipe pins were within 13 ps of their target and no memory clock pin was
padded, so the clock round changed nothing. Whether the tree stage's pads
for early registers on inner nodes (4e3c904) padded ``link_up_reg`` was not
read from this run. The signal round's repair, with the delay cells in front of the hold
misses that the repair leaves (f1d84a1), took hold from -97.8 ps to +1.8 ps
before routing, its first routed result. The incremental detailed route
again lost a pin's access point, this time ``fd_data[230]_reg/SI``
(``[ERROR DRT-1231] Pin fd_data\[230\]_reg/SI does not have access
point``), a different pin from runs r28 and r29, and the round went straight
to the full signal reroute (10dddf4), as intended. That reroute was still
running when this record was written.

What was not run
----------------

- The top's ECO stage, its final stage and everything after it in r30:
  the top's ``signoff``, its scan shift simulation, floorplan check, flat
  timing, clock skew and ``make handoff``. The session ended first, so none
  of them has a figure from r30.
- Trial t30a's global route was running when this record was written; only
  its tree stage is recorded.
- The top of 80fba99 has not been routed.
