Run r25: link entry loaded every cycle, ECO rounds on the routed top
====================================================================

Run r25 rebuilt the top from synthesis on RTL 4c10ce8 with flow e475065, on
the partition's signed-off database and views (unchanged since r23).

What changed since r24
----------------------

- RTL (4c10ce8). Trial r24b's worst 169 setup endpoints were the send
  registers of ``g_link[2]`` and ``g_link[3]`` (``q_data``, -146.0 to
  -113.9 ps). Each held its value through a select gate on its D pin, and
  the select was ``send_valid``, a function of the pipe queue's count and
  credit registers in the west column, fanned out to 128 gates beside the
  link. The send register now loads ``send_entry`` in every cycle and
  ``q_valid`` qualifies it. The pipe takes the entry only under ``q_valid``
  (its input register's clock gate), and the lookup row that it registers
  from the arriving slot is used only for a valid arrival. All 12 bench runs
  pass (3.679 quads a cycle, latency 12), CI's coverage and mutants pass
  with the same survivors, and the four-state reset simulation passes.
  Synthesis gives 41,263 cells (41,920 in r24).
- Placement. The step that held the select gates beside their registers, and
  its floorplan check, are removed with the gates.
- ECO clock rounds (5d4e1a6). They no longer remove and add delay buffers in
  the register subtrees. Run r24's first clock round did, in the west column,
  and left 442 router violations between clock nets. The rounds only pad the
  pipes' and memories' clock pins.
- ECO signal rounds (e475065). ``repair_timing`` may now remove buffers,
  clone gates and swap pins. Trial r24b's next misses needed this: hold
  cells from the tree stage on the quad inputs' trunks cost 105 ps at the
  pipe 3 queue's enable registers, and the gate that drives ``qi_stall``
  also drives 18 other loads (-98.5 ps). The tear-up now also takes every
  net whose pin list changed in the round.

Placement, tree and routes
--------------------------

====================== =============== ===============
stage                  r24             r25
====================== =============== ===============
synthesized cells      41,920          41,263
placement, setup       -35.7 ps        -23.8 ps
tree, setup / hold     -83.6 / -8.2    -72.0 / -35.3
cells after the tree   60,402          59,036
global route, setup    -67.3 ps        -57.0 ps
global route, hold     -19.1 ps        -17.9 ps
overflow               0               0
detailed route         0 violations    0 violations
routed, extracted      -166.6 / -86.2  -91.3 / -129.3
====================== =============== ===============

Setup and hold are in ps, at SS and FF, on placement estimates up to the
tree, on the global route's estimates and then on the extracted routed
database as the ECO stage read it before any change. The detailed route took
1,575 s at 14 threads (3,219 s in r24, which shared the machine with a
trial). The link band's send registers no longer wait for the queue count,
and the extracted routed database is 75 ps better in setup than r24's.

ECO stage
---------

The clock rounds padded each pipe's clock pin toward the top registers' mean
arrival less the pipe view's insertion delay, and routed clean:

.. code-block:: text

   eco: routed, setup -91.3 ps (TNS -15.3 ns), hold -129.3 ps, 4271 slew and 4 capacitance violations
   eco: clock tree routed: 1498 trunk, 1422 leaf, 551 balancing delay and 0 pin pad buffers, registers at SS from 668.8 to 812.3 ps, mean 710.6 ps
   eco: u_pipe3/clk at 227.8 ps, 363.9 ps after 7 buffers, wanted 364.5 ps
   eco: clock round 1, 24 buffers added, 28 nets to reroute
   eco: round clock1 routed, 0 violations left
   eco: after clock round 1, setup -91.3 ps (TNS -15.3 ns), hold -55.1 ps, 4271 slew and 4 capacitance violations
   eco: clock round 2, 1 buffers added, 2 nets to reroute
   eco: round clock2 routed, 0 violations left

The pipes' clock pins had arrived 100 to 137 ps early for their insertion,
which was most of the hold miss. The first signal round then repaired on the
extracted parasitics and routed its nets:

.. code-block:: text

   eco: round 1 repaired, on extracted and estimated parasitics, setup -28.4 ps (TNS -0.3 ns), hold -42.1 ps, 502 slew and 2 capacitance violations
   eco: round 1, 2807 cells new or resized, 5385 nets to reroute
   eco: round signal1 routes every net globally
   [ERROR DRT-1231] Pin u_engine.g_port\[0\].u_evict.beat_number\[1\]_reg/SE does not have access point
   eco: DRT-1231 on fd_data\[444\]_reg/SE
   eco: DRT-1231 on u_engine.evict_pair\[975\]_reg/SI
   eco: round signal1 left 3754 violations, wires of the 1307 nets in them torn up, routing again
   eco: round signal1 left 3754 violations, wires of the 1307 nets in them torn up, routing again
   eco: after round 1, setup -187.0 ps (TNS -16.0 ns), hold -34.4 ps, 239 slew and 0 capacitance violations
   eco: round 1 made things worse, the stage keeps round clock2

Each DRT-1231 came in the second iteration of the detailed route, on a scan
pin of an unchanged flop beside a legalized new cell, and each retry started
the route again. The fourth attempt ran through its 64 iterations, but
stayed at 3,754 violations from its fifteenth (1,349 end-of-line keep-outs,
1,080 shorts, 617 cut spacings, 444 metal spacings), spread over the die on
M2 and M3, 416 of them against VDD or VSS. Tearing up the 1,307 nets named in
them and routing again gave the same 3,754 twice, as the clock round's 442 in
run r24 did. The violations therefore lie between shapes that the router
does not move. At the first three shorts checked in the saved database, a
new or resized cell stands in the row beside an unchanged cell (a hold cell,
a queue flop, an OA222 gate), and the short is on M2 over the pair. Two
causes are possible and neither was confirmed. The unchanged cell may keep
the access points that the full route gave it while the new neighbour's were
chosen without regard to them. Or the router, which keeps every other net's
wires, finds no clean path for the two nets among their kept neighbours: the
first short lies between an old net of 18 pins (``_14539_``, a quad register
fanned out to 16 gates) and the output of a new wire buffer (``wire34268``),
over the buffer and away from every pin of the old net, and tearing up only
the two named nets leaves the neighbours that hem them in. The stage kept the second
clock round, as it should.

The stage did not end as committed. Its script was edited while it ran,
after the round had been judged, and OpenROAD reads a sourced script as it
goes, so the stage stopped on a line of the new text (``invalid command name
"cells"``) after writing the final database, which make then deleted with
the failed target. The committed stage of 220a7c2, with its signal rounds
set to none in a copy of the script, was then run by hand on the same routed
database. It repeated the clock rounds to the same figures (the second clock
round's hold -55.2 ps instead of -55.1 ps, because the new tear-up also
rerouted the signal nets of 16 flops beside the pads) and wrote the final
database. The GDS, the final report and the picture were made by hand with
the Makefile's commands. ``make top`` will run the ECO stage again, because
its script changed.

============================== ============ ============ ============
final database (extracted)     r23          r24b         r25
============================== ============ ============ ============
setup at SS                    -236.5 ps    -146.0 ps    -91.3 ps
setup TNS                      -23.2 ns     -14.2 ns     -15.3 ns
hold at FF                     -50.9 ps     -48.8 ps     -55.2 ps
hold TNS                       -15.2 ns     -0.4 ns      -12.5 ns
slew misses at SS              1,009        655          4,271
router violations              0            0            0
cells                          62,139       62,099       59,061
SLVT share                     7.6%         8.8%         6.6%
============================== ============ ============ ============

The r23 figures are ``signoff``'s, the r24b and r25 figures the flow's final
report. r25 has no signal repair after the tree: its slew and hold misses are
those of the routed tree stage, and its setup is what the link change and the
pipe clock pads gave. ``runs/pictures/zrop_route_r25.png`` is this database.

``signoff`` on r25's final database (``-j 13``, 103 minutes):

.. code-block:: text

   OPEN  slack        31 of 39 items passed
         fail setup/func/SS: -0.091314 ns (at least 0), u_engine.same_tile[0]_reg/QN to l2_req_addr[13]_reg/D; 570 of 32465 endpoints miss, by 15.48 ns in all
         fail output_setup/func/SS: -0.048563 ns (at least 0), co_stall_held_reg/QN to qi_stall
         fail hold/func/FF: -0.055214 ns (at least 0), u_pipe2/c_cov[0] to coverage[32]_reg/D; 975 of 32486 endpoints miss, by 12.51 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 61.04 ps (at most 60), u_engine.g_fill_select[6].staged_reg/CLK; 1 of 15213 pins over
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 4271 pins over; worst wire25791/A 0.8721 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed
         fail stencil_pipe: build/signoff/stencil_pipe/report.json says PASS, but changed since: rtl/pipe_link.sv
   SIGNOFF FAIL zrop (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical, record

DRC, LVS, equivalence, netlist simulation, crossings, the grid, IR drop
(1.86% VDD, 2.02% VSS), placement, routing and the port register skew pass.
Port register skew, 108 ps in r23, now passes at every corner. The
``levels`` check failed because the partition's bench, which runs the whole
unit, reads ``rtl/pipe_link.sv``, so the partition's sign-off of r24 was
older than the RTL. The partition's ``signoff`` was run again on the same
database and the new RTL (``-j 14``, 9 minutes) and passes, and ``levels``
alone then passes on the top:

.. code-block:: text

   SIGNOFF PASS stencil_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 30 s

Project scripts on r25's final database: ``scripts/scan_shift.py zrop``
passes (21 chains flushed, 642 s), ``scripts/check_floorplan.py zrop`` and
``scripts/check_withdrawn.sh`` pass. ``scripts/flat_timing.tcl`` reads
-91.3 ps of setup at SS and -70.6 ps of hold at FF in the functional mode
(quad and L2 inputs into the top's registers). ``scripts/clock_skew.tcl``
finds the pipes' registers 32.0 to 47.2 ps before the top's at SS (three of
four over the 45 ps limit) and 60.7 to 75.5 ps at FF (all four over), against
63.3 to 178.4 ps at SS in r23. The pins are padded toward the SS target
only, so FF stays apart.

What the next attempt needs
---------------------------

- The signal round's persistent violations. Tear up every net with a shape
  within a few microns of each violation rather than the two named nets, and
  make the router choose the access points of unchanged cells beside changed
  ones again. Try both on the saved database of round 1 before another full
  run.
- Slew repair belongs before the detailed route. The 4,271 slew misses come
  from long nets that no stage after placement repairs.
- Hold on the quad inputs. Trial r24b showed tree-stage hold cells on the
  input trunks (``hold34606``, 180 ps); they cost setup at early-clocked
  sinks and should go on the branches to the late sinks.

Partition global route repeatability
------------------------------------

The two databases that the partition's global route stage gives (sha256
``58712c44``, signed off, and ``745c4b41``) come from the order in which the
pin access update numbers new cell patterns. In ``FlexPA::updateDirtyInsts``
the patterns made in one update are kept in a set ordered by memory address,
and their access-point index follows that order. Two traced runs (gdb
breakpoints on the installed binary, as the source is not on this machine)
made the same 33 pattern events at the same updates. In update 92, during
``repair_timing -setup``, eleven new patterns were made at once, and the two
``AND3x1_ASAP7_75t_SL`` patterns of ``_28862_`` (R0) and ``_28880_`` (MX) came
in address order R0 first in one run and MX first in the other. The address
depends on the allocator's state after the earlier multi-threaded steps.
Running pin access on one thread did not fix it (two runs, two databases, 26
and 28 minutes each), nor did running ``pin_access`` again at the end (a
different database each time). The whole stage at one thread gave
``745c4b41`` in 8 of 8 runs, and one thread over the repair section alone 5
of 5, which is observed, not guaranteed. A real fix orders the new patterns
by a stable key inside OpenROAD, which the flow cannot do. Whether the
detailed route, which computes pin access again, gives the same routed
database from either global route was not checked.

Top hand-off views (trial r24b)
-------------------------------

``make handoff-zrop`` ran on trial r24b's routed top (10 minutes 35 seconds
at 2 threads) and its read-back passed: 777 ``qi_`` pins on the west edge,
69 ``co_`` east, 555 ``l2_`` north and 126 south, ``VDD`` and ``VSS`` on M9,
and 1,529 Liberty pins with ``clk`` and ``reg_clk`` as clocks at every corner.
The Liberty arcs carry no OCV derate and no clock uncertainty, so they are
less pessimistic than the block's own timing (58 ps on the quad input's setup
arc at SS). The hand-off of r25's database was not run.

Not run
-------

- The committed ECO stage of 220a7c2 with its signal rounds, on any
  database.
- Flat timing in the shift mode on r25.
- Whether the partition's two global route databases route to the same
  detailed route.
