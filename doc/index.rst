Lapeer-ZROP
===========

Lapeer-ZROP is the stencil unit of a desktop GPU's memory-side ROP slice. It
takes four quads a cycle from the depth unit, tests and updates their stencil
samples in four identical ``stencil_pipe`` partitions, and returns the
surviving coverage to the color ROP in order, at least 3.2 quads a cycle on
the sustained workload and 11 cycles from port to port without contention.
Stencil data for 256 tiles is cached in 32 ``fakeram_256x64`` macros, and a
fill and evict engine serves the pipes over a 256-bit credit link to the L2.
The unit is built in ASAP7 at 1.1 GHz.

Start with the specification, which describes the design, its floorplan and
clocking, and how it is verified. The interface document is the contract at
the ports, written fully enough to verify from. The cache map locates every
stencil sample in the macros, the protocol models document covers the
model-checked cache and link protocol, and the design review keeps the faults
found in the plan with their fixes. The integration notes tell what the
block expects from the chip around it.

.. toctree::
   :maxdepth: 2

   specification
   interface
   cache_map
   protocol_models
   design_review
   integration
