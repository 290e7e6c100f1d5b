.. ==================================================================
.. integration.rst    Chip integration notes for the VCQ block
.. ==================================================================

=====================
VCQ integration notes
=====================

1 Placement in the chip
=======================

The chip carries eight VCQ instances, one per root-complex group. Each sits
between the queue-fetch engine of its group (west edge) and the IOMMU
invalidation pipeline of the same group (east edge), with its completion and
error ports toward the fabric (north edge) and its register, test, clock and
reset pins on the south edge. The ports and registers are specified in the
VCQ block interface, and the block's design, floorplan and clocking in the
VCQ block specification.

The block is a rectangle of 203.580 x 129.060 um. Its signals are routed on
M1 to M7, and M8 and M9 carry nothing but its power mesh. The figures in
these notes come from the whole sign-off of run r30, the build of release
1.2 (the base flow of run r28, one ECO round on its routed database, a Vt
swap on the round's routed database, two passes of the hold fix of run
r29, and the pin stage), and from the project's checks on that database. Figures of earlier runs
are named with their run.

1.1 Edges and pin order
-----------------------

The port groups sit on the edges below, as the VCQ block specification,
section 2.1, assigns them. Pins on the west and east edges are on M4, and
pins on the north and south edges on M5.

=====  ===================================================  =====  ============
Edge   Ports                                                Layer  Clock
=====  ===================================================  =====  ============
West   ``in_*``                                             M4     core_clk
East   ``iss_*``, ``ack_*``                                 M4     core_clk
North  ``cpl_*``, ``err_*``                                 M5     core_clk
South  ``reg_*``                                            M5     mgmt_clk
South  ``scan_en``, ``test_mode``, ``scan_in``,             M5     shift clock
       ``scan_out``
South  ``bist_start``, ``bist_done``, ``bist_fail``         M5     static
South  ``core_clk``, ``core_rst_n``, ``mgmt_clk``,          M5     --
       ``mgmt_rst_n``
=====  ===================================================  =====  ============

``core_clk`` is placed at the centre of the south edge. No pin lies above
or below a macro, so each pin faces a channel of standard cells or the gap
in the south macro row. Release 1.2 keeps every pin of release 1.1 at its
position and on its layer: the layout's last stage puts the pins back
where the LEF view of 1.1 has them, and the hand-off views' checks
compare the LEF view with that of 1.1. The exact order and position of
every pin are given by the LEF view and by ``vcq_pins.csv`` of the
hand-off views (section 10), which lists each edge from its west or
south end with the layer and centre of each pin.

2 Clocks
========

The clocks of the block are listed below.

============  =========  ==============================================================
Clock         Frequency  Source
============  =========  ==============================================================
``core_clk``  800 MHz    Same root as the fetch engine and the invalidation pipeline of
                         the group
``mgmt_clk``  100 MHz    Management clock, asynchronous to ``core_clk``
============  =========  ==============================================================

``mgmt_clk`` needs no phase relation to ``core_clk``, because every
crossing is synchronized inside the block.

2.1 Clock plan
--------------

``core_clk`` enters on M5 at the centre of the south edge and drives one
balanced tree of SLVT BUFx12 buffers, routed on M4 to M7 with the trunk
nets on a double-spacing rule, to every flop and to the 24 macro clock
pins. Each macro clock pin (25 fF) is driven by a leaf buffer beside it,
hung on a branch of the register tree and sized to the flops' mean
arrival. Each of the 384 clock gates drives its flops through a chain of
one to three buffers on a plain net, sized to the same mean arrival.
``mgmt_clk`` has a small tree of its own in the south. The plan is given
in full in the VCQ block specification, section 8.5.

2.2 Insertion delay and skew
----------------------------

The chip's tree must give the registers of the fetch engine and the
invalidation pipeline the same clock arrival as those of the VCQ, so that
the west and east ports close at the port budgets of the VCQ block
specification, section 2.2. Those budgets count from the mean clock
arrival at the block's registers. The chip's root must therefore reach the
``core_clk`` pin of each instance earlier than the registers of its
neighbours by the block's insertion delay. The delay differs between
corners, so the tree is balanced at each of them against the figures
below, from the sign-off of run r30 on extracted wires. They count from the
clock port with the specification's BUFx2 driving it, as the block's
constraints do; the Liberty views are written without that driving cell,
so their clock tree figures read about 50 ps lower at SS.

======  ==============  ====================================
Corner  Conditions      Mean ``core_clk`` arrival at registers
======  ==============  ====================================
SS      0.63 V, 100 C   293.8 ps
TT      0.70 V, 25 C    218.4 ps
FF      0.77 V, 0 C     177.3 ps
======  ==============  ====================================

The specification holds insertion to at most 350 ps and skew within 80 ps
at flops and macro clock pins alike, at SS and FF on extracted wires, and
every register on a port path within 62.5 ps (5% of the period) of the
mean arrival. The routed tree of run r30 meets them at both corners, in
the project's clock check: 342.7 ps and 75.3 ps at SS, and 220.0 ps and
58.2 ps at FF, macro clock pins included, with the flops' mean arrival at
298.8 ps and 179.9 ps and the macro clock pins between 262.7 and 350.0 ps
at SS. Its port registers
pass at sign-off. The chip's timing must take the figures of the build
that it integrates.

2.3 Hold margin for flat timing
-------------------------------

Flat timing at the top, with eight instances, reads hold inside a block a
few ps worse than the block alone. The block therefore keeps at least 5 ps
of hold slack at SS and at FF on extracted wires (VCQ block specification,
section 8.6). Release 1.2 meets it: the sign-off of run r30 measured
+25.0 ps at SS, +18.5 ps at TT and +8.2 ps at FF. The worst paths run
from one flop into the scan input of the next on its chain (``QN`` to
``SI``): at FF from ``g_link[20].link_word[6]`` to
``g_link[29].link_word[6]``, at SS and TT from
``g_queue[3].credit_value[0]`` to ``g_queue[1].credit_value[0]``. The
chip's flat timing must read them with the block's views.

3 Resets
========

3.1 Shared core reset
---------------------

``core_rst_n`` must be asserted together with the resets of the queue-fetch
engine and the invalidation pipeline of the same root-complex group. A core
reset of the VCQ clears its tags and pending syncs. An invalidation that the
pipeline still held would later be acknowledged with a tag that the VCQ may
have allocated again, and it would complete a new sync before that sync's
commands were done. The fetch engine's read pointers would also no longer
match the command indices of the VCQ, which restart from zero.

``core_clk`` must run while ``core_rst_n`` is asserted, and the reset must
span at least three rising edges of ``core_clk``. The port outputs are gated
by a flop of the reset chain, so the ports stop transferring two edges
after the assertion, and only with the clock running (VCQ block
specification, section 6.2). A register access in flight at a core reset
is held and served after the initialization, so a write can be performed
twice. Every register write has the same effect when performed twice,
except a write that starts a memory test (VCQ block interface, section 6.4).

3.2 Management reset
--------------------

``mgmt_rst_n`` may be asserted alone. It clears only the management side of
the register port, and command flow goes on. A register access in flight
is dropped, and the core lowers its acknowledge. The same rule of three
rising edges applies, on ``mgmt_clk``.

3.3 Resets shared among the instances
-------------------------------------

Each instance has its own pair of reset pins. The table below gives which
of them may be driven in common among the eight instances.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Common to instances
     - Condition
   * - ``core_rst_n``
     - Only with the groups' own resets
     - The reset of one instance is asserted together with those of the
       fetch engine and the invalidation pipeline of its group (section
       3.1). One reset net may drive several instances only if it also
       resets the fetch engine and the invalidation pipeline of each of
       their groups, as a chip reset does. The reset of one group must not
       reach the VCQ of another.
   * - ``mgmt_rst_n``
     - Yes
     - It clears only the management side of each register port, and
       command flow goes on in every instance. A register access in flight
       on any instance that it reaches is dropped.

4 Static pins
=============

The pins below are static in functional operation.

================  ==========  ================================================================
Pin               Functional  Use
================  ==========  ================================================================
``test_mode``     0           1 in the scan modes only
``scan_en``       0           1 in scan shift only
``scan_in``       0           Scan chain inputs
``bist_start``    0           A rise starts a memory test, synchronized inside the block
================  ==========  ================================================================

``bist_start`` is read as a level, so it must be low again before the next
test can be started from it.

5 Power
=======

5.1 Power on the workload
-------------------------

The power of the routed block is 90.6 mW at 800 MHz, from the
sign-off of run r30. It is computed on the final netlist with its extracted
parasitics and the activity of the testbench's workload run
(``+test=workload``, seed 1). In that run all 64 queues are active. The
fetch engine offers 18 rounds of four commands per queue, 4,608 in all,
and the last command of every third round is a sync. The invalidation
pipeline acknowledges each command 8 to 20 cycles after its issue,
``cpl_ready`` is high in 85% of the cycles, and the block sustains one
command per cycle. The share of the macros rests on their abstract models
and is an estimate.

5.2 Bumps and power grid
------------------------

The block's static drop is computed with the supply fed at the chip's bump
sites over the block, as the VCQ block specification, section 8.4, assumes
them. The assumptions are listed below.

=====================  ========================================================================
Item                   Assumption
=====================  ========================================================================
Bump pitch             50 um for each rail
VDD sites              (25 + 50i, 25 + 50j) um from the die's lower-left corner
VSS sites              (50 + 50i, 50 + 50j) um, offset by half a pitch in both directions
Pads                   16 um, at each site inside the die
Feed points            Five points 4 um apart along the nearest M9 strap of the pad's rail,
                       under the pad
Sites over the block   Twelve VDD and eight VSS
Macro power            1.2 mW on each of the 12 single-port macros and 1.8 mW on each of the
                       6 1R1W macros, 25.2 mW in all (estimates)
=====================  ========================================================================

The block's drop holds only with supply bumps at least that dense.

Since run r18 the grid has M1 and M2 rails, M5 and M6 straps every
2.7 um that also join the macros' M4 supply pins, M5 straps of 0.12 um
every 1.08 um over the macros joined to M4 and M6, M7 straps of 0.544 um
every 10.8 um, and on both M8 and M9 a mesh of 1.8 um straps in pairs,
0.8 um apart, every 5.4 um. The M9 straps are the block's supply pins,
and the chip's grid lands on them; the chip takes the strap positions
from the LEF view of the build that it integrates.

5.3 Static drop
---------------

At the workload power and the macro powers above, sign-off's drop
analysis of the routed database of run r30 gives a static drop of
1.000% on VDD (7.0 mV), worst at the ``u_cpl_addr`` macro, and 1.698% on
VSS (11.9 mV), worst at the ``u_qstate_owner`` macro, both on the north
row, against 2% per rail. The grid of run r17 gave 2.93% and 3.16%.

The block is one level, so the whole 2% is its own. The drop of the chip's
grid and package adds to the block's, and the chip's supply budget at the
block's cells must hold both.

6 Registers and hypervisor duties
=================================

6.1 Register map
----------------

The registers are specified in the VCQ block interface, section 6. They
are 32-bit words in the core domain, reached through the four-phase
register port on ``mgmt_clk`` with a 14-bit byte address. The global
registers at the bottom of the map hold the block ID, the ingress enable
and memory-test start (``CTRL``), the status, the memory-test result
(``BIST``) and two saturating counters, of corrected map errors and of
stray acknowledgements. The maps and the owner and progress records of the
queues are reached indirectly through ``TBL_ADDR``, ``TBL_LO``, ``TBL_HI``
and ``TBL_CMD``, and each such access takes one slot of the command
pipeline. Each queue ``q`` has ``QCFG`` (credit limit, weight and stop
flag) at 0x0400 + 4q, ``QSTAT`` (occupancy, pending sync, stopped) at
0x0600 + 4q and ``QINDEX`` at 0x0800 + 4q. An undefined address reads zero
and ignores a write.

6.2 After initialization and after a memory test
------------------------------------------------

The VCQ zeroes every map entry, owner record and progress record after a
core reset and at the end of every memory test. Ingress then stays closed
until the hypervisor sets ``CTRL.EN``. The hypervisor brings the block up in
the order below.

=====  ======================================================================
Step   Action
=====  ======================================================================
1      Wait for ``STATUS.INIT_DONE``, or for ``BIST.DONE`` after a memory
       test, and read ``BIST`` for any fail bit.
2      Write the vSID and vASID map entries of every guest through the table
       access registers.
3      Write the owner record of every queue in use with its valid bit set.
4      Write ``QCFG`` of every queue in use (credit limit and weight).
5      Set ``CTRL.EN``.
=====  ======================================================================

A queue whose owner record is not written keeps its valid bit clear, and
its first command is rejected with ``OWNER_INVALID`` and stops the queue.
No command is issued with the VMID of a zeroed record.

6.3 Restart of a stopped queue
------------------------------

A rejected command stops its queue, and the commands of that queue that
follow it are dropped. The hypervisor restarts the queue with the sequence
of the VCQ block interface, section 4.1. It stops the fetch engine for that
queue, waits until ``QSTAT[q].OCCUPANCY`` reads zero, rewinds the fetch
engine to the command after the one recorded in ``ERR_INDEX`` (or to that
command once corrected), writes ``QINDEX[q]`` and then clears ``STOP``.
The occupancy counts the commands of the queue that the VCQ has accepted
and not yet moved into the issue register or its skid, handed to the
tracker, dropped or rejected. It never counts a command that the fetch
engine still holds. The fetch engine must therefore also have presented or
discarded every command of the
queue that it fetched before it was stopped, because a command that arrives
after ``STOP`` is cleared would run ahead of the rewound ones, and a sync
among them could complete before the dropped commands have been issued.

6.4 Memory test during traffic
------------------------------

A memory test started during traffic first quiesces the block, so every
command accepted before the start is issued intact. The test clears
``CTRL.EN``, and ingress stays closed after it until the steps of
section 6.2 have been repeated. The test also zeroes the progress records,
so the hypervisor reads ``ERR_CODE`` and ``ERR_INDEX`` of every stopped
queue before it starts a test.

6.5 Credit flags and the shared buffer
--------------------------------------

The fetch engine must keep to the turn rule of the VCQ block interface,
section 5.2: it starts a turn of up to four commands of queue ``q`` only in
a cycle in which ``in_full[q]`` is low. A queue whose commands wait, for
example a sync behind a sync that waits on a slow acknowledgement, then
stops only its own turns, and the other queues keep their throughput. A
fetch engine that ignores the flags meets the intake credit stall, which
holds ``in_ready`` low for every queue until the waiting queue drains.

The credit limits may add up to more than the 128 buffer entries. If
several queues that hold commands without issuing them fill the whole
buffer, the total count still stalls every queue. The hypervisor keeps the
sum of the ``CREDIT`` limits of queues that may block in this way below
128.

7 Memory test
=============

7.1 Start and result
--------------------

Each macro is tested with March C- at the core clock by one of two
controllers at the south centre (VCQ block specification, section 7.5). A
test runs with ``test_mode`` and ``scan_en`` low and ``core_clk`` at
800 MHz, and is started from the register port or from ``bist_start``, as
the table below gives.

============  ===========================================  ======================================
Step          Register port                                Pins
============  ===========================================  ======================================
Start         Write ``CTRL`` with bit 1 set                Raise ``bist_start``
Running       ``CTRL`` bit 1 and ``STATUS.BIST_BUSY``      ``bist_done`` low
              read 1
End           ``BIST`` bit 31 (``DONE``) set               ``bist_done`` high
Result        ``BIST`` bits 17:0, one fail bit per         ``bist_fail`` high when any macro
              macro, and bit 30 when any macro failed      failed
Next start    Another write of ``CTRL`` bit 1              ``bist_start`` low, then raised again
============  ===========================================  ======================================

A start first quiesces the block. ``CTRL.EN`` is cleared, ingress closes,
and the controllers wait until ``STATUS.IDLE`` is set, so every command
accepted before the start is issued. Controller A then takes 2,560 cycles
on the twelve map banks and controller B 1,280 cycles on the six register
files. The two run together, so the test takes about 3.2 us after the
quiesce. Each collar compares its macro's read data and keeps a sticky
fail bit. The test ends with every word zero, and ingress stays closed
until the hypervisor has repeated the steps of section 6.2. A table access
during the test is held without acknowledge until the test ends.
``bist_done`` and ``bist_fail`` are driven from the core domain, change
only at the start and at the end of a test, and clear at the next start.

7.2 Fail bits
-------------

The fail bits of the ``BIST`` register (VCQ block interface, section 7.4)
belong to the macros below. Each wrapper holds its macro and the macro's
collar, and the netlist names the macro inside it (``u_vsid_bank0.u_macro``,
for example).

=======  =========================================  ===========================  ==========
Bits     Wrappers                                   Macros                       Controller
=======  =========================================  ===========================  ==========
0 to 7   ``u_vsid_bank0`` to ``u_vsid_bank7``       vSID map banks 0 to 7        A
8 to 11  ``u_vasid_bank0`` to ``u_vasid_bank3``     vASID map banks 0 to 3       A
12, 13   ``u_qstate_owner``, ``u_qstate_progress``  Owner and progress records   B
14, 15   ``u_cmdbuf_lo``, ``u_cmdbuf_hi``           Command buffer, low and      B
                                                    high halves
16, 17   ``u_cpl_addr``, ``u_cpl_data``             Completion records, address  B
                                                    and data
=======  =========================================  ===========================  ==========

8 Scan test
===========

8.1 Chains
----------

The block has full scan in 24 chains, each from ``scan_in[n]`` to
``scan_out[n]`` on the south edge. Run r30 has 7,770 scan flops in chains
of 323 and 324 flops. Chains 0 to 5 also pass through the flops of the
management domain, with a lockup latch (DLLx1) where they enter and leave
it, 12 latches in all. The two stages of each reset synchronizer are the
only flops off the chains. The clock gates have ``SE`` tied to
``scan_en``, so every gated flop shifts. The scan flops are SDFH cells,
whose scan output is ``QN``, so each flop passes on the inverse of the bit
that it holds.

``vcq_scan.csv`` of the hand-off views gives the chain order. It lists
each chain from ``scan_in`` in shift order, with the instance, cell and
clock of each element and whether it holds the inverse of the bit shifted
in. Its header gives the length of each chain and whether its
``scan_out`` is inverted.

8.2 Procedure
-------------

The chains are shifted and captured in the ``shift`` and ``capture`` modes
of the VCQ block specification, section 7.2. A pattern is applied in the
steps below.

=======  =============  ===========  ======================================================
Step     ``test_mode``  ``scan_en``  Action
=======  =============  ===========  ======================================================
Enter    0 to 1         0            Raise ``test_mode`` while both resets are asserted
Shift    1              1            Pulse ``core_clk`` and ``mgmt_clk`` on the same edge
                                     at up to 100 MHz, 324 cycles for the longest chain
Capture  1              0            Pulse the clocks at up to their functional rates
Unload   1              1            Shift out while the next pattern shifts in
Leave    1 to 0         0            Lower ``test_mode`` while both resets are asserted,
                                     then release them
=======  =============  ===========  ======================================================

``test_mode`` may also change while the block is idle (``STATUS.IDLE``)
with no register access in flight. In shift, ``scan_in``, ``scan_out``
and ``scan_en`` each have a budget of 5 ns of the 10 ns shift period, so ``scan_en`` is
timed from one shift edge to the next like the scan data. A load of the
longest chain takes 3.24 us. In capture, ``scan_in`` reaches only the scan
inputs of the flops, and ``scan_out`` is valid for the tester only at the
shift rate, since both are timed over eight core cycles in that mode.

8.3 Capture
-----------

With ``test_mode`` high and ``scan_en`` low the block runs from its two
clocks as in functional operation, with the differences below (VCQ block
specification, section 7.3).

* Each reset pin drives the two flops after its synchronizer directly, so
  the tester controls the reset at the capture clock, and the logic runs
  from the third edge after release.
* The collars bypass the macros. Every macro read returns the collar's
  bypass register, with bit 0 XORed with a flop that takes the parity of
  the macro's address and enable inputs. The macro contents are therefore
  tested by the memory test only, which runs with ``test_mode`` low.
* ``CTRL.EN`` is left clear, because the issued commands, error events and
  completions are not defined in this mode.

The capture paths through the bypass are timed at 800 MHz in the
``capture`` mode's constraints.

9 Known risks
=============

The risks that the specification and the design review name are listed
below, each with the way it was handled and the run or test that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Risk
     - Handling
     - Covered by
   * - Memory-test collars and compare logic at the macro pins, where the
       functional address and data already converge, and the scan bypass
       on the same read-data paths
     - Each collar sits in the channel at its macro's pins. The bypass
       multiplexer is in the functional read path and counts against the
       60 ps SRAM path margin, which the stage budgets leave out. Paths
       into and out of the macros are repaired against 1,190 ps from
       placement on (run r17).
     - SRAM path script, 60 ps of setup slack: run r30 passes, with the
       command buffer's read address worst at 89.9 ps (``u_cmdbuf_hi``),
       launched from ``u_cmdbuf.forward_from[6]``. ``capture`` mode timing in sign-off, and
       ``+test=testmode`` for the bypass values.
   * - Shared memory-test controllers fanning out to 18 collars across
       the outline
     - Two controllers at the south centre, A for the map banks and B for
       the register files. Each broadcasts operation, address and data
       through one register stage at each collar, and each collar compares
       locally and returns one sticky fail bit.
     - ``bist`` mode timing in sign-off. The memory-test simulation of the
       routed netlist, which passed on all 18 macros and found each planted
       macro fault in run r15.
   * - Macros spreading the clock's leaves against the 350 ps insertion
       limit
     - Macro clock pins on leaf buffers of the register tree, each sized
       for its 25 fF (VCQ design review, DR-10). Gated subtrees cut back to
       one buffer chain on a plain net, sized to the ungated flops' mean
       arrival (run r17). At global route the tree must show at most
       310 ps and 35 ps of skew, to leave room for routed wires.
     - Clock script on the tree, global-route and routed databases, with
       all 24 macro pins. Run r15 reached 375.1 ps and 112.4 ps of skew at
       SS once routed; runs r24, r26 and r30 pass at both corners
       (section 2.2).
   * - Shared command buffer filled by queues that hold entries without
       issuing them, when their credit limits add up to 128 or more, which
       stalls every queue (VCQ design review, R2-3)
     - ``in_full`` flags and the turn rule, so one waiting queue holds up
       only its own turns. The hypervisor keeps the sum of the limits of
       queues that may block below 128 (section 6.5).
     - ``+test=neighbour``, one queue blocked behind a slow sync while the
       other 63 stream. ``+test=buffer``, a full buffer behind a held issue
       port with no command lost.
   * - Hold inside the block read in flat timing at the top
     - At least 5 ps of hold slack at SS and FF on extracted wires. The
       ECO round repairs hold with 12 ps of margin on estimated wires, the
       Vt swap after it with 5 ps on extracted wires, and the hold fix
       with 8 ps.
     - Sign-off timing at SS and FF: run r30 passes (section 2.3).

   * - Completion writes aimed by a guest: a sync's 64-bit completion
       address is the guest's own command field and leaves on
       ``cpl_addr`` unchanged, with neither VMID nor queue number beside
       it, so a guest can aim a 32-bit write at any address that the
       fabric lets the IOMMU write
     - The north edge is fixed, so the block cannot confine the writes.
       The chip must, for example by a fabric window that accepts the
       VCQ's completion writes only inside each guest's completion area,
       or by translating them as that guest's DMA.
     - Not shown by the testbench, whose fabric model accepts every
       address. The VCQ block specification, section 5, states the
       risk.

10 Hand-off views
=================

``make views`` writes the views below into ``build/views``, from the final
database that sign-off reads (the pin stage's, after the hold fix), and
from its GDS and extracted parasitics. Figures that rest on the SRAM macro models are
estimates, because those models are abstract and have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - Files
     - Contents
   * - GDS
     - ``vcq.gds``
     - The routed layout with its filler cells. The platform has no metal
       fill rules, so it holds no fill.
   * - LEF abstract
     - ``vcq.lef``
     - Outline, signal pins with their layers, and obstructions on every
       routing layer that the block uses below M9. M9 is left open, and its
       straps are the VDD and VSS pins.
   * - Pin order
     - ``vcq_pins.csv``
     - One row per signal pin, with its edge, its position counted from
       the west or south end, its direction, layer and centre.
   * - Liberty
     - ``vcq_ss.lib``, ``vcq_tt.lib``, ``vcq_ff.lib``
     - Timing model of the functional mode at each corner, from the routed
       block with its extracted parasitics.
   * - Netlist
     - ``vcq.v``, ``vcq_physical.v``
     - Scan- and memory-test-inserted netlist of the routed block.
       ``vcq.v`` leaves out the filler, tap, decap and end cells, and
       ``vcq_physical.v`` holds every cell with its supply connections.
   * - SPEF
     - ``vcq_ss.spef``, ``vcq_tt.spef``, ``vcq_ff.spef``
     - The one extraction of the routed layout, written under each
       corner's name. The three files are the same.
   * - SDC
     - ``vcq_func.sdc``, ``vcq_shift.sdc``, ``vcq_capture.sdc``,
       ``vcq_bist.sdc``
     - Each mode's constraints as the timer applies them to the routed
       block at SS.
   * - Scan description
     - ``vcq_scan.csv``
     - The 24 chains traced on the database (section 8.1).

Each Liberty view is written in a session of its own, which reads only the
libraries of that corner (the flow's SS and FF lists, and the platform's
TT libraries with the same macro views). The session reads the functional
constraints with the input driving cell removed, because the model writer
would otherwise add that cell's delay to every arc of the input, the clock
pin included. The model writer also takes each clock-to-output table from
the output buffer's table, which leaves out the wire from the buffer to
the pin. Every such table is therefore replaced by the latest arrival at
the pin, measured on the block at each load of its index. The Liberty
views carry no derate, so the chip applies its own on-chip variation to
them.

In the mode SDCs, each port budget names the clock pin of the register
nearest the mean arrival, found on this layout, as its reference. They keep
the block's boundary of a BUFx2 driver on every input and 10 fF on every
output.

The project's checks in ``make signoff`` hold the views to the block. They
compare the arcs of each Liberty view with the block's timing at that
corner within 3 ps, check the LEF pins against the sides and layers of the
specification and against the GDS, and place two copies, one R0 and one
MY, on the tracks of a test top that is timed at every corner from the
views alone. The scan shift simulation through every chain and the
memory-test simulation of the routed netlist on all 18 macros are run on
the same database, and their results go with the views. Once the block
signs off, the LEF and Liberty views are kept in the repository, and each
later sign-off compares its rebuild with them.
