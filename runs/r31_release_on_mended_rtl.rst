Run r31: both levels on the mended RTL and constraints
======================================================

Run r31 is ``make signoff SIGNOFF_STEP_JOBS=3 SIGNOFF_JOBS=12
SIGNOFF_RELEASE=1 SIGNOFF_RUN=r31`` in a fresh clone of d010560, whose RTL
(80fba99) and constraints carry every mend of the L2 response match, the
STATUS idle term and the shift-mode timing of ``scan_en``. Before the top's
ECO stage read it, the clone moved to 4f2d882, which changes only that
stage's signal round script (``flow/eco_zrop_signal.tcl``, read by no other
stage): the round now goes to the full signal reroute at once.

Two parts of the build were not rerun, because every input of theirs was
the same by content, which is what the flow's stamps compare:

- The partition's build, from synthesis to its views, is run r30's (same
  RTL, flow and constraints; every input hash of its stamps matched). Its
  sign-off, scan shift simulation and floorplan check were run again here.
- The top's stages from synthesis to placement are trial t30a's, which ran
  them on 80fba99 at the same thread count (8). The top's tree stage, which
  t30a ran at 4 threads, was run again at 8 and gave the same figures and
  the same log lines as t30a's.

Note that the partition's global route has been seen to give one of two
databases from the same inputs (run r25 record), so a rebuild from an empty
build folder may not give r30's partition byte for byte.

The partition
-------------

.. code-block:: text

   signoff: signoff_stencil_pipe PASS in 1151 s
   signoff: scan_shift_stencil_pipe PASS in 616 s
   signoff: floorplan_stencil_pipe PASS in 28 s

The top's build
---------------

==================== ================= ================= =================
stage                r29               r30               r31
==================== ================= ================= =================
RTL                  4c10ce8           87064c1           80fba99
cts WNS / TNS        -83.1 / -6.8 ns   -120.6 / -8.3 ns  -67.4 / -5.9 ns
cts hold             -10.5             -24.7             +0.3
cells after cts      58,491            58,162            58,699
grt WNS / TNS        -61.7 / -6.6 ns   -63.3 / -7.2 ns   -47.5 / -4.4 ns
grt hold             -13.8             -26.1             -12.2
grt overflow         0                 0                 0
route DRC            0                 0                 0
routed, extracted    n/a               -139.6 / -17.4 ns -81.7 / -10.3 ns
routed hold          n/a               -97.8             -46.3
routed slew pins     n/a               3,909             3,924
==================== ================= ================= =================

Stage times of the top: tree 3,273 s (beside the partition's sign-off),
global route 1,855 s, detailed route 3,218 s.
