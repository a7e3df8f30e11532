r14: top with the link gates at their pipes
==========================================

Run r13's global route closed, but setup before repair was -601.7 ps. A
rerun of r13's global route from its clock-tree database gave the same
figures and showed the cause in its worst paths:

.. code-block:: text

   global_route: before repair, setup -601.7 ps, hold -178.6 ps

The worst paths all start at a ``g_link[3].q_data`` register and end in
``u_pipe3``, through an inverter that synthesis put after the register. The
inverter is named outside ``g_link``, so the band step of r13 left it where
global placement had put it, in the west column, and each of these nets
crossed the die twice. The next group was ``lane_valid`` into the
distributor's ``stall_reg`` (-463 ps).

Changes
-------

- ``east_port`` holds its coverage register by an input mux, and
  ``pipe_link`` its quad register, in place of the clock gates that r13's
  worst path after the tree (``co_stall`` into the east port's clock gate,
  -130.4 ps) went through.
- The fill engine's bus select is kept in eight copies, one for 32 bits of
  ``fd_data`` each, in place of one register that fanned out to all 256
  bits (-122.4 ps in r13).
- After the band step, global placement moves every inverter or buffer
  between a pipe pin and its link register to the pin.

Placement
---------

Synthesis gave 41,957 cells with 15,078 flops and 8.2% SLVT. After
placement:

.. code-block:: text

   place: wns_ps -227.5

The worst paths still ran from ``g_link[3].q_data`` into ``u_pipe3``, now
through a ``CKINVDCx20`` that drove the pipe pin and the register's new
hold mux together, with 473 ps of wire. The first gate rule took only cells
whose every net stays in the link and the pipe, and a gate that also feeds
the hold mux was not one of them. Other paths near the top of the list:

.. code-block:: text

   co_stall -> co_stall_held_reg                     -86.1 ps (239 ps of wire)
   core_rst_n_reg -> g_link[3].q_credit_capture      -48.0 ps
   co_stall -> co_cov[*]                             -44.7 ps (10 logic levels)
   co_stall -> u_collector.order_count               -44.4 ps

Fix
---

The gate rule was rewritten. It walks single-input gates from each pipe pin
to the link register and moves them to the pin, then moves the gates that
take an input from the link and drive only the link (the hold muxes) to the
middle of their loads, in two rounds. On r14's global placement it moved
361, 362, 456 and 615 gates for pipes 0 to 3. Afterwards none of the 196
``q_`` pin drivers of a pipe lay farther than 30 um from its pin, where
before up to 149 of them per pipe lay 100 to 250 um away.

Not run
-------

The run was stopped during the clock tree, since its placement was already
superseded. The ``co_stall`` paths at the east column were not changed in
this run.
