.. ==================================================================
.. r06_grt.rst    Global route of the clocked block
.. ==================================================================

===========================
r06 Global route and repair
===========================

``make grt`` routed the database of r05 on M2 to M7, with the clock
from M4 up and a capacity adjustment of 0.25 on every layer
(``flow/tcl/route_layers.tcl``). The SRAM margin of
``flow/tcl/macro_margin.tcl`` was in force for the repair. The router
needed nine extra rounds and then reported no overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0096] Final congestion report:
   M2              504471        220120           43.63%             0 /  0 /  0
   M3              681643        257892           37.83%             0 /  0 /  0
   M4              524634        169896           32.38%             0 /  0 /  0
   M5              566135         82062           14.50%             0 /  0 /  0
   M6              416979         94581           22.68%             0 /  0 /  0
   M7              422673          5678            1.34%             0 /  0 /  0
   Total          3116535        830229           26.64%             0 /  0 /  0

No layer is above 44%, and no channel between macros or pin mouth
needed a blockage, so detailed routing started from this result.

1 Timing on routed estimates
============================

The global routes made the wires longer than the placement estimate,
and 1,073 endpoints missed setup at the start of the repair, the worst
at the command buffer's read address with the 60 ps SRAM margin::

   [INFO RSZ-0094] Found 1073 endpoints with setup violations.
          0* | ... | -136.612 | ... | u_cmdbuf_lo.g_macro.u_macro/raddr_in[4]
   [INFO RSZ-0040] Inserted 104 buffers.
   [INFO RSZ-0046] Found 226 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 307 hold buffers.

The stage's summary after repair (``reports/.../5_1_grt_timing.rpt``)
is given below. The 14 setup misses at SS are all read-address pins of
the two command-buffer macros (``raddr_in[3]``, ``[4]`` and ``[6]``),
counted against 97 ps of uncertainty, so their slack against the plain
37 ps is about +33 ps. Every other endpoint meets setup, and hold is
met at both corners.

======  =========  ==========  ========  ==========================
Corner  Setup WNS  Setup TNS   Hold WNS  Hold at macro inputs
======  =========  ==========  ========  ==========================
SS      -26.7 ps   -195.5 ps   +18.2 ps  +76.4 ps
FF      +295.0 ps  0.0 ps      +10.0 ps  +10.2 ps
======  =========  ==========  ========  ==========================

The project checks on this database, which read it with the placement
wire estimate, pass. ``make check-clock`` gives the same tree as r05
(SS: 312.7 ps insertion, 44.3 ps skew; FF: 194.0 ps, 33.1 ps), and
``make check-sram`` now finds every SRAM path above its margin::

   SRAM worst slack 97.7 ps, limit 60.0 ps

The cell area grew from 13,123 um2 after the tree to 13,372 um2 (55%
of the core). The figures rest on the typical-only macro models and
are estimates.

2 Stops on the way
==================

The first run of this stage crashed in its own report
(``flow/tcl/timing.tcl``) with ``Signal 11`` in
``sta::Properties::getProperty(sta::PathEnd*)``. The timer frees the
path ends of one query at the next, and the report read a list after
asking for the worst path. Each list is now read before the next
query, and the stage ran again from the tree's database.
