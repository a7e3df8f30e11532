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

![Routed partition](runs/pictures/stencil_pipe_route.png)

The routed `stencil_pipe` partition (run r09): eight `fakeram_256x64` in two
columns with their pins facing inward, the input queue (blue) and tag table
(red) north of them, the write buffers (orange) between the banks.

The design is **not signed off**. The partition passes `signoff` in full
(SIGNOFF PASS, run r09, rebuilt from an empty build folder three times since
with the same figures, last in run r22 on the frozen RTL). The top has been
detailed-routed with no router violation and run through `signoff` and the
project's scripts once (run r20), on its routed database without the ECO
round, and misses setup by 627 ps and hold by 228 ps. Its rebuild on the
frozen RTL (run r22) reached the global route with -237.0 ps of setup and
-87.3 ps of hold, and its new ECO stage has not yet run to the end. See
"Status" below.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| sustained rate | at least 3.2 quads a cycle | 3.68 quads a cycle (the specification's workload, all hits in its measured window) | bench run `workload`, `signoff --only bench`, 55b481d |
| west to east latency without contention | at most 12 cycles | 11 cycles (12 for rows presented in a `co_stall` cycle) | bench run `latency`, 55b481d |
| partition timing | 909 ps at SS with OCV, hold at FF | setup +0.7 ps (SS), hold +4.6 ps (FF), both modes, extracted | `signoff`, runs r09 and r22 |
| top timing | 909 ps at SS with OCV, hold at FF | routed, extracted, without the ECO round: setup -627.0 ps (TNS -231.4 ns), hold -227.7 ps (`signoff`), flat -627.0 ps and -251.9 ps; with the resistance-aware global route, -304.1 ps setup and -82.7 ps hold on the route's estimates after slew repair (r21); on the frozen RTL, -237.0 ps and -87.3 ps on the global route after repair (r22) | runs r20 (018358c) and r21 (2ec99d3) on 55b481d RTL, r22 on 890e450 |
| partition cells | about 26,000 | 25,922 after synthesis (`WB_ENTRIES` 3), 35,030 routed | run r09 |
| top cells | about 14,000 estimated | 41,714 after synthesis, 60,491 after the clock tree, 61,690 after global route (r22, 890e450); 62,495 routed (r20, 55b481d) | runs r20 and r22 |
| SLVT share | at most 32% of cells | 8.8% (partition, routed), 5.3% (top, routed) | runs r09, r20 |
| partition utilization | 53% | 54.3% at placement, 58.7% routed, of a 94.99 x 215.73 um partition | run r09 |
| top outline | rectangle about 1.6:1, channels at most 12 um | 528.07 x 329.94 um (1.60:1), channels 10.85 um | floorplan of runs r12 to r17 |
| routing layers | partition M1 to M6, top to M7, M8 and M9 power | partition passes `routing` with M6 at the top; top passes `routing` to M7 | runs r09, r20 |
| static IR drop | 3% per rail, 0.5% partition and 2.5% top | 0.43% in the partition; 12.2% (VDD) and 3.6% (VSS) at the top by `signoff`; 2.39% and 2.34% with the present grid in a trial on r20's database, not yet by `signoff` | runs r09, r20, r22 (trial r22a) |
| DRC, LVS | no class of error beyond a stock block's | both levels pass (the top on 350 of its 1,749 DRC windows, LVS traced to the cells' pins) | runs r09, r20 |
| withdrawn `fakeram_256x128` | in no netlist | none found | `scripts/check_withdrawn.sh` |
| mutants | 26 of 30, 14 of 20 in control | 28/30, 17/20 (partition, 8b8b6a2); 29/30, 18/20 (top, 55b481d) | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.7% / 99.2% (partition, 8b8b6a2); 99.8% / 99.4% (top, 55b481d) | `signoff --only coverage` |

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
| `make top` | top level on the partition's views, to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then the project's own scripts below; hours, not in CI |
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
passing at both levels with the rate and latency goals met; mutants (both
levels above the bars) and coverage (above 99% at both levels) in CI; the
partition routed, with its views, and signed off in full in both modes
(SIGNOFF PASS, run r09, and again on rebuilds from an empty build folder,
last in run r22 on the frozen RTL, with the same figures); the top detailed-routed and merged
to GDS, with DRC, LVS, equivalence and netlist simulation passing (run
r20); the scan shift simulation through every chain of both levels on
routed databases (run r20); the floorplan check on both routed levels; the
four-state reset simulation at both levels; and CI.

Open, each with its figure in `signoff/pending`:

- The top misses timing on its routed database. Run r20 rebuilt both
  levels from an empty build folder at 018358c. The top's detailed route
  left no violation, but its ECO round spent 77 minutes in the incremental
  global route of 10,095 touched nets and was stopped, so the routed
  database was filled and written without repair by a script of the
  session, merged to GDS and signed off in a separate checkout. `make top`
  does not build that database. On it `signoff` gives setup -627.0 ps at SS
  (1,942 endpoints) and hold -227.7 ps at FF (3,220 endpoints), 1,687 slew
  misses, port register skew of 100 ps against 45.5 ps, and passes every
  layout, DRC, LVS, equivalence, netlist simulation, constraint and power
  check that had reported. Static IR drop is 12.2% on VDD and 3.6% on VSS
  against the top's 2.5% share. The VDD drop was one rail north of the
  pipes that got no via from the M5 straps; the grid now ends the pipes'
  keep-out between two rails and carries two 2 um M8 and M9 straps a rail
  every 25 um, which read 2.39% and 2.34% in a trial on r20's database
  (trial r22a), not yet by `signoff`. `routing` passes, and the
  run's power figure is 250.5 mW. Flat timing gives -627.0 ps
  and -251.9 ps, and `clock_skew.tcl` finds the partitions' registers 278
  to 327 ps before the top's at SS, because the top's tree grows on the
  route while the partitions' taps are balanced on placement estimates.
- `make top` now builds the routed top through an ECO stage of its own
  (`flow/eco_zrop.tcl`), which balances the routed register tree and the
  pipes' and memories' clock pins on extracted parasitics, repairs, and
  routes the whole top again. In a trial of its steps up to the repair on
  r20's database (trial r22b) setup went from -627.0 ps to -160.2 ps and
  hold from -227.6 ps to -43.2 ps, on wire-load estimates for the changed
  nets. Run r22 rebuilt both levels on the frozen RTL: the partition signed
  off again, and the top reached the global route with -237.0 ps of setup
  (a queue's reset copy that drives the other queues' clock-gate enables)
  and -87.3 ps of hold, no overflow, and was stopped at detailed routing
  for lack of time. The stage has not run past its repair, so the top has
  no GDS of the frozen RTL and its sign-off figures are r20's. See
  `runs/r22_top_eco.rst`.
- The worst setup paths of r20 and r21 ran from the distributor queues'
  head registers, which drove about 50 loads each through two `BUFx2`,
  across the north strip to the pipe links. The frozen RTL doubles their
  copies. Layer assignment that weighs wire resistance
  (commit 2ec99d3, run r21) took setup before repair on the global route
  from -413.7 ps to -76.8 ps on the same tree, and -304.1 ps after slew
  repair. r21 has not been detailed-routed. See `runs/r20_top_routed.rst`.
- The structure and crossings misses of r20 (unused register port bits,
  scan inputs into the pipes) were configuration. They are listed in
  `signoff/zrop.toml` since b299c5a, and both checks pass on r20's database
  with it.
- At 55b481d (which drops a keep attribute that left 130 cells driving
  nothing) `co_stall` passes eight gates to its registers instead of four,
  and misses setup by 72.7 ps after the tree (r19).
- Synthesis merges the `l2_link_up` pin register with `link_up` despite its
  keep attribute. With the register fixed beside its pin the output path
  does not fail, but its other loads reach across the die.
- The top's functional `scan_out` budget is 200 ps outside (the project's own
  choice, as the specification budgets only the four interfaces), so that a
  chain leaving a partition can cross the die.
- Each partition carries about 5,400 hold buffers, most on scan paths between
  clock-gate groups. The reorder of the scan chains by clock skew that cut
  the top's hold buffers (run r19) has not been applied to the partition,
  whose flow is kept as signed off.
- The partition RTL meets rule S3 of the protocol models only in outcome at
  the ports: one bank pattern is refused a read that S3 allows, which costs a
  cycle of contention.
- The bench's check of `l2_link_up` is stricter than the interface document:
  a core reset that falls just before link-up is due lets `l2_link_up` rise
  for one cycle two edges after the fall, which the interface allows and the
  bench flags. The reset sweep waits 20 cycles before each reset to avoid it.
- Five mutants survive at the partition, and one mutant and two control
  mutants at the top; each is argued to change nothing at the ports (the
  arguments are under "Mutant survivors" in `runs/README.rst`), which no
  proof has confirmed.
- Timing figures rest on the typical-only fakeram Liberty and are estimates.
- The partition's global route does not repeat exactly from the same inputs
  at the same thread count. Of four runs of its global route stage with the
  committed script at 4 threads, one gave the database of run r20 and three
  another (run r22), so a rebuild can give a partition that differs from the
  one last signed off, and its sign-off must be run again.

The RTL is frozen at commit 890e450. A later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message
(see "RTL freeze" in the specification).
