.. ==================================================================
.. r27_spare.rst    First layout with spare cells (release 1.2 candidate)
.. ==================================================================

============================================
r27 First layout with spare cells
============================================

r27 is the flow variant ``spare`` (``make vt FLOW_VARIANT=spare``) of
commit ``c94f77b``: the RTL with the ``REVISION`` register,
the outline of release 1.1, the revision ties kept through the tie repair,
chains ordered by clock net, and 48 spare clusters placed at the end of
global placement. The ECO round and the Vt swap ran on it as on r26. It
is not signed off: hold at FF misses.

Spares and chains
=================

From the placement reports and the spare check on the placed database::

   stitch  hops between clock nets: 3001 in location order, 1765 in gate order
   spares  48 clusters, 528 spare cells (96 flops) and 48 ties; 1.01% of 52136 other cells; revision 0x0000 in 16 tie pairs
   SPARES clusters 48, spare cells 528 (96 flops), registers 7774, within 25 um 7774, farthest 18.0 um

Scan hops with no cell between ``QN`` and ``SI`` that join two clock-gate
subtrees (``make scan-hops``), on the final databases:

=======================  ==============  ==============
Figure                   r26 (1.1)       r27
=======================  ==============  ==============
Direct scan hops         4,210           5,273
Between gate subtrees    395             224
=======================  ==============  ==============

The first pass of r27 stopped at detailed placement (DPL-0033): two
revision tie pairs, each fixed beside its tie, overlapped. The pairs now
stand one a row at the mean place of their loads.

Timing by stage
===============

The table compares the slow-corner setup and the fast-corner hold of r27
with the 1.1 build (base flow of r20, ECO round of r24, Vt swap of r26),
from the flow's reports.

===============  ===========================  ===========================
Stage            1.1: setup SS / hold FF      r27: setup SS / hold FF
===============  ===========================  ===========================
Placement        +53.2 ps / --                +56.1 ps / --
Clock tree       +27.2 ps / +14.1 ps          +0.6 ps / +14.9 ps
Global route     -3.7 ps / +8.0 ps            -35.9 ps / +13.4 ps
Final            -81.6 ps / +9.1 ps           -60.6 ps / +8.5 ps
ECO round        -49.3 ps / -12.2 ps          -40.2 ps / -22.2 ps
Vt swap          +4.3 ps / +5.3 ps            +3.1 ps / -9.7 ps
===============  ===========================  ===========================

The Vt swap closed setup (48 cells faster) but left seven hold paths below
the 5 ps target at FF, four of them below zero::

   vt   48 cells swapped faster, 33 slower, 8 gate buffers slower; 0 setup paths and 7 hold paths below target
   final  fast hold  WNS     -9.7 ps  TNS      -15.5 ps  failing      4

The worst runs from ``u_queue_state.full[22]`` on the ungated register
tree (clock at 173.0 ps) through one RVT hold buffer into the scan input
of ``g_queue[36].credit_value[0]``, below the queue's configuration gate
(clock at 236.8 ps). The capture clock is 64 ps later, the hold buffer is
already the slowest flavor, and the clock chain below the gate was slowed
as far as its registers' setup allows. Such hops leave the gated subtree
for the free tree, which the chain ordering does not avoid.

Metal-only change
=================

``make metal-eco`` ran the rehearsal's edits on this database. The pin
edits and the incremental global route passed; detailed routing stopped
at once with DRT-1231 (a pin with no access point,
``u_issue.iss_cmd[46]/SE``) on a net that the change did not touch.

Open
====

- Hold at FF on r27: -9.7 ps, seven paths under 5 ps. No whole sign-off
  was run on r27, and the views were not rebuilt from it.
- The rehearsal's route: the nets named by DRT-1231 need their wires
  removed too before the router runs again.
