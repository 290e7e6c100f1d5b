.. ==================================================================
.. r05_cts.rst    Clock tree with the macro pins on the register tree
.. ==================================================================

=========================================
r05 Clock tree and hold repair at SS, FF
=========================================

``make cts`` builds the ``core_clk`` tree from the south-centre pin on
the placed database of r04, with clock wires estimated on M5 and one
buffer size (BUFx12). The 24 macro clock pins are taken off the clock
net before the tree is built (``flow/tcl/clock.tcl``). Afterwards each
gets a leaf buffer of its own, driven from the branch that feeds the
nearest register leaf and sized so that its arrival meets the flops'
mean at SS (``flow/tcl/clock_macros.tcl``). The SDC is then read again
with the tree built, and setup and hold are repaired at both corners.
``mgmt_clk`` gets its own two-level tree. The tree builder reported::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 384 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3981 sinks.
   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0100]  Leaf buffers 344
   [INFO CTS-0102]  Path depth 5 - 6

The 384 "macro" sinks are the clock gates, which the tree builder puts
on a tree of their own and balances against the register tree with
delay buffers at the root.

1 Insertion delay
=================

The first tree, in LVT like the flops, missed the insertion limit at SS
(``make check-clock`` on a trial database)::

   CLOCK insertion, 7625 flops                  357.9     350.0  FAIL
   CLOCK insertion, flops and macros            370.3     350.0  FAIL

Every register path runs through eight buffer stages of about 22 ps
at SS, counted from the port, so a larger root buffer or larger clock
gates could not recover enough. Upsizing the 384 clock gates to ICGx3
gained 5 ps. The tree is now SLVT (``CTS_BUF_LIST`` in
``flow/config.mk``), which moved the whole distribution down by about
43 ps. The clock buffers are under 1% of the cells, so the SLVT share
barely moves.

The macro leaves were first sized on wire estimates that a resize had
dropped, and arrived up to 30 ps after the flops' mean. The sizing now
corrects each target by the wire delay of the previous estimate, in two
rounds. The pins on the north row remain up to 15 ps late, because the
nearest register leaf is 18 to 47 um away and the largest leaf buffer
is already used there.

The table below gives the clock check at each step.

=====================================  ============  ============  ============
Figure (SS, no derates)                LVT tree      SLVT, first   ``make cts``
=====================================  ============  ============  ============
Insertion, flops                       357.9 ps      312.7 ps      312.7 ps
Insertion, flops and macros            370.3 ps      319.5 ps      312.7 ps
Skew, flops                            51.4 ps       44.3 ps       44.3 ps
Skew, flops and macros                 63.8 ps       51.0 ps       44.3 ps
Macro pins against the flop mean       +6 to +38 ps  +2 to +30 ps  -2 to +15 ps
Insertion at FF, flops and macros      218.1 ps      195.7 ps      194.0 ps
Skew at FF, flops and macros           46.2 ps       34.8 ps       33.1 ps
=====================================  ============  ============  ============

2 Hold
======

Hold is repaired at SS and FF together after the tree, with a margin
of 10 ps (``HOLD_SLACK_MARGIN``). The margin had been written as 0.02,
which the repair reads in the Liberty's unit, ps, so it was nothing.
No extra margin is set at the macro inputs, because their Liberty
already asks for 50 ps of hold at every input pin at every corner, and
the sign-off timing applies it::

   [INFO RSZ-0046] Found 2394 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2788 hold buffers.

Most of the endpoints are scan inputs, where a chain's QN drives the
next SI directly across up to 44 ps of skew. The four worst (about
-214 ps) are the lockup latches, which the flow SDC times from the
falling edge of ``mgmt_clk`` against the core clock at its functional
period. The buffers added 1.5% of cell area.

The stage's own summary (``reports/.../4_cts_timing.rpt``, estimated
wires, SDC derates) is given below.

======  =========  ========  ===========================
Corner  Setup      Hold      Hold at macro inputs
======  =========  ========  ===========================
SS      +26.0 ps   +19.0 ps  +70.3 ps
FF      +311.1 ps  +9.6 ps   +10.4 ps
======  =========  ========  ===========================

3 Open after this run
=====================

``make check-sram`` on the tree's database found the command buffer's
read address 11 ps short of the 60 ps SRAM margin::

   SRAM u_cmdbuf_lo.g_macro.u_macro  raddr_in  49.1  FAIL
   SRAM FAIL 2 pin groups below 60.0 ps or untimed

The repair after global routing therefore sees a setup uncertainty of
97 ps (37 ps plus the 60 ps margin) at every macro clock pin
(``flow/tcl/macro_margin.tcl``), so it repairs these paths. The SS
setup slack dropped from +62 ps at placement to +26 ps with the
propagated tree. All slack figures rest on the typical-only macro
models and are estimates.
