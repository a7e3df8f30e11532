r17: top on the rebuilt partition, through global route
=======================================================

The build folder was empty at the start of this run, so the partition was
rebuilt first from the same commit as run r09. It came out the same (setup
+0.7 ps, hold +4.6 ps, 35,030 cells, no router violation) and passed
``signoff`` in full again, and its scan shift simulation and floorplan check
passed on the new final database. Its detailed route took 60 minutes on 4
threads.

The top was then built from commit 8a3bc3c, the RTL and flow of run r16, on
the rebuilt partition's views.

Placement and clock tree
------------------------

.. code-block:: text

   synth: 42609 cells (42594 without buffers and ties), 15085 flops, 2 macros, SLVT 9.4%
   pdn: co_stall_held_reg fixed at (289.494, 261.090)
   place: wns_ps -38.6
   clock_balance: SS after 511 delay buffers, sinks from 606.3 to 692.4 ps, 2% to 98% from 630.2 to 656.2 ps
   cts: SS u_pipe2/clk arrival 318.7 + insertion 326.1 = 644.8 ps, top registers 662.3 ps, difference -17.5 ps
   cts_summary: stage 4_cts, setup_wns_ps 2.4, setup_tns_ps 0.0, hold_wns_ps -51.3, hold_tns_ps -1285.9, cells 69138

Setup is met after the tree for the first time at the top (r13: -130.4 ps,
TNS -36.0 ns). The worst hold paths run from the fill data registers into
the engine's credit counters (-23.3 ps at FF).

Global route
------------

The first pass closed with no overflow in 13 minutes, where r13 needed 17
extra rounds:

.. code-block:: text

   M2             1652607        476218           28.82%             0 /  0 /  0
   M4             2442339        675750           27.67%             0 /  0 /  0
   M6             1558690        319735           20.51%             0 /  0 /  0
   Total         12767306       2622917           20.54%             0 /  0 /  0
   global_route: before repair, setup -435.5 ps, hold -120.8 ps

The paths behind -435.5 ps are slew on the routed estimates, not logic. The
worst starts at the west column's reset copy and passes a ``BUFx3`` with
51 fF of load (325 ps) and an ``INVx5`` with 326 ps of output slew on its way
to the distributor queues. The repair that followed found the cause in
bulk:

.. code-block:: text

   [INFO RSZ-0034] Found 896 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0038] Inserted 1508 buffers in 775 nets.

The same repair took 25 minutes before its first progress line. Hold repair
then started from 5,418 endpoints:

.. code-block:: text

   [INFO RSZ-0046] Found 5418 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -162.273 | -106989.500 | u_distributor.g_queue[1].u_queue.entry[776]_reg/SI

Most are scan paths between the distributor's queue entries, where the
``SI`` pin of one entry's flop takes the previous entry's output directly.
The worst hold slack went from -51.3 ps after the tree to -120.8 ps on the
routed estimates and -162.3 ps after the slew repair. Its cause has not been
traced yet, and the clock arrivals on the routed estimates were not
reported. Hold repair printed no further progress line in the 45 minutes
before the run was stopped.

A dead cone
-----------

The global route's repair also warned of 65 nets with one pin
(RSZ-0104), all bits of ``u_east.ready_cov`` and
``u_collector.ready_order_count``. Both carry a keep attribute, meant to
make ``co_stall`` the last select of its registers. Synthesis kept each named
net as an output of its own and built the registers' inputs from a second
copy of the cone, so 130 cells drove nothing and the netlist had 1,240 more
cells than without the attribute. The attribute did cut ``co_stall``'s path
from eight gates to four. Commit 55b481d removes it; see r18.

r18: placement at 55b481d
-------------------------

A placement of the top at 55b481d on the same partition views:

.. code-block:: text

   synth: 41369 cells (41354 without buffers and ties), 15085 flops, 2 macros, SLVT 7.2%
   place: wns_ps -42.3
   tns_ps -1483.0

No ``co_stall`` path is among the twenty worst. All of them run from a
distributor queue's credit or count register to the send registers of the
link over pipe 3 or pipe 2, the same class as r17's worst (-38.6 ps).

=============================== ========= =========
figure                          r17       r18
=============================== ========= =========
cells after synthesis           42,609    41,369
setup WNS at placement (ps)     -38.6     -42.3
setup TNS at placement (ns)     -1.265    -1.483
=============================== ========= =========

Not run
-------

The run was stopped during hold repair on the global route, so that the
session could end between runs. The top's detailed route, ECO, GDS, sign-off run, flat timing,
skew script and scan shift on a final top were not run. r18 was not taken
past placement.
