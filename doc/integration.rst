Integration notes
=================

The stencil unit ``zrop`` is one hard block per memory-side ROP slice, so a
GPU die carries sixteen of them. Each block holds four ``stencil_pipe``
partitions, two staging buffers and the top-level logic between them. It
takes quads on its west edge and returns coverage on its east edge, talks to
the L2 on its north edge, and has its register port, clocks, resets and scan
on its south edge. This guide gives you what the block needs from the chip
around it.

The unit is not signed off. The partition passes sign-off in full (run r09,
and again on every rebuild up to run r31, whose shift mode times
``scan_en``). Run r31 took the top of the current RTL, which mends the L2
response match and the STATUS idle term, through layout and sign-off, and
run r32 took r31's top through a final ECO stage and sign-off again. On
r32's final database sign-off fails on slack (setup -38.5 ps at SS on
``co_stall`` into the east port's ``co_cov`` registers, an L2 output by
2.3 ps, and the shift mode on ``scan_en`` into ``reg_clk``) and on the
slew limit (111 pins at SS); hold passes at every corner. DRC, LVS, routing, IR drop, the clock
checks and the constraint checks pass on r32. Every
measured figure below names its run. The misses are listed at the end.

Outline and pins
----------------

The outline has been the same since run r12 and was fixed at RTL freeze.

=============================== =============================================== =============
item                            value                                           run
=============================== =============================================== =============
die                             528.07 x 329.94 um (1.60:1)                     r12 to r26
partitions                      four ``stencil_pipe`` of 94.99 x 215.73 um,     r09
                                R0, in one row on the south strip
channels between partitions     10.85 um                                        r20
west column, east column        86.4 um and 27.0 um wide                        settings, r12
north strip, south strip        86.1 um and 23.76 um high                       settings, r12
signal routing                  M2 to M7                                        r26
power on the sustained workload 249.9 mW, of which each partition 54.4 mW       r26
                                (48.9 mW of it in its eight macros)
=============================== =============================================== =============

Every pin is 0.24 um long at the die edge. The pins of an edge stand in the
order of the interface document's tables, bit 0 first, from south to north
on the west and east edges and from west to east on the north and south
edges, and the whole row is centred on the core. Input budgets assume a
``BUFx4_ASAP7_75t_R`` driver, and output budgets a 10 fF load. The minimum
delay outside is 0 ps on every port.

.. list-table::
   :header-rows: 1
   :widths: 8 14 42 8 28

   * - edge
     - layer
     - ports
     - pins
     - budget outside, functional mode
   * - west
     - M4
     - quad input ``qi_valid`` to ``qi_ref``, and ``qi_stall`` out
     - 777
     - 360 ps in, 360 ps out
   * - east
     - M4
     - ``co_valid`` and ``co_cov`` out, ``co_stall`` in
     - 69
     - 410 ps each way
   * - north
     - M5, every 10 tracks
     - the ``l2_req_`` group, then the ``l2_rsp_`` group with ``l2_link_up``
     - 555
     - 500 ps each way
   * - south
     - M5
     - register port ``reg_`` (79), then ``clk``, ``reg_clk``, ``rst_n``,
       ``reg_rst_n`` (4), then ``scan_en``, ``scan_in[20:0]`` and
       ``scan_out[20:0]`` (43)
     - 126
     - ``reg_`` 2.0 ns each way on ``reg_clk``, scan ports 450 ps in and
       200 ps out with setup cut (chain 20 on ``reg_clk``), resets bounded
       under `Timing exceptions`_

In scan shift every port has a budget of 3.0 ns at 10 ns.

Inside the outline the unit routes signals on M2 to M7 and builds its supply
grid on M1, M2 and M5 to M9, so you should treat the whole outline as
blocked on M1 to M9 and reach it only through its edge pins and its M9
supply straps. Within the block, the three channels between the partitions
carry hard placement blockages and no rows, and each staging buffer keeps a
soft 2.16 um band beyond its 1.08 um halo on its west (pin) side for hold
buffers. These need nothing from you, but they explain why no cell of the
block stands between two partitions.

Power
-----

The unit brings its own grid. Each partition has M1 and M2 rails, M5 and M6
straps and its supply pins on M6. The top adds M7 straps at 10.8 um and a
mesh on M8 (horizontal) and M9 (vertical). On both layers each rail has a
pair of 2 um straps every 25 um, their centres 6 um apart, and the VSS pairs
stand 12.5 um from the VDD pairs. The straps run the whole core.

The IR analysis of runs r23 to r26 fed the grid at bump pads of 16 um on a 50 um
pitch for each rail, each pad modelled as its footprint on both straps of
one pair (feed points 2 um apart along the pad). In die coordinates, VDD
pads are centred at x = 18.38 + 50i um and y = 25 + 50j um (66 pads), and
VSS pads at x = 30.88 + 50i um and y = 50 + 50j um (60 pads). If your bump
grid differs from this, the figures below do not apply, and the unit's drop
must be analysed again with your feed points.

The static drop limit of 3% per rail is shared between the levels, because
their drops add.

============== ====== =============================================== ============
level          share  measured                                        run
============== ====== =============================================== ============
stencil_pipe   0.5%   0.43%                                           r09, r22
zrop           2.5%   VDD 1.86% (13.0 mV at ``clkpad_390``),          r31
                      VSS 2.02% (14.2 mV at ``u_pipe3``)
============== ====== =============================================== ============

The worst figures of the two levels add up to 2.45%, within the 3%. For IR
analysis each ``fakeram_256x64`` draws 3 mW and each ``fakeram7_64x256``
6 mW, the figures that the specification states, and not a characterized
value.

Clocks
------

Both clocks enter on the south edge and are asynchronous to each other.

=========== ================ ===================== ============
clock       functional mode  uncertainty, setup    scan shift
                             and hold
=========== ================ ===================== ============
``clk``     909 ps           27 ps, 8 ps           10 ns
``reg_clk`` 4.0 ns           120 ps, 8 ps          10 ns
=========== ================ ===================== ============

Every port budget counts from the mean clock arrival at the unit's port
registers, not from the clock pin. Your clock tree must therefore deliver
``clk`` to the unit's pin earlier than to the neighbouring units' registers
by the unit's insertion delay. The measured figures are as follows. The
rows marked open miss their limit.

.. list-table::
   :header-rows: 1
   :widths: 40 38 8 14

   * - figure
     - value
     - run
     - status
   * - ``clk`` pin to the top's port registers, mean
     - 658.0 ps at SS, 510.1 ps at TT, 425.4 ps at FF
     - r31
     - passes
   * - skew at the top's port registers (limit 45.5 ps)
     - 30.6 ps at SS, 22.5 ps at TT, 20.5 ps at FF
     - r31
     - passes
   * - clock slew (limit 60 ps)
     - 46.2 ps at TT
     - r31
     - passes
   * - partitions' registers against the top's, flat (limit 45 ps)
     - 11.0 ps early to 4.2 ps late at SS, 14.4 to 0.2 ps early at FF
     - r32
     - passes
   * - partitions' memories against the top's registers, flat
     - 9.2 to 24.3 ps late at SS, 0.6 ps early to 13.5 ps late at FF
     - r32
     - passes
   * - staging buffer clock pins against the top's registers
     - 2.2 ps late at SS, 1.2 ps late at FF
     - r32
     - passes
   * - partition clock pin to its latest register, from its timing view
     - 326.1 ps at SS, 200.4 ps at FF
     - r10 to r28
     - passes
   * - partition clock pin to its registers, mean
     - 275.4 ps at SS, 204.1 ps at TT, 163.1 ps at FF
     - r28
     - figure only
   * - partition latency, skew and port register skew
     - 309 ps, 69 ps and 42 ps at SS, clock slew 35 ps
     - r09
     - passes
   * - ``reg_clk`` pin to the port registers, mean, and their skew
       (limit 200 ps)
     - 71.8 ps and 1.2 ps at SS, 40.7 ps and 0.8 ps at FF
     - r31
     - passes

Note that sign-off counts the top's port budgets from the mean over the
top's own port registers (658.0 ps at SS, run r31), while flat timing over
every register, partitions included, reads a mean of 654.2 ps (run r32).

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low and may be asserted and released at any time, because
each passes its own synchronizer in the south strip. Hold each low for at
least 8 cycles of its own clock. Every output has its reset value by the
fourth ``clk`` edge after ``rst_n`` falls. The edge-by-edge timing is in the
interface document, section "Clocks, resets and scan".

A core reset loses every dirty tile. Before you reset the core, write FLUSH
and wait until STATUS reads idle with flush busy low. A register reset alone
is safe at any time.

================================ ======================================== ========================================
port                             ``rst_n`` alone                          ``reg_rst_n`` alone
================================ ======================================== ========================================
``qi_stall``                     high until every unit behind the west    not affected
                                 port is out of reset
``co_valid``, ``l2_req_valid``,  low                                      not affected
``l2_rsp_credit``
``l2_link_up``                   low, and stays low for at least 8        not affected
                                 ``clk`` cycles after the core leaves
                                 reset
``reg_ack``                      withheld until the core is out of        low, and the host must drop ``reg_req``
                                 reset, then the access is performed and
                                 acknowledged
================================ ======================================== ========================================

After a register reset the core side completes an access it had already
taken, and never starts one it had not. A new request is acknowledged only
after it has itself been performed. After either reset, the first row and
the first register request are served normally.

Register port
-------------

The register port is a four-phase level handshake on ``reg_clk``. The host
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
and keeps them so until ``reg_ack`` rises. The port raises ``reg_ack`` once
the access has been performed in the core, with ``reg_rdata`` valid while
``reg_ack`` is high. The host then drops ``reg_req``, the port drops
``reg_ack``, and the host raises the next request only after ``reg_ack`` is
low. Bits 31 to 24 of ``reg_rdata`` always read 0, and those of
``reg_wdata`` are ignored. The register map is in the interface document,
section "Register port, south edge".

L2 link
-------

Each request and response is one 256-bit beat that costs one credit, and
neither side sends without one. The L2 must follow these rules:

- While ``l2_link_up`` is low, it drops every response it still owes this
  unit, sets its count of response credits to zero, grants no request
  credits and sends nothing.
- After ``l2_link_up`` rises, it grants request credits again. The unit's
  request credits start at zero, and the unit grants one response credit for
  each free entry of its fill staging buffer (64).
- It completes requests to one address in the order it received them, so a
  read after a write of the same beat returns the written data.
- It may answer reads of different beats in any order and at any delay.

A response whose tag names no outstanding read is dropped, and its credit is
still returned. Note that when ``rst_n`` falls just before link-up is due,
``l2_link_up`` can rise for one cycle two edges after the fall. The interface
allows this pulse, so the L2 must accept a link-up that lasts one cycle.

Timing exceptions
-----------------

These are every exception in the SDC files of both levels. There is no
``set_multicycle_path``, ``set_disable_timing`` or clock group in them, and
the two clocks are made asynchronous by bounded paths instead. Rows marked
"sign-off only" take effect only in sign-off's functional mode, because the
flow reads the same file with ``scan_en`` free so that shift paths get hold
repair. The testbench runs on RTL, so its checks show the behaviour that an
exception assumes and not the timing.

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - level and mode
     - exception
     - written reason
     - proof or check behind it
   * - both levels, functional (sign-off only)
     - ``set_case_analysis 0`` on ``scan_en``
     - Scan shift is off in the functional mode.
     - None. The testbench drives ``scan_en`` low in every run but has no
       assertion on it. You must hold ``scan_en`` low in functional
       operation.
   * - ``zrop``, functional
     - ``set_false_path -setup -from scan_in*``
     - ``scan_in`` feeds only scan inputs of flops, which ``scan_en`` holds
       off. The partition's timing view has no such condition, so setup is
       cut here and kept in the shift mode. Hold stays.
     - None. Sign-off's crossing check lists ``scan_in`` into the pipes as
       static with this reason and does not verify it (run r20). The scan
       shift simulation covers the shift mode only.
   * - ``zrop``, functional
     - ``set_false_path -setup -to scan_out*``
     - ``scan_out`` carries only the last flop of each chain, and nothing
       reads it in functional mode. The shift mode times it at 10 ns. Hold
       stays.
     - None beyond the reasoning. Run r23 still timed this setup
       (``scan_out[12]`` at -95.5 ps). Sign-off runs r25 and r26 read the
       functional mode with the cut, and no scan port is among their misses.
   * - ``stencil_pipe``, functional (sign-off only)
     - ``set_false_path -setup -to scan_out*``
     - As at the top. Chain c of pipe p leaves the partition straight for
       the top's ``scan_out[4p+c]``.
     - None beyond the reasoning. The partition's sign-off runs r24 to r26
       pass with the cut.
   * - ``zrop``, functional and shift
     - ``set_max_delay 909 -ignore_clock_latency`` from ``reg_clk`` to
       ``clk`` and from ``clk`` to ``reg_clk``, with
       ``set_false_path -hold`` both ways
     - The clocks are asynchronous. Every crossing is a two-flop
       synchronizer or held data that a synchronized level qualifies, so
       each path is bounded to one core cycle and has no hold check.
     - Sign-off's crossing check passes in runs r23 to r26 against the listed
       synchronizers (request, done, busy, ready) and qualified held
       registers. The testbench, exercised by runs ``regs`` and
       ``reg_reset``, fails when ``reg_ack`` rises without a request or
       less than two ``reg_clk`` cycles after it, rises during a core reset,
       or falls while ``reg_req`` is high. No formal proof.
   * - ``zrop``, functional
     - ``set_max_delay 909 -ignore_clock_latency -from {rst_n reg_rst_n}``,
       with ``set_false_path -hold`` from both
     - Each reset reaches only the asynchronous pins of its synchronizer,
       which releases on the clock, so the path is bounded to one core cycle
       and has no hold check.
     - Sign-off's crossing check (reset scheme) passes in runs r23 to r26. The
       four-state reset simulation passes at both levels (runs r22 to r26).
       The testbench, exercised by runs ``core_reset`` and ``reg_reset``,
       fails when ``qi_stall`` is low or ``co_valid``, ``l2_req_valid``,
       ``l2_rsp_credit`` or ``l2_link_up`` is high in a core reset, when
       ``l2_link_up`` rises before its low time, and when ``reg_ack`` is
       high in a register reset. No formal proof.
   * - ``zrop``, shift
     - ``set_case_analysis 1`` on ``rst_n`` and ``reg_rst_n``
     - The shift mode holds both resets inactive. ``scan_en`` is left free,
       so its paths to the scan enables of flops and clock gates are timed at
       10 ns, together with the functional paths.
     - The scan shift simulation flushed all 21 chains of the routed top
       (runs r23 to r26). You must hold both resets high while shifting.

The functional budgets on the scan ports (450 ps in, 200 ps out) now serve
the hold checks only, since setup to ``scan_out`` and from ``scan_in`` is cut
at the top and, in sign-off's functional mode, to ``scan_out`` at the
partition.

Sign-off times ``scan_en`` in the shift mode only, at both levels, at the
10 ns shift period and with its 3.0 ns input budget. The functional mode
holds it at 0. Its paths to the scan enables of chain 20's flops, which run
on ``reg_clk``, fall under the one-cycle bound of the clock crossings, which
the 3.0 ns budget alone exceeds. The flow reads the functional SDC with ``scan_en`` free and
adds a multicycle path from it (11 cycles for setup, 10 for hold) and a
10 ns bound from it to ``reg_clk``, so that repair treats ``scan_en`` at the
shift period. That multicycle path is not in the SDC files.

Estimates from the typical-only SRAM Liberty
--------------------------------------------

Both memory shapes, ``fakeram_256x64`` in the partitions and
``fakeram7_64x256`` for the staging buffers, come with a typical Liberty
only. Both levels' SDC files widen the memories' cell delays by 10% at every
corner (0.90 early, 1.10 late), a margin of the project's own choosing that
has not been checked against a characterized Liberty. The following figures
therefore rest on it and are estimates:

- the partition's setup and hold slack (+0.7 ps and +4.6 ps, runs r09 to
  r23), whose paths include the SRAM read cycle around the 218 ps access
  and the hold of the memories' inputs,
- the top's paths to and from the staging buffers (run r27),
- flat timing across the hierarchy (run r27), which includes the
  partitions' memory paths.

IR drop does not use the memories' Liberty, but rests on the stated 3 mW and
6 mW per macro. The power figures do not use those values. Sign-off's power
analysis gives the partition's eight macros 48.9 mW of its 54.4 mW on the
sustained workload at TT (run r09), against 24 mW at 3 mW each, and that
macro power has not been traced to its source.

Open items
----------

These rows stand in ``signoff/pending`` with the figures of run r32 (RTL
80fba99), the last run in which the top went through sign-off.

.. list-table::
   :header-rows: 1
   :widths: 13 45 42

   * - item
     - figure
     - cause
   * - ``zrop:slack``
     - setup -38.5 ps at SS in the functional mode (85 endpoints, TNS
       -0.71 ns), output ``l2_req_data[208]`` -2.3 ps; hold passes at every
       corner; the shift mode misses setup by 3.46 ns at SS on ``scan_en``
       into the scan enables of chain 20's ``reg_clk`` flops (78 endpoints)
     - The functional misses run from ``co_stall``, which arrives 410 ps
       into the cycle by its port budget, through about ten gates of the
       east port's select into ``co_cov``. The shift-mode misses follow
       from the locked limits: every clock crossing is bounded by 909 ps,
       in the shift mode too, and ``scan_en``'s locked 3.0 ns shift budget
       alone exceeds that bound.
   * - ``zrop:electrical``
     - 111 pins over the 320 ps slew limit at SS (worst 963.8 ps), 23 at TT
       and 20 at FF
     - 22, the worst among them, are inputs of long-wire buffers on nets
       that cross the pipe row, where no buffer can stand over a partition;
       others are outputs of small inverters driving the partitions'
       ``fd_data`` pins. Why the repair leaves them is not yet found.
   * - ``zrop:record``
     - no passing run of the top to record
     - Follows from the rows above.
   * - ``flat_timing``
     - setup -34.8 ps at SS in the functional mode; hold +0.4 ps at FF in
       both modes (passing)
     - The paths of ``zrop:slack``.

Hand-off views
--------------

The block is handed to chip integration as a hard macro, and every instance of
it uses the same views. Run ``make handoff`` after ``make top`` to write them
for both levels into ``build/handoff/LEVEL/``, where LEVEL is ``stencil_pipe``
or ``zrop``. Each view is read from the level's final database in
``build/LEVEL/``. To hand off from a copy of those folders, set
``HANDOFF_SOURCE`` to the folder that holds the copy.

============================= ===========================================================
file                          contents
============================= ===========================================================
``LEVEL.gds``                 layout, merged with the cell and macro layouts
``LEVEL.v``                   final netlist (the top instantiates ``stencil_pipe``)
``LEVEL.lef``                 abstract, with every layer in use blocked
``LEVEL_CORNER.lib``          timing model at SS, TT and FF
``LEVEL.spef``                parasitics, for every corner
``LEVEL_MODE_CORNER.sdc``     constraints of ``func`` and ``shift`` at SS, TT and FF
``MANIFEST.txt``              size and sha256 of every file, the commit, the run name and
                              the sha256 of the source database
============================= ===========================================================

Set ``HANDOFF_RUN`` to the name of the run that built the databases (for
example ``make handoff HANDOFF_RUN=rNN``), or the manifest records
``unrecorded``. The manifest lists every file of the folder. A missing or
extra file fails the hand-off. Note that the commit in the manifest is
``HEAD`` at hand-off time, and uncommitted changes are not recorded.

Views
~~~~~

Signal pins are on the die edges, and the supply pins are on the level's top
supply layer: M6 for ``stencil_pipe`` and M9 for ``zrop``.

Each corner's Liberty is written by ``write_timing_model`` in an OpenROAD
session of its own, because in a session with several corners the fast view
gets the slow clock-to-output. The constraints are read without
``set_driving_cell``, because the port driver would otherwise be counted
into every arc. The arcs are the block's own, from the clock pin, and the
port budgets are not part of them. You get the budgets in the SDC files. Time
the block with a propagated clock. With an ideal clock, OpenSTA subtracts the
block's internal clock latency (``max_clock_tree_path``) from its output arcs.
Timing through the memories rests on their typical-only Liberty, so every
arc is an estimate.

ASAP7 has one set of extraction rules. Sign-off reads the same parasitics at
SS, TT and FF, so one SPEF serves every corner.

The SDC files hold each mode's constraints in the form that sign-off reads
them. They are written with ``write_sdc`` after the committed SDC is read on the
routed database with its parasitics and a propagated clock. Every port budget
is then fixed to the clock pin of the register nearest the mean clock arrival
at that corner, so you need no helper script to read them. That register
differs from corner to corner, so each corner has its own file. Times are in
ps and capacitances in fF, the units of the kit's Liberty.

Read-back
~~~~~~~~~

``make handoff`` reads the views back before it writes the manifest. The LEF is
read into OpenROAD on the kit's technology LEF. Every signal pin must lie on
its own die edge (for the top, ``qi_`` west, ``co_`` east, ``l2_`` north and
the rest south, and for the partition every pin north), and every supply pin
must lie on the top supply layer alone. The three Liberty files are read into
OpenSTA as three corners, and a one-instance netlist connects the clock, one
input and one output (``q_valid`` and ``c_valid`` for the partition,
``co_stall`` and ``qi_stall`` for the top). Every clock pin of the level must
be a clock pin at every corner, and the clock-to-output must be slowest at SS
and fastest at FF. The reports are in ``build/handoff/reports/LEVEL/``.

Note that ``write_timing_model`` writes the arcs without the OCV derate and
the clock uncertainty of the block's own constraints. On the top's views of
trial r24b the quad input's setup arc at SS was 58 ps, and its hold arc 41 ps,
less pessimistic than the block's own timing with the 5% derate. Apply your
own derate to the block's arcs, or time the block with its netlist and SPEF.
The views are also written with ``scan_en`` free, so a setup arc from ``clk``
to ``scan_en`` appears (1,588 ps at SS on the top). Hold ``scan_en`` low by
case analysis in the functional mode.

The partition's views were built and read back from a copy of its final
database (database sha256 ``76b71512``). Its Liberty and LEF were byte for byte
the same as the flow's own views in ``build/stencil_pipe/views/``, and its SPEF
was the same as sign-off's extraction except for the date line.

============================ ========= ========= =========
partition read-back (ps)     SS        TT        FF
============================ ========= ========= =========
``q_valid`` setup, rise      48.49     23.26     5.37
``q_valid`` setup, fall      49.71     21.58     7.26
``clk`` to ``c_valid``, rise 550.36    400.67    315.65
``clk`` to ``c_valid``, fall 550.04    403.56    319.68
``clk`` capacitance (fF)     13.59     13.71     13.90
============================ ========= ========= =========

The LEF was read as a 94.986 x 215.730 um macro with 548 signal pins on M5,
all on the north edge, and ``VDD`` and ``VSS`` on M6 (39 and 40 shapes).

The ``func`` files name the same reference registers as sign-off's reading of
the same database at SS, TT and FF. The ``shift`` files name other registers.
In the kit's Liberty, the clock arcs of the clock gates carry a ``when``
condition on ``SE``. These views were written while the shift mode still held
``scan_en`` at 1 by case analysis. That reading left every register behind a
clock gate without a clock, and the mean clock arrival at SS came to 342.3 ps
instead of 309.2 ps. The shift file at SS named ``u_tags.valid[55]_reg``, whose
clock arrives 33 ps later than that of ``s7_references[59]_reg``, which
sign-off names. The shift mode now leaves ``scan_en`` free, and its hand-off
files have not been written or read back since.

The top's views were built by ``make handoff HANDOFF_RUN=r32`` from run
r32's final database, which is not signed off (2,160 s for both levels,
manifest naming commit 3c46eae and run r32). The LEF was read back as a
528.066 x 329.940 um macro with 777 ``qi_`` pins on the west edge, 69
``co_`` pins on the east edge, 555 ``l2_`` pins on the north edge and 126
pins on the south edge (``clk``, ``reg_``, the resets and ``scan_``), on M4
and M5, and ``VDD`` (POWER) and ``VSS`` (GROUND) on M9 (42 shapes each).
``clk`` and ``reg_clk`` are clock pins at every corner, with 3.68 fF and
3.47 fF at SS.

=============================== ========= ========= =========
top read-back, r32 (ps)         SS        TT        FF
=============================== ========= ========= =========
``co_stall`` setup, rise        -242.28   -199.98   -167.96
``co_stall`` setup, fall        -245.66   -200.66   -167.55
``clk`` to ``qi_stall``, rise   1087.90   830.57    681.05
``clk`` to ``qi_stall``, fall   1106.68   835.83    681.64
=============================== ========= ========= =========

These arcs count from the ``clk`` pin through the top's whole clock tree, so
the output arcs include its insertion delay (658.0 ps mean at the port
registers at SS, run r31). The views show the setup misses of this database
(85 endpoints in ``signoff``). In every Liberty view, ``VDD`` and
``VSS`` are plain input pins rather than supply pins, and
``reg_wdata[31:24]`` and ``reg_rdata[31:24]`` have no arcs, because the
register port does not use those bits. The Liberty area is the cells' area,
not the 174,234 um2 outline.
