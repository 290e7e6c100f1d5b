.. ==================================================================
.. r28_layout.rst    Layout of the mended RTL, run r28
.. ==================================================================

=============================================
r28 Layout of the mended RTL (commit 814839a)
=============================================

r28 is the base flow (``make vt``) of commit ``814839a``: the RTL with the
register port's read data out of the core reset, ``OCCUPANCY`` counting
the intake and skid registers and the ``REVISION`` register, the outline
of release 1.1 and the chains ordered by clock net. The ECO round and the
Vt swap ran on it as on r26, and the hold fix (``make holdfix``) on the
Vt swap's routed database. The flow started from an empty ``build/``.

Synthesis gave 53,799 cells (12,315.1 um2 with the macros at their
Liberty area), against 52,832 for the frozen RTL. Placement reached
53% utilization of the core.

Timing by stage
===============

The table gives the slow-corner setup and the fast-corner hold of each
stage from the flow's reports, beside the build of release 1.1 (r26) and
the spare-cell layout (r27).

===============  =====================  =====================  =====================
Stage            1.1: setup SS/hold FF  r27: setup SS/hold FF  r28: setup SS/hold FF
===============  =====================  =====================  =====================
Placement        +53.2 ps / --          +56.1 ps / --          +67.1 ps / --
Clock tree       +27.2 ps / +14.1 ps    +0.6 ps / +14.9 ps     +8.7 ps / +14.0 ps
Global route     -3.7 ps / +8.0 ps      -35.9 ps / +13.4 ps    -49.3 ps / +14.8 ps
Final            -81.6 ps / +9.1 ps     -60.6 ps / +8.5 ps     -126.6 ps / +12.1 ps
ECO round        -49.3 ps / -12.2 ps    -40.2 ps / -22.2 ps    -61.9 ps / -0.1 ps
Vt swap          +4.3 ps / +5.3 ps      +3.1 ps / -9.7 ps      +1.1 ps / +4.5 ps
Hold fix         --                     --                     +2.2 ps / +8.0 ps
===============  =====================  =====================  =====================

The worst path at every stage up to the ECO round is the arbiter's loop
from the buffer's head state into ``u_cmdbuf.forward_from``, as in 1.1.
In the final database it runs from ``u_cmdbuf.head_sync[20]`` to
``u_cmdbuf.forward_from[85]`` (-126.6 ps at SS), with three weak drivers
on long wires along it (slews of 200 to 245 ps)::

   u_cmdbuf.head_sync[20]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   199.87 slew  140.80 delay
   _56094_/Y (AOI22x1_ASAP7_75t_SL)                            244.95 slew   86.75 delay
   _56954_/Y (AO21x1_ASAP7_75t_SL)                             214.23 slew   91.05 delay
   -126.62   slack (VIOLATED)

The clock tree step inserted 2,573 hold buffers. The ECO round upsized 68
slew drivers, split 29 clock-gate drivers and 4 long tree nets, resized
157 cells for setup and added 98 hold buffers, and estimated +15.1 ps of
setup at SS and +12.1 ps of hold at FF before its route.

The round's route ended with 0 markers, keeping the guides of 58,647
nets. Its extracted setup at SS was -61.9 ps (228 endpoints), 77 ps
below the estimate. The Vt swap then gave 143 cells a faster Vt and 8 a
slower one, and left nine setup paths short of its 3 ps target and one
hold path short of 5 ps::

   vt   143 cells swapped faster, 8 slower, 0 gate buffers slower; 9 setup paths and 1 hold paths below target
   vt   59132 logic cells, 9450 SLVT (16.0%)
   final  slow setup WNS      1.1 ps  TNS        0.0 ps  failing      0
   final  fast hold  WNS      4.5 ps  TNS        0.0 ps  failing      0

Hold at FF
==========

The worst hold path at FF (+4.4 ps in the final report, 0.6 ps short of
the specification's 5 ps) is a scan hop with no cell between the two
flops: ``u_cmdbuf.forward_from[118]`` on the ungated register tree (clock
at 154.4 ps) into the scan input of ``u_cmdbuf.g_queue[41].tail_entry[0]``
below the queue's tail gate (clock at 192.5 ps). It is the same kind of
hop that missed in r27: the chain leaves the free tree for a gated
subtree whose clock comes 38 ps later. The swap found no slower flavor
for the launching flop, which is a register of the AR loop.

Sign-off slack group on the Vt swap
===================================

Only the slack group of the sign-off command ran on the Vt swap's
database (``signoff run signoff/vcq.toml -D synth=base -D final=vt
--only slack``). It passed, 84 of 84 items, in all four modes at SS, TT and
FF on the sign-off command's own extraction. In the ``shift`` mode
``scan_en`` is timed as a scan input, with no case analysis. The worst
items, from ``build/signoff/r28-slack/report.json``::

   PASS  slack        84 of 84 items passed, 372 s
   setup/func/SS 0.001098 ns (at least 0), u_cmdbuf.head_sync[19]$_SDFF_PN0_/QN to u_cmdbuf.forward_from[33]$_SDFFE_PN0P_/D
   hold/func/SS 0.027576 ns (at least 0), u_cmdbuf.forward_from[118]$_SDFFE_PN0P_/QN to u_cmdbuf.g_queue[41].tail_entry[0]$_DFF_P_/SI
   hold/func/TT 0.015313 ns (at least 0), (same path)
   hold/func/FF 0.004464 ns (at least 0), (same path)
   setup/shift/SS 0.94768 ns (at least 0), u_regport.req_wdata[7]$_DFFE_PP_/QN to u_regs.access_wdata[7]$_DFFE_PP_/D

capture and bist give the same worst figures as func. The command's hold
limit is zero, so the group passes, but the specification's 5 ps hold
margin for flat timing (section 8.6) is missed at FF by 0.5 ps.

Hold fix
========

The hold fix (flow/tcl/hold_fix.tcl) read the Vt swap's routed database
with its extracted wires at SS, TT and FF, found 11 register pins below
its 8 ps target, all scan inputs of the command buffer, and put one RVT
BUFx2 in front of each. Setup at SS kept at least 993 ps on each of
them. Three of the 11 endpoint lines of its log and its summary::

   hold  u_cmdbuf.g_queue[41].tail_entry[0]$_DFF_P_/SI     4.5 ps ->   23.0 ps, setup 1033.7 ps ->  993.1 ps, 1 cells
   hold  u_cmdbuf.g_link[64].link_word[3]$_DFF_P_/SI       5.1 ps ->   15.7 ps, setup 1058.6 ps -> 1035.3 ps, 1 cells
   hold  u_cmdbuf.g_link[16].link_word[5]$_DFF_P_/SI       8.0 ps ->   19.1 ps, setup 1064.1 ps -> 1040.0 ps, 1 cells
   hold  delay cells 11 (BUFx2_ASAP7_75t_R), endpoints not mended 0, nets routed again 23
   hold  markers left 0

The figures after the arrows are estimates without the new wires. Only
the 11 new cells were placed. The first route stopped with DRT-1231 (no
access point) on the scan-enable pin of ``u_cmdbuf.head[336]``, next to
a new cell, on a net that the fix had not touched; with that net's wires
removed too (``HOLD_STRIP`` in flow/config.mk) the route of the 23 nets
ended with 0 markers after four passes (34 minutes on 12 threads, most
of it in the router's passes over the whole die). The final report of
the extracted database::

   final  slow setup WNS      2.2 ps  TNS        0.0 ps  failing      0
   final  slow hold  WNS     30.0 ps  TNS        0.0 ps  failing      0
   final  fast setup WNS    271.2 ps  TNS        0.0 ps  failing      0
   final  fast hold  WNS      8.0 ps  TNS        0.0 ps  failing      0

The design area is 13,711 um2 (55% of the core), 1 um2 more than after
the Vt swap. The whole sign-off of this database is in
runs/r28_signoff.rst.
