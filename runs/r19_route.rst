.. ==================================================================
.. r19_route.rst    Leaf moves and fanout repair, r19 through detailed route
.. ==================================================================

==============================================================
r19 Leaf moves and fanout repair, through detailed route
==============================================================

r19 is r18's placement (the denser grid) with three changes of the flow
of commit ``5d80fe5``, all from the diagnosis of ``runs/r18_route.rst``
and of r17's data slew:

- after the tree is built, a register leaf whose flops arrive late moves
  to a nearer leaf driver (``flow/tcl/clock_leaves.tcl``);
- each gate chain is sized on bare wires plus the slew that the wires
  added at the last estimate;
- the repair after global route splits nets of more than 32 loads and
  keeps a fifth of the slew limit in hand (``flow/tcl/route_layers.tcl``).

It was routed in detail on 12 threads (``make route final``). It was not
taken through the ECO round; its timing, clocks and slew were judged by
``signoff run --only slack,clocks,electrical`` on the final database and
by the project's clock check.

1 Tree and global route
=======================

The leaf moves took 16 leaves to nearer drivers, eight of them from the
driver that r18 had 50 um away; a second round widened the spread and
was taken back (``4_clock_leaves.rpt``). The global-route repair found
485 nets over 32 loads and 70 slew misses, and put 810 buffers on 555
nets.

==========================  ===================  ===================
Figure (global route)       r18                  r19
==========================  ===================  ===================
Setup at SS                 0.0 ps               +0.6 ps
Hold at SS, FF              +28.6 ps, +14.6 ps   +29.4 ps, +13.7 ps
Overflow                    0                    0
M5, M6 usage                18.08%, 30.83%       18.90%, 30.85%
Area                        13,692 um2 (55%)     13,751 um2 (55%)
Clock at SS (estimate)      332.0 ps, 40.2 ps    332.9 ps, 39.6 ps
==========================  ===================  ===================

2 Detailed route and extracted figures
======================================

The router converged to no marker in eight iterations and 31 minutes.

===================================  ===================  ===================
Figure (extracted)                   r18                  r19
===================================  ===================  ===================
Clock insertion, skew at SS          400.1 ps, 109.3 ps   345.4 ps, 69.2 ps
Clock insertion, skew at FF          --                   222.3 ps, 56.8 ps
Setup at SS (flow's final report)    -82.2 ps, 627        -87.5 ps, 381
Hold at FF (flow's final report)     -5.1 ps              +4.3 ps
Data slew at SS (sign-off)           --                   127 pins, worst 345 ps
===================================  ===================  ===================

The clock check passed at both corners.

Diagnosis
---------

The worst setup path at sign-off, ``u_cmdbuf.forward_from[51]`` to
``u_cmdbuf.stale[12]``, is launched from a leaf of
``clkbuf_5_16__f_core_clk_regs`` at 346 ps and captured at 274 ps: the
one long leaf net that the moves did not shorten (15.4 ps of estimated
wire, 38.1 ps routed in r18). Its leaf buffer alone took 74 ps.

After the leaf moves, the macro leaves were hung on the tree, and two of
them, 39 and 53 um out, joined the leaf net of
``clkbuf_5_13__f_core_clk_regs``, which made that branch 22 ps later
than at the moves (332.9 ps against 315.3 ps at the latest flop).

All 127 data pins over the slew limit lie behind the new fanout buffers:
six nets of 33 loads each driven by a BUFx2 or BUFx3, whose slew had
passed on global-route wires.

Fixes, in r20
-------------

- Every leaf driver whose net reaches a load more than 10 ps away is
  split in two once the gates and macro leaves hang on the tree.
- The two gates whose flops stay over the slew bar with the largest
  buffer get a twin of their last buffer.
- The ECO round upsizes the driver of each data pin over 288 ps on
  extracted wires, one size a round (``flow/tcl/eco_slew.tcl``). On
  r19's final database it brought 640 pins over 288 ps (worst 345.3 ps)
  to 3 pins, worst 297.2 ps, by upsizing 39 drivers.
