r10: top clock tree and global route overflow
=============================================

The top was rebuilt from its floorplan on the routed partition's views
(r09) and taken through placement and the clock tree. Global route then
failed with overflow, so the top has no routed database, GDS or sign-off run
yet.

Placement and clock tree
------------------------

With the partition's real views the top placed at -108.7 ps (TNS -1.10 ns,
47,409 cells), against -12.2 ps on the placed abstract of r08, whose arcs had
no clock insertion. The clock tree takes the memory and partition clock pins
off the tree builder and taps them from the built tree where the arrival plus
the partition's own insertion (326 ps at SS) meets the top's registers:

.. code-block:: text

   cts: 224 free clock nets, top registers at 578.5 ps, pipe insertion 326.1 ps, taps wanted at 252.4 ps
   SS u_pipe0/clk arrival 271.9 + insertion 326.1 = 598.0 ps, top registers 604.5 ps, difference -6.5 ps
   SS u_pipe2/clk arrival 254.5 + insertion 326.1 = 580.6 ps, top registers 604.5 ps, difference -23.9 ps
   FF u_pipe2/clk arrival 157.8 + insertion 200.4 = 358.1 ps, top registers 381.9 ps, difference -23.7 ps

Every partition lands within the 45 ps that the specification allows. After
repair the tree stage stood at -151.2 ps setup (TNS -6.64 ns) and -53.0 ps
hold, with 63,101 cells. The worst paths were ``link_up_reg`` to the
``l2_link_up`` port (-151.2 ps) and ``qi_tile_x[12]`` into the distributor's
queue write enables (-147.1 ps), where hold repair had put an
``HB4xp67`` delay cell of 193 ps on the input net that also feeds the
setup-critical branch.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1200912        365399           30.43%             5 /  1 / 14678
   M4             1804985        510425           28.28%             7 /  0 / 22006
   M6             1169222        233464           19.97%             7 /  0 / 14244
   Total          9447199       2128954           22.54%            22 / 12 / 52090
   Error: global_route.tcl, 32 global_route: overflow left after 10 rounds

Usage is low overall, so the overflow is local. Binned on 25 um squares,
68% of it lies in the north strip between x = 175 and 325 um and
y = 225 and 306 um, around the east staging buffer and the fill and evict
engine between the two buffers, where the four partitions' north-edge buses
(about 560 pins each), the engine's logic and the staging buffers' pins all
meet in a strip about 60 um high (``pictures/zrop_cts.png``).

Diagnosis and fix
-----------------

The staging buffers stood in the middle of the north strip and blocked M1 to
M4 under the partitions' buses, which have to cross the strip east to west.
The plan's track count (about 1,100 east-west wires against 2,900 tracks)
left both the buffers' blockage and the engine's own wiring out. The staging
buffers now stand together at the east end of the north strip, 10.8 um
apart, and the L2 pins are spread over about 270 um of the north edge. A
placement-only test of that floorplan, global-routed without the clock tree,
left 5,865 of overflow and a clear north strip. What remained lay over
partitions 0 and 1, from long-wire repeaters that repair had put in the
channels, which have only soft blockages.

Before that, the partitions' clock pins had been left on the tree builder.
It read their insertion from the views (``max_clock_tree_path``) and
balanced them within -33 to +26 ps, but by a chain of 14 ``BUFx8`` at the
head of the register tree, which took the top's latency to about 745 ps at
SS. The tree stage now feeds each partition from the earliest free clock net
through ``BUFx12f`` repeaters at most 80 um apart, as recorded above.

Also found: with the partition's 450 ps output budget and the top's own
450 ps on ``scan_out`` in the functional mode, the scan outputs that a
partition drives straight to a top port have no time left for the wire. That
budget is the project's own choice (the specification budgets only the four
interfaces) and must be revised before the top can close.

Not run: detailed routing, ECO, GDS, sign-off and flat timing of the top.
