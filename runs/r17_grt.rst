.. ==================================================================
.. r17_grt.rst    Closure changes from placement through global route
.. ==================================================================

=======================================================
r17 Closure changes from placement through global route
=======================================================

The build cache of r15 was lost with its machine, so ``make grt`` rebuilt
every stage from synthesis at commit ``e7797ae`` (RTL ``0815272``, 8
threads). The run carries every change that r15's misses called for and
that can be made ahead of detailed routing. The r15 reports themselves
could not be read again, so the figures of r15 below are those that its
record kept.

1 Changes
=========

=====================  ============================================================================
Miss of r15            Change in r17
=====================  ============================================================================
Router markers and     Each of the 384 gated clock subtrees is cut back to its root buffer and up
skew in the link       to two buffers in series on a plain net, sized to the ungated flops' mean
region                 arrival within 55 ps of slew at SS (``clock_gates.tcl``). The stock tree
                       gave each gate a BUFx12 root and two BUFx12 leaves on double-spacing rules.
SRAM margin 3.1 ps     Register paths into and out of the macros are repaired against 1,190 ps
                       in the flow's constraints from placement on, not only at global route.
IR drop 4.52% and      M8 and M9 straps in 1.6 um pairs every 5.4 um instead of every 21.6 um.
5.66%                  The bump feed points were generated again from the new floorplan.
Hold +3.1 ps at FF     Hold margin of the flow 15 ps instead of 10 ps.
Router stopped at      The iteration cap is back at the flow's default of 64.
iteration 8
=====================  ============================================================================

The gate script was first tried on a copy of the new placement after the
tree builder (scratch session, same settings). Targeting each gate's
stock arrival left skew at 67.3 ps, because the stock subtrees themselves
set the widest arrivals (269 ps on ``u_cmdbuf.g_link[74]``, 328 ps on
``u_queue_state.g_queue[17]`` configuration), while the ungated flops lay
between 293 and 325 ps. Targeting the ungated flops' mean instead, with a
slew bar, gave the figures below (SS, placement wires, clock check).

======================================  ==============  ==============
Figure                                  Stock tree      Gate chains
======================================  ==============  ==============
Flop insertion, max                     328.4 ps        325.4 ps
Flop skew                               59.4 ps         34.7 ps
Buffers under the 384 gates             1,152 BUFx12    384 roots and
                                                        702 in series
Gated flops against the target          --              -13.9 to +12.5 ps
Worst clock slew at a gated flop (SS)   --              76.9 ps
======================================  ==============  ==============

Under the 128 link gates most chains are BUFx3, BUFx3 and BUFx6f, so the
link region keeps three buffers a gate, but of about half the area and
without the non-default rules.

2 Results
=========

The flow's reports of each stage are listed below. Setup at placement and
the tree stage includes the 60 ps SRAM margin.

===========  ============  =============  =============  ============  ============
Stage        Setup SS      Hold SS        Hold FF        Area          Utilization
===========  ============  =============  =============  ============  ============
Placement    +78.1 ps      --             --             13,036 um2    52%
Clock tree   +36.6 ps      +27.7 ps       +13.2 ps       13,470 um2    54%
Global       -8.9 ps,      +30.0 ps       +14.6 ps       13,661 um2    55%
route        2 endpoints
===========  ============  =============  =============  ============  ============

Hold repair inserted 4,118 buffers in the tree stage (2,987 in r12 at a
10 ps margin) and 420 more at global route. The global route has no
overflow, with 43.95% of M2, 37.34% of M3, 31.46% of M4, 14.29% of M5,
28.14% of M6 and 1.44% of M7 used.

The two setup misses at global route are both command-buffer read
addresses launched from ``forward_from``. The global-route stage also
still carries the older margin on the macro clock pins (an uncertainty
of 97 ps), so paths into the macros are held to 120 ps of margin there,
and the miss of 8.9 ps is about 111 ps of SRAM slack. The SRAM check
on the same database agrees::

   SRAM worst slack 118.8 ps, limit 60.0 ps
   SRAM PASS

The clock check on the global-route database gave the figures below.
The specification then asked at most 330 ps of insertion and 50 ps of
skew at this stage, to leave room for routed wires.

==================================  ===========  ===========  =========
Figure                              SS           FF           r15 (SS)
==================================  ===========  ===========  =========
Insertion, flops                    332.4 ps     211.9 ps     337.9 ps
Skew, flops                         41.6 ps      35.3 ps      67.6 ps
Skew, flops and macro pins          41.6 ps      40.2 ps      --
==================================  ===========  ===========  =========

Skew met the global-route target of 50 ps that the specification held
when this run was made, and insertion at SS missed its 330 ps by 2.4 ps.
Once routed, the tree grew by 36 ps and 45 ps as in r15
(``runs/r17_route.rst``), so the specification now holds 310 ps and
35 ps at this stage, which this run misses.

3 Open
======

The redundant macro clock-pin margin of the global-route stage was left
in place, since removing it would have rebuilt the global route under the
detailed route already started. No detailed route, drop analysis or
sign-off had been run on this database when this record was written.
