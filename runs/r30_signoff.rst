.. ==================================================================
.. r30_signoff.rst    Whole sign-off of run r30, release 1.2
.. ==================================================================

=========================================================
r30 whole sign-off, the layout of release 1.2
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` with the flow, views, bench and
constraints of commit ``d4f7c5a`` (views rebuilt from this database and
committed first), on the pin stage's database of run r30
(runs/r30_pins.rst), into ``build/signoff/full``, then the project's
checks. The sign-off command ended with ``SIGNOFF PASS vcq: 29 passed``
and wrote its figures to ``runs/signoff.csv``. Every project check
passed except the bad-input part of the views' check (below), which
failed the target.

Groups
======

Copied from the console output (groups that do not apply left out:
frozen, antenna, levels, faults, record)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  crossings    14 of 14 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 922 s
   PASS  electrical   25 of 25 items passed, 924 s
   PASS  slack        84 of 84 items passed, 927 s
   PASS  corners      17 of 17 items passed, 927 s
   PASS  bench        16 of 16 items passed, 1572 s
   PASS  macros       15 of 15 items passed, 1767 s
   PASS  coverage     3 of 3 items passed, 1768 s
   PASS  power        4 of 4 items passed, 2258 s
   PASS  routing      6 of 6 items passed, 2263 s
   PASS  gatesim      24 of 24 items passed, 2387 s
   PASS  drc          3 of 3 items passed, 2407 s
   PASS  ir           2 of 2 items passed, 2447 s
   PASS  constrained  33 of 33 items passed, 2565 s
   PASS  clocks       32 of 32 items passed, 2565 s
   PASS  exceptions   3 of 3 items passed, 2565 s
   PASS  sdc          43 of 43 items passed, 2567 s
   PASS  rtl          6 of 6 items passed, 2615 s
   PASS  mutants      2 of 2 items passed, 2664 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vcq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst items of the slack and clocks groups, from
``build/signoff/full/report.json``::

   setup/func/SS 0.001066 ns (at least 0), u_cmdbuf.head_sync[13]$_SDFF_PN0_/QN to u_cmdbuf.forward_from[33]$_SDFFE_PN0P_/D
   output_setup/func/SS 0.082264 ns (at least 0), u_core_reset.stage[1]$_DFF_P_/QN to err_valid
   hold/func/SS 0.02501 ns (at least 0), u_queue_state.g_queue[3].credit_value[0]$_DFF_P_/QN to u_queue_state.g_queue[1].credit_value[0]$_DFF_P_/SI
   hold/func/TT 0.018511 ns (at least 0), u_queue_state.g_queue[3].credit_value[0]$_DFF_P_/QN to u_queue_state.g_queue[1].credit_value[0]$_DFF_P_/SI
   hold/func/FF 0.008212 ns (at least 0), u_cmdbuf.g_link[20].link_word[6]$_DFF_P_/QN to u_cmdbuf.g_link[29].link_word[6]$_DFF_P_/SI
   setup/shift/SS 0.9477 ns (at least 0), u_regport.req_wdata[7]$_DFFE_PP_/QN to u_regs.access_wdata[7]$_DFFE_PP_/D
   slew/func/TT 52.766 ps (at most 60), u_queue_state.g_queue[58].weight_value[3]$_DFF_P_/CLK; 0 of 7786 pins over
   port_skew/func/SS/core_clk 0.024108 ns (at most 0.0625), u_cmdbuf.g_link[83].link_word[6]$_DFF_P_/CLK at 0.3179, mean 0.2938; 0 of 873 port registers over

The other modes give the same worst setup and hold as func, except setup
in shift. Other figures of the report: 53,781 cells after synthesis,
static drop 1.000% on VDD and 1.698% on VSS, 90.6 mW on the workload
run, 0 router markers, 0 shorts and 0 of 59,642 nets open; the DRC deck
ran on 55 of the die's 273 windows.

Project checks
==============

Clock check::

   CLOCK corner    SS
   CLOCK insertion, 7689 flops                  342.7     350.0  PASS
   CLOCK skew, flops                             61.5      80.0  PASS
   CLOCK insertion, flops and macros            342.7     350.0  PASS
   CLOCK skew, flops and macros                  75.3      80.0  PASS
   CLOCK flop latency min 281.2, mean 298.8, max 342.7 ps
   CLOCK corner    FF
   CLOCK insertion, 7689 flops                  220.0     350.0  PASS
   CLOCK skew, flops                             52.5      80.0  PASS
   CLOCK insertion, flops and macros            220.0     350.0  PASS
   CLOCK skew, flops and macros                  58.2      80.0  PASS
   CLOCK flop latency min 167.5, mean 179.9, max 220.0 ps

SRAM paths (worst 89.9 ps at ``u_cmdbuf_hi``'s read address, 60 ps
required), SLVT share (16.0%), four-state on the netlist and on the RTL,
memory test clean and with each planted fault, scan shift through 24
chains of 323 and 324 flops (runs/r30_tests.rst), scan ports and
floorplan passed. Of the views' checks, the arcs at SS, TT and FF, the
pins, the test top and the LEF comparison with release 1.1 passed::

   LEF PASS outline, signal pins and supply pins the same as build/views/check/lef/release.lef
   TOP PASS two copies on track, 3 corners timed from the views at the specification's budgets

The check's first bad input did not fail the test top::

   slow arc: build/views/check/fail/slow_setup/vcq_ss.lib, in_full[63] rising_edge cell_rise +100 ps
   TOP SS setup worst slack     78.1 ps from u_east/err_valid to east_err_valid
   NOT FAILED AS EXPECTED (exit 0, pattern 'TOP FAIL SS setup slack -[0-9.]+ ps below 0\.0 ps from u_(west|east)/in_full\[63\]'): ...

The two bad inputs were sized to release 1.1's views, whose
``in_full[63]`` clock-to-output was 875.7 ps at SS and 1.44 fF, against
695.4 ps on r30's. In the test top on r30's views, ``in_full[63]`` keeps
229.5 ps of setup slack at SS and ``reg_wdata[29]`` 20.9 ps of hold slack
at FF, so 100 ps and 15 ps could not fail it. Commit ``824733c`` makes them
300 ps and 18 ps, and ``make check-views`` then passed on the same
database, the views rebuilt equal to the committed ones::

   expected failure: TOP FAIL SS setup slack -70.5 ps below 0.0 ps from u_east/in_full[63] to east_in_full[63], see above and build/views/check/fail/slow_setup/top_timing.txt
   expected failure: TOP FAIL FF hold slack 2.9 ps below 5.0 ps from east_reg_wdata[29] to u_east/reg_wdata[29], see above and build/views/check/fail/slow_hold/top_timing.txt
   expected failure: ARCS FAIL SS: 1457 arcs disagree or are missing
   expected failure: PINS in_valid: LEF pin on M5 (vertical) at the west edge
   expected failure: TOP FAIL u_west cannot be placed R0 with its pins on track (MPL-0005)
   expected failure: LEF FAIL 1 differences from build/views/vcq.lef
   expected failure: VIEWS FAIL the views constraints constraints/func.sdc still set a driving cell: ...

Release run
===========

``signoff run signoff/vcq.toml -D synth=base -D final=pins --release``
at commit ``302d6a6`` (``runs/signoff.csv`` of this run committed), into
``build/signoff/release``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vcq: 30 passed; not applicable: frozen, antenna, levels, faults

