Stencil unit interface
======================

This document gives everything that is seen at the ports of ``zrop`` and of its
partition ``stencil_pipe``, cycle by cycle. A testbench that follows it can
check the unit without looking inside. Field positions and codes are also in
``rtl/zrop_pkg.sv``.

Cycles are counted on ``clk`` (909 ps). "Cycle t" is the clock period that
starts at rising edge t. A value "presented in cycle t" is driven by the
neighbouring unit during cycle t and sampled at edge t+1. Every output is
driven from a register or from a gate behind registers and the synchronized
resets, so it changes only after a rising edge.

Clocks, resets and scan
-----------------------

============== ====== ===================================================
port           dir    description
============== ====== ===================================================
``clk``        in     core clock, 1.1 GHz (909 ps)
``reg_clk``    in     register port clock, 250 MHz, asynchronous to ``clk``
``rst_n``      in     core reset, active low, asynchronous assertion
``reg_rst_n``  in     register port reset, active low
``scan_en``    in     scan shift enable, low in functional mode
``scan_in``    in     21 chain inputs
``scan_out``   out    21 chain outputs
============== ====== ===================================================

Each reset passes a two-flop reset synchronizer and then two plain flops, so
that both assertion and release reach the logic aligned to its clock. The core
synchronizer's second stage follows a falling ``rst_n`` at once and a rising
one at the second edge, and the plain flops add two edges. The core logic is
therefore in reset from the second ``clk`` edge after ``rst_n`` falls until the
fourth edge after it rises. Held outputs and the partitions take the reset
from a register of their own, one edge later, so every output has its reset
value by the fourth edge after ``rst_n`` falls. Until then, ``l2_req_``
presents only requests issued before the fall, each with a credit and its
correct data.
Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` low for at
least 8 ``reg_clk`` cycles. ``reg_clk`` can be stopped between register
accesses; the ``clk`` domain does not need it.

Scan chains 0 to 15 run through the partitions (chain 4p+c is chain c of
pipe p), chains 16 to 19 through the top's ``clk`` registers and chain 20
through the ``reg_clk`` registers.

Quad input, west edge
---------------------

=================== ====== ===== ===========================================
port                dir    width description
=================== ====== ===== ===========================================
``qi_valid``        in     4     lane valid, one bit a lane
``qi_tile_x``       in     48    tile column, 12 bits a lane
``qi_tile_y``       in     48    tile row, 12 bits a lane
``qi_quad``         in     16    quad in the tile, ``{quad_y[1:0], quad_x[1:0]}``
``qi_cov``          in     64    sample coverage, 16 bits a lane
``qi_zpass``        in     64    depth test result per sample, 1 = passed
``qi_back``         in     4     1 = back facing
``qi_slot``         in     12    draw-state slot, 3 bits a lane
``qi_ref_sel``      in     4     1 = per-sample reference from ``qi_ref``
``qi_ref``          in     512   shader-exported reference, 8 bits a sample
``qi_stall``        out    1     the unit accepts no row in this cycle
=================== ====== ===== ===========================================

Lane l occupies bits ``[W*l +: W]`` of each bus. A tile is 8 by 8 pixels at 4
samples. A quad is 2 by 2 pixels, so a tile holds 4 by 4 quads. Sample index
``i = 4*p + s`` where p is the pixel in the quad (``{py, px}``) and s the
sample, and sample i uses bit i of ``qi_cov`` and ``qi_zpass`` and bits
``[8i +: 8]`` of ``qi_ref``.

A row is the four lanes of one cycle. A row with any valid lane that is
presented in a cycle with ``qi_stall`` low is accepted and enters the west
port register at the next edge. A row presented while ``qi_stall`` is high is
not taken, and the depth unit keeps presenting it. A row with no valid lane
is ignored and produces no output row.

``qi_stall`` is high:

- while the core is in reset, and in the cycles until every unit behind the
  west port is out of reset;
- in every cycle that follows a cycle with ``co_stall`` high (one cycle of
  lag, so the unit refuses exactly as many rows as the color ROP stalled);
- for one cycle for each state or flush token, which takes the row slot that
  this leaves empty;
- while any distributor queue could not take the rows already on their way.

Coverage output, east edge
--------------------------

============== ====== ===== ==============================================
port           dir    width description
============== ====== ===== ==============================================
``co_valid``   out    4     lane valid of the returned row
``co_cov``     out    64    surviving coverage, 16 bits a lane
``co_stall``   in     1     the color ROP takes no row in this cycle
============== ====== ===== ==============================================

Every accepted row comes back once, in acceptance order, with the same lanes
valid and each lane's surviving coverage in the same lane position. Surviving
coverage of a sample is ``cov & stencil_pass & zpass``.

``co_valid`` and ``co_cov`` come straight from the east port register. In a
cycle with ``co_stall`` low, the color ROP takes the row shown (if any lane is
valid) at the next edge. In a cycle with ``co_stall`` high the row is held and
shown again in the next cycle. ``co_valid`` is low in reset. The coverage
of a lane whose ``co_valid`` bit is low carries no meaning and can change.

Latency. A row that is in the west port register in cycle t and meets no
contention is in the east port register in cycle t+11, so it is presented on
``co_valid`` and ``co_cov`` in cycle t+11. With the row presented on ``qi_``
in cycle t-1, the output appears in cycle t+11. Contention is any of: a
``co_stall`` cycle while the row is inside the unit, a cache miss or fill of
its tile or of an earlier quad in its pipe, a bank conflict, a flush, or an
earlier backlog in its pipe's queue (for example from lanes of one row that
meet on one pipe). A state token inserted in a row slot adds no latency to
later rows. The one exception is a row presented on ``qi_`` in a cycle with
``co_stall`` high. It is accepted, because ``qi_stall`` follows ``co_stall``
one cycle later, and it can be in the east port register as late as cycle
t+12, when the rows ahead of it were held by that stall, although no stall
cycle finds it inside the unit. The bound that the color ROP is
matched to is 12 cycles. Under contention there is no fixed bound: every
accepted row comes back and every register access is acknowledged as long as
the L2 grants request credits and answers every read, and ``co_stall`` falls.

L2 credit link, north edge
--------------------------

=================== ====== ===== ===========================================
port                dir    width description
=================== ====== ===== ===========================================
``l2_req_valid``    out    1     request presented
``l2_req_write``    out    1     1 = write (evict beat), 0 = read (fill beat)
``l2_req_addr``     out    27    ``{tile_y, tile_x, beat}``
``l2_req_tag``      out    5     read tag ``{pipe, beat}``, 0 on writes
``l2_req_data``     out    256   write data
``l2_req_credit``   in     1     one request credit granted per cycle high
``l2_rsp_valid``    in     1     read response presented
``l2_rsp_tag``      in     5     tag of the read being answered
``l2_rsp_data``     in     256   read data
``l2_rsp_credit``   out    1     one response credit granted per cycle high
``l2_link_up``      out    1     high while the unit is out of reset, rising with its
                                 request credits at zero
=================== ====== ===== ===========================================

Each request and response is one 256-bit beat. Beat b of a tile carries tile
words 2b (bits 127:0) and 2b+1 (bits 255:128). A request is taken by the L2 in
every cycle in which ``l2_req_valid`` is high, and costs one request credit. A
response costs one response credit. Neither side ever sends without a credit.

Link rules:

- While ``l2_link_up`` is low the L2 drops every response it still owes this
  unit, sets its own count of response credits to zero and grants no request
  credits. The unit's request credits are zero in reset.
- After ``l2_link_up`` rises, the L2 grants its request credits again and the
  unit grants one response credit for each free entry of its fill staging
  buffer (64).
- The L2 completes requests to one address in the order it received them, so a
  read that follows a write of the same beat returns the written data. The
  unit sends the write beats of an evict before any later read of that tile.
- Responses to different beats may come back in any order and at any delay.
- ``l2_link_up`` stays low for at least 8 ``clk`` cycles after the core logic
  leaves reset. The L2 must have dropped what it owed and cleared its credit
  counts within that time, and must send nothing during it.
- A response whose tag names no outstanding read can only come from a faulty
  L2, because no response from before a reset survives the low time above. It
  is dropped, and its credit is still returned, since the L2 spent one to
  send it.

Register port, south edge
-------------------------

=============== ====== ===== ===============================================
port            dir    width description
=============== ====== ===== ===============================================
``reg_req``     in     1     request level, four-phase
``reg_write``   in     1     1 = write
``reg_addr``    in     12    byte address, 32-bit registers
``reg_wdata``   in     32    write data
``reg_rdata``   out    32    read data, valid while ``reg_ack`` is high
``reg_ack``     out    1     acknowledge level
=============== ====== ===== ===============================================

All are timed on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, and keeps them stable until it sees
``reg_ack``. The port raises ``reg_ack`` once the access has been performed in
the core, the host drops ``reg_req``, and the port drops ``reg_ack``. The host
raises the next request only after ``reg_ack`` is low.

======= ============ ====== =============================================
address name         access fields
======= ============ ====== =============================================
0x000   STATE_OPS    rw     slot s, face f at ``0x10*s + 0x8*f``:
                            [2:0] compare function, [6:4] sfail op,
                            [10:8] zfail op, [14:12] zpass op
0x004   STATE_REF    rw     at ``0x10*s + 0x8*f + 4``: [7:0] reference,
                            [15:8] read mask, [23:16] write mask
0x080   COMMIT       w      [2:0] slot: send that slot's registers to the
                            pipes as a state token
0x084   FLUSH        w      write back every dirty tile
0x088   STATUS       r      [0] idle, [1] flush busy, [2] link up
======= ============ ====== =============================================

Face 0 is front, face 1 back. STATE registers are a staging copy, read back as
written. They take effect only through COMMIT. Unlisted addresses and unused
bits read 0, COMMIT and FLUSH read 0, and writes to unlisted addresses are
acknowledged and ignored. STATUS link up reads the level of ``l2_link_up``. After a core
reset every slot and every face holds function ALWAYS (7), ops KEEP, reference
0 and both masks 0xff, in the staging copy and in the pipes.

A COMMIT is acknowledged once its token has its place in row order: rows
accepted before it use the old state of that slot, and rows accepted after the
write's acknowledgement use the new state. A FLUSH is acknowledged in the same
way. STATUS flush busy is then high until every tile that was dirty at the
token, with every update from rows accepted before it, has been sent to the
L2 and taken with a credit. Rows accepted after the FLUSH are processed after
the write-back. Idle is high when no accepted row, token, fill or evict is
still inside the unit. A row shown on ``co_valid`` is inside until the color
ROP takes it. Idle and flush busy take their new value within 16 ``clk``
cycles of the change inside the unit.

Codes
-----

====== ============ ============
code   function     operation
====== ============ ============
0      NEVER        KEEP
1      LESS         ZERO
2      EQUAL        REPLACE
3      LEQUAL       INCR_SAT
4      GREATER      DECR_SAT
5      NOTEQUAL     INVERT
6      GEQUAL       INCR_WRAP
7      ALWAYS       DECR_WRAP
====== ============ ============

For each covered sample, with ``ref`` the API reference of the quad's slot and
face, or the sample's shader-exported byte when ``qi_ref_sel`` is 1, and
``stored`` the sample's current stencil value:

- the stencil test passes when ``(ref & read_mask) FUNC (stored & read_mask)``
  holds, compared as unsigned 8-bit numbers with ref on the left;
- the op is sfail when the test fails, zfail when it passes and ``zpass`` is 0,
  and zpass otherwise;
- the new value is ``(stored & ~write_mask) | (op_result & write_mask)``, where
  REPLACE gives ref, the saturating ops stop at 0 and 255, and the wrapping
  ops wrap modulo 256.

Samples that are not covered keep their value and return coverage 0. The face
is picked by ``qi_back``.

Order where requests meet
-------------------------

The result at every port equals that of applying every accepted quad in
acceptance order (row by row, lane 0 first within a row), one sample at a
time, with state and flush tokens at their places in that order.

========================================== ==================================
case                                       outcome
========================================== ==================================
two quads on one sample, any distance      the later reads the earlier's
                                           result
two lanes of one row on one sample         lane order
two tiles on one cache slot                each quad reads and writes its own
                                           tile; the older tile is written
                                           back before the newer is filled
tile fill against quad updates             updates accepted before the miss
                                           land in the old tile before its
                                           evict; later ones after the fill
state write against quads                  at the token's place in row order
COMMIT after STATE writes                  the token carries every STATE
                                           write acknowledged before it
flush against traffic                      at the token's place; later rows
                                           wait for the write-back
evict write against a later fill read      the read returns the written data
response beats of two pipes                any order; each beat by its tag
========================================== ==================================

Resets
------

Core reset alone (``rst_n`` low, ``reg_rst_n`` high). Every tag, queue, credit
and state register of the ``clk`` domain is cleared. Dirty tiles are lost, so
software flushes first. ``qi_stall`` is high, ``co_valid``, ``l2_req_valid``
and ``l2_rsp_credit`` are low, and ``l2_link_up`` is low. A register request
that is pending or arrives meanwhile is not acknowledged until the core is out
of reset. It is then performed and acknowledged. The register side sees the
core reset only through its synchronizers, so an access that the core had
already completed when ``rst_n`` fell can still be acknowledged within 24
``clk`` cycles of the fall, with that access's own read data. The core side's
done phase and read data have no reset for this reason.

Register reset alone (``reg_rst_n`` low, ``rst_n`` high). ``reg_ack`` is low
and the host is expected to drop ``reg_req``. An access that the core side had
already taken is completed there, and one it had not taken is never started.
After the reset, a new request is acknowledged only after it has itself been
performed, so a late completion of the old one can never acknowledge it.

After either reset ends, the first row presented in a cycle with ``qi_stall``
low and the first register request are served normally.

Partition ports (``stencil_pipe``)
----------------------------------

Every input is captured in a register inside the partition and every output
comes from one. The slot bits of ``q_data`` pass a one-hot decode ahead of
their register, so that the tag lookup starts from decoded rows and columns.
That register takes the decoded slot in every cycle in which no stored quad
is looked up, and the value is used only for an entry that arrived with
``q_valid``. The top drives the inputs from its own
registers and captures the outputs in registers.

``q_kind`` and ``q_data`` are meaningful only in a cycle with ``q_valid``
high. The top loads them in every cycle, so in any other cycle they can
change and carry no entry, and the pipe takes them into its input register
only when ``q_valid`` is high.

=================== ====== ===== =============================================
port                dir    width description
=================== ====== ===== =============================================
``clk``             in     1     core clock
``rst_n``           in     1     synchronous reset, active low, from a top register
``scan_en``         in     1     scan shift enable
``scan_in``         in     4     chain inputs
``scan_out``        out    4     chain outputs
``q_valid``         in     1     quad or token presented
``q_kind``          in     2     0 quad, 1 state token, 2 flush token, with
                                 ``q_valid``
``q_data``          in     193   quad fields or token payload, with ``q_valid``
``q_credit``        out    1     one input queue entry freed
``c_valid``         out    1     coverage of the next quad in order
``c_cov``           out    16    surviving coverage
``c_credit``        in     1     one collector queue entry freed
``tr_valid``        out    1     tile request
``tr_evict``        out    1     the victim is dirty and must be written back
``tr_fill``         out    1     the new tile must be read
``tr_slot``         out    6     cache slot
``tr_fill_tile``    out    22    ``{tile_y[11:1], tile_x[11:1]}`` to fill
``tr_victim_tile``  out    22    ``{tile_y[11:1], tile_x[11:1]}`` to evict
``tr_flush_done``   out    1     the flush at the head of the queue is done
``fd_valid``        in     1     fill word presented
``fd_index``        in     4     word in the tile, ``{quad_y, quad_x}``
``fd_data``         in     128   word data
``fd_credit``       out    1     one fill word entry freed
``ed_valid``        out    1     evict word presented
``ed_index``        out    4     word in the tile
``ed_data``         out    128   word data
``ed_credit``       in     1     one evict word entry freed in the engine
=================== ====== ===== =============================================

A pipe holds the tiles whose ``{tile_y[0], tile_x[0]}`` equals its number, so
it sees tile addresses without those two bits. The cache slot is
``{tile_y[3:1], tile_x[3:1]}`` and the tag ``{tile_y[11:4], tile_x[11:4]}``.

Credits start at each receiver's depth when reset ends: ``q_`` at the pipe's
input queue depth (8), ``c_`` at the collector's per-pipe queue depth (16),
``fd_`` at the pipe's fill word queue depth (4) and ``ed_`` at the engine's
per-pipe evict word depth (4). One pulse returns one credit.

A quad's ``q_data`` holds ``tile_x`` in [11:0], ``tile_y`` in [23:12], the
quad in [27:24], coverage in [43:28], zpass in [59:44], back in [60], the
draw slot in [63:61], ``ref_sel`` in [64] and sample i's reference in
[65+8i +: 8]. A state token's ``q_data`` holds the draw slot in [2:0], the front face in
[38:3] and the back face in [74:39]. Each face is
``{write_mask, read_mask, ref, zpass_op, zfail_op, sfail_op, func}`` from bit
35 down to 0. A flush token carries no data.

A pipe has at most one fill and one evict outstanding. It sends a tile request
once and then expects the 16 fill words of ``tr_fill_tile`` on ``fd_`` (any
order), and sends the 16 evict words of ``tr_victim_tile`` on ``ed_`` (in
order of ``ed_index``), each word only with an evict credit.
