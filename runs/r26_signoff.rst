.. ==================================================================
.. r26_signoff.rst    Whole sign-off and release run of run r26
.. ==================================================================

=====================================================
r26 whole sign-off and release run (commit c5a409d)
=====================================================

The group lines of the two runs, copied from their console output:
``make signoff SIGNOFF_FLAGS=--record`` (``signoff run signoff/vcq.toml``
into ``build/signoff/full``, then the project's checks) and
``signoff run signoff/vcq.toml --release`` into ``build/signoff/release``,
both on the database of run r26 (runs/r26_vt.rst), with the flow, views
and constraints of commit ``c5a409d``. The two ran side by side, on 8
and 6 threads.

Whole sign-off
==============

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  crossings    12 of 12 items passed, 449 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   25 of 25 items passed, 505 s
   PASS  slack        84 of 84 items passed, 507 s
   PASS  corners      17 of 17 items passed, 507 s
   PASS  macros       15 of 15 items passed, 692 s
   PASS  coverage     3 of 3 items passed, 836 s
   PASS  power        4 of 4 items passed, 906 s
   PASS  bench        16 of 16 items passed, 1014 s
   PASS  ir           2 of 2 items passed, 1114 s
   PASS  exceptions   3 of 3 items passed, 1224 s
   PASS  clocks       32 of 32 items passed, 1224 s
   PASS  constrained  33 of 33 items passed, 1224 s
   PASS  sdc          43 of 43 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 1341 s
   PASS  routing      6 of 6 items passed, 1376 s
   PASS  gatesim      24 of 24 items passed, 1383 s
   PASS  rtl          6 of 6 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1530 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vcq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst items of the slack group, from ``build/signoff/full/report.json``::

   setup/func/SS 0.004293 ns (at least 0), u_cmdbuf.forward_from[44]$_SDFFE_PN0P_/QN to u_cmdbuf.stale[9]$_SDFF_PN0_/D
   hold/func/SS 0.014285 ns (at least 0), u_queue_state.occupancy[319]$_SDFF_PN0_/QN to u_queue_state.g_queue[39].credit_value[3]$_DFF_P_/SI
   hold/func/TT 0.012059 ns (at least 0), u_queue_state.occupancy[319]$_SDFF_PN0_/QN to u_queue_state.g_queue[39].credit_value[3]$_DFF_P_/SI
   hold/func/FF 0.005257 ns (at least 0), u_queue_state.g_queue[13].index_value[6]$_SDFF_PN0_/QN to u_queue_state.g_queue[61].index_value[6]$_SDFF_PN0_/SI

The shift, capture and bist modes give the same worst setup and hold
figures as func, except setup in shift (+860.1 ps at SS).

Release run
===========

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 229 s
   PASS  crossings    12 of 12 items passed, 305 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  electrical   25 of 25 items passed, 867 s
   PASS  parasitics   3 of 3 items passed, 869 s
   PASS  slack        84 of 84 items passed, 871 s
   PASS  corners      17 of 17 items passed, 871 s
   PASS  bench        16 of 16 items passed, 922 s
   PASS  macros       15 of 15 items passed, 1117 s
   PASS  power        4 of 4 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1538 s
   PASS  routing      6 of 6 items passed, 1539 s
   PASS  clocks       32 of 32 items passed, 1561 s
   PASS  constrained  33 of 33 items passed, 1561 s
   PASS  exceptions   3 of 3 items passed, 1561 s
   PASS  sdc          43 of 43 items passed, 1562 s
   PASS  coverage     3 of 3 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 1735 s
   PASS  gatesim      24 of 24 items passed, 1773 s
   PASS  rtl          6 of 6 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 1929 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vcq: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks in make signoff
==============================

::

   VT PASS SLVT share 16.4% is within 35%
   XPROP PASS
   BIST PASS
   BIST PASS
   BIST PASS
   BIST PASS
   SCAN 0 of 24 chains failed
   SCAN PASS
   SCANPORTS PASS SDFHx1 with SE low does not depend on SI ((!D * !SE) + (!D * !SI) + (SE * !SI))
   SCANPORTS PASS every scan pin stays on the scan path
   CLOCK PASS at corner SS
   CLOCK PASS at corner FF
   SRAM u_cmdbuf_hi.g_macro.u_macro          raddr_in        64.8  PASS     u_cmdbuf.stale[40]$_SDFF_PN0_/QN -> u_cmdbuf_hi.g_macro.u_macro/raddr_in[3]
   SRAM u_cmdbuf_lo.g_macro.u_macro          raddr_in        71.0  PASS     u_cmdbuf.stale[40]$_SDFF_PN0_/QN -> u_cmdbuf_lo.g_macro.u_macro/raddr_in[3]
   SRAM worst slack 64.8 ps, limit 60.0 ps
   SRAM PASS
   ARCS PASS SS
   ARCS PASS TT
   ARCS PASS FF
   PINS PASS
   TOP PASS two copies on track, 3 corners timed from the views
   XPROP PASS
   check_floorplan: all checks passed

The 48 lines of the scan-port check that name each chain's
``scan_in`` and ``scan_out`` (all PASS) are left out above. The make
target printed no error. The scan, BIST and scan-shift
records of these checks are in ``runs/r26_tests.rst``.
