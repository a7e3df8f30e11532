Rebanked cache map
==================

Each ``stencil_pipe`` caches 64 tiles in four banks, and each bank is built
from two ``fakeram_256x64`` macros side by side. The two macros of a bank
share their address, chip enable and write enable, and split the 128-bit word
by width: samples 0 to 7 are in the first half and samples 8 to 15 in the
second. A bank therefore behaves exactly like the withdrawn 256x128 shape,
with the same capacity, one access a cycle and the same read latency.

Address formula
---------------

Take a stencil sample at pixel (x, y) with sample number s (0 to 3). The
following fields locate it.

================== ===================================================== ==========
field              formula                                               range
================== ===================================================== ==========
tile               ``tile_x = x >> 3``, ``tile_y = y >> 3``              12 bits each
quad in the tile   ``quad_x = (x >> 1) & 3``, ``quad_y = (y >> 1) & 3``  0 to 3
pixel in the quad  ``p = 2 * (y & 1) + (x & 1)``                         0 to 3
sample in the quad ``i = 4 * p + s``                                     0 to 15
pipe               ``2 * tile_y[0] + tile_x[0]``                         0 to 3
cache slot         ``8 * tile_y[3:1] + tile_x[3:1]``                     0 to 63
tag                ``{tile_y[11:4], tile_x[11:4]}``                      16 bits
bank               ``2 * quad_y[0] + quad_x[0]``                         0 to 3
word address       ``4 * slot + 2 * quad_y[1] + quad_x[1]``              0 to 255
macro half         ``i >> 3``                                            0 or 1
bits in the macro  ``[8 * (i & 7) +: 8]``                                of 64
================== ===================================================== ==========

In the 128-bit bank word the sample is at bits ``[8 * i +: 8]``, which is the
same layout as ``qi_ref`` and the coverage bits. The macro of the sample is
``u_pipe<pipe>.u_bank<bank>.u_half<half>`` in ``zrop``. All four quads of a
2x2-quad block are in different banks at the same word address, and the 16
words of one tile are the four consecutive addresses ``4 * slot`` to
``4 * slot + 3`` in every bank.

On the L2 link a tile is 8 beats. The word in the tile is
``{quad_y, quad_x}``, and beat b carries words 2b (bits 127:0) and 2b+1 (bits
255:128). The request address is ``{tile_y, tile_x, beat}``.

Worked example
--------------

Sample 2 of pixel (301, 414) is found as follows.

================== ========================================= =================
field              working                                   value
================== ========================================= =================
tile               301 >> 3, 414 >> 3                        (37, 51)
quad in the tile   150 & 3, 207 & 3                          quad_x 2, quad_y 3
pixel, sample      p = 2 * 0 + 1, i = 4 * 1 + 2              p 1, i 6
pipe               2 * 1 + 1                                 3
cache slot         8 * (25 & 7) + (18 & 7)                   10
tag                {51 >> 4, 37 >> 4}                        0x0302
bank               2 * 1 + 0                                 2
word address       4 * 10 + 2 * 1 + 1                        43
macro half         6 >> 3                                    0
bits in the macro  8 * 6                                     55:48
================== ========================================= =================

The sample is therefore in ``u_pipe3.u_bank2.u_half0``, word 43, bits 55:48.
In the L2 it is in word 14 of tile (37, 51), which is beat 7, bits 55:48 of
the 256-bit beat.

Macro placement
---------------

Bank b of a pipe is in row b of the macro columns, counted from the south.
``u_half0`` is in the west column, mirrored so that its pins face east, and
``u_half1`` is in the east column facing west. The read multiplexer and the
write buffers of bank b sit in the central column between its two halves.

The map in the testbench
------------------------

The testbench that ``signoff`` runs must not reach inside ``dut``, so it sees
the map only where the map reaches the ports. ``make bench`` builds the same
testbench with one more module bound into it, the cache map check
(``cache_map_check``), which reads every ``fakeram_256x64`` of the four pipes
by hierarchical path. ``signoff`` builds its bench from the design file and
never includes it.

The check takes the pipe and slot of each tile from the L2 read requests since
the last core reset. It compares the macros at every STATUS read that returns
idle with flush busy low and that was requested after a FLUSH was
acknowledged. A resident tile that no lane presented after that FLUSH request
was raised is clean then, so each of its 16 words must be found at the bank,
word address and macro half that the address formula gives, equal to the L2's
copy. The memory check holds the L2's copy to the reference model. A
difference fails the run, and every run ends with one of these lines:

============== ============================================================
line           meaning
============== ============================================================
CACHE MAP PASS every compared tile was found where the map places it
CACHE MAP FAIL at least one compared word differs
CACHE MAP NONE no clean resident tile at any idle point after a FLUSH
============== ============================================================

``make bench`` fails on a FAIL, on a run without such a line, and when no run
compared a tile. Every one of the twelve runs compares tiles, from 8 tiles in
``test=forward`` and ``test=regs`` to 508 in ``test=flush``. To see the check
fail, give it a wrong map of its own with ``make bench
BENCH_PLUSARGS=+map_fault=banks`` (banks 1 and 2 exchanged), ``halves`` or
``words`` (the two low word address bits exchanged).

Three checks depend on the map.

==================== ===================================== ======================================
part                 check                                 result with a wrong map in the bench
==================== ===================================== ======================================
bank, address, half  the cache map check in every run of   ``+map_fault=banks`` fails all
                     ``make bench``, which reads the       twelve runs, ``test=flush`` with
                     macros of each clean resident tile    ``cache map: 96 of 96 clean tiles
                     after a FLUSH                         differ from the macros``, and
                                                           ``halves`` and ``words`` fail
                                                           ``test=flush`` with the same line
word, beat           the memory check after a FLUSH in     ``test=flush`` with the two words of
                     every run, which compares each L2     every beat swapped fails with
                     beat with the reference model by      ``memory check: 2816 of 2816 beats
                     fingerprint                           differ``
bank                 the latency of 11 cycles of every     ``test=latency`` with the bank taken
                     uncontended row in ``test=latency``,  from ``{quad_y[1], quad_x[1]}`` fails
                     whose rows turn through the four      with ``uncontended row 43 took 13
                     banks of each pipe                    cycles from west to east register,
                                                           not 11``
==================== ===================================== ======================================

Reads and writes use the same bank, word address and macro half, so the place
of a word inside a pipe cannot be seen at the ports, and only the cache map
check holds it. A scratch copy of the RTL in which ``stencil_pipe`` connects
the bank 1 signals to ``u_bank2`` and the bank 2 signals to ``u_bank1`` passed
every port check of ``test=flush``, ``test=latency`` and ``test=protocol``,
and the cache map check failed each of them (``test=latency`` with ``cache
map: 16 of 16 clean tiles differ from the macros``). The RTL as it stands
places every compared word where the tables above say.

The check compares only tiles that are clean at an idle point. A word that is
written and then evicted before the next idle point, and the contents of a
dirty tile, are held only by the port checks.

The withdrawn shape
-------------------

No netlist of the project instantiates ``fakeram_256x128``. The set-up script
copies the ASAP7 platform outside the checkout and removes every view of that
shape from the copy, so that synthesis, placement and sign-off cannot read,
link or place it. A project script then searches every synthesized and final
netlist of both levels for the name ``fakeram_256x128`` and fails the build on
any match. That script must be seen to fail once on a netlist that names the
shape before its pass is taken as evidence.
