Runs
====

Every run of the flow that decided something, at 909 ps at SS with scan
flops, clock gates, 5% OCV derates and placement parasitics. Overflow and DRC
counts need global and detailed routing, which no run has reached yet. Hold is
with ideal clocks. Area is the cell area from ``report_design_area``, macros
included.

===== ============ ========= ========== ========== ========= ======== ====== ======== ======================
run   level        stage     WNS (ps)   TNS (ns)   hold (ps) overflow DRC    cells    RTL
===== ============ ========= ========== ========== ========= ======== ====== ======== ======================
r01   stencil_pipe placement -525.5     -1379.3    n/a       n/a      n/a    36,919   c1848c3
r02   zrop         placement -628.6     -5065.1    n/a       n/a      n/a    43,881   c1848c3
r03   stencil_pipe placement -81.4      -8.5       n/a       n/a      n/a    29,250   d5eb2b7
r04   zrop         placement -430.4     -763.7     n/a       n/a      n/a    43,956   d5eb2b7
r05   stencil_pipe placement -28.0      -4.2       +12.6     n/a      n/a    29,766   d5eb2b7
r06   zrop         placement -87.4      -0.1       +12.1     n/a      n/a    47,854   d029e6f
r07   stencil_pipe placement -1.9       -0.002     n/a       n/a      n/a    28,004   6664bfe
r08   zrop         placement -12.2      -0.013     +12.0     n/a      n/a    47,609   6664bfe
===== ============ ========= ========== ========== ========= ======== ====== ======== ======================

Cell area at placement: r05 10,480 um2 and r07 10,653 um2, both at 54%
utilization of a 94.99 x 215.73 um partition; r06 93,358 um2 and r08
94,703 um2, both at 64% of a 490.27 x 306.45 um die with the four partitions
counted as macros and 10.85 um channels between them.

Records
-------

- ``r01_first_placement.rst``: the first placement of both levels, the paths
  that missed by over 500 ps and the RTL fixes that took the partition to
  -1.9 ps and the top to -87.4 ps.
- ``r07_pipe_timing.rst``: the partition's timing rework and the choice of
  ``WB_ENTRIES``, and the top placed on it (r08).

Pictures
--------

- ``pictures/stencil_pipe_place.png``: run r07. Macros are dark grey, the
  tag table red, the input queue blue, the write buffers orange, the ALU green,
  the tile transfer brown, other cells grey.
- ``pictures/zrop_place.png``: run r08. The distributor is blue (west), the
  collector green (east), the engine brown (north, between the two staging
  buffers), the register port purple, and the pipe links pink.
