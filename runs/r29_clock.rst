.. ==================================================================
.. r29_clock.rst    Clock leaves and hold in the hold fix, run r29
.. ==================================================================

=====================================================
r29 Clock leaves and hold on r28's Vt swap
=====================================================

r29 runs the hold fix with its clock section (flow/tcl/hold_fix.tcl) on
the Vt swap's routed database of run r28, to mend the two clock misses of
r28's sign-off (runs/r28_signoff.rst): clock slew at TT of 72.0 ps on 6
pins, and insertion of 351.9 ps and skew of 84.2 ps at SS in the clock
check. Each pass reads its database with the extracted wires at SS, TT
and FF, changes clock leaves, puts delay cells at hold misses, routes
the changed nets incrementally (12 threads) and extracts again.

First try, commit cb1a814
=========================

The first pass moved 12 flops to a nearer leaf of their clock gate and
split 15 leaves, every one of them a twin that the ECO round had added
(``clknet_eco_twin_*``), whose six flops lay in two groups 58 to 98 um
apart::

   clock split clknet_eco_twin_20       4 of 6 flops, groups 86.3 um apart, new clockfix_1315985 on clknet_gate_638
   clock u_queue_state.g_queue[30].credit_value[7]$_DFF_P_   362.0 ps, moved from clknet_gate_twin_13 to clknet_gate_510 (latest there 347.8 ps, 7.6 um away)
   clock flops moved to a nearer leaf 12, leaves split 15
   hold  delay cells 11 (BUFx2_ASAP7_75t_R), endpoints not mended 0, nets routed again 80
   hold  markers left 0

The arrivals in these lines carry the flow constraints' derates, so they
read about 5% above the clock check's. The route ended with 0 markers
after seven passes of the router (33 minutes). The final report::

   final  slow setup WNS      1.0 ps  TNS        0.0 ps  failing      0
   final  slow hold  WNS     13.3 ps  TNS        0.0 ps  failing      0
   final  fast setup WNS    271.2 ps  TNS        0.0 ps  failing      0
   final  fast hold  WNS      0.0 ps  TNS        0.0 ps  failing      0

The project's clock check on that database passed at both corners::

   CLOCK insertion, 7689 flops                  342.7     350.0  PASS
   CLOCK skew, flops                             61.6      80.0  PASS
   CLOCK insertion, flops and macros            342.7     350.0  PASS
   CLOCK skew, flops and macros                  75.3      80.0  PASS
   CLOCK PASS at corner SS
   CLOCK insertion, 7689 flops                  220.0     350.0  PASS
   CLOCK skew, flops                             52.6      80.0  PASS
   CLOCK PASS at corner FF

Hold at FF fell from +8.0 to 0.0 ps, since the hold pass had timed the
changed clock nets without their wires. A second pass of the fix on the
first pass's extracted database was therefore added (``make holdfix2``).
Its first try found 8 scan inputs below 8 ps (worst 0.0 ps, at
``u_queue_state.g_queue[2].credit_value[2]``), but its clock section
undid the first pass: it moved the four ``weight_value`` flops of queue
61 from their new leaf back to the twin 53 um away, which the first pass
had left clocked earlier, and then split that twin again, and it moved
five flops of queue 60 to a twin 45 to 51 um away. The rule chose the
nearest sibling leaf, but not one nearer than the flop's own. That try
was stopped before its route.

Second try, commit 0763643
==========================

A flop now moves only to a sibling leaf whose buffer stands nearer to it
than its own. Both passes ran again from the Vt swap's database.

The first pass (``make holdfix``, 42 minutes) made the same 12 moves and
15 splits as before, since each of those moves went to a leaf nearer the
flop, and ended with the same final report (setup +1.0 ps at SS, hold
+13.3 ps at SS and 0.0 ps at FF, 0 markers, 13,714 um2).

The second pass (``make holdfix2``) on the first pass's extracted
database moved five ``credit_value`` flops of queue 60 to the leaf
``clknet_eco_twin_19``, 45 to 51 um away but nearer than their own, split
no leaf, and put one delay cell at each of 10 scan inputs below 8 ps::

   hold  u_queue_state.g_queue[2].credit_value[2]$_DFF_P_/SI     0.0 ps ->   17.0 ps, setup 1047.9 ps -> 1009.2 ps, 1 cells
   hold  u_queue_state.g_queue[51].weight_value[0]$_DFF_P_/SI    2.5 ps ->   13.3 ps, setup 1071.0 ps -> 1047.1 ps, 1 cells
   hold  u_cmdbuf.g_link[10].link_word[5]$_DFF_P_/SI             8.0 ps ->   18.9 ps, setup 1058.3 ps -> 1034.1 ps, 1 cells

Its route of the 23 changed nets ended with 0 markers after four passes
of the router (42 minutes in all). The final report::

   final  slow setup WNS      0.8 ps  TNS        0.0 ps  failing      0
   final  slow hold  WNS     25.0 ps  TNS        0.0 ps  failing      0
   final  fast setup WNS    271.1 ps  TNS        0.0 ps  failing      0
   final  fast hold  WNS      8.2 ps  TNS        0.0 ps  failing      0

The design area is 13,715 um2. The project's clock check on it passed at
both corners: insertion 342.7 ps and skew 75.4 ps with the macro pins at
SS, 220.0 ps and 58.2 ps at FF. The sign-off command's clocks group,
started on the first pass's database, was stopped unfinished when the
session ended, so the clock slew at TT has not been measured on r29.

Open
====

- The views, the whole sign-off and the project's checks on the second
  pass (``make signoff``). The clock slew at TT is not measured on r29.
- A move to a leaf 45 to 51 um away, as in the second pass, can bring
  back the long leaf wires that the split removed. The rule bounds the
  distance only by the flop's own leaf.

Both open items were then measured in the whole sign-off of r29
(runs/r29_signoff.rst): the clock slew at TT was 52.8 ps, 0 of 7,786
pins over 60 ps, and the clock check passed there.
