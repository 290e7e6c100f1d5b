.. ==================================================================
.. r08_place.rst    Placement of the RTL with the credit flags
.. ==================================================================

==========================================
r08 Placement of the RTL with credit flags
==========================================

The RTL gained the 64 ``in_full`` flags and their compares (design
review R2-3), so ``make place`` rebuilt synthesis, floorplan and
placement from the changed inputs. The outline script sized the core
from the new netlist::

   outline  flops swapped          7770
   outline  cell area            7244.2 um2
   outline  core              199.746 x 124.740 um
   outline  utilization           52.00 %

The flags cost 64 flops and about 3,600 cells. ``QUEUES`` stays at 64,
since it was set from the first synthesis. The table compares the
placement with r04.

======================  ==============  ==============
Figure                  r04             r08
======================  ==============  ==============
Cells after synthesis   49,034          53,332
Scan flops              7,706           7,770
Core (um)               196.3 x 122.9   199.7 x 124.7
Utilization at swap     52.08 %         52.07 %
Placed area             12,695 um2      13,107 um2
WNS, slow corner        +62.0 ps        +46.6 ps
TNS, slow corner        0               0
Lockup latches          8               12
======================  ==============  ==============

The worst stages are unchanged: the buffer's link forwarding into AR
(+46.6 ps) and the credit count in IN (+51.9 ps), whose fan-in now also
feeds the flags. The flags themselves leave the block with 155.8 ps to
spare against the 500 ps output budget. The floorplan check in CI passed
on this placement, with 588 pins on their edges and 24 chains of 323 to
324 flops.

The run used 4 threads, while CI and ``make`` use 8. CI's run of the same
inputs at 8 threads, through global placement, gave the same outline,
utilization and chains. The later stages r09 to r11 ran at 8 threads
from this placement, so a rebuild by ``make`` may differ from them in
detail.
