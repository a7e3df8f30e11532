Run r32: the top's final ECO stage on run r31's databases
=========================================================

Run r32 adds one stage to the top's build, the final ECO stage
(``flow/eco_zrop_final.tcl``, 3c46eae), and runs it on run r31's top. It was
made in a fresh clone of 3c46eae with ``make top`` at the pinned thread counts.
Every stage before it was taken from run r31's build folder: every input hash
of their stamps matched (checked stamp by stamp), r31's filled ECO database
was renamed to the ECO stage's new output name (``5_3_eco.odb``, ``.def``,
``.v``), and only the final ECO stage, the final report, the picture and the
GDS were run. The partition's build and its sign-off run are r31's. Run r32
is therefore not a rebuild from an empty build folder.

Same RTL (80fba99) and constraints as run r31.

The final ECO stage
-------------------

Run r31's worst setup path (-114.6 ps) ran from ``l2_rsp_tag[2]`` through
``hold34645``, an HB4xp67 that r31's signal round put in front of two
loads: ``u_engine.rsp_beat[2]_reg/D``, which needed it for hold on
placement estimates, and the gate in front of ``u_engine.rsp_listed_reg``,
which lost 158 ps to the cell's routed load of 8.8 fF. On r31's final
database with ``signoff``'s parasitics, both loads had 72 ps of hold slack
at FF or more with the cell in place.

The stage takes the fill out, extracts, and takes off every delay cell that
drives more than one load on the worst path of a failing setup endpoint.
Each of its loads then gets HB1xp67 cells of its own while its hold, read
without the merged net's wire, is under the 6 ps margin. It then runs the
signal round again (round 2, ``flow/eco_zrop_signal.tcl``) in a session of
its own, with its full reroute, and keeps the better database by the ECO
stage's rule. From the stage's log (4,133 s at 14 threads):

.. code-block:: text

   eco: final ECO starts on the ECO stage's database, setup -114.6 ps (TNS -1.0 ns), hold -2.6 ps, 228 slew and 0 capacitance violations
   eco_final: 10 delay cells on the worst paths of failing setup endpoints, those with more than one load are split
   eco_final: hold34645 (HB4xp67_ASAP7_75t_L) driving 2 loads: u_engine.rsp_beat[2]_reg/D hold 6.8 ps after 3 delay cells, setup 100.0 ps
   eco_final: hold34645 (HB4xp67_ASAP7_75t_L) driving 2 loads: _58065_/C hold 9.2 ps after 2 delay cells, setup 49.4 ps
   eco_final: 1 delay cells split, 5 delay cells added on their loads
   eco: signal round 2 starts on build/zrop/5_4_split.odb, setup -33.8 ps (TNS -0.8 ns), hold -2.6 ps, 228 slew and 0 capacitance violations
   eco: round 2 repaired, on extracted and estimated parasitics, setup -31.5 ps (TNS -0.3 ns), hold 6.0 ps, 65 slew and 0 capacitance violations
   eco: round 2, 139 cells new or resized, every net routed globally
   eco: round 2 routed in full, 0 violations left
   eco: after round 2, setup -36.7 ps (TNS -0.6 ns), hold 4.9 ps, 111 slew and 0 capacitance violations
   eco_final: signal round 2 -36.7 ps of worst setup and hold, 111 slew and capacitance misses, against -117.2 ps and 228 at the start: keeping signal2

The flow's own extraction of r31's database read the same figures as
``signoff`` (-114.6 ps, -2.6 ps, 228 slew pins). The final report reads
setup -36.7 ps (TNS -0.58 ns), hold +4.9 ps, 59,865 cells, 11,095 um2 of
cells, 6.5% SLVT, 0 router violations.

The worst setup paths are now the ``co_stall`` input into the east port's
``co_cov`` registers (-36.7 ps at ``co_cov[51]_reg``, -35.3 ps at
``co_cov[43]_reg``): ``co_stall`` arrives 410 ps into the cycle by its port
budget and goes through about ten gates of the east port's select, with
wire delays of a few picoseconds each; the round's setup repair left it at
-31.5 ps on its estimate. It is the logic's depth, which only an RTL change
(under the RTL freeze rule) would shorten.

Of the 111 slew pins that ``signoff`` finds at SS, 22 are inputs of
long-wire buffers whose nets cross the pipe row between the north strip and
the south edge, where no buffer can stand over a partition. The worst,
``wire25472/A`` (963.8 ps), is driven by ``wire34922`` at (257.6, 243.8) um
from (261.1, 24.0) um, and ``wire34923`` beside it at (252.4, 24.6) um drives
``fanout27797`` back at (252.7, 243.3) um, so that net goes from the north
strip to the south edge and back; in r31, ``wire34443`` at (383.9, 242.7) um
drove ``wire25423`` at (352.0, 24.0) um (841 ps). Others are outputs of
small inverters driving the partitions' ``fd_data`` pins (``_35565_``,
INVx1, in r31), and gate inputs. Why the signal round's slew repair leaves
them has not been looked into further.

.. image:: pictures/zrop_route_r32.png

The top's sign-off
------------------

``signoff run signoff/zrop.toml --release -j 10`` ran every check in
13,926 s, beside the flat timing, scan shift and hand-off steps:

.. code-block:: text

   PASS  size, structure, bench, design, equiv, coverage, gatesim, rtl, mutants, crossings,
         grid, placement, lvs (4221 s), power, parasitics, corners, drc (5528 s), macros,
         exceptions, constrained, sdc, ir (12876 s), routing (13897 s), levels, goals
   FAIL  electrical   7 of 13 items passed, 5130 s
           fail slew/func/SS: 111 pins over; worst wire25472/A 0.9638 ns (at most 0.32), fanout27797/A 0.6736 ns
           fail slew/func/TT: 23 pins over; fail slew/func/FF: 20 pins over (the same in shift)
   FAIL  slack        34 of 39 items passed, 5143 s
           fail setup/func/SS: -0.038547 ns, co_stall to co_cov[51]_reg/D; 85 of 32459 endpoints miss, by 0.7111 ns in all
           fail output_setup/func/SS: -0.002288 ns, l2_req_data[208]_reg/QN to l2_req_data[208]; 1 of 386 endpoints miss
           fail setup/shift/SS: -3.4611 ns, scan_en to held_addr[4]_reg/SE; 78 of 47886 endpoints miss
           fail setup/shift/TT: -3.0927 ns; fail setup/shift/FF: -2.8906 ns
   FAIL  clocks       16 of 17 items passed, 11874 s
           fail pending/*: nothing fails under the pending row zrop:clocks: remove the row
   FAIL  record       runs/signoff.csv has no row for zrop
   ir items: drop/VDD 1.8631 % (at most 2.5), 13 mV at clkpad_390; drop/VSS 2.0221 % (at most 2.5), 14.2 mV at u_pipe3
   N/A   lock (no lock folder beside this clone), frozen, antenna, rebuilt, faults
   SIGNOFF FAIL zrop (not signed off): 25 passed; failed: slack, clocks, electrical, record

Hold passes in every mode at every corner (+11.9 ps at SS, +8.1 ps at TT,
+4.6 ps at FF in the timing reports). The clocks failure is the pending row
that run r31's clock verdicts had already shown to be stale; it is removed.
The shift-mode misses are ``scan_en``'s paths into ``reg_clk`` under the
locked crossing bound (listed in ``signoff/pending``).

The project's own checks on r32's databases: the top's scan shift
simulation (21 chains flushed, 869 s at 4 threads), floorplan check (117 s)
and withdrawn-shape check passed.

The flat timing and clock skew steps, run by hand with the commands of
``make signoff`` (``FLAT_THREADS=3``) on the sign-off run's netlists and
parasitics:

.. code-block:: text

   flat_timing: setup worst slack -34.8 ps, total -467.4 ps, paths in build/scripts_flat/func_SS_setup.txt
   flat_timing: FAIL setup slack -34.8 ps at SS                          (func, 450 s)
   flat_timing: hold worst slack 0.4 ps, total 0.0 ps                    (func FF, 501 s, PASS)
   flat_timing: hold worst slack 0.4 ps, total 0.0 ps                    (shift FF, 417 s, PASS)
   clock_skew: pass u_pipe0 register mean is +4.2 ps from the top's registers, limit 45 ps
   clock_skew: pass u_pipe0 sram mean is +24.3 ps from the top's registers, limit 45 ps
   clock_skew: pass u_pipe1 register mean is -11.0 ps from the top's registers, limit 45 ps
   clock_skew: pass top sram mean is +2.2 ps from the top's registers, limit 45 ps
   clock_skew: PASS skew in func mode at SS                              (468 s)
   clock_skew: PASS skew in func mode at FF (-14.4 to +13.5 ps)          (434 s)

Flat timing reads setup 3.7 ps better than ``signoff`` (its port budgets
count from the mean of every register, 654.2 ps at SS, partitions
included). Every partition's registers and memories, and the staging
buffers, now lie within the 45 ps limit of the top's registers; in run r29
the memories of pipes 0 and 2 were 54.0 and 49.0 ps late at SS.

``make handoff HANDOFF_RUN=r32`` wrote and read back the views of both
levels in 2,160 s (manifest naming commit 3c46eae and run r32); its figures
are in the integration notes.

What was not run
----------------

- A rebuild from an empty build folder: every stage before the final ECO
  stage is r31's.
- The partition's sign-off on this run: the partition is r31's, and its
  SIGNOFF PASS is r31's.
- The four-state reset simulation and the bump check, whose inputs (RTL,
  floorplan) are r31's; both passed in run r31.
