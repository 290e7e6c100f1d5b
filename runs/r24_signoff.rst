.. ==================================================================
.. r24_signoff.rst    Whole sign-off and release run of run r24
.. ==================================================================

=====================================================
r24 whole sign-off and release run (commit e53d2e7)
=====================================================

The group lines of the two runs, copied from their console output:
``make signoff SIGNOFF_FLAGS=--record`` (``signoff run signoff/vcq.toml``
into ``build/signoff/full``, then the project's checks) and
``signoff run signoff/vcq.toml --release`` into ``build/signoff/release``,
both on the routed database of run r24.

Whole sign-off
==============

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  parasitics   3 of 3 items passed, 444 s
   PASS  electrical   25 of 25 items passed, 445 s
   OPEN  slack        73 of 84 items passed, 447 s
           fail setup/func/SS: -0.049253 ns (at least 0), u_cmdbuf.forward_from[92]$_SDFFE_PN0P_/QN to u_cmdbuf.stale[9]$_SDFF_PN0_/D; 304 of 16916 endpoints miss, by 4.371 ns in all [open: setup at SS misses by 49.3 ps on the u_cmdb
           fail hold/func/TT: -0.004974 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 2 of 16911 endpoints miss, by 0.009642 ns in all [open: setup 
           fail hold/func/FF: -0.012232 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 20 of 16911 endpoints miss, by 0.08336 ns in all [open: setup 
           fail hold/shift/TT: -0.004974 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 2 of 16909 endpoints miss, by 0.009642 ns in all [open: setup
           fail hold/shift/FF: -0.012232 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 20 of 16909 endpoints miss, by 0.08336 ns in all [open: setup
           fail setup/capture/SS: -0.049253 ns (at least 0), u_cmdbuf.forward_from[92]$_SDFFE_PN0P_/QN to u_cmdbuf.stale[9]$_SDFF_PN0_/D; 304 of 16914 endpoints miss, by 4.371 ns in all [open: setup at SS misses by 49.3 ps on the u_c
           fail hold/capture/TT: -0.004974 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 2 of 16909 endpoints miss, by 0.009642 ns in all [open: set
           fail hold/capture/FF: -0.012232 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 20 of 16909 endpoints miss, by 0.08336 ns in all [open: set
           fail setup/bist/SS: -0.049253 ns (at least 0), u_cmdbuf.forward_from[92]$_SDFFE_PN0P_/QN to u_cmdbuf.stale[9]$_SDFF_PN0_/D; 303 of 16914 endpoints miss, by 4.366 ns in all [open: setup at SS misses by 49.3 ps on the u_cmdb
           fail hold/bist/TT: -0.004974 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 2 of 16909 endpoints miss, by 0.009642 ns in all [open: setup 
           fail hold/bist/FF: -0.012232 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 20 of 16909 endpoints miss, by 0.08336 ns in all [open: setup 
   PASS  corners      17 of 17 items passed, 447 s
   PASS  crossings    12 of 12 items passed, 727 s
   PASS  macros       15 of 15 items passed, 954 s
   PASS  coverage     3 of 3 items passed, 965 s
   PASS  exceptions   3 of 3 items passed, 1017 s
   PASS  constrained  33 of 33 items passed, 1017 s
   PASS  clocks       32 of 32 items passed, 1018 s
   PASS  sdc          43 of 43 items passed, 1018 s
   PASS  bench        16 of 16 items passed, 1262 s
   PASS  power        4 of 4 items passed, 1315 s
   PASS  routing      6 of 6 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  gatesim      24 of 24 items passed, 1420 s
   PASS  ir           2 of 2 items passed, 1438 s
   PASS  rtl          6 of 6 items passed, 1521 s
   PASS  mutants      2 of 2 items passed, 1574 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vcq (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

Release run
===========

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 219 s
   PASS  crossings    12 of 12 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 772 s
   PASS  macros       15 of 15 items passed, 930 s
   PASS  power        4 of 4 items passed, 955 s
   PASS  parasitics   3 of 3 items passed, 1045 s
   PASS  electrical   25 of 25 items passed, 1046 s
   FAIL  slack        73 of 84 items passed, 1049 s
           fail setup/func/SS: -0.049253 ns (at least 0), u_cmdbuf.forward_from[92]$_SDFFE_PN0P_/QN to u_cmdbuf.stale[9]$_SDFF_PN0_/D; 304 of 16916 endpoints miss, by 4.371 ns in all [open: setup at SS misses by 49.3 ps on the u_cmdb
           fail hold/func/TT: -0.004974 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 2 of 16911 endpoints miss, by 0.009642 ns in all [open: setup 
           fail hold/func/FF: -0.012232 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 20 of 16911 endpoints miss, by 0.08336 ns in all [open: setup 
           fail hold/shift/TT: -0.004974 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 2 of 16909 endpoints miss, by 0.009642 ns in all [open: setup
           fail hold/shift/FF: -0.012232 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 20 of 16909 endpoints miss, by 0.08336 ns in all [open: setup
           fail setup/capture/SS: -0.049253 ns (at least 0), u_cmdbuf.forward_from[92]$_SDFFE_PN0P_/QN to u_cmdbuf.stale[9]$_SDFF_PN0_/D; 304 of 16914 endpoints miss, by 4.371 ns in all [open: setup at SS misses by 49.3 ps on the u_c
           fail hold/capture/TT: -0.004974 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 2 of 16909 endpoints miss, by 0.009642 ns in all [open: set
           fail hold/capture/FF: -0.012232 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 20 of 16909 endpoints miss, by 0.08336 ns in all [open: set
           fail setup/bist/SS: -0.049253 ns (at least 0), u_cmdbuf.forward_from[92]$_SDFFE_PN0P_/QN to u_cmdbuf.stale[9]$_SDFF_PN0_/D; 303 of 16914 endpoints miss, by 4.366 ns in all [open: setup at SS misses by 49.3 ps on the u_cmdb
           fail hold/bist/TT: -0.004974 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 2 of 16909 endpoints miss, by 0.009642 ns in all [open: setup 
           fail hold/bist/FF: -0.012232 ns (at least 0), u_queue_state.g_queue[20].index_value[3]$_SDFF_PN0_/QN to u_queue_state.g_queue[52].index_value[9]$_SDFF_PN0_/SI; 20 of 16909 endpoints miss, by 0.08336 ns in all [open: setup 
   PASS  corners      17 of 17 items passed, 1049 s
   PASS  coverage     3 of 3 items passed, 1050 s
   PASS  bench        16 of 16 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1340 s
   PASS  routing      6 of 6 items passed, 1424 s
   PASS  drc          3 of 3 items passed, 1808 s
   PASS  gatesim      24 of 24 items passed, 1818 s
   PASS  constrained  33 of 33 items passed, 1836 s
   PASS  clocks       32 of 32 items passed, 1836 s
   PASS  exceptions   3 of 3 items passed, 1836 s
   PASS  sdc          43 of 43 items passed, 1838 s
   PASS  rtl          6 of 6 items passed, 1947 s
   PASS  mutants      2 of 2 items passed, 2076 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL vcq (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

Project checks in make signoff
==============================

::

   VT PASS SLVT share 16.3% is within 35%
   XPROP PASS
   BIST PASS
   BIST PASS
   BIST PASS
   BIST PASS
   SCAN 0 of 24 chains failed
   SCAN PASS
   CLOCK PASS at corner SS
   CLOCK PASS at corner FF
   SRAM u_cmdbuf_hi.g_macro.u_macro          raddr_in        23.5  FAIL     u_cmdbuf.stale[46]$_SDFF_PN0_/QN -> u_cmdbuf_hi.g_macro.u_macro/raddr_in[4]
   SRAM u_cmdbuf_lo.g_macro.u_macro          raddr_in        27.0  FAIL     u_cmdbuf.stale[46]$_SDFF_PN0_/QN -> u_cmdbuf_lo.g_macro.u_macro/raddr_in[4]
   SRAM worst slack 23.5 ps, limit 60.0 ps
   SRAM FAIL 2 pin groups below 60.0 ps or untimed
   ARCS PASS SS
   ARCS PASS TT
   ARCS PASS FF
   PINS PASS
   TOP PASS two copies on track, 3 corners timed from the views
   XPROP PASS
   check_floorplan: all checks passed
