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

2 Resets
========

2.1 Shared core reset
---------------------

``core_rst_n`` must be asserted together with the resets of the queue-fetch
engine and the invalidation pipeline of the same root-complex group. A core
reset of the VCQ clears its tags and pending syncs. An invalidation that the pipeline still held would later be
acknowledged with a tag that the VCQ may have allocated again, and it would
complete a new sync before that sync's commands were done. The fetch
engine's read pointers would also no longer match the command indices of
the VCQ, which restart from zero.

``core_clk`` must run while ``core_rst_n`` is asserted, and the reset must
span at least three rising edges of ``core_clk``. The port outputs are gated
by a flop of the reset chain, so the ports stop transferring two edges
after the assertion, and only with the clock running (VCQ block
specification, section 6.2).

2.2 Management reset
--------------------

``mgmt_rst_n`` may be asserted alone. It clears only the management side of
the register port, and command flow goes on. The same rule of three rising
edges applies, on ``mgmt_clk``. A register access in flight at a core reset
is held and served after the initialization, so a write can be performed
twice. Every register write has the same effect when performed twice,
except a write that starts a memory test (VCQ block interface, section 6.4).

3 Hypervisor duties
===================

3.1 After initialization and after a memory test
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
No command is ever issued with the VMID of a zeroed record.

3.2 Restart of a stopped queue
------------------------------

A rejected command stops its queue, and the commands of that queue that
follow it are dropped. The hypervisor restarts the queue with the sequence
of the VCQ block interface, section 4.1. It stops the fetch engine for that
queue, waits until ``QSTAT[q].OCCUPANCY`` reads zero, rewinds the fetch
engine to the command after the one recorded in ``ERR_INDEX`` (or to that
command once corrected), writes ``QINDEX[q]`` and then clears ``STOP``.
The occupancy counts only commands that the VCQ has accepted. The fetch
engine must therefore also have presented or discarded every command of the
queue that it fetched before it was stopped, because a command that arrives
after ``STOP`` is cleared would run ahead of the rewound ones, and a sync
among them could complete before the dropped commands have been issued.

3.3 Memory test
---------------

A memory test started during traffic first quiesces the block, so every
command accepted before the start is issued intact. The test clears
``CTRL.EN``, and ingress stays closed after it until the steps of
section 3.1 have been repeated. The test also zeroes the progress records,
so the hypervisor reads ``ERR_CODE`` and ``ERR_INDEX`` of every stopped
queue before it starts a test.

4 Clocks
========

The clocks of the block are listed below.

============  =========  ==============================================================
Clock         Frequency  Source
============  =========  ==============================================================
``core_clk``  800 MHz    Same root as the fetch engine and the invalidation pipeline of
                         the group
``mgmt_clk``  100 MHz    Management clock, asynchronous to ``core_clk``
============  =========  ==============================================================

The insertion delay of ``core_clk`` inside the block is at most 350 ps, with
80 ps of skew, at flops and macro clock pins alike. The chip's tree must
give the registers of the fetch engine and the invalidation pipeline the
same clock arrival as those of the VCQ, so that the west and east ports
close at the port budgets of the VCQ block specification, section 2.2. Those budgets count from the mean clock
arrival at the block's registers. ``mgmt_clk`` needs no phase relation to
``core_clk``, because every crossing is synchronized inside the block.

5 Static pins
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
test can be started from it. ``bist_done`` and ``bist_fail`` are driven from
the core domain and change only at the start and at the end of a test.

6 Hand-off views
================

The views delivered to chip integration are listed below. Figures that rest
on the SRAM macro models are estimates, because those models are abstract.

=======================  ======================================================================
View                     Contents
=======================  ======================================================================
GDS                      Layout of the routed block
LEF abstract             Outline, pins with their layers and sides, obstructions and supply
                         pins on M9
Liberty                  Timing model of the block at the slow and fast corners
Netlist                  Scan- and memory-test-inserted netlist of the routed block
SPEF                     Extracted parasitics of the routed block
SDC                      One file per mode: ``func``, ``shift``, ``capture``, ``bist``
Pin order                Pin sides and order along each edge, as written for the floorplan
Simulation results       Scan shift through every chain and memory test on all 18 macros
=======================  ======================================================================

The chip's bump array is assumed to place VDD and VSS bumps over the block
on a 50 um pitch, offset from each other by half a pitch (VCQ block
specification, section 8.4). The block's 2% static drop holds only with
supply bumps at least that dense. The drop of the chip's own grid and
package comes on top of it.

7 Credit flags and the shared buffer
====================================

The fetch engine must keep to the turn rule of the VCQ block interface,
section 5.2: it starts a turn of up to four commands of queue ``q`` only in
a cycle in which ``in_full[q]`` is low. A queue whose commands wait, for
example a sync behind a sync that waits on a slow acknowledgement, then
stops only its own turns, and every other queue keeps its throughput. A
fetch engine that ignores the flags meets the intake credit stall, which
holds ``in_ready`` low for every queue until the waiting queue drains.

The credit limits may add up to more than the 128 buffer entries. If
several queues that hold commands without issuing them fill the whole
buffer, the total count still stalls every queue. The hypervisor keeps the
sum of the ``CREDIT`` limits of queues that may block in this way below
128.
