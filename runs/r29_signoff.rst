.. ==================================================================
.. r29_signoff.rst    Whole sign-off of run r29's second hold-fix pass
.. ==================================================================

=========================================================
r29 whole sign-off after the second hold-fix pass
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` with the flow, views, bench and
constraints of commit ``3a2acc5`` (views rebuilt from this database and
committed first), on the database of the hold fix's second pass of run
r29 (runs/r29_clock.rst), into ``build/signoff/full``, then the project's
checks. The sign-off command ended with ``SIGNOFF PASS vcq: 29 passed``.
Every project check passed except the views' LEF comparison with release
1.1, so the target failed and r29 is not the release's layout. Its
figures were not kept in ``runs/signoff.csv``.

Groups
======

Copied from the console output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  parasitics   3 of 3 items passed, 1253 s
   PASS  electrical   25 of 25 items passed, 1254 s
   PASS  slack        84 of 84 items passed, 1259 s
   PASS  corners      17 of 17 items passed, 1259 s
   PASS  crossings    14 of 14 items passed, 1518 s
   PASS  coverage     3 of 3 items passed, 1761 s
   PASS  bench        16 of 16 items passed, 1825 s
   PASS  power        4 of 4 items passed, 2117 s
   PASS  ir           2 of 2 items passed, 2342 s
   PASS  macros       15 of 15 items passed, 2344 s
   PASS  gatesim      24 of 24 items passed, 2352 s
   PASS  clocks       32 of 32 items passed, 2354 s
   PASS  constrained  33 of 33 items passed, 2355 s
   PASS  exceptions   3 of 3 items passed, 2355 s
   PASS  sdc          43 of 43 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 2464 s
   PASS  routing      6 of 6 items passed, 2611 s
   PASS  rtl          6 of 6 items passed, 2785 s
   PASS  mutants      2 of 2 items passed, 2797 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vcq: 29 passed; not applicable: frozen, antenna, levels, faults, record

From ``build/signoff/full/report.json``: setup +0.8 ps at SS in func,
capture and bist and +947.7 ps in shift; hold +25.0 ps at SS, +18.5 ps
at TT and +8.2 ps at FF; clock slew 52.8 ps at TT (r28: 72.0 ps); port
skew 43.0 ps; static drop 1.698% at its worst rail; 90.6 mW; 53,781 cells
after synthesis; 0 router markers.

Project checks
==============

Clock check at SS: insertion 342.7 ps, skew 61.6 ps at the flops and
75.4 ps with the macro clock pins; at FF 220.0 ps, 52.5 ps and 58.2 ps.
SRAM paths (worst 90.2 ps at ``u_cmdbuf_hi``'s read address), SLVT share
(16.0%), four-state on the netlist and the RTL, memory test, scan shift
(24 chains of 323 and 324 flops), scan ports, floorplan, the views' arcs
at SS, TT and FF, pins and test top passed. The LEF comparison failed::

   LEF size 203.58 x 129.06 um, 588 signal pins, 74 supply pin shapes
   LEF differs: signal pin ack_tag[0]: 1 shapes became 1, 2 differ
   ...
   LEF FAIL 575 differences from build/views/check/lef/release.lef

Run r28 laid the layout out anew, and the floorplan's pin placer put
575 of the 588 signal pins elsewhere on their edges than release 1.1.
The pin stage of run r30 (runs/r30_pins.rst) puts them back.
