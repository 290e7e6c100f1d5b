.. ==================================================================
.. r09_cts.rst    Clock tree of the RTL with the credit flags
.. ==================================================================

====================================
r09 Clock tree with the credit flags
====================================

``make cts`` built the tree of r05 on the placement of r08: the 24 macro
clock pins taken off the net before the tree and hung on sized leaf
buffers after it, SLVT buffers, the SDC read again, then setup and hold
repair at SS and FF. The tree builder reported::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 384 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4046 sinks.
   [INFO CTS-0100]  Leaf buffers 365
   [INFO CTS-0102]  Path depth 5 - 6

Hold repair found 2,012 endpoints, most of them scan inputs, and
inserted 2,666 buffers. The project's clock check (``make check-clock``)
gave the figures below, with wires estimated from placement.

==================================  ==========  ==========  ========
Figure                              SS          FF          Limit
==================================  ==========  ==========  ========
Insertion, 7,689 flops              348.8 ps    219.2 ps    350 ps
Insertion, flops and 24 macro pins  356.4 ps    --          350 ps
Skew, flops                         52.8 ps     37.3 ps     80 ps
Skew, flops and macro pins          60.4 ps     --          80 ps
==================================  ==========  ==========  ========

At SS four macro pins on the north row (``u_cpl_addr`` rclk and wclk,
``u_vasid_bank0`` and ``u_vasid_bank1``) arrive 24 to 28 ps after the
flops' mean and break the 350 ps insertion limit by up to 6.4 ps. The
same tree met the limit at 312.7 ps on the smaller netlist of r05; the
credit flags added 3,600 cells and their flops' leaves. FF passes.

The timing after repair was::

   cts    slow setup WNS      4.2 ps  TNS        0.0 ps  failing      0
   cts    slow hold  WNS     15.5 ps  TNS        0.0 ps  failing      0
   cts    fast hold  WNS      9.8 ps  TNS        0.0 ps  failing      0
   cts    fast hold  worst at macro inputs      9.8 ps

Hold slack at a macro input is counted on top of the macros' own 50 ps
hold constraint, so the 50 ps target holds with 9.8 ps to spare at FF.
The SRAM check (``make check-sram``) found the command-buffer read
addresses at 22.6 and 24.8 ps against the 60 ps target, on the AR path
that r10 describes. The macro pins of the north row and the AR path are
open.
