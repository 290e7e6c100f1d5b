.. ==================================================================
.. r26_vt.rst    Vt swap on the routed database of the ECO round
.. ==================================================================

=====================================================================
r26 Vt swap on the ECO round's routed database
=====================================================================

r26 is the first ECO round of r24, run again unchanged, followed by a
new stage, ``make vt`` (``flow/tcl/vt_swap.tcl``), in the flow of
commit ``d3d992c``. Sign-off, the project's checks and the views read
this stage's database.

Why a Vt swap
=============

Five ECO rounds (r21 to r25) repaired setup by resizing cells. A
resized cell has other pin shapes, so its nets are routed again, and
the routed wires took 50 to 65 ps of setup at SS from each round's
estimate (r24: +15.5 ps estimated, -49.3 ps extracted). An LVT, RVT
and SLVT cell of one function and size share their outline and pin
shapes (the stage compares them before each swap), so a swap moves no
wire, and the slack that the stage computes on the round's extracted
wires is the slack of the final database. The flow's final report,
which extracts the swapped database again, gave the same figures to
0.1 ps.

The stage takes three steps, each on the paths below its target:

1. Setup at SS (target +3 ps; SRAM paths count from their 60 ps, which
   the flow's constraints give as a path delay of 1,190 ps): the
   slowest stages of each path take one faster flavor, the launching
   register first, as many as the path's miss asks for at a tenth of a
   stage's delay each.
2. Hold at SS, TT and FF (target +5 ps): each cell of the path, the
   launching register included, takes one slower flavor where every
   setup path through it keeps its target; otherwise it goes back.
3. Hold misses with no cell between two registers: a buffer of the
   chain below the launching register's clock gate takes one slower
   flavor. That chain clocks only the gate's registers. The swap stays
   where the miss improves, no hold path into those registers falls
   below its target (or its slack before), and every setup path out of
   them keeps its target.

Tool lines
==========

From the stage's log (``vt_swap.log``) and the flow's final report of
the swapped database::

   vt-in  slow setup WNS    -49.3 ps  TNS    -4644.6 ps  failing    318
   vt-in  fast hold  WNS    -12.2 ps  TNS      -83.4 ps  failing     20
   vt   60163 logic cells, 9805 SLVT (16.3%)
   vt   setup pass 1: 370 paths miss, worst -52.3 ps to target, 41 cells swapped faster
   ...
   vt   setup pass 16: 2 paths miss, worst -0.6 ps to target, 1 cells swapped faster
   vt   setup pass 17: no path below its target
   vt   hold pass 1: 33 paths miss, worst -17.2 ps to target, 28 cells swapped slower
   vt   hold pass 2: 7 paths miss, worst -7.7 ps to target, 0 cells swapped slower
   vt   clock pass 1: 7 paths miss, worst -7.7 ps to target, 7 gate buffers swapped slower
   vt   clock pass 2: 2 paths miss, worst -3.2 ps to target, 2 gate buffers swapped slower
   vt   clock pass 3: 2 paths miss, worst -0.8 ps to target, 2 gate buffers swapped slower
   vt   clock pass 4: no path below its target
   vt   85 cells swapped faster, 28 slower, 7 gate buffers slower; 0 setup paths and 0 hold paths below target
   vt   60163 logic cells, 9854 SLVT (16.4%)
   final  slow setup WNS      4.3 ps  TNS        0.0 ps  failing      0
   final  slow hold  WNS     14.3 ps  TNS        0.0 ps  failing      0
   final  fast setup WNS    276.5 ps  TNS        0.0 ps  failing      0
   final  fast hold  WNS      5.3 ps  TNS        0.0 ps  failing      0
   vt-out typ  hold  WNS     12.1 ps

Of the 85 faster swaps, 56 went from LVT to SLVT and 29 from RVT to
LVT. The 28 slower swaps are 26 queue-index registers, one occupancy
register (all LVT to RVT) and one buffer. Of the seven gate-chain
buffers, three form the chain below ``g_queue[20]``'s index clock gate
and went from SLVT to RVT in two steps; ``clkbuf_gate_462`` also took
two steps, and ``clkbuf_gate_458``, ``_466`` and ``_474`` one. The swap list
(``vt_swaps.txt``) gives for a cell swapped twice the flavor before its
last step only.

Figures
=======

============================  ===========================  ===========================
Figure (extracted)            r24 (ECO round)              r26 (Vt swap)
============================  ===========================  ===========================
Setup at SS                   -49.3 ps, 318 endpoints      +4.3 ps
Hold at SS                    +4.7 ps                      +14.3 ps
Hold at TT                    -5.0 ps (sign-off)           +12.1 ps
Hold at FF                    -12.2 ps, 20 endpoints       +5.3 ps
Read address (check-sram)     23.5 ps of 60 ps (FAIL)      64.8 ps of 60 ps (PASS)
Clock at SS (check-clock)     333.8 ps, 49.5 ps            333.8 ps, 49.5 ps
Clock at FF (check-clock)     214.4 ps, 38.9 ps            214.4 ps, 38.9 ps
SLVT share                    16.3%                        16.4%
Cell area, with macros        13,766 um2                   13,766 um2
============================  ===========================  ===========================

The read-address and clock figures of r26 are those of check-sram and
check-clock inside r26's ``make signoff`` (runs/r26_signoff.rst); the
flop latency at SS went from a mean of 309.8 ps to 309.9 ps. The hold
figure at TT of r24 is sign-off's; the flow's report has no TT corner.

Worst setup path at SS after the swap
-------------------------------------

From ``vt_paths.rpt`` (data path only; the clock paths are those of
r24)::

   Startpoint: u_cmdbuf.forward_from[44]$_SDFFE_PN0P_
   Endpoint: u_cmdbuf.stale[9]$_SDFF_PN0_
                   19.2    0.7  333.7 ^ u_cmdbuf.forward_from[44]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    6.8   93.1   98.9  432.5 ^ u_cmdbuf.forward_from[44]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        8   19.1  126.2   80.3  512.8 ^ place11504/Y (BUFx2_ASAP7_75t_L)
       ...
       32   31.0  134.4   58.5  991.6 v fanout16128/Y (BUFx2_ASAP7_75t_SL)
       ...
       17   39.4   34.1   67.5 1449.7 v place8496/Y (BUFx24_ASAP7_75t_SL)
        1    0.6   43.6   30.0 1479.7 ^ _82355_/Y (NOR2x2_ASAP7_75t_SL)
                                1479.8   data arrival time
                         -37.0 1493.9   clock uncertainty
                          21.8 1515.7   clock reconvergence pessimism
                         -31.6 1484.1   library setup time
                                  4.3   slack (MET)

Worst hold path at FF after the swap
------------------------------------

The path of r24's worst hold miss, ``g_queue[20].index_value[3]`` into
the scan input of ``g_queue[52].index_value[9]``, had -2.7 ps after the
first two steps: the launching register was RVT and no cell lies
between the two. The gate-chain step took the three buffers below
``g_queue[20]``'s gate to RVT and closed it.

What is open
============

Nothing: the whole sign-off of r26 ended with ``SIGNOFF PASS`` and every
project check passed (``runs/r26_signoff.rst``). Setup at SS keeps
4.3 ps and hold at FF 5.3 ps, near their targets of 3 ps and 5 ps,
since the stage stops at its targets.
