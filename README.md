# Lapeer-ZROP

Lapeer-ZROP is the stencil unit of one memory-side ROP slice of a desktop GPU,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). Each cycle it takes
four quads from the depth unit on its west edge, tests and updates their
stencil samples in four identical pipes, and returns the surviving coverage to
the color ROP on its east edge in arrival order. Each pipe caches 64 tiles of
8 x 8 pixels at 4x MSAA in four banks of two `fakeram_256x64`. A fill and evict
engine moves tiles to and from the L2 over a 256-bit credit link, through two
`fakeram7_64x256` staging buffers, and draw state for eight slots is loaded
through a register port on its own 250 MHz clock. The top level `zrop` holds
four hardened `stencil_pipe` partitions.

![Routed top](runs/pictures/zrop_route_r32.png)

The routed top (run r32): the four `stencil_pipe` partitions (dark grey) in
a row, the distributor in the west column (blue), the pipe links above their
pipes (pink), the fill and evict engine (brown) and the collector (green) in
the north strip with the two staging buffers in its north-east corner, the
register port (purple) at the south end of the west column, and clock
buffers in black.

The design is **not signed off**, and release 1.0 has not been declared.
Run r31 took both levels of the current RTL (80fba99) and constraints
through layout and `signoff`. The partition passes `signoff` in full with
the release bars (SIGNOFF PASS), its shift mode timing `scan_en` at 10 ns.
Run r32 took r31's top through a final ECO stage (a shared delay cell split
and a second signal round, both on the routed database) and through
`signoff` again with the release bars, which ran every check (13,926 s):
25 passed, DRC, LVS, routing, IR drop, equivalence, netlist simulation,
crossings, constraints and exceptions among them, and slack, electrical,
clocks (only on a pending row that no longer had a miss under it, since
removed) and record failed.
Setup misses by 38.5 ps at SS (85 endpoints, TNS -0.71 ns, `co_stall` into
the east port's `co_cov` registers), an L2 output by 2.3 ps, the slew limit
on 111 pins at SS, and the shift mode by 3.46 ns at SS on `scan_en` into
`reg_clk` (78 endpoints), which the locked limits allow no constraint to
meet (see "Status"). Hold passes at every corner. See "Status" below,
`runs/r31_release_on_mended_rtl.rst` and `runs/r32_final_eco.rst`.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| sustained rate | at least 3.2 quads a cycle | 3.68 quads a cycle (the specification's workload, all hits in its measured window) | bench run `workload`, `make bench` and `signoff --only bench`, a2cf2d7 and 4c10ce8 |
| west to east latency without contention | at most 12 cycles | 11 cycles (at most 12 for rows presented in a `co_stall` cycle) | bench run `latency`, a2cf2d7 and 4c10ce8 |
| partition timing | 909 ps at SS with OCV, hold at FF | setup +0.7 ps (SS), hold +4.6 ps (FF), both modes, extracted | `signoff`, runs r09 to r31 (each a rebuild from an empty build folder from r26 to r30; r30 and r31 with `scan_en` timed in the shift mode) |
| top timing | 909 ps at SS with OCV, hold at FF | routed, extracted, after the final ECO stage: setup -38.5 ps at SS (85 endpoints, `co_stall` into `co_cov[51]_reg`), +87.1 ps at TT, output `l2_req_data[208]` -2.3 ps at SS; hold +4.6 ps at FF, +8.1 ps at TT, +11.9 ps at SS; the shift mode misses setup by 3.46 ns at SS on `scan_en` into `reg_clk` (see Status); `signoff`'s slack check, FAIL (run r32); before that stage: setup -115.5 ps, hold -2.6 ps at FF (run r31) | runs r32 (RTL 80fba99, commit 3c46eae) and r31 |
| partition cells | about 26,000 | 25,922 after synthesis (`WB_ENTRIES` 3), 35,030 routed | run r09 |
| top cells | about 42,000 planned, at most 84,000 | 41,264 after synthesis, 58,699 after the clock tree, 59,865 routed | runs r31, r32 |
| SLVT share | at most 32% of cells | 8.8% (partition, routed), 6.5% (top, routed) | runs r09, r32 |
| partition utilization | 53% | 54.3% at placement, 58.7% routed, of a 94.99 x 215.73 um partition | run r09 |
| top outline | rectangle about 1.6:1, channels at most 12 um | 528.07 x 329.94 um (1.60:1, `die_aspect` 1.6005), channels 10.85 um | floorplan of runs r12 to r27 |
| routing layers | partition M1 to M6, top to M7, M8 and M9 power | partition passes `routing` with M6 at the top; top passes `routing` to M7 | runs r09, r32 |
| static IR drop | 3% per rail, 0.5% partition and 2.5% top | 0.43% in the partition; 2.02% at the top (14.2 mV), with 16 um bump pads on a 50 um pitch for each rail | `signoff`, runs r09 and r32 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass (LVS traced to the cells' pins, as the kit has no LVS deck) | runs r09, r32 |
| withdrawn `fakeram_256x128` | in no netlist | none found | `scripts/check_withdrawn.sh` |
| mutants | 26 of 30, 14 of 20 in control | 28/30, 17/20 (partition, 8b8b6a2); 29/30, 18/20 (top, 890e450) | `signoff --only mutants`; top in run r23 |
| coverage | 90% of lines and branches | 99.7% / 99.2% (partition, 8b8b6a2); 99.8% / 99.4% (top, 890e450) | `signoff --only coverage`; top in run r23 |

Timing through the memories rests on their typical-only Liberty, so those
figures are estimates. The run records are in `runs/`, with the table of every
run in `runs/README.rst`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff` on the testbench, mutants, coverage and lock at both
levels, takes the partition through global placement, runs `signoff --early`
on the partition's placed database and on the top's synthesized netlist, and
holds the floorplan, scan and withdrawn-shape rules with
`scripts/check_floorplan.py` and `scripts/check_withdrawn.sh`.

| command | what it does |
|---|---|
| `make pipe` | partition: platform copy, synthesis, floorplan, scan swap, grid, placement, clock tree, routing, ECO, GDS and its hand-off views (LEF, Liberty at SS, TT and FF) |
| `make top` | top level on the partition's views, to GDS; after its ECO stage, a final ECO stage splits delay cells that a failing setup path shares and runs a second signal round on the routed database (`flow/eco_zrop_final.tcl`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, the project's own scripts below and `make handoff`; hours, not in CI. `SIGNOFF_STEP_JOBS=3` runs independent steps side by side, `SIGNOFF_JOBS` sets each step's threads (8), `SIGNOFF_RUN` names the run in the hand-off manifest, and `SIGNOFF_RELEASE=1` runs both levels' sign-off with `--release`, where any pending item fails |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC of both levels, read back and listed in a manifest, under `build/handoff` |
| `make bench` | every testbench run in Verilator, outside `signoff` |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make model` | the two Murphi protocol models (needs `rumur`; not in CI) |
| `make early-pipe`, `make early-top` | `signoff --early` on each placed database |
| `make bumps` | regenerate the top's bump feed points, `signoff/zrop_bumps.toml` |

The project's own checks, which `make signoff` runs after `signoff`:

| script | what it checks |
|---|---|
| `scripts/scan_shift.py LEVEL` | shifts a pattern through every scan chain of the level's netlist in Verilator, with cells from the kit's Liberty and, at the top, each pipe as its own netlist |
| `scripts/reset_four_state.py` | both levels in Icarus with every input low, through the power-on reset and each reset alone; no control output may be X or Z afterwards |
| `scripts/flat_timing.tcl` | the top with its four pipes flat in `sta`, on the sign-off runs' netlists and parasitics; setup at SS and hold at FF |
| `scripts/clock_skew.tcl` | mean insertion delay of each pipe's registers and each group of memory clock pins against the top's registers, 45 ps at most |
| `scripts/check_floorplan.py LEVEL ODB` | utilization, SLVT share, channels, pin sides, macro orientation and keep-outs, routing layers, scan chains |
| `scripts/check_withdrawn.sh` | no netlist or view names `fakeram_256x128` |

Each of these has been seen to fail on a bad input: `scan_shift.py` on a
partition whose last flop of chain 2 had its scan enable tied low,
`reset_four_state.py` on a copy of the RTL in which `c_valid` had lost its
reset, `flat_timing.tcl` and `clock_skew.tcl` on placed databases without a
clock tree and on a missing netlist, `check_floorplan.py` on a top with
`u_pipe3` moved 5 um east, on a top with one send register of `g_link[2]` moved off its pipe,
on a placed top with `co_stall_held_reg` moved 40 um east (run r17's database), on a partition with 40% of its LVT cells swapped to
SLVT and on a clock-tree database beside another level's placed one, and
`check_withdrawn.sh` on a netlist that names `fakeram_256x128`.

Tools the project needs: the `signoff` command (the project's sign-off, used
as installed), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and
`rumur` for `make model`. The flow reads the ASAP7 platform from
`$FLOW_HOME/platforms/asap7` and works on a copy from which every view of the
withdrawn `fakeram_256x128` is removed. `build/` holds every result and is not
committed.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: levels, clocks, pipeline, memories, cache protocol, resets, floorplan, power, verification |
| `doc/interface.rst` | every port and register, cycle by cycle, and the order where requests meet |
| `doc/cache_map.rst` | the rebanked cache map, sample to bank, macro, word and bit |
| `doc/protocol_models.rst` | the two Murphi models, the rules they fixed and their counterexamples |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |

## Status

Closed: the specification, interface, cache map, review table and protocol
models; the full RTL of both levels; the self-checking testbench, twelve runs
passing at both levels with the rate and latency goals met, its core-reset
sweep now covering every cycle around link-up; mutants (both levels above the
bars) and coverage (above 99% at both levels) in CI; the partition routed,
with its views, and signed off in full in both modes (SIGNOFF PASS, runs r09
to r31, the same timing figures each time); the top of RTL 4c10ce8 routed
to GDS and run through `signoff` in full (runs r25 to r27), with DRC, LVS,
equivalence, RTL match, netlist simulation, crossings, structure,
constraints, exceptions, grid, macros, placement, routing, power, static IR
drop and clock slew passing; the top of the current RTL (80fba99) routed to
GDS and through every `signoff` check but sdc, constrained, exceptions,
levels, goals, faults and record (run r31: all of them passing but slack
and electrical, clocks, LVS, routing and IR drop included); one `make signoff` from an empty build folder (run r26, 3 hours
41 minutes with `SIGNOFF_STEP_JOBS=3`), in which the scan shift simulation
through every chain of both levels, the four-state reset simulation, the
floorplan checks, the withdrawn-shape check and `make handoff` at both
levels pass (again in run r27); the cache map check in `make bench`; and CI.

Open, each with its figure in `signoff/pending`:

- The top misses timing. On run r32's final database (RTL 80fba99, r31's
  top after the final ECO stage), `signoff`'s slack check fails with setup
  -38.5 ps at SS (85 endpoints, TNS -0.71 ns), all on `co_stall` into the
  east port's `co_cov` registers: `co_stall` arrives 410 ps into the cycle
  by its port budget and passes about ten gates of the east port's select.
  An L2 output (`l2_req_data[208]`) misses by 2.3 ps. Hold passes at every
  corner (+4.6 ps at FF). Its electrical check fails on 111 pins over the
  slew limit at SS (23 at TT, 20 at FF). 22 of them, the worst (963.8 ps)
  among them, are inputs of long-wire buffers whose nets cross the pipe
  row, where no buffer can stand over a partition; one such net runs from
  the north strip to the south edge and back. Others are outputs of small
  inverters that drive the partitions' `fd_data` pins, and gate inputs.
  Why the signal round's slew repair leaves them is not yet found. Flat timing (r32) reads
  -34.8 ps of setup at SS and +0.4 ps of hold at FF in both modes, and
  `clock_skew.tcl` finds every partition's registers and memories within
  the 45 ps limit of the top's registers (-11.0 to +24.3 ps at SS, -14.4 to +13.5 ps at FF).
  Before the final ECO stage (run r31) the top read -115.5 ps of setup,
  -2.6 ps of hold at FF and 228 slew pins; over two runs (the release run,
  stopped at the session's end, and `--only` for clocks, LVS, routing and
  IR drop) r31's `signoff` passed every check it reached but slack and
  electrical.
- Clock tree. The routed r26 tree drove its register tree and its gate tree
  over the pipe row by two unbuffered 218 um wires below the point where
  they part (245 ps and 159 ps), which left the free registers 45 to 60 ps
  after the gated ones. The tree stage now builds one trunk across the row
  (`flow/cts_zrop_trunk.tcl`): the routed top's registers sit at 607 to
  729 ps (mean 665.0 ps, from 710.6 ps, 2% to 98% within 45 ps, from 63 ps),
  and routed hold before any ECO went from -129.3 ps to -21.0 ps. The trunk
  wire itself still takes 167 ps, and the tree below it is 511 ps deep to a
  free flop, so the 5% derates still cost about 50 ps on paths between
  branches. A wide or repeated trunk and a shallower tree are not tried.
  The port register skew at the top is 30.6 ps at SS (limit 45.45 ps, run
  r31), since 4e3c904 pads registers that hang on an inner node of the tree
  on their own.
- ECO stages. The ECO stage runs one signal round, and a final ECO stage
  (`flow/eco_zrop_final.tcl`, 3c46eae) takes its filled database, splits
  every delay cell that drives several loads on a failing setup path
  (each load gets delay cells of its own while its hold needs them), and
  runs the signal round a second time. Each signal round reroutes every
  signal net at once (4f2d882), because the incremental detailed route of
  the changed nets lost an unchanged pin's access point (DRT-1231) in four
  runs in a row, for a cause not found. In run r32 the final stage took
  4,133 s: the split took r31's worst path (`l2_rsp_tag[2]` into
  `u_engine.rsp_listed_reg`, through one HB4xp67 shared with
  `u_engine.rsp_beat[2]_reg`) from -114.6 ps to +24.1 ps on estimates, and
  the second round routed with 0 violations at -36.7 ps of setup, +4.9 ps
  of hold and 111 slew pins. The delay-cell insertion of the final stage
  repeats that of the signal round (found by a duplicate-code scan), kept
  so that the ECO stage's inputs, and r31's databases, stay as they were.
- Release 1.0 is not declared. Two release runs were made: r28 was stopped
  in the top's ECO stage for time, and r29 ran every step (about 5 hours
  25 minutes: partition build 2,214 s, top build 9,434 s, top `signoff`
  7,191 s) but its top's final database came from the ECO's clock rounds
  after the out-of-memory killer stopped the signal round, so a rebuild of
  its commit would not give it. Run r30 started as a third release run, but
  its working tree was moved to the mending commits before their steps read
  them. Run r31 (`make signoff` with the release bars) took the partition's
  build from r30 and the top's stages up to placement from trial t30a, and
  run r32 took every stage up to the ECO stage from r31, because every
  input of those stages was the same by content; neither is a rebuild from
  an empty build folder.
- `make handoff` built the views of both levels from run r32's databases
  (2,160 s, manifest naming commit 3c46eae), which are not signed off at the top,
  and read them back (figures in the integration notes). The Liberty views carry
  no OCV derate or clock uncertainty, and the top's shift-mode SDC files
  name a later reference register than `signoff` does (see the integration
  notes).
- Synthesis merges the `l2_link_up` pin register with `link_up` despite its
  keep attribute. With the register fixed beside its pin the output path
  does not fail, but its other loads reach across the die.
- Setup to and from the scan ports is cut in the functional mode at both
  levels (at the partition only in sign-off's functional mode), because
  nothing reads `scan_out` and `scan_en` holds every scan input off there.
  Hold stays on every scan port, and the shift mode times every scan port,
  `scan_en` included, at 10 ns. No proof or bench assertion stands behind
  the cut beyond that reasoning.
- In the shift mode `scan_en` also reaches the scan enables of chain 20's
  flops on `reg_clk`. Those paths fall under the 909 ps bound that the
  locked limits allow for every clock crossing, and the locked 3.0 ns shift
  budget of the port alone exceeds it, so they miss by 3.09 ns at TT and
  2.89 ns at FF on run r31's final database (`signoff`'s timing reports). A 10 ns bound is refused by
  the limits, and a budget on each clock with the other cut leaves the
  crossing unbounded, which the constraint check refuses too.
- Each partition carries about 5,400 hold buffers, most on scan paths between
  clock-gate groups, and the top's tree stage adds 4,312 hold cells on
  estimates. The reorder of the scan chains by clock skew that cut the top's
  hold buffers (run r19) has not been applied to the partition, whose flow
  is kept as signed off.
- The core-reset sweep of the bench starts a second reset at every cycle from
  1 to 128 after the first, around link-up. `make bench` uses the kit's
  synchronizer cell model, which releases two edges earlier than `signoff`'s
  bench run (link-up 11 cycles after `rst_n` rises, against 13), and the
  bench judges the link's low time from the `rst_n` rise, which is looser
  than the interface document. The bench accepts `reg_ack` up to 24 cycles
  after a core reset falls, which the interface document now states. The L2
  model can grant one request credit in the cycle after an `l2_link_up`
  pulse, while the link is already low.
- A swap of two banks or of the two macro halves of a bank is not visible at
  the ports. `make bench` now binds a check into the testbench that reads
  the 32 bank macros by hierarchical path and compares every clean resident
  tile with the map at each idle point after a FLUSH; it fails every run
  with a wrong map (`+map_fault=banks`). `signoff`'s bench, which stays at
  the ports, does not run it, and dirty tiles are left to the port checks
  (see `doc/cache_map.rst`).
- Five mutants survive at the partition, and one mutant and two control
  mutants at the top; each is argued to change nothing at the ports (the
  arguments are under "Mutant survivors" in `runs/README.rst`). A monitor
  that hashed every output of the top in every cycle of all 12 runs saw no
  difference for seven of them and, for top mutant 20, only `co_cov` bits of
  lanes whose `co_valid` is low, so no port check can kill them. No proof
  has confirmed them.
- Timing figures rest on the typical-only fakeram Liberty and are estimates.
- The partition's global route does not repeat exactly from the same inputs
  at the same thread count: two databases appear, the signed-off one and
  another. The cause is in OpenROAD's pin access update, which numbers new
  cell patterns in the order of their memory addresses (run r25 record).
  One thread for the whole stage repeated the other database in 8 of 8 runs,
  and no flow setting was found that repeats the signed-off one. Run r26's
  rebuild gave that other global route database, and its final database
  reached the signed-off figures and passed `signoff` in full, so both
  lead to the same sign-off figures; whether the routed databases are the
  same byte for byte was not checked.

The RTL was frozen at commit 890e450. A later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message
(see "RTL freeze" in the specification). Five such changes followed. The first, a2cf2d7,
keeps the register port crossing's done phase and read data across a core
reset, after the bench's new reset sweep failed on the frozen RTL. A second,
4c10ce8, loads each link register toward a pipe in every cycle, after trial
r24b's worst 169 setup endpoints (-146.0 ps) were those registers' select
from the queue count. The third, 2bcb558, drops an L2 response presented in
the cycle before the read of its tag, which had been written into the tile
(failing run `protocol`). The fourth, 87064c1, keeps STATUS idle low while a
row waits in the east port register (failing run `regs`). The fifth,
80fba99, gives the unit's idle terms a register of their own, after run
r30's tree stage missed setup by 120.6 ps at the idle count.
