.. ==================================================================
.. r20_route.rst    Leaf-net splits, detailed route, ECO round and sign-off of r20
.. ==================================================================

=====================================================================
r20 Leaf-net splits, detailed route, ECO round and sign-off
=====================================================================

r20 is r19's placement with the clock changes that ``runs/r19_route.rst``
calls for (flow of commit ``d0a52a8``): once the gates and the macro
leaves hang on the tree, each leaf driver whose net reaches a load more
than 10 ps away is split in two, and each gate whose flops stay over the
slew bar gets a twin of its last buffer. It was routed in detail on 12
threads, taken through the ECO round, which did not complete. No sign-off was
run on r20.

1 Tree and global route
=======================

The tree step split two leaf drivers, ``clkbuf_5_5__f`` (11.6 ps to its
farthest leaf) and ``clkbuf_5_16__f`` (15.4 ps), into halves of 1.3 to
2.6 ps, and two queue-state gates, which brought the worst gate slew on
estimated wires from 72.8 ps to 54.6 ps.

==========================  ===================  ===================
Figure (global route)       r19                  r20
==========================  ===================  ===================
Setup at SS                 +0.6 ps              -3.7 ps, 5 endpoints
Hold at SS, FF              +29.4 ps, +13.7 ps   +27.8 ps, +8.0 ps
Overflow                    0                    0
M5, M6 usage                18.90%, 30.85%       18.41%, 30.61%
Area                        13,751 um2 (55%)     13,736 um2 (55%)
Clock at SS (estimate)      332.9 ps, 39.6 ps    332.9 ps, 39.6 ps
Clock at FF (estimate)      208.4 ps, 32.5 ps    207.2 ps, 31.3 ps
==========================  ===================  ===================

2 Detailed route
================

The router ran its 64 iterations and stopped with one marker left: an M2
spacing between net ``_39028_`` and the macro ``u_vasid_bank2``, on the
same net in each of its last 50 iterations. The ECO round routes the nets
that carry a marker again.

On extracted wires, before the ECO round, the clock check gave 353.5 ps
of insertion and 62.2 ps of skew at SS (FAIL by 3.5 ps) and 235.9 ps and
61.4 ps at FF. The flow's final report gave setup at SS of -81.6 ps on
700 endpoints and hold of +11.4 ps at SS and +9.1 ps at FF.

The 52 latest flops hang on the six leaves of ``clkbuf_5_18__f``, whose
net reached them 7.7 ps away on estimated wires and 36.4 ps away on
extracted ones, over hops of 18 to 39 um: the 10 ps rule of the tree
step did not foresee this net. Its leaf buffers took 38 ps against 28 ps
estimated, from the slower slew at their inputs.

3 ECO round
===========

The round (``flow/tcl/eco.tcl``, with ``eco_slew.tcl`` and
``eco_clock.tcl``) did, in order:

- data slew: 558 pins over 288 ps on extracted wires (worst 359.0 ps)
  came down to 5 pins, worst 301.9 ps, with 38 drivers upsized;
- clock slew: 20 buffers that drove flops with more than 55 ps at SS got
  a twin each, worst 123.2 ps before;
- four leaf drivers whose routed net reached a leaf more than 20 ps away
  got BUFx24, which took 1.6 ps off the leaves of ``clkbuf_5_18__f``;
- setup by sizing and pin swaps (58 cells resized, 15 pin swaps) and
  hold (12 buffers).

Detailed routing then stopped three times with DRT-1231, a pin without an
access point, always the scan enable of ``u_cmdbuf.g_link[80].link_word[2]``
in the link region: with the nets of every cell within 1 um of a changed
cell routed again, with every signal net stripped, and with padded moves.
The round then moved the cell that the router names and routed its
neighbourhood again. The router went on, but kept 22,076 markers
through 60 iterations, and with the round's 7,370 nets stripped again
before the retry it started from the same 53,095 markers. The retry does
not route from a clean state after the stop, and the database of the
round is not usable.

=========  ==========================================  ==========================
Attempt    Change                                      Result
=========  ==========================================  ==========================
1          Nets of the changed cells routed again      DRT-1231 after 6 min
2          Nets of cells within 1 um routed again;     DRT-1231 after 7 min
           on a stop, every signal net stripped        again, on the same pin
3          Moved cells keep a free site on each side   DRT-1231 on the same pin
4          The named cell moved, its neighbourhood     22,076 markers that stay
           routed again                                through 60 iterations
5          As 4, with the round's nets stripped again  53,095 markers after the
                                                       first iteration; stopped
=========  ==========================================  ==========================

What is open
------------

- The ECO round on r20: the stop on ``u_cmdbuf.g_link[80].link_word[2]``
  comes after the sizing, clock and hold changes in the link region, and
  which of them takes the pin's access is not yet found. The next step is
  to find it on the placed database of the round, before routing, with
  the router's pin access alone.
- Clock insertion: 353.5 ps at SS on the routed tree before the round,
  from one leaf net whose routed delay the estimate misses by 29 ps. The
  tree step should judge leaf nets by their routed length as well.
- Setup at SS (-81.6 ps before the round), data slew and clock slew wait
  for the round.
