.. ==================================================================
.. r11_route.rst    Detailed routing of the RTL with the credit flags
.. ==================================================================

==============================================
r11 Detailed routing, stopped while converging
==============================================

``make route`` started detailed routing from the global route of r10 on
8 threads, on M2 to M7. The router's marker count after each
iteration is given below, from its own lines::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 33947.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 7782.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 6101.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1358.
   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 883.

Each iteration took 25 to 30 minutes at 22 to 25 GB. The count fell by
a factor of four in the first, stalled in the second, fell by a factor
of 4.5 in the third and by a third in the fourth, so the run was
converging when it was stopped early in the fifth iteration, at the end
of the working session. The router writes its
marker report every fifth iteration, so the kinds and places of the
markers were not seen. The global route had no overflow, and the
congestion report of r10 shows its fullest tiles at the mouths of the
command-buffer logic near x = 94 um and x = 132 to 143 um, where the
buffer's 128 link clock gates and their leaves sit.

No extracted timing, antenna check, fill or GDS exists for this run.
The next run starts from the global route of r10, which the stage hashes
keep, and routes to the end; the AR loop change of r10 will then route
the design once more.
