.. ==================================================================
.. release.rst    Release notes of the VCQ block
.. ==================================================================

=======================
VCQ release notes, 1.1
=======================

1 Release
=========

Release 1.1 of ``vcq`` is the commit that brings these notes, and its
figures come from commit ``c5a409d``: the frozen RTL of commit
``0815272``, laid out by run r26 (the base flow of run r20, the first ECO
round of run r24 on its routed database, and a Vt swap on that round's
routed database). Every figure below comes from the whole sign-off of run
r26, ``make signoff`` with the flow of commit ``c5a409d``, unless another
run is named. The release commit changes only documents and records
against it.

The block is signed off. The whole sign-off ended with
``SIGNOFF PASS vcq: 29 passed``, with every project check passing
(clock, SRAM paths, SLVT share, scan, memory test, four-state,
floorplan, views). The release run (``signoff run signoff/vcq.toml
--release``) on the same database ended with ``SIGNOFF PASS vcq: 30 passed`` (the record group passed as well).
Nothing stands in ``signoff/pending``.

1.1 Changes since 1.0
---------------------

- Timing closed. 1.0 (run r24) missed setup at SS by 49.3 ps and hold at
  FF by 12.2 ps, and kept 23.5 ps of the 60 ps SRAM margin. The Vt swap
  of run r26 (runs/r26_vt.rst) gave 85 cells a faster Vt, 28 a slower
  one and seven clock-gate chain buffers a slower one; the flavors share
  outline and pins, so no wire moved. Setup at SS is +4.3 ps, hold +14.3
  ps at SS, +12.1 ps at TT and +5.3 ps at FF, and the read address keeps
  64.8 ps.
- Ports, pin positions, the register map and the test procedures are
  unchanged. The LEF abstract's pins are those of 1.0; the Liberty views
  carry the new timing. The clock arrivals of section 2.2 of the
  integration notes moved by at most 0.1 ps.

2 Contents
==========

=====================================  ==============================================================
Item                                   Where
=====================================  ==============================================================
RTL (frozen)                           ``rtl/``
Specification, interface               The VCQ block specification and the VCQ block interface
Integration notes                      The VCQ integration notes
LEF abstract, Liberty at SS, TT, FF    ``views/`` (committed), rebuilt by ``make views``
GDS, netlists, SPEF, mode SDCs, scan   ``build/views`` from ``make views`` (not committed)
description, pin list
Test records                           ``runs/r26_tests.rst`` (memory test and scan shift on the
                                       routed netlist)
Sign-off figures                       ``runs/signoff.csv``, ``runs/r26_signoff.rst``
=====================================  ==============================================================

3 Open items
============

None stands in ``signoff/pending``. Section 4 lists what is estimated or
not measured here.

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
- The hold margin for flat timing is the specification's 5 ps, and FF
  keeps 5.3 ps of it; hold read at the top with eight instances is not
  run here.
- The setup margin at SS is 4.3 ps, which the Vt swap's 3 ps target
  set; the SLVT share is 16.4% against the specification's 35%.
- The static drop rests on the bump map that the VCQ block
  specification, section 8.4, assumes, and on estimated macro powers.

5 Reproducing the figures
=========================

``make signoff`` on a clean checkout of the release commit, with an
empty ``build/`` (a link to a cache folder outside the checkout), runs
every flow stage, the ECO round, the Vt swap, the views, the whole
sign-off and the project's checks. Flow stages run on 8 threads and detailed routing
on 12, and at those counts the flow repeats exactly: the first ECO round
of run r24, run a second time in run r26, gave the same final report to
the last digit. The sign-off figures of ``runs/signoff.csv`` are then reproduced
within the sign-off command's record tolerance.
