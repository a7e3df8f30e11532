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

![Placed top level](runs/pictures/zrop_place.png)

The design is **not signed off**. Both levels are placed at full size at 909 ps;
clock trees, routing, GDS and a full `signoff` run have not been done yet. See
"Status" below.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| sustained rate | at least 3.2 quads a cycle | 3.68 quads a cycle (the specification's workload, all hits in its measured window) | bench run `workload`, 6664bfe |
| west to east latency without contention | at most 12 cycles | 11 cycles (12 for rows presented in a `co_stall` cycle) | bench run `latency`, 6664bfe |
| core clock | 909 ps at SS with OCV | -1.9 ps (pipe, run r07), -12.2 ps (top, run r08) at placement, ideal clocks | `runs/` |
| partition cells | about 26,000 | 28,004 placed (25,922 after synthesis, `WB_ENTRIES` 3) | `runs/` |
| top cells | about 14,000 estimated | 47,609 placed (40,851 after synthesis) | `runs/` |
| SLVT share | at most 32% of cells | 10.1% (pipe), 7.8% (top) | `runs/` |
| partition utilization | 53% | 54% of a 94.99 x 215.73 um partition | `runs/` |
| top outline | rectangle about 1.6:1, channels at most 12 um | 490.27 x 306.45 um (1.60:1), channels 10.85 um | run r08 floorplan |
| withdrawn `fakeram_256x128` | in no netlist | none found | `scripts/check_withdrawn.sh` |
| mutants | 85% of 30, 70% of 20 in control | 25/30, 16/20 (pipe, open); 28/30, 18/20 (top) | `signoff --only mutants`, 6664bfe |
| coverage | 90% of lines and branches | 100% / 99.5% (pipe); 99.9% / 99.6% (top), before the partition's timing rework | `signoff --only coverage`, d029e6f |
| hold, IR drop, DRC, LVS, routing layers | requirements' targets | not measured yet | needs routing |

The run records are in `runs/`, with the table of every run in `runs/README.rst`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff` on the testbench, mutants and lock at both levels, takes the
partition through global placement, runs `signoff --early` on the partition's
placed database and on the top's synthesized netlist, and holds the floorplan,
scan and withdrawn-shape rules with `scripts/check_floorplan.py` and
`scripts/check_withdrawn.sh`. Both own checks have been seen to fail on a bad
input: `check_withdrawn.sh` on a netlist that names `fakeram_256x128` and on a
folder with no netlist, and `check_floorplan.py` on the partition's database
before macro placement (utilization 50.1%, macros facing outward, rows inside
the halos).

| command | what it does |
|---|---|
| `make pipe` | partition: platform copy, synthesis, floorplan, scan swap, grid, placement, abstract |
| `make top` | top level on the partition's abstract, to placement |
| `make bench` | every testbench run in Verilator, outside `signoff` |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make model` | the two Murphi protocol models (needs `rumur`; not in CI) |
| `make early-pipe`, `make early-top` | `signoff --early` on each placed database |

Tools the project needs: the `signoff` command (the project's sign-off, used
as installed), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, GNU make, and `rumur` for `make model`. The flow
reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7` and works on a copy
from which every view of the withdrawn `fakeram_256x128` is removed.
`build/` holds every result and is not committed.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: levels, clocks, pipeline, memories, cache protocol, resets, floorplan, power, verification |
| `doc/interface.rst` | every port and register, cycle by cycle, and the order where requests meet |
| `doc/cache_map.rst` | the rebanked cache map, sample to bank, macro, word and bit |
| `doc/protocol_models.rst` | the two Murphi models, the rules they fixed and their counterexamples |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |

## Status

Closed at this commit: the specification, interface, cache map, review
table and protocol models; the full RTL of both levels; the self-checking
testbench with its reference model, twelve runs passing at both levels with
the sustained rate and latency goals met; both levels synthesized and placed
at full size at 909 ps with scan flops, clock gates and OCV; `signoff --early`
passing at both levels; and CI.

Open, each with its figure in `signoff/pending`:

- The partition's mutant score fell to 25 of 30 (bar 85%) after its timing
  rework; the survivors need better tests.
- Both levels miss setup at placement by a few picoseconds (-1.9 ps in the
  partition, -12.2 ps at the top on a scan output), within the 45 ps allowed
  at this stage but not yet met.
- The partition RTL meets rule S3 of the protocol models only in outcome at
  the ports: one bank pattern is refused a read that S3 allows, which costs a
  cycle of contention.
- Nothing has reached the clock tree, routing, GDS, the hand-off views, or a
  full `signoff` run, so hold, IR drop, power, DRC, LVS and flat timing are not
  measured. The scan shift simulation, the four-state reset script, the flat
  timing script and the skew script do not exist yet.
- Timing figures rest on the typical-only fakeram Liberty and are estimates.

The RTL is not frozen.
