.. ==================================================================
.. r10_grt.rst    Global route of the RTL with the credit flags
.. ==================================================================

======================================
r10 Global route with the credit flags
======================================

``make grt`` routed the tree of r09 globally on M2 to M7 and repaired
timing with the global-route wire estimate. From this stage the flow
holds SRAM paths to 60 ps of setup margin by a 97 ps setup uncertainty
(37 + 60) on the macro clock pins. Every layer ended without overflow,
M2 the fullest at 45%::

   M2              523808        237496           45.34%             0 /  0 /  0
   M3              707862        281249           39.73%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 659248 um

The timing summary after repair was::

   grt    slow setup WNS    -56.2 ps  TNS    -7025.4 ps  failing    391
   grt    slow hold  WNS     15.5 ps  TNS        0.0 ps  failing      0
   grt    fast hold  WNS      7.8 ps  TNS        0.0 ps  failing      0

1 Failing paths
===============

The 391 failing endpoints were grouped by register from a report of the
database (``report_checks -format end`` after ``estimate_parasitics
-global_routing``). All of them lie on the AR loop of the command
buffer, from the forwarded link words through the weighted round-robin
choice to the new head, the arbiter's state and the buffer's read
address.

===========================  =========
Endpoint group               Endpoints
===========================  =========
``u_cmdbuf.head``            164
``u_cmdbuf.forward_from``    83
``u_arbiter.above``          58
``u_cmdbuf.forward_here``    43
``u_cmdbuf.head_sync``       15
Buffer ``raddr_in``          16
Others                       12
===========================  =========

The worst paths were the buffer's read address (-56.2 ps against the
97 ps margin, so +3.8 ps against the plain 37 ps) and the head registers
(-54.5 ps). At placement the same loop had +46.6 ps; the tree's skew
and the routed wires took about 100 ps from it. Repair cannot close the
loop, since it is one cycle by the plan and already built as a balanced
tree. The loop has to be shortened in the RTL, for example by choosing
the next head one cycle ahead from registered eligibility, as the plan's
own risk list foresaw.

2 Decision
==========

Detailed routing was started on this route (r11) to measure the router's
markers and the extracted timing on the full layout, with the AR loop
known to miss by about 55 ps. The change of the AR loop is the next RTL
change, with this report as its reason.
