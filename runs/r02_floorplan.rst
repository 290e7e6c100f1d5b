.. ==================================================================
.. r02_floorplan.rst    Scan swap emptied the crossing exceptions
.. ==================================================================

=====================================
r02 Floorplan stopped after the swap
=====================================

The first floorplan of the full RTL stopped when macro placement read
the SDC that the floorplan step had written::

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 1163 STA-0562

The written SDC held ``set_max_delay -ignore_clock_latency -from \``
with no objects. The scan swap rebuilds each flop under its own name,
because ``swapMaster`` refuses DFFHQN to SDFH (``ODB-0045 Failed
(termSize)``). The timer drops a destroyed instance from every
exception that names it, so the crossing bounds on the register port's
request and acknowledge flops were left empty, and ``write_sdc`` wrote
them without a ``-from`` list.

Fix: ``flow/tcl/scan.tcl`` hands the synthesis SDC (``1_synth.sdc``) on
as the floorplan SDC. Its object names are unchanged by the swap, since
each scan flop keeps the name and the D, CLK and QN pins of the flop it
replaces.

A second stop followed in the same stage: the register-file wrappers
hold their macro inside a generate block (``u_cmdbuf_hi.g_macro.u_macro``),
which the first macro lookup did not expect. The lookup now matches any
macro below the wrapper's name whose own name is ``u_macro``.

After both fixes the floorplan passed, and ``make check-flow`` on the
placed database found every constraint matching objects (0 empty
queries).
