Partition timing rework
=======================

Run r05 placed ``stencil_pipe`` at -28.0 ps with 1,895 endpoints failing
before setup repair. Its worst paths still ran through the tag lookup::

    u_tags.dirty[*]_reg        1160.5 ps, register to register, fanout buffering only
    u_queue.status[*]_reg      after repair, within 30 ps of the limit

The lookup chose between the arriving quad and the queue head, read all 64
tags, compared and then fanned the result out to every slot's count, dirty
and replacing bits in one cycle. The rework registers the lookup choice and
the arriving quad's slot as one-hot row and column, registers the lookup
result before it reaches the 64 slots (forwarding a claim to the next
lookup), registers the read-allowed and fill-allowed decisions from the next
occupancy, makes the write buffers circular with one-hot pointers, finds the
forwarding matches one stage early, and feeds the distance-1 result straight
into the ALU's operand register. The port traces of all twelve bench runs are
cycle-identical to the previous RTL.

==================================== ============ ============
figure                               r05          r07
==================================== ============ ============
worst register path, fanout only     1160.5 ps    752.1 ps
placement WNS / TNS                  -28.0 / -4.2 -1.9 / -0.002
endpoints failing before repair      1,895        282
cells at placement                   29,766       28,004
==================================== ============ ============

The synthesized partition holds 23,624, 25,220 and 25,922 cells at
``WB_ENTRIES`` of 1, 2 and 3. The plan asks for the value nearest 26,000, so
the default is 3. Four banks in rotation reach one quad a cycle at every value
in the partition's own unit runs.

What failed or went unchecked: one endpoint (``u_queue.status[2][1]``) misses
by 1.9 ps after detailed placement. The mutant check fell from 27 to 25 of 30
on the reworked RTL, below the bar of 85%, and stands in the pending list.
No clock tree, routing or hold analysis with real clocks was run.

Run r08 then placed the top on this partition's abstract, with the
``l2_link_up`` pin driven from a register of its own. The top's worst setup
slack moved from -87.4 ps (r06, on ``l2_link_up``) to -12.2 ps, now on the
``scan_out[19]`` output in the functional constraints::

    scan_out[19] (output)                 432.0  444.2  -12.2 (VIOLATED)
    scan_out[16] (output)                 432.0  432.9   -0.9 (VIOLATED)

The top synthesizes to 40,851 cells against the size bar of 42,000.
