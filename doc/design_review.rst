Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and was reviewed again after the first
fixes. Each review reported only faults it could show with a failing case.
Every fault below was fixed in the plan, and the specification describes the
fixed design. A run marked planned does not exist yet, and the
specification's verification section lists it.

First review
------------

==== ======== ===================================== ===================================== ===================================
id   severity failing case                          fix                                   covered by
==== ======== ===================================== ===================================== ===================================
R1   high     The distributor moved one row at a    Each pipe has a queue in the          queue model, 3.663 quads a cycle
              time, so a row with two lanes on one  distributor that takes up to four     at ``DIST_DEPTH`` 8;
              pipe stalled the port. Random lanes   quads of a row in one cycle, sized    ``test=workload`` and
              gave 1.88 quads a cycle, and four     by a queue model. ``qi_stall`` keeps  ``test=collide``
              quads of one tile in a row gave 1.0.  room for the rows already on their
                                                    way.
R2   high     ``co_stall`` held only the east       ``co_stall`` also stops the west      ``test=latency``
              register while rows kept arriving,    port, so the unit refuses as many
              so after a 2-cycle stall under full   rows as the color ROP stalled (its
              input every later row took 13         lag is set by S4 below).
              cycles.
R3   high     A pipe stall in the cycle after a     A pipe stalls only at its schedule    ``test=collide``;
              read gated the read data register,    stage and before. A scheduled quad    pipe Murphi model   
              so the quad wrote back unknown or     always completes, and read data is
              wrong data, and a frozen schedule     captured after every read.
              stage stopped write-buffer drains.
R4   high     Two updates of one word with one      Forwarding at every distance, newest  ``test=forward``;
              slot between them (a token, another   first, from the ALU output, the       pipe Murphi model   
              tile's quad or an empty cycle) missed write-back register and the write
              both the ALU bypass and the write     buffer. A quad stays in its slot's
              buffer, and one increment was lost.   count until its write is buffered.
R5   high     Tiles A and B share a slot. B1        A miss marks its slot as being        ``test=slots``;
              misses and waits for the count to     replaced and waits only for quads     pipe Murphi model   
              drain, A2 behind it hits and raises   that entered before it. Later quads
              the count, and B1 at the queue head   on the slot wait as misses.
              waits for ever.
R6   high     A core reset cleared the unit's link  ``l2_link_up`` is low in reset. The   ``test=core_reset``;
              credits but not the L2's, so old      L2 drops the unit's responses and     message Murphi model   
              fill responses landed in slots that   restores its credits, and the unit's
              new misses owned, or their credits    request credits restart at zero.
              were lost until the link stopped.     Unmatched responses are dropped.
R7   high     A register reset during a held write  A phase bit in each request, returned ``test=reg_reset``
              let the core's late done acknowledge  by done. The held address and data
              the next request, which was never     have no reset, and after the reset
              performed, and reset held registers   the port takes no request until the
              turned into a write of 0 to address   core side is idle.
              0.
R8   high     Asynchronous resets on top flops      Synchronous resets from the           scan shift simulation (planned);
              cannot be scanned in ASAP7, because   synchronizer outputs. Only the        CI floorplan check   
              the scan flops have no reset pin and  synchronizer cells are asynchronous
              the reset flop has no scan input.     and unscanned.
R9   medium   With point supplies at 50 um, the     Bumps are modelled as 16 um pad       ``signoff`` IR check at both
              pipe's macros alone gave about 2.2%   footprints on the M9 straps, and the  levels (planned)
              drop, above the top's 2% share.       3% is split 0.5% in the partition
                                                    and 2.5% at the top.
R10  medium   A single-port staging buffer needs a  Fill and evict beats bypass the       ``test=slots`` and the
              write and a read for each beat, so    buffers when the far side has         warm-up of ``test=workload``
              it carried half the link's rate and   credit, and the buffers take only     (2,048 read beats)
              capped a miss-heavy workload near     back-pressure. One ``fd_`` and one
              2.5 quads a cycle.                    ``ed_`` bus per pipe.
==== ======== ===================================== ===================================== ===================================

Second review
-------------

==== ======== ===================================== ===================================== ===================================
id   severity failing case                          fix                                   covered by
==== ======== ===================================== ===================================== ===================================
S1   high     A write-buffer entry was held from    No entry is held from scheduling. A   queue model, 0.994 quads a cycle
              the schedule cycle until its drain.   read is refused only when its bank's  per pipe with rotating banks at
              With ``WB_ENTRIES`` 1 the entry was   buffer is full and a quad write to    ``WB_ENTRIES`` 1, 2 and 3;
              still held when the bank's next read  the bank arrives in the same cycle    ``test=workload``
              in a four-bank rotation came up, so   (rule S2 of the protocol models).
              the pipe fell below one quad a
              cycle.
S2   high     A flush had no place in the order of  The flush is a token in row order to  ``test=flush`` and
              accepted quads and no defined end,    all four pipes (``q_kind`` 2). A pipe ``test=regs``; message
              so updates could land after the       holds later quads until its dirty     Murphi model   
              write-back and software could not     tiles are read out, and flush busy
              tell when it was done.                falls after the L2 takes the last
                                                    evict beat with a credit.
S3   high     The reset synchronizer asserted its   Each synchronizer output passes two   four-state reset simulation
              output asynchronously, and that edge  plain flops, so assertion is aligned  (planned);        
              reached live protocol outputs such as to the clock as well.                 ``test=core_reset``
              ``l2_req_valid`` in the middle of a
              cycle.
S4   high     With ``co_stall`` passed through two  ``co_stall`` is registered once,      ``test=latency``
              registers, a two-cycle stall let the  near the middle of the die, and
              row presented in its second cycle     ORed into ``qi_stall``. The worst
              in, and that row left 13 cycles after latency without contention is 12.
              the west register.
S5   high     A state token took a row slot of its  Each token raises ``qi_stall`` for    ``test=latency``
              own under full input, so each draw-   one cycle and takes the row slot that
              state write added a cycle to every    this leaves empty.
              later row's latency.
S6   high     Evict and fill words had no           The pipe has ``ed_credit`` in and     ``test=random`` with L2
              back-pressure between the engine and  ``fd_credit`` out, and reads an evict back-pressure; message Murphi
              the pipes, so a busy pipe or a full   word from its banks only with a       model          
              link lost words.                      credit for it.
==== ======== ===================================== ===================================== ===================================

The reviewers also recomputed these budgets and found them to hold: the pipe
at 53% utilization, the die near 1.6:1, the pins on a pipe's north edge and
the wires in the north strip against their tracks, the SRAM read cycle, and
the 11-cycle latency without contention. The specification derives each of
them again for the rebanked design.
