r09: partition routed and signed off
====================================

The partition was taken from its placed database (r07) through the new
clock tree, global route, detailed route and ECO stages to GDS and its
hand-off views, and ``signoff run signoff/stencil_pipe.toml --record`` gave
SIGNOFF PASS on it, every check in both modes at SS, TT and FF.

Clock tree
----------

The eight ``fakeram_256x64`` clock pins were taken off the tree before
``clock_tree_synthesis`` and hung on leaf buffers of the register tree after
it, 9 to 61 um from the nearest leaf. The tree was estimated on M5
(``set_wire_rc -clock -layer M5``). The flow's latency report by sink group:

.. code-block:: text

   SS gated_flops   7121 sinks  min  282.7  mean  305.7  max  352.2 ps
   SS free_flops     754 sinks  min  334.1  mean  342.3  max  351.6 ps
   SS gates          108 sinks  min  162.3  mean  209.0  max  254.6 ps
   SS macros           8 sinks  min  314.5  mean  334.6  max  359.5 ps

Before repair the tree left setup at -187.6 ps and hold at -72.5 ps, and
repair at SS and FF brought the partition from 28,004 to 34,478 cells, most of
them hold buffers on the scan paths and on the memories' write data.

Routing and ECO
---------------

Global route had no overflow on any layer (M3 at 47% was the busiest), and
detailed route ended with 0 violations after six iterations (14,097 after the
first). On the extracted layout the routed database missed setup by 13.0 ps
and hold by 22.2 ps at FF, with 21 pins over the 320 ps slew limit, the same
figures that a first sign-off run reported:

.. code-block:: text

   eco: setup -13.0 ps, hold -22.2 ps, 21 slew and 0 capacitance violations
   eco: 262 cells added, 547 nets to reroute

The hold misses were all on the write data of ``u_bank0.u_half1``
(``bank_write_data[460]_reg/QN`` to ``wd_in[12]``). The ECO stage repaired on
the extracted parasitics, locked every unchanged cell, destroyed the wires of
the 547 touched nets and routed them again to 0 violations.

Result
------

============================= ============== ==============
figure                        before ECO     r09 final
============================= ============== ==============
setup WNS at SS (ps)          -13.0          +0.7
hold WNS at FF (ps)           -22.2          +4.6
slew violations               21             0
cells                         34,768         35,030
router violations             0              0
============================= ============== ==============

Sign-off figures of the final database: 35,030 placed cells (25,922 after
synthesis), 58.7% utilization, 310 mm of wire, clock latency 309 ps and skew
69 ps at SS, port skew 42 ps, clock slew 35 ps, 54.4 mW on the sustained
workload (48.9 mW of it the memories at the stated 3 mW each), static IR drop
0.43% against the partition's 0.5%, no DRC marker outside the 14 rules that
stock blocks also break (17,891 such markers). The DRC deck ran on 44 of the
die's 220 windows, as the command draws them. Timing through the memories
rests on their typical-only Liberty, so those figures are estimates.

The scan shift script flushed all four chains of the final netlist (1,968 to
1,969 flops each, 0 bits wrong).

Not checked here: flat timing with the top, which needs the routed top.
