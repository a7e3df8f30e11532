Runs
====

Every run of the flow that decided something, at 909 ps at SS with scan flops,
clock gates and 5% OCV derates. Runs r01 to r08 are timed with placement
parasitics and ideal clocks, r09 with extracted parasitics by ``signoff``, r10
and r11 with the clock tree built and placement parasitics, r12 on global route
parasitics after setup repair (hold before hold repair), and r13 on global
route parasitics before any repair (cells after the tree), r14 to r16 and
r18 again with placement parasitics and ideal clocks, r17's top like
r13, and r19's top after the tree with placement parasitics and on the
global route like r13, r20's top by ``signoff`` on its routed database
without the ECO round, r21's top on the global route after slew
repair, r22's top on the global route after slew and setup repair,
r23's top on the global route before any repair and by ``signoff`` on
its final database after the ECO stage, and r24's top on the global route
before any repair and on its extracted routed database before the ECO
rounds (stage "route"), and trial r24b's by the flow's final report on
extracted parasitics after r23's ECO stage (stage "final"), and r25's top
like r24's, by the final report after the ECO stage's clock rounds, and by
``signoff`` on that database, and r26's like r25's, with its signal round
(stage "eco rnd 1") on its extracted routed database, not kept, and r27's
like r25's, its tree stage (stage "cts") after the tree's repair on
placement parasitics, and r28's like r27's, its routed row by the ECO
stage's extraction, trial r28a's tree stage like r27's, and trial r28b's
after its ECO stage's second clock round, on that round's extraction, and
r29's like r28's, with its ECO stage's second clock round (the round its
final database was written from) on that round's extraction, and trial
r29b's tree and global route like r27's, and r30's like r28's, trial t30a's
tree stage like r27's, and r31's like r28's, with its ECO signal round
(stage "eco rnd 1", the round its final database was written from) on that
round's extraction, and r32's top, its final ECO stage's second signal round
(stage "eco rnd 2", the round its final database was written from) on that
round's extraction and by ``signoff`` on the final database.
Hold is at FF, except in r27's sign-off row, whose worst hold is at SS (-10.1 ps at FF), and in the routed rows of r28 and r29 and r29's "eco clk 2" row, the worst of SS and FF. Overflow is global route's total, DRC the router's count.

===== ============ ========= ========== ========== ========= ======== ====== ======== ======================
run   level        stage     WNS (ps)   TNS (ns)   hold (ps) overflow DRC    cells    RTL
===== ============ ========= ========== ========== ========= ======== ====== ======== ======================
r01   stencil_pipe placement -525.5     -1379.3    n/a       n/a      n/a    36,919   c1848c3
r02   zrop         placement -628.6     -5065.1    n/a       n/a      n/a    43,881   c1848c3
r03   stencil_pipe placement -81.4      -8.5       n/a       n/a      n/a    29,250   d5eb2b7
r04   zrop         placement -430.4     -763.7     n/a       n/a      n/a    43,956   d5eb2b7
r05   stencil_pipe placement -28.0      -4.2       +12.6     n/a      n/a    29,766   d5eb2b7
r06   zrop         placement -87.4      -0.1       +12.1     n/a      n/a    47,854   d029e6f
r07   stencil_pipe placement -1.9       -0.002     n/a       n/a      n/a    28,004   6664bfe
r08   zrop         placement -12.2      -0.013     +12.0     n/a      n/a    47,609   6664bfe
r09   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   c751f06
r10   zrop         grt fail  -151.2     -6.641     -53.0     52,090   n/a    63,101   302aaea
r11   zrop         grt fail  -198.8     -13.418    -205.4    9,635    n/a    63,019   17ba43e
r12   zrop         grt stop  -239.0     -95.064    -106.2    0        n/a    64,298   f9a39da
r13   zrop         grt       -601.7     n/a        -178.6    0        n/a    65,781   9ed27f1
r14   zrop         placement -227.5     n/a        n/a       n/a      n/a    n/a      99fcb6e
r15   zrop         placement -101.2     n/a        n/a       n/a      n/a    n/a      f2e6079
r16   zrop         placement -33.1      -1.123     n/a       n/a      n/a    53,823   8a3bc3c
r17   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   c751f06
r17   zrop         grt stop  -435.5     n/a        -120.8    0        n/a    69,138   8a3bc3c
r18   zrop         placement -42.3      -1.483     n/a       n/a      n/a    52,155   55b481d
r19   zrop         cts       -72.7      -6.039     -57.7     n/a      n/a    60,919   55b481d
r19   zrop         grt stop  -413.7     n/a        -103.9    0        n/a    60,919   55b481d
r20   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   c751f06
r20   zrop         signoff   -627.0     -231.4     -227.7    0        0      62,495   55b481d
r21   zrop         grt       -304.1     -75.2      -82.7     0        n/a    62,244   55b481d
r22   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   890e450
r22   zrop         grt       -237.0     -80.8      -87.3     0        n/a    61,690   890e450
r23   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   890e450
r23   zrop         grt       -85.1      -15.2      -21.1     0        n/a    60,491   890e450
r23   zrop         signoff   -236.5     -23.2      -50.9     0        0      62,139   890e450
r24   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   890e450
r24   zrop         grt       -67.3      -9.7       -19.1     0        n/a    60,402   a2cf2d7
r24   zrop         route     -166.6     -43.5      -86.2     0        0      60,402   a2cf2d7
r24b  zrop         final     -146.0     -14.2      -48.8     0        0      62,099   a2cf2d7
r25   zrop         grt       -57.0      -4.3       -17.9     0        n/a    59,036   4c10ce8
r25   zrop         route     -91.3      -15.3      -129.3    0        0      59,036   4c10ce8
r25   zrop         final     -91.3      -15.3      -55.2     0        0      59,061   4c10ce8
r25   zrop         signoff   -91.3      -15.5      -55.2     0        0      59,061   4c10ce8
r26   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   4c10ce8
r26   zrop         grt       -57.0      -4.3       -17.9     0        n/a    59,036   4c10ce8
r26   zrop         route     -91.3      -15.3      -129.3    0        0      59,036   4c10ce8
r26   zrop         eco rnd 1 -172.1     -14.3      -33.2     0        0      n/a      4c10ce8
r26   zrop         signoff   -91.3      -15.5      -55.2     0        0      59,061   4c10ce8
r27   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   4c10ce8
r27   zrop         cts       -83.1      -6.830     -10.5     n/a      n/a    58,584   4c10ce8
r27   zrop         grt       -51.1      -6.6       -14.6     0        n/a    58,584   4c10ce8
r27   zrop         route     -95.7      -14.6      -21.0     0        0      58,584   4c10ce8
r27   zrop         final     -90.5      -2.9       -18.2     0        0      59,615   4c10ce8
r27   zrop         signoff   -90.5      -2.7       -24.5     0        0      59,615   4c10ce8
r28   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   4c10ce8
r28   zrop         cts       -83.1      -6.830     -10.5     n/a      n/a    58,584   4c10ce8
r28   zrop         grt       -48.1      -6.3       -16.1     0        n/a    58,584   4c10ce8
r28   zrop         route     -107.9     -19.4      -24.4     0        0      58,584   4c10ce8
r28a  zrop         cts       -83.1      -6.831     -10.5     n/a      n/a    58,491   4c10ce8
r28b  zrop         eco clk 2 -100.9     -8.1       -24.3     n/a      16     n/a      4c10ce8
r29   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   4c10ce8
r29   zrop         cts       -83.1      -6.831     -10.5     n/a      n/a    58,491   4c10ce8
r29   zrop         grt       -61.7      -6.6       -13.8     0        n/a    58,491   4c10ce8
r29   zrop         route     -122.8     -19.3      -40.2     0        0      58,491   4c10ce8
r29   zrop         eco clk 2 -84.8      -8.2       -40.2     n/a      0      58,496   4c10ce8
r29   zrop         signoff   -84.8      -8.0       -40.2     0        0      58,496   4c10ce8
r29b  zrop         cts       -90.4      -9.032     -22.8     n/a      n/a    58,283   4c10ce8
r29b  zrop         grt       -53.1      -6.1       -22.8     0        n/a    58,283   4c10ce8
r30   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   87064c1
r30   zrop         cts       -120.6     -8.278     -24.7     n/a      n/a    58,162   87064c1
r30   zrop         grt       -63.3      -7.2       -26.1     0        n/a    58,162   87064c1
r30   zrop         route     -139.6     -17.4      -97.8     0        0      58,162   87064c1
t30a  zrop         cts       -67.4      -5.948     +0.3      n/a      n/a    58,699   80fba99
r31   stencil_pipe signoff   +0.7       0.0        +4.6      0        0      35,030   80fba99
r31   zrop         cts       -67.4      -5.948     +0.3      n/a      n/a    58,699   80fba99
r31   zrop         grt       -47.5      -4.4       -12.2     0        n/a    58,699   80fba99
r31   zrop         route     -81.7      -10.3      -46.3     0        0      58,699   80fba99
r31   zrop         eco rnd 1 -114.6     -1.0       -2.6      n/a      0      59,749   80fba99
r32   zrop         eco rnd 2 -36.7      -0.6       +4.9      n/a      0      59,865   80fba99
r32   zrop         signoff   -38.5      -0.71      +4.6      n/a      0      59,865   80fba99
===== ============ ========= ========== ========== ========= ======== ====== ======== ======================

Cell area at placement: r05 10,480 um2 and r07 10,653 um2, both at 54%
utilization of a 94.99 x 215.73 um partition; r06 93,358 um2 and r08
94,703 um2, both at 64% of a 490.27 x 306.45 um die with the four partitions
counted as macros and 10.85 um channels between them.

Cell area routed: r09 5,832 um2 of cells and 5,618 um2 of macros, 58.7%
of the partition's core. At r10 the top's cells cover 11,121 um2.

Records
-------

- ``r01_first_placement.rst``: the first placement of both levels, the paths
  that missed by over 500 ps and the RTL fixes that took the partition to
  -1.9 ps and the top to -87.4 ps.
- ``r07_pipe_timing.rst``: the partition's timing rework and the choice of
  ``WB_ENTRIES``, and the top placed on it (r08).
- ``r09_pipe_routed.rst``: the partition's clock tree, routing and ECO, and
  its SIGNOFF PASS.
- ``r10_top_overflow.rst``: the top on the routed partition's views, its
  clock tree balanced to the partition's insertion, and the global route
  overflow in the north strip.
- ``r11_top_east_buffers.rst``: the staging buffers at the east end, the
  overflow down to 9,635 and left over partition 0, and the top's timing
  after the tree.
- ``r12_top_west_column.rst``: the cause of the r11 overflow (cells and
  repair buffers in the channels, where every net must cross a pipe), the
  wider west column, blocked channels and balanced clock leaves, global route
  with no overflow, and the misplaced send registers that stopped the run.
- ``r13_top_links.rst``: each pipe's link moved over its pipe, the
  ``l2_link_up`` and ``co_stall`` registers fixed at their points, setup
  repair moved to the ECO, and a global route that needed 17 extra rounds to
  clear the corner where the distributor's buses leave the west column.
- ``r14_top_link_gates.rst``: the cause of r13's -601.7 ps (inverters after
  the link registers left in the west column), the clock gates of the east
  port and the link replaced by hold muxes, and a rule that moves the link's
  gates to its pipe pins.
- ``r15_top_reset_copies.rst``: runs r15 and r16, placement trials on early
  partition views; ``co_stall`` as the last select, its register halfway
  between its pins, and a core reset copy for each region, which took the
  top from -227.5 ps to -33.1 ps at placement.
- ``r17_top_global_route.rst``: runs r17 and r18; the partition rebuilt and
  signed off again, the top's setup met after the tree, a global route with
  no overflow in one pass, slew on its estimates, the hold repair, and a
  keep attribute that left a dead cone.
- ``r19_top_clock_skew.rst``: why r17 lost hold on the global route (leaf
  clock nets routed round the congestion, shift paths across the tree), leaf
  buffers moved to their flops and scan chains reordered by clock skew
  (hold buffers after the tree from 6,352 to 177), the partitions' taps early
  on the global route, and hold repair on the global route moved to the ECO
  stage.
- ``r20_top_routed.rst``: runs r20 and r21; both levels rebuilt from an
  empty build folder, the top detailed-routed with no violation, its ECO
  round stopped in the incremental global route, the first full sign-off
  run of the top on its routed database, the project's scripts on it, and
  the resistance-aware global route that took setup before repair from
  -413.7 ps to -76.8 ps.
- ``r22_top_eco.rst``: run r22 and its two trials on r20's database; the
  cause of r20's 12.2% IR drop (a rail north of the pipes without vias) and
  the grid that read 2.4% in trial, the top's ECO stage that balances the
  routed tree before repair (-627.0 ps to -160.2 ps of setup in trial), and
  both levels rebuilt on the frozen RTL, the partition signed off again and
  the top stopped at detailed routing for lack of time.
- ``r23_top_routed.rst``: run r23 and trial r23a; both levels rebuilt on
  the frozen RTL, the partition signed off again with its routing at 12
  threads, the top's global route without repair, its ECO stage run to
  the end for the first time, the top's GDS of the frozen RTL and its
  full ``signoff`` run, why the ECO's repair did not survive the full
  reroute, and an incremental ECO round on the final database.
- ``r24_top_eco_rounds.rst``: run r24 and trial r24a; the core reset fix in
  the register port crossing found by the new reset sweep, the select gates
  held in the link band, the partition signed off again with the scan
  exception, where the top's added cells come from, and the first ECO rounds
  on the routed database with the faults they met (pin access, shorts left
  by the incremental detailed route, slow incremental global route), trial
  r24b (r23's ECO stage on r24's routed top, -146.0 ps and -48.8 ps) and why
  the partition's global route does not repeat.
- ``pictures/zrop_route_r24b.png``: trial r24b's final top.
- ``r25_top_link_entry.rst``: run r25, the link's send registers loaded in
  every cycle (setup -91.3 ps on the final database, from -146.0 ps), the
  ECO's clock rounds padding only the pipe and memory clock pins (clean),
  its first signal round's 3,754 router violations that do not clear, and
  the cause of the partition's unrepeatable global route.
- ``pictures/zrop_route_r25.png``: run r25's final top.
- ``r26_top_eco_session.rst``: run r26, one ``make signoff`` from an empty
  build folder (r25's figures again, the partition signed off from its other
  global route database), the signal round in a session of its own routed
  clean but rejected for a hold cell on a quad input trunk (trials r26a to
  r26c), and why flat timing reads input hold worse than ``signoff``.
- ``pictures/zrop_route_r26.png``: run r26's final top.
- ``r27_top_clock_trunk.rst``: run r27, the cause of the top's 710 ps of
  clock insertion and of the skew between its register tree and its gate
  tree (two unbuffered 218 um wires over the pipe row below the point where
  the trees part), one clock trunk across the row (routed hold -129.3 ps to
  -21.0 ps, insertion 710.6 ps to 665.0 ps), two chained signal rounds, and
  the final top at -90.5 ps and -18.2 ps.
- ``pictures/zrop_route_r27.png``: run r27's final top.
- ``r28_release_attempt.rst``: run r28, the release run from a fresh clone
  (the partition signed off with the release bars, the top stopped in its
  ECO stage), why the pipes' registers were clocked early (pads aimed at the
  view's latest register, not the mean), why hold repair left the L2
  response inputs (both of their nets held), and trials r28a and r28b of
  the fixes.
- ``pictures/zrop_route_r29.png``: run r29's final top (no signal round).
- ``r29_release_attempt.rst``: run r29, the second release run from a fresh
  clone, run through every step but with the top's ECO signal round killed
  by the out-of-memory killer (trials beside it), so release 1.0 is not
  declared; the top's sign-off on its clock round database, the pins that
  lose their access points in every ECO detailed route, delay cells in
  front of the hold misses that the repair leaves (trial r29a), and pads
  for early registers on inner tree nodes (trial r29b).
- ``r30_scan_en_and_idle.rst``: run r30, the partition signed off with
  ``scan_en`` timed in the shift mode (record renewed), the top rebuilt on
  the mended L2 response match and STATUS idle, the idle term that failed
  setup at its tree stage and its register (trial t30a), and ``scan_en``'s
  shift paths into ``reg_clk``, which the locked limits cannot meet.
- ``r31_release_on_mended_rtl.rst``: run r31, both levels on the mended
  RTL and constraints, the partition's build and the top's stages to
  placement taken from r30 and t30a by their content stamps, the ECO signal
  round's full reroute at once (0 violations), the hold cell on the L2
  response tag that became the worst path, and the top's sign-off, its
  clocks, LVS, routing and IR drop verdicts from a second run.
- ``r32_final_eco.rst``: run r32, the top's final ECO stage on r31's
  databases (the shared delay cell split, a second signal round with its
  full reroute: setup from -114.6 ps to -36.7 ps, hold from -2.6 ps to
  +4.9 ps, slew pins from 228 to 111), its sign-off, flat timing, clock
  skew and hand-off views.
- ``pictures/zrop_route_r32.png``: run r32's final top.

Mutant survivors
----------------

The mutant check of both levels was run on the present RTL and testbench with
``signoff run signoff/stencil_pipe.toml --only mutants -j 4``, and the same for
``signoff/zrop.toml``, once before the cache map check was added to ``make
bench`` and once after. Both levels pass their bars. The figures did not move,
because ``signoff`` builds its bench without the cache map check and no port
check was added, and every mutant kept its verdict. CI's mutant check on
80fba99, after the RTL changes and bench sections of run r30, lists the same
survivors at both levels.

============ ================= ================================ ================================
level        draw              before                           after
============ ================= ================================ ================================
stencil_pipe all (bar 85%)     28 of 30 caught, 93.3%, mutant 8 28 of 30 caught, 93.3%, mutant 8
                               proved equivalent                proved equivalent
stencil_pipe control (bar 70%) 17 of 20 caught, 85%, mutant 93  17 of 20 caught, 85%, mutant 93
                               set aside                        set aside
zrop         all (bar 85%)     29 of 30 caught, 96.7%           29 of 30 caught, 96.7%
zrop         control (bar 70%) 18 of 20 caught, 90%             18 of 20 caught, 90%
============ ================= ================================ ================================

Eight mutants survive, partition 4, 28, 95, 100 and 103 and top 20, 91 and
107. Each is argued below to change nothing that the ports give a meaning to,
so no bench check at the ports can catch it. ``signoff``'s own proof attempt
left each one undecided, and no other proof has been run on them.

- Partition 4 and 95, top 91: ``transfer_valid`` in the tag table forced on,
  or forced on for slot 33 alone (95). Its only use is ``!filling || (valid
  && dirty)`` in ``tile_transfer``. A slot's dirty bit is set only while its
  valid bit is set, and valid falls only in reset, so ``valid && dirty``
  equals ``dirty``.
- Partition 28: an extra lookup of a quad that is not held, as it moves to the
  head behind a barrier. Its slot is already dirty (a hit) or already being
  replaced (a waiter or a claim), so the lookup sets nothing new, and the head
  status is taken from the quad's own status.
- Partition 103: the head register loads when the head empties with nothing
  to load. Every use of its data is qualified by ``head_valid`` or a later
  stage's valid bit.
- Partition 100: ``tr_valid`` without its reset may pulse in the pipe's first
  reset cycle. The pipe's reset reaches it two edges after the pipe link's,
  so the top is already in reset and ``pipe_link`` clears the request, and
  nothing reaches the top's ports.
- Top 107 (108 before commit 4c10ce8): with bit 2 of its decrement inverted,
  the link-up count runs 8, 3, 6, 1, 4, 7, 2, 5, 0, so it still reaches zero
  after exactly eight steps and not before.
- Top 20 (from commit f2e6079 on): one bit of ``co_cov`` inverted on the
  east port's hold path, taken only in a cycle with no row ready and
  ``co_stall`` low. The east port's valid bits are then loaded low, and the
  interface document gives no meaning to the coverage of a lane that is not
  valid.

Each survivor was also simulated in all twelve runs on ``signoff``'s mutant
build, with a scratch monitor (not kept) that hashed every output of ``zrop``
in every ``clk`` and ``reg_clk`` cycle. Mutants 4, 28, 95, 100, 103, 91 and
107 gave the hash of the design without a mutant in every run. Mutant 20
changed it in every run, and gave the same hash once ``co_cov`` was masked by
``co_valid``. An earlier pass with scratch copies of the RTL with mutants 4,
95, 28, 103 and 100 written in passed all twelve runs, with the mutated
conditions reached.

Pictures
--------

- ``pictures/stencil_pipe_place.png``: run r07. Macros are dark grey, the
  tag table red, the input queue blue, the write buffers orange, the ALU green,
  the tile transfer brown, other cells grey.
- ``pictures/stencil_pipe_route.png``: run r09, routed, same colors.
- ``pictures/zrop_cts.png``: run r10 after the clock tree, same colors as
  below. The overflow lies in the north strip around the east staging buffer.
- ``pictures/zrop_place_r12.png`` and ``pictures/zrop_place_r13.png``: runs
  r12 and r13 placed on the wider west column, same colors as r11; in r13
  the pipe links (pink) stand over their pipes.
- ``pictures/zrop_cts_r17.png``: run r17 after the clock tree, same colors
  as r11.
- ``pictures/zrop_route_r20.png``: run r20 routed and filled, same colors
  as r11.
- ``pictures/zrop_route_r23.png``: run r23 after the ECO stage, routed and
  filled, same colors as r11.
- ``pictures/zrop_grt_r19.png``: run r19 on the global route, same colors as
  r11. The distributor (blue) fills the west column and the corner above
  partition 0, where its queue leaf nets detour; most of the north strip
  between the engine and the west column holds few cells.
- ``pictures/zrop_place_r11.png``: run r11 placed, with the staging
  buffers at the east end of the north strip.
- ``pictures/zrop_place.png``: run r08. The distributor is blue (west), the
  collector green (east), the engine brown (north, between the two staging
  buffers), the register port purple, and the pipe links pink.
