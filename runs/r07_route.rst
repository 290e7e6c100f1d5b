.. ==================================================================
.. r07_route.rst    Detailed routing stopped for memory
.. ==================================================================

========================================
r07 Detailed routing, stopped for memory
========================================

``make route`` started detailed routing from the global route of r06
on 8 threads, with the router's default of up to 64 iterations, on the
RTL before the per-queue credit flags. The first iteration took 26 minutes and left the usual count of first-pass
markers for ASAP7::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 31677.
   [INFO DRT-0267] cpu time = 03:16:00, elapsed time = 00:26:01, memory = 21600.72 (MB), peak = 23125.53 (MB)

The second iteration ran at about half that pace, because the route of
the RTL with the credit flags (r11) had started beside it on 8 more
threads. Together the two routers held 43 of the machine's 47 GB, so
this run was stopped to leave the memory to r11. It had brought the
count down to 19,859 at 60% of its tiles::

       Completing 60% with 19859 violations.
       elapsed time = 00:19:08, memory = 25210.45 (MB).
   Command terminated by signal 15

A restart from the same global route was stopped for the same reason
after 5 minutes. Its RTL is superseded, so the run was not finished.
The router's trend gave no sign of a failure to converge: the marker
count fell by a third within the first 60% of the second iteration.
