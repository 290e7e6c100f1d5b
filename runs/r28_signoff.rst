.. ==================================================================
.. r28_signoff.rst    Whole sign-off of run r28 after its hold fix
.. ==================================================================

=========================================================
r28 whole sign-off after the hold fix (commit 65e4fc9)
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` with the flow, views, bench and
constraints of commit ``65e4fc9``, on the hold fix's database of run r28
(runs/r28_layout.rst), into ``build/signoff/full``, then the project's
checks. The sign-off command ended with ``SIGNOFF FAIL``: the ``clocks``
group failed, and the project's clock check failed at SS. Every other
group of the command passed, and so did every project check that ran;
the run was stopped in the views' checks, once the clock misses had been
read (see below). r28 is therefore not signed off.

A first run, with the bench of commit ``814839a``, failed ``gatesim`` in 12
of 24 items: every run of the final netlist from the third random start
stopped at 18 ns with ``reg_rdata changed from 0xb77ee0ec to 0x4ac0a153
while reg_ack stayed low``. The bench judged the read data from the first
``mgmt_clk`` edge of the power-up reset, two edges before the reset
reaches the port's registers, where a random start can load the read
data register. Since the read data of the core has no core reset, that
value is no longer zero there. Commit ``65e4fc9`` judges it from three
edges into the first management reset on, as the bench already did for
``reg_ack``, and ``signoff run --only gatesim`` then passed 24 of 24.
That run was stopped before its other groups ended.

Groups
======

Copied from the console output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 988 s
   PASS  electrical   25 of 25 items passed, 989 s
   PASS  slack        84 of 84 items passed, 992 s
   PASS  corners      17 of 17 items passed, 992 s
   PASS  crossings    14 of 14 items passed, 1326 s
   PASS  coverage     3 of 3 items passed, 1762 s
   PASS  bench        16 of 16 items passed, 1903 s
   PASS  power        4 of 4 items passed, 2053 s
   PASS  macros       15 of 15 items passed, 2155 s
   PASS  constrained  33 of 33 items passed, 2389 s
   FAIL  clocks       28 of 32 items passed, 2390 s
           fail slew/func/TT: 72.028 ps (at most 60), u_queue_state.g_queue[61].weight_value[0]$_DFF_P_/CLK; 6 of 7786 pins over
           (the same in shift, capture and bist)
   PASS  exceptions   3 of 3 items passed, 2390 s
   PASS  sdc          43 of 43 items passed, 2392 s
   PASS  ir           2 of 2 items passed, 2422 s
   PASS  routing      6 of 6 items passed, 2508 s
   PASS  gatesim      24 of 24 items passed, 2519 s
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  rtl          6 of 6 items passed, 2702 s
   PASS  mutants      2 of 2 items passed, 2780 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL vcq (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Worst items of the slack group, from ``build/signoff/full/report.json``::

   setup/func/SS 0.002219 ns (at least 0), u_arbiter.sync_blocked[13]$_SDFFE_PN0P_/QN to u_cmdbuf.forward_from[33]$_SDFFE_PN0P_/D
   hold/func/SS 0.030001 ns (at least 0), u_cmdbuf.head[282]$_SDFFE_PN0P_/QN to u_cmdbuf.g_queue[8].tail_entry[2]$_DFF_P_/SI
   hold/func/TT 0.019099 ns (at least 0), u_cmdbuf.g_link[8].link_word[3]$_DFF_P_/QN to u_cmdbuf.g_link[10].link_word[5]$_DFF_P_/SI
   hold/func/FF 0.007999 ns (at least 0), u_cmdbuf.g_link[8].link_word[3]$_DFF_P_/QN to u_cmdbuf.g_link[10].link_word[5]$_DFF_P_/SI
   setup/shift/SS 0.94768 ns (at least 0), u_regport.req_wdata[7]$_DFFE_PP_/QN to u_regs.access_wdata[7]$_DFFE_PP_/D

The other modes give the same worst setup and hold as func, except setup
in shift. Hold keeps the specification's 5 ps margin at every corner
(+8.0 ps at FF). Other figures of the report: 53,781 cells after
synthesis, port skew 24.5 ps at SS (62.5 ps allowed), static drop 1.000%
on VDD and 1.698% on VSS, 90.6 mW on the workload run, 0 router markers,
0 shorts and 0 of 59,617 nets open.

Project checks
==============

The SLVT share (16.0%), four-state, memory test (clean and with each
planted fault), scan shift (24 chains of 323 to 324 flops), scan ports
and SRAM path (worst 90.2 ps at ``u_cmdbuf_hi`` read address, 60 ps
required) checks passed, and the views' arc check passed at SS and TT.
The run was stopped in the views' arc check at FF; the rest of the views'
checks, the four-state run on the RTL and the floorplan check did not
run. The clock check passed at FF and failed at SS::

   CLOCK insertion, 7689 flops                  351.9     350.0  FAIL
   CLOCK skew, flops                             70.8      80.0  PASS
   CLOCK insertion, flops and macros            351.9     350.0  FAIL
   CLOCK skew, flops and macros                  84.2      80.0  FAIL
   CLOCK flop latency min 281.1, mean 298.4, max 351.9 ps
   CLOCK u_qstate_owner.g_macro.u_macro/rclk     267.7     -30.7  FAIL

Cause
=====

Both misses sit on leaves that the ECO round added when it split the
drivers of loaded clock gates (``clkbuf_eco_twin_*`` and
``clkbuf_gate_twin_*``). A twin took flops of two groups of one queue's
configuration registers that lie 60 to 100 um apart, and drives one long
wire between them. ``clknet_eco_twin_20``, whose buffer stands at
x = 91.6 um, drives the four ``weight_value`` flops of queue 61 at
x = 140 um and two ``credit_value`` flops at x = 53 um, which gives the
72 ps slew at TT. ``clknet_gate_twin_14``, at x = 103.4 um, drives
``g_queue[31].credit_value[0]`` and ``[2]`` at x = 29 to 31 um, 17.6 ps
after their neighbours on ``clknet_gate_514``, which stands beside them
under the same gate. Those two flops set the 351.9 ps, and with it the
skew to the earliest macro clock pin.

runs.csv gives this database as ``r28_hold``. The clock fix that follows
from it is run r29 (runs/r29_clock.rst).
