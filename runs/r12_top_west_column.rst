r12: top with a wider west column, blocked channels and balanced leaves
=======================================================================

Run r11 left the top's global route 9,635 over capacity and its clock tree
spread over 250 ps. This run changed the floorplan and the clock tree and
reached global route with no overflow, where it was stopped
(``pictures/zrop_place_r12.png``).

Cause of the r11 overflow
-------------------------

Nearly every overflowing edge of r11 had a capacity of zero: it lay over the
first pipe, where the top has only M7, which runs north-south. The nets on
those edges were clock nets and long-wire buffer chains such as
``net21223``, from ``wire21228`` at (251.7, 99.1) to ``wire21229`` at
(153.8, 105.3), both in channels. Repair had put buffers in the channels,
which had only soft blockages, on the straight line between pins on either
side of a pipe, and global placement had spread half of the distributor over
the north strip above the first two pipes.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net21115
           comment: capacity:0 usage:1 overflow:1
           bbox = (119.1300, 224.5800) - (119.7000, 225.1500) on Layer -

Floorplan fix
-------------

- The west column grows from 48.6 to 86.4 um. The die is 528.07 x 329.94 um
  (1.60:1), and the north strip 86.1 um high (62 um before).
- The west port register and the distributor (7,360 cells) are fenced into
  the west column.
- The channels get hard blockages and lose their rows, taps and end caps
  (2,397 rows, 4,794 cells). An end cap left on a blocked row failed the
  placement check, and with the placer's default reach of 100 rows the long
  wire buffers over the pipes could not be legalized (DPL-0036). Legalization
  may now move a cell up to 2,000 um, out to a strip.
- The pipe clock repeaters that fell in a channel move to its nearer end.

Clock tree fix
--------------

The tree builder's spread was not a matter of distance: within one 50 um
square of the west column the gated flops of r11 spread from 515 to 669 ps
at SS, between the subtrees of different clock gates. A new step after the
tree (``flow/clock_balance.tcl``) walks the tree from the root and, where a
subtree's latest sink is early of the sinks' 99th percentile, puts a chain of
``BUFx2`` delay buffers in front of it, as high in the tree as it can. Two
passes added 470 buffers:

.. code-block:: text

   clock_balance: SS 14997 sinks from 488.1 to 765.3 ps, target 629.8 ps, 263 delay buffers added
   clock_balance: SS 14997 sinks from 578.9 to 764.4 ps, target 638.0 ps, 207 delay buffers added
   clock_balance: SS after 470 delay buffers, sinks from 596.7 to 764.4 ps, 2% to 98% from 620.9 to 644.9 ps
   cts: SS u_pipe3/clk arrival 298.6 + insertion 326.1 = 624.7 ps, top registers 654.0 ps, difference -29.3 ps
   cts: FF u_pipe3/clk arrival 204.6 + insertion 200.4 = 405.0 ps, top registers 417.3 ps, difference -12.3 ps

The step only adds delay, so sinks that the builder left late stay late. The
latest free flops (up to 785 ps) include ``core_rst_n_reg`` and
``link_up_reg``, and they start the worst setup paths below.

Results
-------

=================== ============ ============ ============
stage               r11          r12          note
=================== ============ ============ ============
placement WNS       -107.4 ps    -108.5 ps
cells placed        48,574       48,554
tree, setup WNS     -198.8 ps    -145.0 ps
tree, setup TNS     -13.42 ns    -4.88 ns
tree, hold WNS      -205.4 ps    -22.3 ps     FF
cells after tree    63,019       64,298
global route        9,635        0            overflow
=================== ============ ============ ============

After the tree the worst setup paths start at the two late flops:
``link_up_reg`` to the ``l2_link_up`` port (-145.0 ps), and
``core_rst_n_reg`` through the reset's buffer tree to the register block
and ``core_rdata`` (-104.0 ps, launched at 830.9 ps and captured at
614.6 ps). The l2_link_up path also shows that synthesis merged the pin's
own register (``link_up_out``, marked keep) with ``link_up``, so the pin is
driven from the register that also feeds the engine and the register block.

Global route and its repair
---------------------------

Global route closed with no overflow after six extra rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total         12767184       2095298           16.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1361980 um
   global_route: before repair, setup -352.2 ps, hold -113.5 ps

On the routed estimates setup fell to -352.2 ps, with 1,631 failing
endpoints and the worst at ``u_pipe3/q_data[32]``. The send registers of the
far pipes had been placed next to the west column:

.. code-block:: text

   g_link[p].u_link.q_data registers, placed
   p   x from (um)   x to (um)   pipe p spans x (um)
   2   55.6          162.8       299.4 to 394.4
   3   62.3          164.5       405.2 to 500.2

so the wire that the pipe's 450 ps input budget leaves to the top crossed
250 um. Setup repair on the global route then ran for over an hour and
brought the worst slack only to -239.0 ps (TNS -95.1 ns), and the run was
stopped before detailed routing. Run r13 takes the fixes.

Also found: the regions meant to fence the distributor into the west column
and the ``co_stall`` register into the middle of the south strip had no
effect, since the placers keep a cell in a region only through a group.
``co_stall_held_reg`` stood at (84.6, 208.7). With the wider column the
distributor stayed in it anyway (73 of 7,356 cells outside).
