.. ==================================================================
.. r12_grt.rst    Stale-head correction through global route
.. ==================================================================

=============================================
r12 Stale-head correction through global route
=============================================

r10 found the AR loop of the command buffer 56.2 ps short at global
route. Its worst paths ran from the one-hot ``forward_from`` register
through the 128-way link lookup, the stale head's sync bit, the
eligibility vector, the 64-queue choice and the head select to the
buffer's read address, so the link lookup stood in series with the
choice.

1 Change
========

The arbiter now makes its choice as if the stale head were no sync and
corrects it at the end with ``stale_block`` (the stale head is a sync and
its queue's previous sync is pending), which can only end the current
turn or drop the current queue from the wrap-around search. The link
lookup then runs beside the choice. The function is unchanged, and the
test command passed with the same figures and the same survivors as
before. The same run lets each macro clock leaf be driven from the
branch of its nearest register leaf or from one of the two branches
above it, since the north-row pins of r09 arrived 24 to 28 ps after the
flops' mean even on the largest buffer.

``make grt`` ran every stage from synthesis on 8 threads.

2 Results
=========

The figures before and after the change are compared below. The clock
figures come from ``make check-clock`` and the SRAM figure from
``make check-sram`` on the global-route database, both with wires
estimated from placement.

===================================  ====================  ====================
Figure                               r08 to r10            r12
===================================  ====================  ====================
Cells after synthesis                53,332                52,832
Synthesized area                     12,273.3 um2          12,241.0 um2
Cell area after the scan swap        7,244.2 um2           7,212.0 um2
Core, die (um)                       199.746 x 124.740,    199.260 x 124.740,
                                     204.066 x 129.060     203.580 x 129.060
Setup at SS, placement               +46.6 ps              +87.0 ps
Setup at SS, after the tree          +4.2 ps               +3.8 ps
Hold at SS and FF, after the tree    +15.5 ps, +9.8 ps     +20.3 ps, +8.9 ps
Clock insertion at SS, flops         348.8 ps              337.9 ps
Macro clock pins at SS               up to 356.4 ps        291.3 to 313.4 ps
Clock skew at SS                     60.4 ps               67.6 ps
Setup at SS, global route            -56.2 ps, 391 ends    -8.4 ps, 3 ends
TNS at SS, global route              -7,025.4 ps           -16.7 ps
Hold at SS and FF, global route      +15.5 ps, +7.8 ps     +25.0 ps, +9.4 ps
SRAM setup slack (60 ps target)      22.6 ps (r09)         83.8 ps
===================================  ====================  ====================

The flow's summary after global route was::

   grt    slow setup WNS     -8.4 ps  TNS      -16.7 ps  failing      3
   grt    slow hold  WNS     25.0 ps  TNS        0.0 ps  failing      0
   grt    fast hold  WNS      9.4 ps  TNS        0.0 ps  failing      0
   grt    fast hold  worst at macro inputs     13.1 ps  u_vasid_bank2.u_macro/we_in

The three failing endpoints are the command buffer's read address bits
0 and 3, and they fail only against the flow's 97 ps setup uncertainty
on the macro clock pins, which holds the 60 ps SRAM margin. Against the
specification's 37 ps they keep 51.6 ps. The worst path launches from a
``forward_from`` flop clocked at 358.4 ps and is captured by the
buffer's read clock at 281.7 ps, so 77 ps of the path is clock skew
between a late register leaf and an early macro leaf::

   358.4  358.4   clock network delay (propagated)
   ...
   1420.0   data arrival time
   281.7 1531.7   clock network delay (propagated)
   -97.0 1434.7   clock uncertainty
   -8.4           slack (VIOLATED)

Global routing ended without overflow, M2 the fullest layer at 43.87%.
Hold repair at global route stopped short of the 10 ps margin on some
endpoints (RSZ-0064), and every hold slack stayed positive.

3 Open
======

The design was not routed in this run, because one detailed router at a
time fits the machine and the route of the previous RTL (r13) was
running.
The SRAM margin at the command buffer's read address is judged again on
the extracted layout.
