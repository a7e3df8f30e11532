Stencil unit specification
==========================

Lapeer-ZROP is the stencil unit of one memory-side ROP slice of a desktop GPU.
Every cycle it can take a row of four quads from the depth unit on its west
edge, test and update their stencil samples in four identical pipes, and
return the surviving coverage to the color ROP on its east edge in the order
the rows arrived. Stencil data for 256 tiles is cached on chip in SRAM macros.
A fill and evict engine moves tiles to and from the L2 over a 256-bit credit
link on the north edge, and draw state is written through a register port on
the south edge. The unit is built in ASAP7 for 909 ps (1.1 GHz) at the SS
corner, with about 118,000 cells and 34 macros.

This document tells you how the unit works inside and why its sizes are what
they are. What is visible at the ports, including every code, field and
ordering rule, is given in the stencil unit interface document, and the
location of every stencil sample in the macros is given in the rebanked cache
map.

Levels, clocks and names
------------------------

=================== ========================== ==========================================================
item                name                       notes
=================== ========================== ==========================================================
top level           ``zrop``                   distributor, collector, fill and evict engine, register
                                               port, reset synchronizers, two staging buffers
partition           ``stencil_pipe``           hardened once, placed four times (``u_pipe0`` to
                                               ``u_pipe3``), all R0
core clock          ``clk``                    909 ps in ``func``, 10 ns in ``shift``
register clock      ``reg_clk``                4.0 ns in ``func``, 10 ns in ``shift``, asynchronous to
                                               ``clk``
resets              ``rst_n``, ``reg_rst_n``   active low, one per clock domain
modes               ``func``, ``shift``        ``func`` holds ``scan_en`` low, ``shift`` leaves it free and
                                               holds both resets inactive
top port prefixes   ``qi_``, ``co_``,          quad input, coverage output, L2 link, register port, scan
                    ``l2_``, ``reg_``,
                    ``scan_``
pipe port prefixes  ``q_``, ``c_``, ``tr_``,   quads and tokens in, coverage out, tile requests, fill
                    ``fd_``, ``ed_``,          data in, evict data out, scan
                    ``scan_``
write buffer        ``WB_ENTRIES``             entries per bank, 3 (planned 2, 1 to 3 allowed)
distributor         ``DIST_DEPTH``             queue entries per pipe, 8 (see `Queue model`_)
=================== ========================== ==========================================================

The sign-off limits name these levels, clocks and modes, so they must not be
renamed. SDC clock names are the port names.

Data flow
---------

A quad carries a tile address (12 bits each of ``tile_x`` and ``tile_y``), its
position in the tile, 16 coverage bits (4 pixels of 4 samples), 16 depth-pass
bits, a facing bit, a 3-bit draw slot, a reference select, and 16
shader-exported 8-bit references. On the pipe bus this is the 193-bit
``q_data`` field, and the west port carries four of them plus valid bits.

A tile is 8 by 8 pixels. Bit 0 of ``tile_x`` and of ``tile_y`` select the pipe
(pipe number ``{tile_y[0], tile_x[0]}``), so the four tiles of any aligned
2x2-tile block go to four different pipes. Inside a pipe the cache slot is
``{tile_y[3:1], tile_x[3:1]}``, so each pipe holds 64 tiles and an aligned
region of 16 by 16 tiles fits in the unit exactly.

A row moves through the unit as follows:

1. The west port register captures the four lanes.
2. The distributor writes each valid lane into the queue of its pipe, up to
   four quads into one queue in one cycle, in lane order. It records the row's
   lane-to-pipe map in the collector's order queue.
3. Each queue sends at most one entry a cycle to its pipe through a send
   register, while it holds a credit for the pipe's 8-entry input queue. A
   quad scheduled by the pipe in cycle 5 returns its credit in time for a
   send decision in cycle 8, so the loop takes 7 cycles against 8 credits.
   The send register loads the queue's head entry in every cycle, and the
   valid bit beside it marks the cycles in which that entry is sent. The
   pipe takes the entry into its input register only under ``q_valid``.
4. The pipe looks up the tile when the quad enters its input queue, then
   schedules the bank read, reads the SRAM, runs the stencil ALU, writes the
   result back through the bank's write buffer and sends the coverage out. A
   pipe keeps its quads in arrival order.
5. The collector holds 16 coverage results per pipe and rebuilds each row in
   its lane order from the order queue, into the east port register.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Without contention a row is in the east port register exactly 11 cycles after
it was in the west port register. The bound that the color ROP is matched to
is 12 cycles, so one cycle of the bound is left.

===== ============================== ==================================================
cycle stage                          placed in
===== ============================== ==================================================
0     west port register             west column
1     distributor queue              west column
2     send register (wire stage)     north strip, above the pipe
3     pipe input register            pipe, north end
4     input queue and tag lookup     pipe, north end
5     bank schedule, SRAM address    pipe, central column
6     SRAM read                      pipe macros
7     read data register, ALU        pipe, central column
8     write-back and output register pipe, north end
9     return register (wire stage)   north strip, above the pipe
10    collector queue                east column
11    east port register             east column
===== ============================== ==================================================

Every signal between the top and a pipe is registered at both ends. The
same-sample read-modify-write loop is one cycle, because the ALU output is
forwarded into the next ALU input (see `Write buffers and forwarding`_).

Stalls
~~~~~~

``co_stall`` does two things. At the east edge it holds the east port register
and the collector's pop logic in the same cycle, so the unit and the color ROP
freeze together at their boundary. It is also captured by one register
(``co_stall_held`` in the east port) placed near the middle of the die, and
the output of that register is ORed into ``qi_stall`` after the
distributor's own stall register. The west port therefore refuses rows one
cycle after ``co_stall``, for exactly as many cycles as the stall lasted, and
the unit's occupancy is the same after every stall. The middle register
splits the wire from the ``co_stall`` pin to the ``qi_stall`` pin into two
halves of equal length, about 330 um each on the fixed outline, one per
cycle. The east half has 499 ps after the 410 ps input budget and the west
half has 549 ps before the 360 ps output budget. Where the register stands
is given under `Top`_.

The distributor raises its stall register when a queue could not take the rows
that can still arrive. At the end of cycle t the register is set for cycle
t+1 when, for any pipe, the following sum is greater than ``DIST_DEPTH``:

* the queue occupancy after that cycle's writes and sends,
* less the sends already certain in the next two cycles, which is the
  smallest of 2, the occupancy and the queue's credits,
* plus the quads for that pipe in the row accepted in cycle t, counted from
  ``qi_valid`` and bit 0 of each lane's ``tile_x`` and ``tile_y``,
* plus four for the row that may follow in cycle t+1.

A token counts as one entry in every queue. The order queue takes part with
its 32 entries, and the register is also set when fewer than two of them are
free. Note that the row accepted in cycle t is counted from the ``qi_`` pins,
so 12 input bits reach the stall register in the cycle they arrive.

Inside the unit nothing else follows ``co_stall``. A pipe stalls only at its
schedule stage and before it, when the head quad waits for a fill, for a bank,
or for a collector credit. A quad that has been scheduled always completes, so
the read data is captured in the cycle after every read. The schedule stall
drives the clock gates of that pipe's early stages only.

The following example shows the worst latency without contention. ``co_stall``
is high in cycle 20 only, and the depth unit presents a row in every cycle.

============== ============== ================= ============== =======
row presented  west register  co_stall inside   east register  latency
============== ============== ================= ============== =======
8              9              no                20 and 21      11
9              10             yes               22             12
19             20             yes               32             12
20             21             no                33             12
21             refused        \-                \-             \-
22             23             no                34             11
============== ============== ================= ============== =======

The row presented in cycle 20 is accepted, because ``qi_stall`` rises only in
cycle 21, and it leaves one cycle late although no stall cycle finds it inside
the unit. It is the only kind of row that can take 12 cycles without contention.
With a stall of two or more cycles, the row presented in the first stall
cycle is inside during the second, and the rows presented in the later stall
cycles and in the cycle after the stall are refused.

Tokens
~~~~~~

A COMMIT write sends a state token, and a FLUSH write sends a flush token. For
each token the distributor raises ``qi_stall`` for one cycle and writes the
token into all four queues in the row slot that this leaves empty. A token
takes one schedule slot in every pipe, as a row would have done, so tokens add
no latency to later rows under full input. The token is placed in row order
before the register write is acknowledged, which gives the ordering that the
interface document states.

A state token carries one draw slot's front and back state, and every pipe
updates its copy of that slot when the token passes its schedule stage. A
flush token makes a pipe hold every later quad until it has read out each of
its dirty tiles. The tiles stay resident and become clean. STATUS flush busy
falls only after every pipe has reported its flush done on
``tr_flush_done`` and the L2 has taken the last evict beat with a credit.

Memories
--------

Each pipe caches 64 tiles of 2,048 bits (8 by 8 pixels, 4 samples, 8 bits),
128 Kbit in four banks of 256 words of 128 bits. One word holds one quad. The
bank is the quad's position parity in its tile, ``{quad_y[0], quad_x[0]}``, so
the four quads of a 2x2-quad block use four banks.

The release withdraws ``fakeram_256x128``, which the banks first assumed. Each
bank is now two ``fakeram_256x64`` side by side, split by width, with one
shared address, chip enable and write enable. Capacity, rate and read latency
are unchanged and no depth multiplexer enters the read cycle. The SRAM read
cycle holds the 218 ps access (about 240 ps derated), about 250 ps of wire,
read multiplexer and setup, and leaves the rest of the 909 ps to clock
uncertainty and skew. The rebanked cache map gives the sample, bank, macro,
word and bit of every stencil value.

=========================== ======== ============== ==================== =============
macro                       per pipe in the unit    size (um)            wrapper
=========================== ======== ============== ==================== =============
``fakeram_256x64``          8        32             16.72 x 42.00        ``stencil_bank``
``fakeram7_64x256``         \-       2              33.25 x 46.80        ``staging_buffer``
=========================== ======== ============== ==================== =============

The two staging buffers are at the top, one for fills and one for evicts,
each 64 beats of 256 bits (8 tiles). The kit has only a black-box stub for
``fakeram7_64x256``, so the project supplies its own simulation model. A fakeram
drives unknown read data after a cycle with chip enable low, so read data is
used only in the cycle after a read. The timing figures of both shapes come
from typical-only Liberty and are estimates.

Write buffers and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a single port, so a quad costs one read cycle and one write
cycle of its bank. A quad's write arrives at the bank's write buffer
(``WB_ENTRIES`` entries) from the write-back register in cycle 8, four
cycles after its read is issued (see `Pipeline and latency`_). In every cycle
in which no read of the bank is issued, its port register takes the oldest buffered word, or the arriving write if the
buffer is empty. Any other write is held in the buffer from the next cycle.
No entry is held from scheduling. A read is refused for its bank's write
buffer only when that buffer is full and a quad write to the bank arrives in
the same cycle, because the read leaves the bank no cycle to write. With two
or four banks in rotation a pipe takes one quad a cycle for ``WB_ENTRIES`` of
1, 2 and 3 (0.994 in the queue model, the rest being pipeline fill). Reads
that all go to one bank take one quad every two cycles on average, which is
the limit of a single port. Rule S2 of the protocol models document gives the
exact rule, with fill words and evict reads.

A read that matches a buffered word takes the buffer's data. Forwarding covers
every distance between two updates of one word, newest first: the ALU output
into the next ALU input (distance 1), the write-back register (distance 2),
and the write-buffer entries (3 and more). Tokens and empty cycles count as
slots, so a token between two updates of a sample cannot hide the first one.

Cache protocol
--------------

The tag table is direct mapped, 64 entries indexed by the slot, each with the
tag ``{tile_y[11:4], tile_x[11:4]}``, valid, dirty, a fill-pending state, and
a count of queued and in-flight quads that name the slot. A quad leaves its
slot's count when its write is in the write buffer.

A miss starts its fill while earlier quads drain. It marks its slot as being
replaced, and its claim waits only for the quads that entered before it.
Later quads on that slot, of either tile, wait as misses and look up again
when the fill is done. This avoids the deadlock in which a waiting miss at the
queue head needs a quad behind it to drain. One miss and one evict may be
pending per pipe.

Quad updates and tile fills both write the banks, and neither may pass the
other on a tile. An evict reads a slot only after its count is zero and no
buffered write names it. Fill words go through the same write buffers as quad
writes, so they reach each bank in order. A pipe reads an evict word from its
banks only when it holds an ``ed_credit`` for it, and the engine sends a fill
word only with an ``fd_credit``.

The engine keeps evict writes and fill reads to the L2 in one request queue in
issue order. Because the L2 completes requests to one address in order, a fill
of a tile whose evict is still queued returns the evicted data. A single-port
staging buffer that is written and read again costs two cycles a beat, which
would halve the link. Fill beats therefore pass from the link register straight
to a pipe that has credit, and evict beats straight to the link when it has
credit. A staging buffer is written only under back-pressure.

The cache and link protocol is checked in two Murphi models before the tag
table, scheduler and engine RTL is written, one of the messages between
pipes, engine and L2, and one of a pipe cycle by cycle. What they check, what
they leave out and what their counterexamples became are given in the
protocol models document.

L2 link
~~~~~~~

The link carries one 256-bit beat a cycle in each direction, so a tile is 8
beats. The engine counts request credits from ``l2_req_credit`` and grants
response credits from the free beats of the fill staging buffer. It matches each response to its pending read by the tag
``{pipe, beat}``, which is unique because a pipe has at most one fill
outstanding. The port rules for credits, ordering and link-up are in the
interface document.

Register port and resets
------------------------

The register port runs on ``reg_clk`` with a four-phase level handshake. The
request level crosses into ``clk`` through a two-flop synchronizer
(``bit_sync``), and the held address and data cross with it as a qualified
crossing. The done level crosses back the same way. Each request carries a
phase bit that done returns, so a done can only acknowledge its own request.
The held address and data registers have no reset.

Each reset input passes a ``reset_sync`` module, two flops with asynchronous
assertion followed by two plain flops, so both assertion and release reach
the logic aligned to its clock. The last flop of the core reset is copied
once for each region of the die (west column, east column, engine, register
block and each pipe link), and all copies load on the same edge. Every other
flop has a synchronous reset or none, because the ASAP7 scan flops have no
reset pin. Only the synchronizer cells take the reset asynchronously, and
they stay out of the scan chains. The pipes get the core reset from a top
register, one edge later than the top, and register it once more inside, so
a pipe's logic leaves reset two edges after the top's.

No port accepts a transfer while the logic behind it is in reset, and the
interface document gives what each reset alone shows at the ports. Inside the
unit, a core reset alone clears every tag, queue, credit and state register
of the ``clk`` domain, and the distributor keeps ``qi_stall`` high until the
pipes, two edges behind the top, are out of reset. The core side of the
register port keeps a pending request until it is out of reset and then
performs it. A register reset alone clears the handshake state of the
``reg_clk`` side but not its held address and data. The core side finishes a
write it has already taken, and the ``reg_clk`` side takes no new request
until the core side reports idle.

Sustained workload
------------------

The sustained workload is produced by ``model/workload.py``
(``sustained(seed=1)``), and its figures by ``describe()``. It stands for
stencil shadow volumes over a 16 by 16 tile region at tile (32, 48), which is
exactly the cache's capacity. Its nine draws use five draw slots and both
reference sources.

==================== ==== ==========================================================
draw                 slot what it does
==================== ==== ==========================================================
clear                0    writes 0 to every sample of the region (warm-up)
material             2    writes a material number from the shader-exported reference
                          into bits 7:5
light 1 volumes (3)  1    depth-fail shadow volumes, back faces then front faces,
                          wrapping counts in bits 4:0
light 1              3    tests bits 4:0 equal to 0 with the API reference, clears them
light 2 volumes (2)  1    depth-pass shadow volumes after a new COMMIT of slot 1
light 2              4    tests the whole value equal to the shader-exported reference,
                          clears bits 4:0
==================== ==== ==========================================================

Each draw's rasterizer walks the covered tiles in 2x2-tile blocks in raster
order, and lane l takes the tile at position l of each block, its quads in
2x2-quad order so that the banks rotate. In 8% of rows one lane takes its quad
from the walk with the most quads left instead of its own, and at the end of a
draw the idle lanes do the same. Those rows have two or more lanes on one pipe.

=================================== ======== ========= =======
figure (seed 1)                     warm-up  measured  flush
=================================== ======== ========= =======
rows                                1,024    3,446     \-
quads                               4,096    13,767    \-
register writes                     25       3         1
rows with lanes meeting on a pipe   6.9%     11.0%     \-
tile visits                         256      1,013     \-
tile hit rate                       0%       100%      \-
L2 read beats                       2,048    0         0
L2 write beats                      0        0         2,048
=================================== ======== ========= =======

The warm-up fills all 256 tiles and is bound by the link. The measured part
makes no L2 traffic, so its rate measures the distributor, pipes and collector
alone. The whole workload is 4,470 rows and 17,863 quads.

The testbench drives the events in order. A row is presented until it is
accepted, with ``qi_valid`` low in lanes that hold no quad. A register write
is completed, with ``reg_ack`` seen high, before the next row is presented. The
marks change nothing at the ports. At ``wait_idle`` the driver reads STATUS
until idle is 1 and flush busy is 0. During the run ``co_stall`` stays low.
The L2 model grants 16 request credits after link-up and one more for every
request it takes, and answers every read 20 cycles after taking it. Because
the clear draw writes every sample of the region, the L2 model's initial
contents do not change any result.

The rate is the number of quads in the rows between the two marks, divided by
the number of ``clk`` cycles from the cycle in which the first of those rows
is accepted to the cycle in which the last of them is presented on
``co_valid``, both cycles counted. The requirement is 3.2 quads a cycle.

Queue model
-----------

``model/queue_model.py`` models the unit cycle by cycle on the sustained
workload. It contains the stall rule above, the distributor queues, the send
register, the pipe input register and 8-entry input queue with ``q_credit``
returned through a register at each end, the schedule stage with the write
buffers of the four banks, the 16-entry collector queues with their credits,
and the order queue. A miss holds its quad at the queue head for the fill
latency, with the link shared by all pipes. The model assumes the following
figures.

============================================== ==============
assumption                                     value (cycles)
============================================== ==============
distributor read to pipe lookup                3
pipe schedule to credit usable at the top      3
schedule to collector queue                    5
read to write-buffer arrival                   2
register write, with no row presented          40
L2 read latency in the testbench               20
uncontended fill, lookup to tile ready         46
============================================== ==============

Run it from the repository root with ``python3 model/queue_model.py``. It
prints the bank rates, then one line per depth, and ends with PASS or FAIL for
the chosen depth against 3.2, exiting with status 1 on a FAIL. The results for seed 1 and ``WB_ENTRIES`` 2
are as follows.

============ =========== ======= ============== ============= ==============
DIST_DEPTH   quads/cycle window  qi_stall high  latency       order queue
============ =========== ======= ============== ============= ==============
8            3.663       3,758   4.8%           11 to 17      15 rows
12           3.638       3,784   5.3%           11 to 68      20 rows
16           3.648       3,774   4.9%           11 to 66      25 rows
============ =========== ======= ============== ============= ==============

``DIST_DEPTH`` is 8. It gives 14% margin over the requirement, and seeds 2 to
5 give 3.657 to 3.685. ``WB_ENTRIES`` of 1 and 3 give the same rate, because
the measured part has no bank conflict that a write buffer would have to
absorb. A deeper queue only lets a longer backlog build up, which raises the
latency of later rows. Eight entries hold about 6,200 flops in the four
queues, against 12,500 at 16, so the top comes closer to its 14,000-cell
estimate.

Two details of the design carry the margin at 8 entries. The first is the
exact count of the accepted row in the stall rule. Counting it as four quads
on one pipe, which removes the path from the ``qi_`` pins, gives 3.493 at 8
entries and 3.644 at 10. The second is the credit loop. If the returned
credit can be used one cycle later than cycle 8, the rate stays at 3.647, but
with the row counted as four it falls to 3.217. Two cycles later the 8-entry
input queue limits every pipe and the rate falls to 3.262.

The model does not include fill or evict traffic in the banks, and it gives a
miss a fixed link-bound latency. Each miss costs the whole unit most of its
fill latency, because a pipe looks ahead only as far as its 8-entry input
queue. A workload whose working set does not fit in the cache will therefore
fall well below 3.2, and the specification's rate holds for a resident
working set only.

Power and clocks
----------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add, with 0.5% inside a partition and 2.5% at the top. For IR
analysis each ``fakeram_256x64`` draws 3 mW and each ``fakeram7_64x256``
6 mW, the values in the ``[power]`` section of each level's locked limits. A
pipe's eight macros alone then draw 24 mW over its 0.0188 mm2 core, about
1.3 W/mm2, and the logic power comes from the sustained workload's activity.

Sign-off's power analysis does not use these values. On the routed partition
it gives 54.4 mW on the sustained workload at TT, of which 48.9 mW is the
eight macros (run r09), about twice the 24 mW that the IR analysis assumes.
On the top it gives 250.5 mW, with each partition counted at its own
54.4 mW (run r23). The IR figures rest on the stated 3 mW and 6 mW per
macro, and the power figures on the analysis's own macro power, which has
not been traced to its source.

A partition builds M1 and M2 rails and M5 and M6 straps. The M5 straps cross
every macro's M4 supply pins, and the partition's supply pins are on M6. The
top adds M7 straps and a mesh on M8 and M9, joined down to the partition pins.
The supply enters at bump pads on M9, 16 um pads on a 50 um pitch for each
rail, and each pad is modelled as its footprint on the M9 straps. On the
528 by 330 um die this gives 66 pads of VDD and 60 of VSS, whose feed points
``scripts/bump_sources.py`` writes from the top's grid.

The core clock enters on the south edge. At both levels every SRAM clock pin
is taken off the clock net before the tree is built, and at the top the four
pipe clock pins with them. The tree builder would give the SRAMs a macro tree
of their own, clocked well apart from the registers around them, and it
balanced the pipes' 330 ps of insertion with a chain of 14 delay buffers at
the head of the top's register tree. Once the tree is built, each of these pins
gets a ``BUFx4`` leaf buffer of its own beside it, driven from the net two
levels above the leaf buffer of the nearest free flops. An SRAM is thus
clocked with the registers around it, and a late clock does not add to the
50 ps hold time of its inputs. The top's leaves are then balanced toward the
99th percentile of the sinks' arrivals.

At the top, each pipe's leaf buffer is fed instead from a branch of its own.
It starts at the earliest free clock net of the built tree and runs through
``BUFx12f`` repeaters at most 80 um apart, which climb to the pipe row in the
nearest channel. The target for a pipe clock pin is the mean arrival at the
top's registers less the mean clock arrival at the pipe's own registers,
which the pipe's views stage writes beside each corner's Liberty view. The
view's ``max_clock_tree_path`` is the latest register, 51 ps past the mean at
SS (326.1 against 275.4 ps, run r28), and must not be used as the target. A
pipe still more than 10 ps early gets up to eight ``BUFx4`` pad buffers in
front of its pin. The ECO stage pads again on the routed tree with ``BUFx2``
buffers, each pipe toward the same target and each staging buffer toward the
mean arrival at the top's registers.

The mean insertion delay of each pipe's registers, and of each group of SRAM clock
pins, must lie within 45 ps (5% of the period) of the mean of the top's own
registers at every corner, so that a path across a boundary sees no more skew
than sign-off allows at a port register. The project's clock skew script
measures this on the flat design. The register clock reaches only the
register port in the south strip. SLVT cells
are at most 32% of all cells, and LVT is unrestricted.

Scan is full scan with clock gating, 21 chains, each in one clock domain.
Chains 0 to 15 run through the pipes (chain 4p+c is chain c of pipe p), chains
16 to 19 through the top's ``clk`` registers and chain 20 through the
``reg_clk`` registers. The reset synchronizer cells are left out of the
chains, because the kit's asynchronous flop has no scan input. Chains are
stitched by location after placement. At the top, once the clock tree is
built, each chain keeps its first and last flop and its members and is
reordered between them so that a shift path runs between flops whose clock
paths part low in the tree, which keeps the clock skew on shift paths small
and saves hold buffers.

Floorplan
---------

Every size below rests on the cell-area estimate until trial synthesis. The
outlines are fixed at RTL freeze from the measured cell area.

Partition
~~~~~~~~~

=================================================== ================
quantity                                            value
=================================================== ================
cell area, 26,000 cells at 0.165 um2 (estimate)     4,300 um2
macro area, 8 x 16.72 x 42.00 um                    5,618 um2
core area at 53% utilization                        18,713 um2
macro columns, 4 x 42 um plus 3 gaps of 2 um        174 um
core height, columns plus 28 um north band and 2 um 204 um
core width, 18,713 / 204 rounded up                 92 um
utilization of 92 x 204 um                          52.8%
=================================================== ================

The eight macros stand in two columns of four along the west and east edges
of the pipe, 1 um in from the edge, with their pins facing inward. The west
column is mirrored, since a ``fakeram_256x64`` has all 139 signal pins on one
side. Bank b is in row b, counted from the south, with its two halves
opposite each other. Each macro has a 2 um keep-out on its pin side for pin
access and for the hold buffers that the 50 ps hold time of its inputs needs,
and 1 um on the other sides. That leaves a central column of 52.6 um for the
scheduler, write buffers, read multiplexer, bypass and ALU. The north band
holds the input queue, tag table and port registers, about 3,700 flops.

The pipe has 548 signal pins, all on its north edge. On M5 at every second track (0.096 um) they take 53 um, which fits
over the central column. The 92 um edge has 1,916 M5 tracks. A pipe routes M1
to M6.

Top
~~~

================ ======================================================== ===========
region           contents                                                 size (um)
================ ======================================================== ===========
west column      quad pins, west port register, distributor queues        86.4 wide
north strip      send and return registers, fill and evict engine,        86.1 high
                 staging buffers, L2 pins
pipes            four ``stencil_pipe``, north edges facing the strip      4 x 95.0
channels         plain channels between pipes                             3 x 10.9
east column      collector, order queue, east port register, ``co_`` pins 27.0 wide
south strip      register port, reset synchronizers, clock and scan pins  23.8 high
================ ======================================================== ===========

The pipes stand at a pitch of 105.84 um, a multiple of 0.432 um so that
their rows and pins fall on the top's grid. The width is 1.08 + 86.4 +
3 x 105.84 + 94.99 + 27.0 + 1.08 = 528.07 um, and the height follows from the
1.6:1 aspect as 329.94 um, which leaves the north strip 86.1 um above the
pipes.

The west column was first 48.6 um wide. The west port register and the
distributor did not fit in it, and global placement spread half of the queues
over the north strip above the first two pipes, where the buses to the other
pipes run (runs r10 and r11). At 86.4 um wide the column holds all but 73 of
their 7,356 cells (run r12).

Each pipe's link registers (``g_link[p]``: the send and return registers and
the pipe's reset copy) are moved after global placement into a 16.2 um band
of the north strip right above that pipe, and the gates between them and the
pipe's pins are moved with them. The wire from a send register to the pipe's
pins has only what the pipe's 450 ps input budget leaves, while the wire back
to the distributor has a whole cycle. Left free, the send registers of pipes
2 and 3 were placed next to the west column, 250 um from their pipes (run
r12). The send registers load their entry in every cycle and only the valid
bit follows ``send_valid``. That signal comes from the queue count in the
west column, and as the enable of a clock gate at the link (run r13) or as
the select of a hold multiplexer on each send register (trial r24b) it
missed setup by 111 ps and 146 ps.

The register that drives ``l2_link_up`` is fixed beside its pin. The
``co_stall`` register (``co_stall_held_reg``) is fixed in the power grid
stage, before global placement, just north of the link bands and at the x
where its wires from the ``co_stall`` pin and to the ``qi_stall`` pin are
equally long, which is (289.5, 261.1) um since run r15. In the middle of the
south strip (runs r13 and r14) it lay 411 um from the ``co_stall`` pin and
543 um from the ``qi_stall`` pin at the north end of the west edge, and its
input missed setup by 86 ps (run r14).

Over a pipe the top has only M7, which runs north-south, so no horizontal
wire can cross a pipe. The channels therefore hold no cells: they have hard
placement blockages and no rows, taps or end caps, and carry only the top's
straps and vertical wires. Every east-west wire runs in the north or the
south strip. Repair may still put a long-wire buffer over a pipe, and
legalization then moves it out to a strip.

The north strip's busiest cut lies at the east edge of the west column. It
crosses the quad buses of pipes 1 to 3 (about 600 wires) and the coverage
returns, tile requests and fill and evict buses of pipe 0, about 1,100 wires
in all. The strip's 86 um give 1,794 M4 and 1,345 M6 tracks. The staging
buffers stand at the east end of the strip, where only the coverage returns
pass, because in the middle of the strip they blocked M1 to M4 under the pipe
buses (run r10). The top routes to M7, and M8 and M9 carry power only.

The west edge carries 777 pins and the north edge 555, both well within
their tracks.

Verification
------------

One self-checking testbench ``zrop_tb``, written from this document and the
interface document by someone other than the RTL's author, tests the whole
unit. A Python reference model gives the expected coverage of every row and
the final stencil memory. The partition is tested where it stands inside the
top. The bench has 12 runs, the most that sign-off allows.

======================== ============================================================
run                      what it checks
======================== ============================================================
``test=workload``        the sustained workload, printing ``FIGURE quads_per_cycle``,
                         with coverage and final memory checked
``test=latency``         full input with ``co_stall`` bursts of 1 to 3 cycles and
                         COMMIT writes, printing ``FIGURE latency_cycles`` for rows
                         without contention
``test=forward``         updates of one word at distances 1 to 4, with tokens and
                         empty cycles between them
``test=collide``         rows whose lanes meet on one pipe, and ``co_stall`` at every
                         offset of a quad's passage through a pipe
``test=slots``           tiles A, B, A on one slot, misses and evicts across many
                         tags, with a memory check
``test=flush``           flush under traffic and while the L2 withholds credits
``test=random``          random rows with ``co_stall`` and L2 back-pressure, responses
                         out of order
``test=regs``            every register read back, COMMIT and FLUSH against rows,
                         STATUS, also while ``co_stall`` holds a row in the east
                         port register (idle must read 0)
``test=core_reset``      ``rst_n`` alone in mid-traffic with reads outstanding, at
                         every cycle from 1 to 128 after another reset ends (before,
                         as and after ``l2_link_up`` rises), and a row and a
                         register access in the first cycle after it
``test=reg_reset``       ``reg_rst_n`` alone in mid-handshake, and an access in the
                         first cycle after it
``test=protocol``        refills behind evicts, flushes with credits held back,
                         same-word updates around stalls, bank patterns after a
                         fill, a reset with reads in flight, and faulty L2
                         responses presented in the cycle before the read of their
                         tag (dropped, credit returned), with memory checks and
                         rate windows
======================== ============================================================

``FIGURE latency_cycles`` is printed only by the latency run, and its maximum
must be at most 12. The sustained run gives the activity for power. Mutants
and coverage are judged by the sign-off command, from the first landing whose
bench passes and from RTL freeze respectively. Each Murphi counterexample
becomes a bench case.

The project's own scripts cover what the sign-off command does not: a scan
shift simulation through all 21 chains, a four-state reset simulation in
Icarus in which no control output is unknown after reset, flat timing across
the hierarchy, utilization, channel widths, the SLVT share, clock skew and
insertion delay, and the check that no netlist names ``fakeram_256x128``. A
script in CI holds the placed design and the flow settings to this floorplan
and to the scan plan. ``WB_ENTRIES`` of 1 and 3 are checked in the queue model
only, because the bench does not override parameters.

Sign-off
--------

Each level is signed off with ``signoff run`` on its own configuration,
``signoff/zrop.toml`` and ``signoff/stencil_pipe.toml``, which include the
locked limits. The unit is signed off when one ``make signoff`` run from a
clean checkout gives SIGNOFF PASS at both levels and the project's own scripts
pass. Until then every miss is listed in ``signoff/pending`` with its figure.
CI runs the lock, design and bench checks, the early checks on the placed
partition, and the flow through global placement.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 890e450 (2026-12-22). The partition's RTL has not
changed since 6664bfe, and the partition was signed off in full on it (run
r09 at c751f06, and again in run r20). The last change, at the top, gives each distributor queue eight
copies of its head pointer instead of four, so that a pointer bit drives half
the load; the routed top's worst setup path began there in runs r20 and r21.
At 890e450 the bench passes all twelve runs at both levels, and ``signoff``
gives 99.8% of lines and 99.4% of branches covered and 29 of 30 mutants and 18
of 20 control mutants killed at the top.

The top still misses timing (see the README and ``signoff/pending``). A later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message, and the bench, coverage and mutants are judged
again on it.

One change followed the freeze, at a2cf2d7. The bench's core-reset sweep,
extended to every cycle around link-up, found a register read acknowledged
with data 0 across a core reset, because ``core_done_phase`` and
``core_rdata`` were reset while the register side still saw the done level of
the access before the reset. Both registers now have no reset. On a2cf2d7 the
bench passes all twelve runs, and ``signoff`` (CI) gives the same coverage
and mutant figures as at 890e450.

A second change followed at the pipe links. In trial r24b the worst setup
paths ran from the count register of pipe 3's distributor queue to 128 of
the select gates of the hold multiplexers on its send registers, and missed
by 146 ps. Each send register (``q_kind``, ``q_data``) now loads the queue's
head entry in every cycle, and ``q_valid`` qualifies it. The pipe already
took the entry into its input register only under ``q_valid``, so the
partition is unchanged. No bench, coverage, mutant or layout result on this
change is recorded yet.

Measured
~~~~~~~~

``WB_ENTRIES`` is set from the trial synthesis. The project's synthesis gives
23,624, 25,220 and 25,922 cells a partition at 1, 2 and 3 entries, and the
value nearest the planned 26,000 is 3. The rate is the same at all three.

In run r08 the top synthesized to 40,851 cells against the requirements'
estimate of 14,000. A trial synthesis of the top alone, before its timing rework, showed
where they go: the four distributor queues 16,564 (6,316 of them flops), the
engine core 6,653, the collector 4,223, the four fill ports 2,748, the four
evict ports 2,328, the register block 1,905, the pipe links 1,080, the west
port register 784 and about 1,050 others. The distributor queues, which the
estimate did not include, make up most of the difference.

================================ ==================== =====================================
figure                           value                source
================================ ==================== =====================================
sustained rate                   3.68 quads a cycle   bench run ``workload``
uncontended latency              11 cycles            bench run ``latency`` (412 of 414 rows)
largest latency, bound 12        12 cycles            rows presented in a ``co_stall`` cycle
partition cells                  25,922 synthesized,  run r07
                                 28,004 placed
top cells                        40,851 synthesized,  run r08
                                 47,609 placed
partition outline                94.99 x 215.73 um    run r07, 54% utilization
die                              490.27 x 306.45 um   run r08, channels 10.85 um
SLVT share                       10.1% (partition),   runs r07 and r08
                                 7.8% (top)
setup at placement, SS           -1.9 ps (partition), runs r07 and r08
                                 -12.2 ps (top)
================================ ==================== =====================================

These are the trial figures of runs r07 and r08. The die was widened to
528.07 x 329.94 um in run r12, when the west column grew from 48.6 to
86.4 um. Timing at FF, hold on a built clock tree, IR drop and power come
from later runs and are given with their runs in the integration notes.
Every timing figure rests on the typical-only fakeram Liberty and is an
estimate.
