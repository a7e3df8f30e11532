r11: top with the staging buffers at the east end
=================================================

The top was rebuilt from its floorplan with both staging buffers at the east
end of the north strip and the L2 pins spread over about 270 um of the north
edge, the fix that r10 called for (``pictures/zrop_place_r11.png``).

Placement and clock tree
------------------------

Placement gave -107.4 ps (TNS -1.17 ns, 48,574 cells), close to r10. The
partitions' clock pins again landed near the top's registers:

.. code-block:: text

   cts: SS u_pipe0/clk arrival 282.6 + insertion 326.1 = 608.8 ps, top registers 623.6 ps, difference -14.8 ps
   cts: SS u_pipe2/clk arrival 279.0 + insertion 326.1 = 605.1 ps, top registers 623.6 ps, difference -18.5 ps
   cts: FF u_pipe2/clk arrival 172.5 + insertion 200.4 = 372.9 ps, top registers 385.5 ps, difference -12.6 ps
   cts: before repair, setup -207.3 ps, hold -269.5 ps
   cts_summary: stage 4_cts, setup_wns_ps -198.8, setup_tns_ps -13418.1, hold_wns_ps -205.4, hold_tns_ps -50065.9, cells 63019
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Timing after the tree is worse than in r10. The worst setup paths are the
same two kinds: ``link_up_reg`` to the ``l2_link_up`` port (-198.8 ps) and the
quad inputs into the distributor queues' write enables (``qi_tile_y[24]``,
-167.9 ps), followed by register paths inside the distributor
(``g_queue[3].entry[*]`` to other queues' head pointers, -146 ps), which the
move of the engine eastward has stretched. Hold repair stopped at its buffer
limit with -205.4 ps left, most of it on scan paths between distributor queue
entries behind different clock gates.

Global route
------------

Overflow fell from 52,090 to 9,635, and the north strip is clear:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1201672        391179           32.55%             1 /  0 / 5031
   M4             1806845        564278           31.23%             3 /  0 / 2949
   M6             1169346        303473           25.95%             1 /  0 / 1645
   Total          9451183       2354462           24.91%             5 /  3 / 9635
   Error: global_route.tcl, 32 global_route: overflow left after 10 rounds

Binned on 50 um squares, nearly all of what is left lies over partition 0
(x = 50 to 150 um), on the horizontal layers M2, M4 and M6, which the
partition's obstruction leaves only in its channels. That is where the
distributor in the west column sends its buses east to partitions 1 to 3,
and where repair put long-wire repeaters in the channels, which have only
soft blockages. The buses must be kept to the north strip (hard blockages in
the channels, and the distributor's outputs placed at its north end).

Next
----

The top needs timing work before it is routed again: the ``l2_link_up``
output register placed at the north edge, the quad inputs' path to the
queue write enables shortened (placed next to the west pins, and without the
shared hold delay cell), since the fixed latency leaves no stage to add, the scan chains of the distributor ordered
within each clock-gate group so that shift paths need no long hold chains,
and the functional ``scan_out`` budget revised.

Not run: detailed routing, ECO, GDS, sign-off and flat timing of the top.
