.. ==================================================================
.. r25_eco.rst    Second ECO round, on the routed database of r24
.. ==================================================================

=====================================================================
r25 second ECO round, on the routed database of r24
=====================================================================

r25 runs the same round a second time (``make eco2``, flow of commit
``1f5c6ed``), on the routed database of r24 and its
extraction, so that the repair sees the routed wires of r24's own
changes. Its first attempt stopped at once: the round's clock step took
the names ``clkbuf_eco_twin_1`` and on for its new buffers, which r24 had
already given, and ``dbInst_create`` returned NULL. New buffers now take
the next free index. That changed an input of both rounds, so r24 was
run again; its final report came out the same to the last digit.

1 Repair
========

From r24's extracted state (setup -49.3 ps at SS, hold -12.2 ps at FF)
the round upsized 8 data-slew drivers, twinned 2 gate buffers, split 3
tree buffers on long nets, resized 35 cells, swapped pins on 17 and put
175 hold buffers in: 224 cells changed. Of 60,600 nets, 60,299 kept
their guides and 301 kept them beside new ones. Estimated, setup at SS
ended at +15.0 ps and hold at +24.6 ps at SS and +12.1 ps at FF. The
router converged to no marker in eight iterations and 40 minutes.

2 Extracted figures
===================

============================  ===========================  ===========================
Figure (extracted)            r24                          r25
============================  ===========================  ===========================
Setup at SS                   -49.3 ps, 318 endpoints      -43.2 ps, 202 endpoints,
                                                           TNS -1,861 ps
Hold at SS                    +4.7 ps                      -21.2 ps (14)
Hold at FF                    -12.2 ps (20)                -32.0 ps (119)
Clock at SS (check-clock)     333.8 ps, 49.5 ps (PASS)     382.9 ps, 115.0 ps (FAIL)
Clock at FF (check-clock)     214.4 ps, 38.9 ps (PASS)     246.3 ps, 82.9 ps (FAIL)
Router markers                0                            0
============================  ===========================  ===========================

Diagnosis
---------

The round split ``clkbuf_1_0_0_core_clk``, one level below the root,
whose two children were 28.8 ps of wire away: the buffer moved to the
first child and its twin to the second. Every flop below it took the
new routed wires of both, and the latest flop at SS went from 333.8 ps
to 382.9 ps, with skew from 49.5 ps to 115.0 ps. Hold then failed on
119 endpoints at FF, since the repair had judged hold on the estimate
of those new clock nets. Setup improved by 6.1 ps.

The rule that splits long tree nets was written for leaf-level nets
(r20's ``clkbuf_5_18__f``); near the root it moves the arrival of half
of the tree at once. Sign-off therefore reads r24, the first round.

What is open
------------

- The long-net split should be held to the tree's lower levels, or to
  nets whose children drive flops, in a round on a routed database that
  already passes the clock limits.
