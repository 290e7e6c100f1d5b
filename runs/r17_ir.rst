.. ==================================================================
.. r17_ir.rst    Static drop of the power grid, split by layer
.. ==================================================================

==================================================
r17 Static drop of the power grid, split by layer
==================================================

r15 failed the static drop with 4.52% on VDD and 5.66% on VSS against 2%,
worst at the north-row macros (y = 112.8 um), and its report was lost
with its machine. The drop was therefore estimated again on the placement
of r17 with OpenROAD's own analysis (analyze_power_grid), for the grid of
r15 and for the denser M8 and M9 mesh that r17 carries, before the grid
was changed any further. The network was then solved again with ngspice
to split the drop over every resistor, by layer.

1 Model
=======

=====================  ==============================================================
Item                   Setting
=====================  ==============================================================
Database               3_place.odb of r17, grid rebuilt by pdngen for each case
Corner                 Typical libraries at 0.7 V, so 2% is 14 mV
Resistances            The platform's layer and via values, and the extraction
                       values for M8 and M9
Sources                The bump feed points of each grid, made by the project's
                       feed-point script, as voltage sources
Power                  Cells at the default activity scaled to 90.7 mW (the
                       workload power of r15), plus 1.2 or 1.8 mW on each macro,
                       115.9 mW in all, spread over each macro's M4 supply pins
=====================  ==============================================================

On the grid of r15 the model gave 4.56% and 6.53% with sign-off's own
M8 and M9 value, against sign-off's 4.52% and 5.66%, and put the worst
point at the north-row macros as sign-off did. The model is therefore
close on VDD and pessimistic on VSS.

2 Split by layer
================

The table gives the drop in mV at the worst point, by level of the grid.

=============  ======  =====  ===========  ======  ======  ===========  =======
Grid and rail  Drop    %      M8, M9 mesh  M7, V6  M6, V5  M5, V4, M4   Worst at
=============  ======  =====  ===========  ======  ======  ===========  =======
r15, VDD       30.30   4.33   10.3         2.9     8.4     8.5          cpl_addr
r15, VSS       42.56   6.08   21.1         4.9     8.6     6.7          qstate_owner
r17, VDD       20.24   2.89   4.4          1.5     5.5     8.8          qstate_progress
r17, VSS       22.69   3.24   9.6          0.7     4.8     7.3          qstate_progress
=============  ======  =====  ===========  ======  ======  ===========  =======

The denser mesh of r17 took most of the mesh's share away, but the drop
at the north-row macros then sits in the straps that join their M4 pins
(M4, V4, M5 and M6), and for VSS still partly in the mesh around the
sparse VSS bumps (eight sites against twelve for VDD). The worst
standard cells read 2.34% and 3.08%, in a cluster of SLVT XOR and AND
gates east of vSID banks 4 and 5, where the rails and their via stacks
take 37 to 51% of the drop.

3 Candidate grids
=================

Each step was rebuilt by pdngen and solved in the same way, and the
steps add up.

=====================================================  ==========  ==========
Grid                                                   VDD         VSS
=====================================================  ==========  ==========
r17                                                    2.89%       3.24%
M5 straps every 1.08 um over each macro, joined to M6  2.32%       3.11%
and the core's M5 every 2.7 um                         1.66%       2.27%
and M8, M9 straps of 2.0 um                            1.57%       2.02%
and the core's M6 every 2.7 um                         1.28%       1.74%
Halving the M7 pitch alone                             2.61%       3.00%
=====================================================  ==========  ==========

Halving the M7 pitch gains least and costs the most signal tracks, since
M7 carries only 1.5 mV. The next grid therefore takes the first,
second and fourth steps, with M8 and M9 straps of 1.8 um (0.8 um apart,
as the r15 layout passed DRC) instead of 2.0 um. With the cells' power
placed where a second model put more of it (65.5 mW in cells), the same
grid still read 1.80% and 2.22%, so the workload's real activity at the
XOR cluster decides the last part.

4 Open
======

The figures are the project's own estimate, not sign-off's. The grid of
r17 was routed as it stands, and the denser grid is built in the next
run.
