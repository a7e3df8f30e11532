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

The testbench sees the map only where it reaches the ports, because a bench
that ``signoff`` runs must not reach inside ``dut``. No run reads the macros
through hierarchical paths. Two checks depend on the map.

============= ===================================== ====================================
part          check                                 result with a wrong map in the bench
============= ===================================== ====================================
word, beat    the memory check after a FLUSH in     ``test=flush`` with the two words of
              every run, which compares each L2     every beat swapped fails with
              beat with the reference model by      ``memory check: 2816 of 2816 beats
              fingerprint                           differ``
bank          the latency of 11 cycles of every     ``test=latency`` with the bank taken
              uncontended row in ``test=latency``,  from ``{quad_y[1], quad_x[1]}`` fails
              whose rows turn through the four      with ``uncontended row 43 took 13
              banks of each pipe                    cycles from west to east register,
                                                    not 11``
============= ===================================== ====================================

The memory check flushes every dirty tile first, so every word that a quad
changed reaches the L2 by being read out of its bank. Reads and writes use the same bank,
word address and macro half, so the place of a quad inside a pipe cannot be
seen at the ports. If you swap banks 1 and 2 in the bench's map,
``test=latency`` and ``test=protocol`` still pass, and RTL that swapped two
banks or the two halves of a bank would show the same port behaviour. The
bank numbers, word addresses and ``u_half`` names in the tables above
therefore rest on ``stencil_bank`` and the bank select and address logic of
``stencil_pipe``, which no run checks.

The withdrawn shape
-------------------

No netlist of the project instantiates ``fakeram_256x128``. The set-up script
copies the ASAP7 platform outside the checkout and removes every view of that
shape from the copy, so that synthesis, placement and sign-off cannot read,
link or place it. A project script then searches every synthesized and final
netlist of both levels for the name ``fakeram_256x128`` and fails the build on
any match. That script must be seen to fail once on a netlist that names the
shape before its pass is taken as evidence.
