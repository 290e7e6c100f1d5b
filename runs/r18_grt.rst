.. ==================================================================
.. r18_grt.rst    Denser power grid through global route
.. ==================================================================

==========================================
r18 Denser power grid through global route
==========================================

The drop analysis by layer of ``runs/r17_ir.rst`` put most of the
remaining drop in the straps that join the north-row macros' M4 pins and,
for VSS, in the mesh. r18 rebuilds the flow from synthesis with the grid
below (``make grt``, 8 threads, flow of the merge of this record), and
without the global-route stage's clock uncertainty on the macro clock
pins, which duplicated the SRAM margin that the flow's constraints hold
from placement on.

=================  ======================  ==========================================
Layer              r17                     r18
=================  ======================  ==========================================
M5, M6 core        every 5.4 um            every 2.7 um
M5 over macros     core straps only        0.12 um every 1.08 um, joined to M4 and M6
M8, M9             1.6 um pairs, 5.4 um    1.8 um pairs, 5.4 um
=================  ======================  ==========================================

The stages gave the figures below.

===========  ===================  ===================
Figure       r17                  r18
===========  ===================  ===================
Placement    +78.1 ps             +37.8 ps
Clock tree   +36.6 ps, hold FF    +22.4 ps, hold FF
             +13.2 ps             +14.4 ps
Global       -8.9 ps (120 ps      0.0 ps, hold SS
route        macro margin),       +28.6 ps, FF
             hold FF +14.6 ps     +14.6 ps
Hold         4,118 and 420        4,138 and 282
buffers
Area         13,661 um2 (55%)     13,692 um2 (55%)
M5, M6, M7   14.29%, 28.14%,      18.08%, 30.83%,
usage        1.44%                2.71%
Overflow     0                    0
===========  ===================  ===================

The denser straps cost M5 and M6 about 3 points of usage and left the
global route without overflow. The CI checks of the flow through global
placement and the floorplan check passed on this build. No detailed
route, drop analysis or sign-off has been run on it.
