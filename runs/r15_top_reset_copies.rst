r15 and r16: top placement with the co_stall and reset fixes
==========================================================

Both runs place the top on trial views of the partition, written from the
partition's global route database (no detailed route, so no extracted
parasitics and no M3 and M4 wiring in the abstract). They judge placement
only and were not taken further. The partition's own database was rebuilt in
the same session from the same commit as run r09 and gave the same figures
(setup +0.7 ps, hold +4.6 ps, 35,030 cells).

r15: co_stall and the link gates
--------------------------------

Changes from r14, at commits bc8968c and f2e6079:

- Global placement moves every gate between a pipe pin and its link register
  to the pin, and the link's hold muxes to their loads (371, 353, 429 and
  619 gates for pipes 0 to 3).
- The east port's coverage register and the collector's order count take
  ``co_stall`` as the last mux select over kept next values.
- ``co_stall_held_reg`` is fixed halfway between the ``co_stall`` and
  ``qi_stall`` pins, north of the link bands, at (289.5, 261.1) um, in place
  of the middle of the south strip.

.. code-block:: text

   synth: 41557 cells (41542 without buffers and ties), 15078 flops, 2 macros, SLVT 7.1%
   place: wns_ps -101.2

None of the paths of r14 (the link data, ``co_stall``) is among the twenty
worst. All twenty start at the core reset register, the last flop of the
reset synchronizer, which fed every synchronous reset of the top:

.. code-block:: text

   core_rst_n_reg/QN (SDFHx1_ASAP7_75t_L)          58.4   58.4
   wire27018/Y (BUFx16f_ASAP7_75t_SL)              179.4  397.8
   fanout27001/Y (BUFx12f_ASAP7_75t_SL)            215.3  678.7
   u_distributor.g_queue[0].u_queue.column_select[2]_reg/D  959.3
   slack (VIOLATED)                                -101.2

Its buffer tree took 722 ps to reach the distributor queues in the west
column.

r16: a reset copy for each region
---------------------------------

At commit 8a3bc3c the last flop of the core reset synchronizer is copied
eight times, for the west column, the east column, the engine, the register
block and each pipe link. All copies load from the same aligned flop on the
same edge, so no region leaves reset on a different cycle, and the bench
passed unchanged.

.. code-block:: text

   synth: 42609 cells (42594 without buffers and ties), 15085 flops, 2 macros, SLVT 9.4%
   place: wns_ps -33.1
   tns_ps -1122.8

The worst paths are now the distributor queues' credit counts into the send
registers of the links over pipes 0 and 2 (-33.1 ps), and a link's credit
capture into a queue's token stall (-20.9 ps).

=========================== ======== ======== ========
figure                      r14      r15      r16
=========================== ======== ======== ========
cells after synthesis       41,957   41,557   42,609
setup WNS at placement (ps) -227.5   -101.2   -33.1
=========================== ======== ======== ========

Not run
-------

Neither run went past placement. The full run on the routed partition's
views, from the same commit as r16, follows as r17.
