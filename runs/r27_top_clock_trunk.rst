Run r27: one clock trunk across the pipe row, and two chained signal rounds
=========================================================================

Run r27 rebuilds the top from its clock tree stage on commit bca7261 and
the commits after it, on RTL 4c10ce8. The top's placement and the partition
are r26's (the partition's inputs did not change, and its tree stage, which
``make`` ran again because ``flow/cts.tcl`` changed, gave the same database,
so nothing after it ran again). The tree, global route and detailed route
stages ran by hand at the stage's thread counts (8, 8 and 14) in a folder of
their own, with the committed scripts, and their databases, reports and logs
were then put into the build folder with the stage stamps brought up to date
by ``make``, so that ``make top`` went on from the ECO stage. The sign-off
steps ran with ``make signoff SIGNOFF_STEP_JOBS=3 SIGNOFF_RUN=r27``.

Diagnosis: where the top's 710 ps of insertion went
---------------------------------------------------

The routed and extracted r26 top (the ECO stage's clock round 2 database)
was read at SS, one clock path a register. The registers sat from 668.8 to
812.3 ps, 2% to 98% from 685.4 to 748.0 ps, mean 710.6 ps. By the gate or
tree branch above them, the free register tree (2,209 flops) sat at a mean
of 738 to 742 ps and the gated subtrees at 679 to 723 ps, the address
request gate's 33 flops earliest at 679.1 ps. The worst setup paths of the
best trial (r26d) ran from the free tree into the gated ones, for example
``u_engine.g_port[2].u_evict.high_valid[0]_reg`` launched at 805.0 ps into
``l2_req_data[84]_reg`` captured at 650.6 ps (both derated).

The clock path of a free flop showed why:

.. code-block:: text

     1   70.4   71.5   35.8   96.8 ^ delaybuf_46_clk/Y (BUFx8_ASAP7_75t_L)
     1    0.9   32.2  245.5  342.3 ^ delaybuf_47_clk/Y (BUFx8_ASAP7_75t_L)
   ...
     1    0.8   23.2  159.2 1120.8 ^ clkpad_49/Y (BUFx2_ASAP7_75t_L)

The ``clk`` pin stands on the south edge at x = 266.3 um, south of pipe 1,
and the tree's roots stand in the north strip at y = 242.7 um. The tree
builder drove its register tree (through ``delaybuf_46`` beside the pin) and
its gate tree (through the pin's wire buffer) each over the pipe row by a
wire of its own, 218 um on M7 over pipe 1 (245 ps and 159 ps). The two
trees part at the pin, so these wires were below the point where any two
branches meet, and on the placement estimates the builder balanced the
trees for wires shorter than they routed. The pipes' branches climbed the
channels as three more such wires.

Fix
---

``flow/cts_zrop_trunk.tcl`` runs after the tree builder: a BUFx24 beside the
pin and a BUFx16f just north of the pipe row above it, joined by one wire,
and every clock load north of the row that the tree drove from the south
strip moved onto the north buffer (two loads: the register tree's delay
chain and the gate tree's root). Three buffers in the south strip were left
driving nothing and were removed, and no sink was left south of the row on
the pin's side. The pipe branches now run from the trunk along the north
strip (1, 0, 0 and 2 repeaters over 133, 27, 80 and 185 um) and climb no
channel.

Figures by stage, against r26
-----------------------------

=================== ================== ==================
stage               r26                r27
=================== ================== ==================
tree, before repair -249.6 / -129.9 ps -223.5 / -110.6 ps
tree                -72.0 / -35.3 ps   -83.1 / -10.5 ps
tree, cells         59,036             58,584
leaf balancing      551 buffers        645 buffers
global route        -57.0 / -17.9 ps   -51.1 / -14.6 ps
overflow            0                  0
detailed route      0 violations       0 violations
routed, extracted   -91.3 / -129.3 ps  -95.7 / -21.0 ps
routed slew misses  4,271              4,213
=================== ================== ==================

The routed registers sit from 607.3 to 728.5 ps at SS, 2% to 98% from
641.0 to 686.4 ps (45 ps, against 63), mean 665.0 ps (against 710.6). The
four pipe clock pins came out at 329.2, 314.3, 320.7 and 335.4 ps for a
target of 318.9 ps, so the ECO's clock round padded nothing. Hold on the
routed top went from -129.3 ps to -21.0 ps before any ECO.

The trunk is still slow: its 268 um wire (229 um on M7, 38 um on M6) takes
167 ps from the BUFx24 to the BUFx16f's output. It is now common to every
pair of registers, so pessimism removal takes it out of register-to-register
paths (23.6 ps of credit on a path that had 8.4 ps), but it still counts in
the port and partition budgets. Below the trunk the tree is 511 ps deep to a
free flop (three delay buffers balancing the register tree against the gate
tree, ten levels of the builder's tree and four balancing pads), and the 5%
derates on that divergent part cost about 50 ps on every path between two
branches.

ECO stage
---------

The stage (4,275 s at 14 threads) found nothing for its clock rounds to do
and ran two signal rounds, each in a session of its own:

.. code-block:: text

   eco: routed, setup -95.7 ps (TNS -14.6 ns), hold -21.0 ps, 4213 slew and 3 capacitance violations
   eco: clock round 1 changes nothing
   eco: round 1 repaired, on extracted and estimated parasitics, setup -45.7 ps (TNS -1.2 ns), hold -21.0 ps, 454 slew and 2 capacitance violations
   eco: round 1, 1364 cells new or resized, 6055 nets to reroute
   eco: DRT-1231 on u_distributor.g_queue\[0\].u_queue.entry\[164\]_reg/SE
   eco: round signal1 routed, 0 violations left
   eco: after round 1, setup -90.5 ps (TNS -2.9 ns), hold -18.2 ps, 221 slew and 0 capacitance violations
   eco: signal round 1 is the best so far (-108.6 ps of worst setup and hold against -116.7 ps)
   eco: round 2 repaired, on extracted and estimated parasitics, setup -51.8 ps (TNS -1.8 ns), hold -18.2 ps, 61 slew and 0 capacitance violations
   eco: round 2, 209 cells new or resized, 1150 nets to reroute
   eco: round signal2 routed, 332 violations left
   eco: signal round 2 stopped, no more rounds: child process exited abnormally
   eco: best round signal1, setup -90.5 ps, hold -18.2 ps, 0 router violations

Round 1 changed 1,364 cells (r26's round 2,810), met one DRT-1231, which the
retry cleared, and routed clean. Round 2's incremental detailed route met
DRT-1231 twice and ended with 332 violations; a later round has no full
reroute to fall back on, so the stage stopped there and kept round 1. The
stage's final report (``build/zrop/reports/final_summary.txt``) reads setup
-90.5 ps (TNS -2.9 ns, 546 endpoints), hold -18.2 ps (392 endpoints),
59,615 cells, 6.7% SLVT, 1,247,566 um of wire and no router violation.

The hold repair changed nothing in either round (-21.0 ps before and after
round 1, -18.2 ps before and after round 2). The worst hold paths are
``scan_en`` into ``u_core_reset.aligned_rst_n_reg/SE`` (-13.6 ps at FF in
the final report) and ``u_reg_block.addr[10]_reg`` into the same flop; why
the repair leaves them was not found in this run.

The worst setup path of the final database is a round-1 buffer on a long
wire again, this time a BUFx3 (BUFx2 was barred):

.. code-block:: text

     1    4.3   10.5   27.3 1125.9 v wire21994/Y (BUFx12f_ASAP7_75t_L)
     1   58.3  162.0   44.9 1170.8 v wire33339/Y (BUFx3_ASAP7_75t_L)
     1   25.9   45.6  313.0 1483.8 v wire21993/Y (BUFx12f_ASAP7_75t_L)

``wire33339`` stands at (85.0, 189.5) um in the west column and drives
``wire21993`` at (231.2, 243.0) um, 200 um away, with 58.3 fF once routed.
The repair sizes a new buffer on its net's placement estimate, and barring
one size only moved the choice to the next. The next step is to size every
new or resized buffer by the length of the net it drives, whatever the name
of the cell (a trial of that, sizing up every new buffer or inverter below
x6 on a net over 40 um, was started on the final database; see below).

Trial r27a: sizing by net length and a full global route in a second round
-------------------------------------------------------------------------

Beside the sign-off steps, at 4 threads and low priority, the signal round
ran once more by hand on r27's final database (fill cells removed) and the
final report's parasitics, as a first round (pin access, a full global route
and the full reroute to fall back on), with one step added after the hold
repair: every buffer or inverter that the round added or resized, below x6,
on a net whose pins span more than 40 um (half the perimeter of their box),
was given BUFx12f or INVx8 of its own threshold voltage. It took 52 minutes.

.. code-block:: text

   eco: round 1 repaired, on extracted and estimated parasitics, setup -51.8 ps (TNS -1.8 ns), hold -18.2 ps, 61 slew and 0 capacitance violations
   eco: 81 new or resized buffers and inverters on nets over 40 um sized up
   eco: round 1, 209 cells new or resized, 1177 nets to reroute
   eco: round signal1 routed, 0 violations left
   eco: after round 1, setup -66.5 ps (TNS -3.5 ns), hold -18.5 ps, 92 slew and 0 capacitance violations

The repair is the stage's round 2 to the figure (-51.8 ps, 209 cells), so the
difference from that round is the sizing and the route: the full global
route met no DRT-1231 and routed clean, where the incremental one left 332
violations. Against the stage's kept round, setup is 24.0 ps better and slew
misses fell from 221 to 92; hold moved by 0.3 ps. Its worst path is a quad
input into a west port register clocked early:

.. code-block:: text

                      721.7  721.7   clock network delay (propagated)
                      360.0 1081.7 ^ input external delay
     6   32.3   76.7   22.7 1107.0 ^ input20344/Y (BUFx4f_ASAP7_75t_SL)
     1    4.6   67.9  196.5 1303.5 ^ _45916_/Y (AND3x1_ASAP7_75t_L)
   ...                       1560.1   data arrival time
                      639.8 1548.8   clock network delay (propagated)
                             -66.5   slack (VIOLATED)

Commit ``ECO signal round: size up new buffers...`` makes both changes in
the stage (every round routes every net globally and may fall back to the
full reroute). It was committed after the stage had run, so r27's figures
come from the stage without it, and the stage has not run with it.

Sign-off
--------

``make signoff SIGNOFF_STEP_JOBS=3 SIGNOFF_RUN=r27`` found both levels
current and ran the checks (about 2 hours 20 minutes, most of it the top's
``signoff`` at 7,041 s):

.. code-block:: text

   SIGNOFF PASS stencil_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN zrop (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   signoff: scan_shift_stencil_pipe PASS 230 s, scan_shift_zrop PASS 627 s, reset_four_state PASS
   signoff: flat_timing_func_SS FAIL, flat_timing_func_FF FAIL, flat_timing_shift_FF FAIL
   signoff: clock_skew_SS FAIL, clock_skew_FF FAIL
   signoff: floorplan_stencil_pipe PASS, floorplan_zrop PASS, withdrawn PASS, handoff PASS 745 s
   signoff: 6 of 17 steps did not pass

The top's ``signoff`` items, against r26:

======================= ============================== ==============================
item                    r26                            r27
======================= ============================== ==============================
setup, func SS          -91.3 ps, 570 endpoints        -90.5 ps, 147 endpoints,
                                                       TNS -2.7 ns
hold, worst corner      -55.2 ps at FF                 -24.5 ps at SS (26 endpoints),
                                                       -9.4 ps TT, -10.1 ps FF
slew over 320 ps        4,271 SS, 539 TT, 207 FF       221 SS, 55 TT, 37 FF
capacitance             4 pins over                    passes
clock slew              61.0 ps on one pin (fails)     56.4 ps (passes)
port register skew      passes                         51.1 ps at SS on
                                                       ``link_up_reg`` (fails)
clock latency, SS       710.6 ps                       672.1 ps
power                   249.9 mW                       249.6 mW
IR drop                 2.02%                          2.02%
cells                   59,061                         59,615
======================= ============================== ==============================

The worst setup path is the BUFx3 named above. The worst hold paths are
L2 response inputs into ``u_engine.rsp_data`` registers at SS and the
register port address into the core reset's scan input at FF.
``link_up_reg`` stands beside its pin; why its branch came out 51 ps early
in this tree was not looked at.

Flat timing reads -90.5 ps of setup at SS and -30.5 ps (func) and -13.9 ps
(shift) of hold at FF, with the port budgets counted from 631.1 ps (SS) and
409.1 ps (FF). ``clock_skew.tcl`` finds the partitions' registers 47.4 to
76.8 ps before the top's at SS (all four over 45 ps) and 29.7 to 55.3 ps at
FF (pipes 1 and 2 over); in r26 it read 32.0 to 47.2 ps and 60.7 to 75.5 ps.
The pipe pins are padded to the top's mean less the view's maximum clock
tree path (326.1 ps at SS), and by these figures the partition's registers
sit on average well before that maximum, so padding to the view's mean
insertion, or to the flat mean, is the next thing to try for this check.

The hand-off manifest names commit 838c061, the commit checked out when
``make handoff`` ran; the databases it hashed were made by the flow of
commit 1f42c7b, since 838c061 changed only the ECO signal round, which did
not run again.

What was not run
----------------

- The ECO stage with commit 838c061's signal round (sizing by net length, a
  full global route in every round); only trial r27a ran it, by hand, as a
  single round on r27's final database.
- A build from an empty folder at this commit, ``signoff run --release`` at
  either level, and so release 1.0.
- The trunk with a wide wire or with repeaters, a shallower tree, and padding
  the pipe pins to their registers' mean rather than the view's maximum.
