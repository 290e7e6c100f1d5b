.. ==================================================================
.. release.rst    Release notes of the VCQ block
.. ==================================================================

=======================
VCQ release notes, 1.2
=======================

1 Release
=========

Release 1.2 of ``vcq`` is the commit that brings these notes, and its
figures come from commit ``d4f7c5a``: the RTL and constraints of commit
``814839a``, laid out by run r28 (the base flow, its first ECO round and a
Vt swap on that round's routed database), the two passes of the hold fix
of run r29, and the pin stage of run r30. Every figure below comes from
the whole sign-off of run r30, ``make signoff`` with the flow of commit
``d4f7c5a``, unless another run is named.

The block is signed off. The whole sign-off ended with
``SIGNOFF PASS vcq: 29 passed``. The project's checks in that run passed
(clock, SRAM paths, SLVT share, scan, memory test, four-state, floorplan,
the views' arcs, pins, test top and LEF comparison) except the bad-input
part of the views' check, whose two slowed arcs were sized to the slacks
of release 1.1's views and no longer failed the test top. With the
delays sized to r30's views (section 3), ``make check-views`` passed on
the same database. The release run (``signoff run signoff/vcq.toml
--release``, commit ``302d6a6``) on the same database ended with
``SIGNOFF PASS vcq: 30 passed``, its record group, which compares the
run with ``runs/signoff.csv``, passing 18 of 18 items. Nothing stands in ``signoff/pending``.

1.1 Changes since release 1.1
-----------------------------

- A register read no longer returns zero when a core reset falls after
  the core has acknowledged it. The read data of the register port has no
  core reset, and stays as it was while the management side can still see
  the acknowledge. A read is served before the reset or held through it
  and served after the initialization, as the VCQ block interface,
  section 5.5, states (``+test=resets,readreset``, 140 reads with the
  reset swept across the read).
- ``QSTAT[q].OCCUPANCY`` counts the commands of the queue that wait in
  the intake register and its skid, so it reads zero only when no
  command of the queue is left ahead of the issue register (interface,
  sections 4.1 and 6.2; ``+test=buffer,occupancy``).
- ``REVISION`` (0x0018) reads 0x0000 from one tie cell a bit. This
  layout has no spare cells, so a change of the field is not a
  metal-only change.
- ``scan_en`` is timed in the ``shift`` mode as a scan input, 5 ns on the
  shift clock, with no case analysis; setup in shift keeps +947.7 ps at
  SS. The other modes hold it by case analysis.
- The layout is new (run r28 from an empty build). The outline, the
  supply straps and every signal pin are those of 1.1: the LEF abstract
  equals that of 1.1 (``make check-views-lef``). The Liberty views carry
  the new timing, and the clock figures of the integration notes,
  section 2.2, changed: the mean ``core_clk`` arrival at the registers
  is 293.8 ps at SS, 218.4 ps at TT and 177.3 ps at FF (1.1: 304.8,
  228.7 and 187.8 ps).
- Setup at SS is +1.1 ps, hold +25.0 ps at SS, +18.5 ps at TT and +8.2 ps
  at FF; the SRAM paths keep 89.9 ps of setup slack against 60 ps (the
  command buffer's read address); the clock check gives 342.7 ps of insertion and 75.3 ps of skew
  at SS; the clock slew at TT is 52.8 ps.
- The VCQ block interface and specification were corrected where they
  did not describe the design: the stall at IS, when an entry and a
  credit are reserved, the tag choice, table access details, the memory
  test, three more rows of requests that meet, and the read data at the
  entry of a management reset (interface, section 6.1).

2 Contents
==========

=====================================  ==============================================================
Item                                   Where
=====================================  ==============================================================
RTL                                    ``rtl/``
Specification, interface               The VCQ block specification and the VCQ block interface
Integration notes                      The VCQ integration notes
LEF abstract, Liberty at SS, TT, FF    ``views/`` (committed), rebuilt by ``make views``
GDS, netlists, SPEF, mode SDCs, scan   ``build/views`` from ``make views`` (not committed)
description, pin list
Test records                           ``runs/r30_tests.rst`` (memory test and scan shift on the
                                       routed netlist)
Sign-off figures                       ``runs/signoff.csv``, ``runs/r30_signoff.rst``
=====================================  ==============================================================

3 Open items
============

None stands in ``signoff/pending``. The views' check plants two bad
inputs, a setup arc of ``in_full[63]`` made slower in the SS view and a
hold arc of ``reg_wdata[29]`` made longer in the FF view, and expects the
test top to fail. Sized to 1.1's views (100 ps and 15 ps), they left the
top passing on r30's views, where those pins keep 229.5 ps of setup and
20.9 ps of hold slack in the test top; the check failed in the run of
``make signoff``. They are now 300 ps and 18 ps, and fail the top at
-70.5 ps of setup and at 2.9 ps of hold against its 5 ps margin. Section
4 lists what is estimated or not measured here.

4 Known weaknesses
==================

- The SRAM macros are the platform's abstract register-file models with a
  typical view only. Every figure that rests on them (macro timing,
  macro power, the 60 ps SRAM path margin's meaning) is an estimate.
- The sign-off command's DRC ran on 55 of the die's 273 windows, as it
  draws them, and took the three macro types as their LEF pins, since the
  register files ship no layout. Its LVS traces metal and vias to the
  cells' pins, since the kit has no LVS deck.
- The SPEF views are one extraction written under each corner's name;
  the extraction rules of the kit have no corner of their own.
- Hold read at the top with eight instances is not run. The block keeps
  8.2 ps at FF against the specification's 5 ps for it.
- The margins are thin in three places: setup +1.1 ps at SS, clock skew
  75.3 ps of 80 ps at SS with the macro clock pins, and insertion
  342.7 ps of 350 ps. The SLVT share is 16.0% against 35%.
- The pins stand at their 1.1 positions, while the logic of this layout
  was placed for the base flow's own pin positions, which differed for
  575 of 588 pins. Some port wires are therefore long: ``err_valid`` moved
  97.6 um, and its output path keeps 82.3 ps of setup at SS.
- The layout has no spare cells. A logic fix needs a new layout, and the
  pin stage then puts the pins back.
- The static drop rests on the bump map that the VCQ block
  specification, section 8.4, assumes, and on estimated macro powers.

5 Reproducing the figures
=========================

``make signoff`` on a clean checkout of the release commit, with an
empty ``build/`` (a link to a cache folder outside the checkout), runs
every flow stage, the ECO round, the Vt swap, both passes of the hold
fix, the pin stage, the views, the whole sign-off and the project's
checks. Flow stages run on 8 threads and detailed routing on 12, and at
those counts the flow repeats exactly. The sign-off figures of
``runs/signoff.csv`` are then reproduced within the sign-off command's
record tolerance.
