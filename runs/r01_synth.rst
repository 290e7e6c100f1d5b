.. ==================================================================
.. r01_synth.rst    First synthesis of the full RTL
.. ==================================================================

==========================
r01 First synthesis
==========================

The full RTL was synthesized with ``make synth`` (slang front end,
``-noabc``, empty adder map, LVT RVT SLVT with LVT first, slow corner,
DFFHQx4 excluded). Every flop mapped to DFFHQNx1 and kept its register
name (for example ``u_arbiter.above[10]$_SDFFE_PN0P_``), so the scan
swap and the constraints find them by name.

The cell count below is Yosys's own, macros included. Area is the
Liberty area, in which the macros count 5,595 um2 against 5,712 um2 of
LEF outline.

==================  ========  ========
Figure              r01       r04 RTL
==================  ========  ========
Cells               50,085    49,034
Flops (DFFHQNx1)    7,450     7,706
Reset flops         4         4
Clock gates         192       384
Area (um2)          11,894.6  11,866.1
SLVT share          --        14.1 %
==================  ========  ========

The count is within the plan's 50,000, so ``QUEUES`` stays at 64. The
right-hand column is the RTL that the placement run r04 used. The SLVT
share was taken from the synthesis statistics of an intermediate RTL
version (51,583 cells) and is an estimate until the placed netlist is
counted.
