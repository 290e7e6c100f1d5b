.. ==================================================================
.. r30_pins.rst    Pin stage on run r29's second hold-fix pass
.. ==================================================================

=====================================================
r30 pins put back at release 1.1's positions
=====================================================

Why
===

The whole sign-off of r29 (``make signoff SIGNOFF_FLAGS=--record``, flow
of commit ``3a2acc5``, database of the hold fix's second pass) ended with
``SIGNOFF PASS vcq: 29 passed``, and every project check passed except
the views' LEF comparison with release 1.1::

   LEF size 203.58 x 129.06 um, 588 signal pins, 74 supply pin shapes
   LEF differs: signal pin ack_tag[0]: 1 shapes became 1, 2 differ
   ...
   LEF FAIL 575 differences from build/views/check/lef/release.lef

Run r28 laid out release 1.2 from an empty ``build/``, and the floorplan's
pin placer puts the pins of each edge next to the logic that global
placement put near it. Outline, layers and supply straps were the same as
1.1, but 575 of the 588 signal pins stood elsewhere on their edge: half of
them more than 5.2 um away, ``err_valid`` 97.6 um. A chip routed to 1.1
would have to route to each instance again.

What ran
========

``make pinfix`` (flow/tcl/pin_fix.tcl, flow variant ``pins``) on r29's
second hold-fix pass: each signal pin is placed at its position and on
its layer in the LEF abstract of release 1.1 (``git show
9d32b7c:views/vcq.lef``), the nets of the moved pins lose their wires, and
an incremental global and detailed route on 12 threads follows. No cell
moves. From ``pin_fix.log`` and ``pin_fix.rpt``::

   pins  588 signal pins in /work/main/build/flow/pins/release.lef
   pins  575 moved, 13 kept; farthest err_valid by 97.632 um
   [INFO DRT-0199]   Number of violations = 0.
   pins  moved 575, kept 13, nets routed again 575
   pins  markers left 0
   pins  run time 1820 s

Figures
=======

The flow's final report on the extracted wires, before (r29's second
pass) and after:

=====================================  ==========  ==========
Figure                                 r29 hold2   r30 pins
=====================================  ==========  ==========
Setup WNS at SS                        +0.8 ps     +1.0 ps
Hold WNS at SS                         +25.0 ps    +25.0 ps
Hold WNS at FF                         +8.2 ps     +8.2 ps
Hold at macro inputs, FF               15.5 ps     15.5 ps
Router markers                         0           0
Design area                            13,715 um2  13,715 um2
=====================================  ==========  ==========

The final report gives the worst paths of the whole block only. The port
paths are judged by the whole sign-off on this database, in
runs/r30_signoff.rst.
