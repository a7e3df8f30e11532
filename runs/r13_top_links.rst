r13: top with the links over their pipes
========================================

Run r12 stopped at global route with -352 ps of setup, because the send
registers of the far pipes stood next to the west column. This run keeps
r12's floorplan and clock steps and adds three fixes.

- After global placement, each pipe's link cells (``g_link[p]``, 251 cells)
  are mapped in their order onto the pipe's width and into a 16.2 um band
  right above it. A region for each band made global placement diverge
  (GPL-0305), and a one-cell region for the pin register did too (GPL-0304).
- ``co_stall_held_reg`` and ``link_up_reg`` are fixed on free sites in the
  middle of the south strip and beside the ``l2_link_up`` pin. The regions
  that r10 to r12 used for them had no effect, since the placers honour a
  region only through a group.
- Setup is not repaired on the global route, where r12's repair ran for over
  an hour, but in the ECO stage on extracted parasitics.

Placement and clock tree
------------------------

.. code-block:: text

   place: wns_ps -89.4
   check_floorplan: pass co_stall_held_reg is fixed within 10 um of the middle of the south edge
   check_floorplan: pass link_up_reg is fixed within 10 um of pin l2_link_up
   check_floorplan: pass 251 cells of g_link[3] lie within 5.4 um of u_pipe3's width and 22.7 um of its north edge (0 outside)
   clock_balance: SS after 481 delay buffers, sinks from 530.1 to 725.0 ps, 2% to 98% from 614.9 to 638.9 ps
   cts: SS u_pipe3/clk arrival 304.4 + insertion 326.1 = 630.5 ps, top registers 645.9 ps, difference -15.4 ps
   cts_summary: stage 4_cts, setup_wns_ps -130.4, setup_tns_ps -36009.4, hold_wns_ps -35.1, hold_tns_ps -4620.1, cells 65781

The ``l2_link_up`` output and the reset paths of r12 no longer fail. The worst
paths after the tree are ``co_stall`` into the east port's clock gate
(-130.4 ps, through an ``ICGx1_ASAP7_75t_R`` with 95 ps of setup at SS), the
fill engine's ``fill_read_pending`` register, which selects all 256 bits of
``fd_data`` (-122.4 ps), a send register of pipe 3 into the pipe
(-120.5 ps), and a distributor queue count into a link's clock gate
(-111.1 ps). The total negative slack grew from -4.9 to -36.0 ns, most of it
on the ``fd_data`` fan-out.

Global route
------------

With ten rip-up rounds 38 edges stayed over capacity, all at the north-east
corner of the west column (x 80 to 100 um, y 220 to 260 um), where the
distributor's queue outputs for all four pipes leave the column for the north
strip:

.. code-block:: text

   M6             1558690        330786           21.22%             1 /  0 /  4
   M7             1561548         77150            4.94%             0 /  1 /  2
   Total         12767521       2934591           22.98%             8 /  6 / 38

Demand rose from 16.4% (r12) to 23.0%, since the buses from the distributor
now run the length of the north strip to the links. The top now takes up to
30 rounds, and the rerun from the tree's database closed after 17 extra
rounds (26.6 minutes):

.. code-block:: text

   M2             1652822        523533           31.68%             0 /  0 /  0
   M4             2442339        733750           30.04%             0 /  0 /  0
   M6             1558690        344549           22.11%             0 /  0 /  0
   Total         12767521       2861438           22.41%             0 /  0 /  0
   global_route: before repair, setup -601.7 ps, hold -178.6 ps

On the routed estimates setup is far worse than after the tree. Setup is
left to the ECO stage, and hold is repaired here.

Scan
----

The scan shift simulation flushed all 21 chains of the top's clock-tree
database, with each pipe as its own routed netlist:

.. code-block:: text

   scan_shift: 497 s in all
   scan_shift: PASS, 21 chains of zrop flushed

Not run
-------

The run was stopped while global route's slew and capacitance repair was
under way, so hold repair on the global route, detailed routing, the ECO,
GDS, sign-off and flat timing of the top were not run. Setup of -601.7 ps on
the routed estimates, against -130.4 ps after the tree, has not been traced
to its paths.
