.. ==================================================================
.. r24_eco.rst    First ECO round on r20 with gate-buffer twins in place
.. ==================================================================

=====================================================================
r24 ECO round on r20, with each gate-buffer twin beside its buffer
=====================================================================

r24 is r23's round (``runs/r23_eco.rst``) with one change, in the flow of
commit ``b08d988``: a clock buffer below a clock gate whose flops see
over 55 ps of slew at SS gets its twin beside it, on the same input, and
stays where it is. In r23 the buffer moved to the centre of its half of
the flops, which lengthened the routed net ahead of it, and the
queue-index flops of ``g_queue[37]`` arrived late.

1 Repair
========

The repair took the same steps as r23: 38 data-slew drivers upsized, 20
gate buffers twinned, four long tree nets split, 126 cells resized (118
up, 8 to a faster Vt), pins swapped on 26 and 311 hold buffers. Only 471
cells changed, against 491, since the 20 split buffers no longer move.
Estimated, setup at SS ended at +15.5 ps and hold at +19.9 ps at SS and
+12.0 ps at FF, as in r23.

Of the 60,265 nets, 59,571 kept their guides and 694 kept them beside new
ones. The router converged to no marker in eight iterations and 33
minutes on 12 threads.

2 Extracted figures
===================

From the flow's final report on its extraction, and the project's clock
check on the routed database.

============================  ===========================  ===========================
Figure (extracted)            r23                          r24
============================  ===========================  ===========================
Setup at SS                   -47.8 ps, 206 endpoints,     -49.3 ps, 318 endpoints,
                              TNS -2,707 ps                TNS -4,645 ps
Hold at SS                    -16.3 ps (2)                 +4.7 ps
Hold at FF                    -19.7 ps (20)                -12.2 ps (20)
Clock at SS (check-clock)     362.0 ps, 77.3 ps (FAIL)     333.8 ps, 49.5 ps (PASS)
Clock at FF (check-clock)     228.0 ps, 53.8 ps (PASS)     214.4 ps, 38.9 ps (PASS)
Mean flop arrival SS, FF      310.1 ps, 190.4 ps           309.8 ps, 190.4 ps
Read address (check-sram)     41.6 ps, 47.7 ps of 60 ps    23.5 ps, 27.0 ps of 60 ps
                              (FAIL)                       (FAIL), from
                                                           ``u_cmdbuf.stale[46]``
Router markers                0                            0
============================  ===========================  ===========================

Diagnosis
---------

With the gate buffers left in place, insertion at SS fell by 28.2 ps and
skew by 27.8 ps, and both corners pass the clock limits with 16 ps and
30 ps to spare. Hold at SS came back to within the 5 ps margin's reach
(+4.7 ps), but 20 endpoints still miss hold at FF by up to 12.2 ps.

The worst setup path is again a ``u_cmdbuf.forward_from`` to
``u_cmdbuf.stale`` path (-49.3 ps, ``forward_from[92]`` to ``stale[9]``),
through 21 cells. Two things set it, from the report:

- the launch flop's clock arrives at 333.8 ps and the capture flop's at
  280.9 ps, 52.9 ps apart, of which reconvergence gives back 21.8 ps;
- ``fanout16128`` (BUFx2) drives 32 loads and 31.0 fF, with 134 ps of
  slew at its output and 157 ps at the far load; its net and the nets
  around it were estimated at the round's repair, which closed this
  path at +15 ps.

What is open
------------

- Setup, hold at FF and the read-address margin need a repair that sees the routed wires of the
  round's own changes: a second round on this round's routed database
  (``make eco2``), in which those nets keep their guides.
