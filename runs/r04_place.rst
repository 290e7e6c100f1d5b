.. ==================================================================
.. r04_place.rst    Placement of the full RTL with stitched chains
.. ==================================================================

==================================
r04 Placement with stitched chains
==================================

The block was taken from synthesis through detailed placement with
``make place`` on 8 threads. The floorplan script sized the outline
from the synthesized cells with every flop counted as its scan twin,
and printed the figures below (``reports/.../2_outline.rpt``).

=====================  ===================
Figure                 Value
=====================  ===================
Scan-swapped flops     7,706
Cell area              6,832.4 um2
Macro area             5,711.6 um2
Core                   196.344 x 122.850 um
Core ratio             1.598
Die                    200.664 x 127.170 um
Utilization at swap    52.08 % (taps 0.52 % more)
Channel, south gap     18.74 um, 54.51 um
Placed design area     12,695 um2 (53 %)
=====================  ===================

The core height is a whole number of rows and the width a whole number
of sites, so the ratio comes out at 1.598.

1 Chain ends
============

The first placement (r03) met timing everywhere but at four scan
outputs::

   place  slow corner  WNS  -3860.4 ps  TNS   -15439.6 ps  failing endpoints 4
   port scan_out  4  -3860.4  u_regport.req_addr[6]$_DFFE_PP_/QN -> scan_out[3]

The four chains whose strips hold register-port flops ended on those
management-clock flops, while the scan ports are timed on the core
clock. ``stitch.tcl`` now places the other domain's flops after the
first core flop of the chain, between two lockup latches (DLLx1, each
clocked by its launching flop's clock), so every chain starts and ends
on a core flop. The stitch then reported::

   stitch  7706 flops in 24 chains of 321 to 322, 8 lockup latches

Setup repair after detailed placement was added in the same step.

The table below compares the two placements.

=====================  ============  ===========
Figure                 r03           r04
=====================  ============  ===========
WNS, slow corner       -3,860.4 ps   +62.0 ps
TNS, slow corner       -15,439.6 ps  0.0 ps
Failing endpoints      4             0
Lockup latches         4             8
Final GP overflow      --            0.099
=====================  ============  ===========

2 Worst paths by stage
======================

Every unit has slack at the slow corner with ideal clocks, the 5 %
derates and the 37 ps setup uncertainty of the SDC. The worst endpoint
of each stage is listed below.

========  ===============  ========  ====================================================
Stage     Unit             Worst ps  Path
========  ===============  ========  ====================================================
BW/AR     u_cmdbuf         62.0      ``forward_from[109]`` to ``forward_from[97]``
IN/WC     u_queue_state    66.8      ``u_intake.check_queue[0]`` to ``occupancy[422]``
BW/IS     u_cmdbuf_hi      71.9      ``u_cmdbuf.forward_from[24]`` to macro ``raddr_in[1]``
AR        u_arbiter        76.6      ``u_cmdbuf.forward_from[109]`` to ``remaining[3]``
IN/WC     u_intake         83.6      ``check_queue[0]`` to ``wc_asid_op``
IS        u_issue          88.2      ``u_cmdbuf.forward_from[24]`` to ``release_entry[2]``
sync      u_sync_tracker   106.1     ``ack_tag[3]`` to ``complete_second_queue[1]``
sync      u_completion     108.9     ``cpl_ready`` to ``count[5]``
MR/EC     u_translate      142.1     ``u_vsid_bank0.bypass[15]`` to ``bw_stage[21]``
BW        u_rewrite        381.8     ``u_translate.bw_stage[111]`` to ``err_queue[2]``
========  ===============  ========  ====================================================

The command buffer's read address at BW/IS (71.9 ps) is the tightest
macro path, and all macro paths are above the 60 ps SRAM budget here,
before the clock tree. The figures rest on the typical-only macro
models and are estimates.

3 Congestion and layout
=======================

Global placement ended at an overflow of 0.099 with a routability
estimate of 731 overflowed tiles (0.93 %, total 27.1) and a weighted
congestion of 1.044. The picture (``runs/place.png``) shows the queue
state and intake flops spread over the north half and the command
buffer, arbiter and issue logic filling the south centre gap and the
south-east. The register port sits west of centre rather than at the
south centre, and the channels of the north row are only partly filled
with cells.

4 Not yet checked
=================

Hold, clock insertion and skew wait for the clock tree, and routing,
DRC and static drop for the later stages, which ``make cts``, ``make
route`` and ``make final`` do not run yet.
