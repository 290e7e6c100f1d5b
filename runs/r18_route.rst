.. ==================================================================
.. r18_route.rst    Detailed route, drop and clock tree of r18
.. ==================================================================

===============================================
r18 Detailed route, drop and clock tree
===============================================

The global route of r18 (``runs/r18_grt.rst``, the denser grid) was routed
in detail on 12 threads (``make route final``, flow of commit
``36c22a6``). The routed database was not taken through the ECO round or
a full sign-off: its drop was judged by ``signoff run --only ir`` on the
final database, and its clock tree by the project's clock check. Both
decided the next run.

1 Detailed routing
==================

The router converged to no marker in eight iterations and 36 minutes
(r17: eight iterations, 36 minutes).

=========  ========  =======
Iteration  Markers   Elapsed
=========  ========  =======
0          29,732     9 min
1           6,305    11 min
2           4,996     8 min
3             290     5 min
4               8     1 min
5               1     0 min
6               1     0 min
7               0     0 min
=========  ========  =======

2 Static drop
=============

Sign-off's drop analysis on the final database (``--only ir``, the 56 VDD
and 40 VSS feed points of the bump map, workload with all queues active)
passed both rails:

====  ========  ========  ======================================================
Rail  r17       r18       Worst place (r18)
====  ========  ========  ======================================================
VDD   2.93%     0.999%    ``u_cpl_addr`` macro, north row (169.3, 112.8)
VSS   3.16%     1.671%    ``u_qstate_owner`` macro, north row (25.6, 112.8)
====  ========  ========  ======================================================

The project's own estimate for this grid (``runs/r17_ir.rst``) had given
1.28% and 1.74%.

3 Clock tree on extracted wires
===============================

The clock check on the final database (``make check-clock``) failed:

======  =========  =======  =========  ======
Corner  Insertion  Skew     Limit      Result
======  =========  =======  =========  ======
SS      400.1 ps   109.3    350 / 80   FAIL
======  =========  =======  =========  ======

The flow's final report gave setup at SS of -82.2 ps on 627 endpoints and
hold at FF of -5.1 ps on one, against 0.0 ps and +14.6 ps at global route.

Diagnosis
---------

Per flop, the arrival on extracted wires differs from the global-route
estimate by -5 to +2 ps, except for 58 flops that arrive 67 ps later. All
of them hang on the leaf buffers of two leaf drivers. Per leaf driver,
the wire delay from its output to its farthest leaf buffer was:

===============================  ======  =========  =========  =======
Leaf driver                      Leaves  Estimated  Extracted  Longest
                                                                hop
===============================  ======  =========  =========  =======
``clkbuf_5_18__f_core_clk_regs``  14      22.5 ps    79.8 ps    53.8 um
``clkbuf_5_16__f_core_clk_regs``  14      15.4 ps    38.1 ps    45.7 um
``clkbuf_5_5__f_core_clk_regs``   10       9.6 ps    13.0 ps    46.7 um
``clkbuf_5_17__f_core_clk_regs``  19       6.0 ps    10.7 ps    21.5 um
``clkbuf_5_0__f_core_clk_regs``    7       7.4 ps     8.9 ps    35.4 um
===============================  ======  =========  =========  =======

The tree builder's H-tree had hung leaf buffers at x = 98 um on a driver
at x = 147 um. The routed net of ``clkbuf_5_18__f`` is 179 um long (120 um
on M5, 47 um on M4) with 4.8 kohm, 27 ohm per um with its vias, against
the 19 ohm per um of the M5 estimate. Up to about 10 ps of estimated wire
the growth stays within 4 ps; beyond it, it grows far faster than the
wire. The same two nets set r17's misses (``runs/r17_route.rst``).

Fix
---

r19 moves late leaves to nearer drivers after the tree is built, and r20
splits every leaf driver whose net still reaches a load more than 10 ps
away, once the gates and macro leaves hang on the tree
(``flow/tcl/clock_leaves.tcl``).
