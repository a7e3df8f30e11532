Integration notes
=================

The stencil unit is one hard block per memory-side ROP slice. These notes tell
you what the block expects from the chip around it. The ports, registers and
ordering rules are in the interface document, and the floorplan and power
plan in the specification.

Clocks and resets
-----------------

Bring ``clk`` (909 ps) and ``reg_clk`` (4 ns) in on the south edge. The two are
asynchronous, and every crossing between them is inside the block. Drive each
reset low for at least 8 cycles of its own clock. A core reset alone loses
every dirty tile, so write FLUSH and wait for STATUS idle before you reset the
core. A register reset alone is safe at any time.

In scan shift, both clocks run at 10 ns with ``scan_en`` high and both resets
held inactive. Chains 0 to 15 run through the four partitions, 16 to 19 through
the top's core registers and 20 through the register port.

Neighbours
----------

=============== ===================================================================
neighbour       what the block expects
=============== ===================================================================
depth unit      holds a row while ``qi_stall`` is high; ``qi_stall`` rises one
                cycle after every ``co_stall`` cycle and for one cycle per token
color ROP      samples ``co_valid`` and ``co_cov`` in every cycle with ``co_stall``
                low; matched to a latency of at most 12 cycles
L2              grants request credits only while ``l2_link_up`` is high, keeps
                requests to one address in order, drops its responses and clears
                its credit counts within 8 cycles of ``l2_link_up`` falling
host            four-phase handshake on ``reg_clk``; raises a new request only
                after ``reg_ack`` is low
=============== ===================================================================

Physical
--------

The top is a rectangle of about 490 by 306 um, routed to M7, with M8 and M9
left for the chip's power mesh. Quad pins are on the west edge, coverage pins
on the east edge, the L2 link on the north edge, and the register port, clocks,
resets and scan on the south edge. Port drivers are assumed to be
``BUFx4_ASAP7_75t_R`` and output loads 10 fF. The static IR-drop budget is
2.5% at the top and 0.5% inside each partition, with the supply fed at 16 um
bump pads on a 50 um pitch for each rail.

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are not built
yet, because no run has reached routing.
