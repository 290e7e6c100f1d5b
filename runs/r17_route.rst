.. ==================================================================
.. r17_route.rst    Detailed route, ECO round and sign-off of r17
.. ==================================================================

================================================
r17 Detailed route, ECO round and sign-off
================================================

The global route of r17 (``runs/r17_grt.rst``) was routed in detail on 12
threads without an iteration cap, repaired by the first ECO round on its
extracted wires, and signed off in the four modes with the project's
checks. The flow is that of commit ``e7797ae`` with the ECO round of
``flow/tcl/eco.tcl`` as committed with this record.

1 Detailed routing
==================

The router converged to no marker in eight iterations and 36 minutes,
against 119 markers after nine iterations and 2 h 30 min in r15. The
link region no longer holds up the late iterations.

=========  ========  =======  ========
Iteration  r17       Elapsed  r15
=========  ========  =======  ========
0          25,250    11 min   28,934
1           4,043    11 min    5,932
2           3,317     7 min    4,514
3              71     4 min      701
4              11     1 min      397
5               8     0 min      343
6               8     0 min      207
7               0     2 min      152
=========  ========  =======  ========

Sign-off's routing trace then found no marker, open or short, and its
LVS no short, so the rows of both were removed from the pending list.

2 ECO round
===========

The flow's final report on the routed database gave setup at SS of
-97.7 ps on 267 endpoints, from ``u_intake.check_queue`` to
``u_intake.skid_cmd`` through a NOR2x1 of 181 ps behind a high-fanout
BUFx24, and hold at FF of +5.5 ps. Global route had shown the same block
at -8.9 ps, so extracted wires cost those paths about 90 ps.

The ECO round as first written stopped three times, and was changed each
time:

==========================================  ====================================================
Attempt                                     Result
==========================================  ====================================================
Incremental global route on the routed      RSZ-0074 during rebuffering: no global route of the
database, full repair                       net of ``place8951``
Full global route first                     The same
Repair before any global route              Crash (signal 11) in the global router's callback
                                            on the first resize
Full global route, no rebuffering           RSZ-0074 again, from buffer removal
Sizing, pin swaps and Vt swaps only         Converged
==========================================  ====================================================

The last round resized 207 cells (107 up, 100 to a faster Vt), swapped 58
pin pairs, added one hold buffer, and routed 401 nets again, after which
the router again converged to no marker in six iterations. The flow's
report then gave::

   final  slow setup WNS    -24.9 ps  TNS     -167.2 ps  failing     22
   final  fast hold  WNS      7.8 ps  TNS        0.0 ps  failing      0

The 22 setup misses are SRAM paths measured against the flow's 120 ps
macro margin (section 3 of the global-route record), about +95 ps of
plain slack.

3 Sign-off
==========

``signoff run signoff/vcq.toml --record`` on the ECO round's database
ended::

   SIGNOFF FAIL vcq (not signed off): 21 passed; failed: gatesim, routing, lvs, electrical, rebuilt; open: ir, slack, clocks

Routing and LVS failed only because their pending rows had nothing left
to cover. Rebuilt failed because the views had not yet been committed,
and gatesim because of a testbench monitor (below). The figures are
listed below, with r15 beside them.

==========================  =======================================  ============================
Figure                      r17                                      r15
==========================  =======================================  ============================
Setup at SS                 -11.2 ps, 12 endpoints, TNS 0.044 ns     -60.1 ps, 119 endpoints
Hold at SS, FF              +25.3 ps, +7.8 ps                        +21.5 ps, +3.1 ps
Port skew, core_clk SS      65.4 ps, 3 of 875 registers              73.7 ps, 4 of 875
Clock slew at TT            66.9 ps on 14 pins (limit 60)            passed
Data slew                   94 pins over 0.32 ns, worst 0.499 ns     passed
Static drop VDD, VSS        2.93%, 3.16%                             4.52%, 5.66%
Power, workload run         90.6 mW                                  90.7 mW
Router markers, LVS shorts  0, 0                                     72, 12
DRC                         passed                                   passed
==========================  =======================================  ============================

The setup misses all end at ``u_intake.skid_cmd``, whose cone the round
could only resize. The clock slew misses sit under clock-gate chains whose
last buffer was sized against 55 ps at SS on estimated wires. The data
slew misses were present before the round, which has no slew repair.

The gate-level runs failed at 8 ns in every run: a read-data monitor
added in this session compared the register port's read data with its
value before the first management reset, which a netlist with random
power-up values does not hold. The monitor now starts at the first
management reset. ``signoff run --only bench,gatesim`` then passed all 24
gate-level runs, on the synthesized and on the routed netlist::

   PASS  bench        16 of 16 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 450 s

The views were then committed, and ``signoff run --only rebuilt`` passed
(4 of 4), as did the views' own checks (``make check-views``: boundary
arcs at SS, TT and FF, pins, and the test top with two copies).

4 Project checks
================

The project's checks on the ECO round's database gave the results below.

==========================  ================================================================
Check                       Result
==========================  ================================================================
Clock, SS                   FAIL: insertion 368.4 ps, skew 86.2 ps (flops 282.2 to 368.4 ps)
Clock, FF                   FAIL: insertion 250.5 ps, skew 77.5 ps at flops and 83.0 ps with
                            the macro pins
SRAM paths                  PASS: worst 95.1 ps against 60 ps (r15: 3.1 ps)
SLVT share                  PASS: 16.6%
Scan shift                  PASS on all 24 chains of 323 and 324 flops
Scan pins                   PASS
BIST                        PASS on the routed netlist
Four-state                  PASS on the routed netlist and the RTL
Floorplan                   PASS
==========================  ================================================================

The clock grew by 36 ps of insertion and 45 ps of skew from the global
route's estimate to the extracted layout, the same as in r15, so the
growth does not come from the link region. The 139 flops above 340 ps
all hang on one register leaf of the arbiter and command buffer, which
was also the latest leaf in r15.

5 Open
======

The clock leaf, the intake paths, the slew misses and the static drop
remain, each listed in the pending list with its figure. The denser grid
of ``runs/r17_ir.rst`` is built in r18.
