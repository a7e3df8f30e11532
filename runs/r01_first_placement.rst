First placement of both levels
==============================

Run r01 placed ``stencil_pipe`` and r02 the ``zrop`` top at 909 ps on the
first complete RTL (commit c1848c3), with scan flops, clock gates, 5% OCV
derates and placement parasitics at SS. Both missed by far more than the 45 ps
allowed at this stage.

The partition's 200 worst endpoints were the tag table's per-slot counts and
dirty bits, the write buffers' entry addresses and the buffer-use counter::

    u_tags.count[27][3]_reg/D (SDFHx1_ASAP7_75t_L)  853.8 1379.3 -525.5 (VIOLATED)
    u_tags.dirty[15]_reg/D (SDFHx1_ASAP7_75t_L)     857.7 1382.7 -525.0 (VIOLATED)
    g_bank[1].u_buffer.entry_address[0][15]_reg/D   859.0 1383.6 -524.6 (VIOLATED)

The worst path ran from the input queue's head valid flag through the lookup
port mux, the 64-entry tag read and compare, a six-level XNOR chain and a
fanout of 24 into the count adders of all 64 slots. In the top, the stall
decision ran from the west port register's lane valids through the per-pipe
arrival counts into ``u_distributor.stall_reg`` (-564 ps), the reset gate of
``co_valid`` came from a register near the south edge (-533 ps), and the
engine's link data muxes were 370 ps long. Paths from the ``scan_en`` port
were timed against ``clk`` and reached every flop's scan enable.

Fixes that followed: the partition's tag and count updates were restructured
(the evict now waits on a zero test of queued hits, quads in flight and
buffered writes instead of per-slot adders), and the top's stall decision was
precomputed for every arrival count from a register, with the collector head
kept decoded, the engine picking one-hot, and a reset copy beside each edge's
held outputs. The flow's constraints were corrected for ``scan_en``.

========== ======== ============== ======== ======== ==============
level      run      WNS (ps)       TNS (ns) cells    note
========== ======== ============== ======== ======== ==============
pipe       r01      -525.5         -1379.3  36,919   first RTL
pipe       r03      -81.4          -8.5     29,250   tag table reworked
pipe       r05      -28.0          -4.2     29,766   placement settings
top        r02      -628.6         -5065.1  43,881   first RTL
top        r04      -430.4         -763.7   43,956   pipe reworked, top not yet
top        r06      -87.4          -0.1     47,854   top paths reworked
========== ======== ============== ======== ======== ==============

Nothing past placement was run. Hold was read with ideal clocks only.
