.. ==================================================================
.. release.rst    Release notes of the VCQ block
.. ==================================================================

=======================
VCQ release notes, 1.0
=======================

1 Release
=========

Release 1.0 of ``vcq`` is the commit that brings these notes, and its
figures come from commit ``e53d2e7``: the frozen RTL of commit
``0815272``, laid out by run r24 (the base flow of run r20
and one ECO round on its routed database). Every figure below comes from
the whole sign-off of run r24, ``make signoff`` with the flow of commit
``e53d2e7``, whose flow, constraints and sign-off configuration the
release commit keeps unchanged, unless another run is named.

The block is not signed off. The whole sign-off ended with
``SIGNOFF OPEN`` (28 groups passed, slack open), and the release run (``signoff run signoff/vcq.toml
--release``) with ``SIGNOFF FAIL (29 groups passed; slack failed, since the release bars admit no open item)``, since the release bars admit no open
item. The open items are listed in section 3. The chip team integrates
1.0 with those items known; none of them changes a port, a pin position,
the register map or a test procedure.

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
Test records                           ``runs/r24_tests.rst`` (memory test and scan shift on the
                                       routed netlist)
Sign-off figures                       ``runs/signoff.csv``
=====================================  ==============================================================

3 Open items
============

Each open item stands in ``signoff/pending`` with the same figure.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Item
     - Figure (run r24)
     - Limit
     - Reason and attempts
   * - Setup at SS
     - -49.3 ps, 304 endpoints in func
     - 0 ps
     - The ``u_cmdbuf.forward_from`` to ``u_cmdbuf.stale`` paths, 21
       cells deep, launched at 333.8 ps and captured at 280.9 ps. The ECO
       repair closes them at +15 ps on estimated wires, and the routed
       wires of the nets that it changes cost 50 to 65 ps. Five rounds
       stand on record (r21 to r25, runs/r21_eco.rst to
       runs/r25_eco.rst); the second round of r25 gained 6.1 ps but broke
       the clock limits.
   * - Hold at FF
     - -12.2 ps on 20 endpoints; -5.0 ps on 2 at TT
     - 5 ps (specification), 0 ps (sign-off)
     - Scan inputs of queue-index flops (``QN`` to ``SI``) below the ECO
       round's tree splits, whose new routes moved the capture clock
       after the hold repair had judged them on estimated wires
       (runs/r24_eco.rst).
   * - Hold at SS, 5 ps margin
     - +4.7 ps (flow report)
     - 5 ps (specification)
     - Passes sign-off's bar of 0 ps, under the specification's margin
       for flat timing at the top.
   * - SRAM read-address margin
     - 23.5 ps (``u_cmdbuf_hi``), 27.0 ps (``u_cmdbuf_lo``)
     - 60 ps
     - Launched from ``u_cmdbuf.stale``, on the logic of the setup miss;
       r23 kept 41.6 ps and 47.7 ps. Every other macro pin group passes.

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
- The hold margin for flat timing is the specification's 5 ps; hold read
  at the top with eight instances is not run here.
- The static drop rests on the bump map that the VCQ block
  specification, section 8.4, assumes, and on estimated macro powers.

5 Reproducing the figures
=========================

``make signoff`` on a clean checkout of the release commit, with an
empty ``build/`` (a link to a cache folder outside the checkout), runs
every flow stage, the ECO round, the views, the whole sign-off and
the project's checks. Flow stages run on 8 threads and detailed routing
on 12, and at those counts the flow repeats exactly: the first ECO round
of run r24, run a second time, gave the same final report to the last
digit. The sign-off figures of ``runs/signoff.csv`` are then reproduced
within the sign-off command's record tolerance.
