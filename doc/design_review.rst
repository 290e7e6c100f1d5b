.. ==================================================================
.. design_review.rst    Design review findings of the VCQ plan
.. ==================================================================

=================
VCQ design review
=================

1 Findings
==========

The plan of the VCQ was checked against the requirements before design
work, by working concrete cases through it and recomputing its budgets, and
checked a second time once the first fixes were in. Every fault that could
be shown with a failing case is listed below, with its severity, its fix or
the reason for none, and the testbench run or flow run that covers it.
Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 7 43 8 27 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 127 of 128 buffer entries in use and ``iss_ready`` low, the
       commands accepted in five successive cycles all see 127, because the
       count moved only in BW. Four of them overwrite live entries or are
       lost, and a queue near its limit overshoots it the same way.
     - High
     - Entry and credit reserved together as the command leaves IN, one
       cycle after acceptance, against counts of every command past IN, and
       both released at IS or on a drop or reject.
     - ``+test=buffer``
   * - DR-2
     - ``in_ready`` depended on ``in_queue`` in the same cycle. The path has
       1,250 - 500 - 500 - 37 = 213 ps for about 400 ps of logic, and with two
       credits per queue and bursts of four, ingress ran at 4 commands in
       9 cycles.
     - High
     - ``in_ready`` from a flop, credit checked on the registered command,
       every limit at least 8, limits may add up to more than 128.
     - ``+test=workload``, sign-off timing
   * - DR-3
     - Two back-to-back commands A and B of one queue. AR pops A at the edge
       at which BW links B behind it, the head takes A's stale next pointer,
       a wrong entry issues and B never does.
     - Medium
     - Head loaded with the appended entry in that case, the only bypass of
       the buffer.
     - ``+test=buffer``, cycle-level model
   * - DR-4
     - TLBI, sync S1, TLBI, sync S2 in one queue. The entry type was only in
       the buffer macro, so AR granted S2 while S1 waited, and IS then either
       stalled every queue for about 18 cycles or lost S2.
     - High
     - Sync bit per entry in flops, and AR skips a sync head while the
       queue's previous sync is pending.
     - ``+test=syncs``
   * - DR-5
     - With ``cpl_ready`` low, S1 completes at once and S2 of the same queue
       overwrites its record, so both completions carry S2's address and
       data. A record read in the cycle of its write returned the old one.
     - High
     - A sync stays pending until its completion is accepted, and a record
       is read no earlier than the cycle after its write.
     - ``+test=syncs``, message model
   * - DR-6
     - The register port crossed with toggles. After a core reset alone the
       next request was acknowledged without being served, or the last access
       was repeated, and after a management reset alone the core performed an
       access that was never requested.
     - High
     - Four-phase levels carried across, each reset clearing only its own
       side.
     - ``+test=regport``
   * - DR-7
     - Ports driven by synchronous-reset flops still transferred at the edge
       after ``core_rst_n`` fell. Acknowledgements of tags issued before a
       core reset completed a later sync that held the same tag early.
     - High
     - Port outputs gated by the reset chain, core reset shared with the
       fetch engine and the invalidation pipeline, stray acknowledgements
       ignored and counted.
     - ``+test=resets``
   * - DR-8
     - A memory test started during traffic. Lookups read March backgrounds
       (all ones is a codeword, so a command went out with physical SID
       0xFFFFF), buffer contents written by the test were issued, and writes
       were dropped.
     - High
     - A start quiesces the unit, runs the test and ends with the zero
       initialization.
     - ``+test=bist``
   * - DR-9
     - Counted from handshake to handshake, the seven stages give 8 cycles
       and not 7, so the reserve cycle of the plan did not exist.
     - Medium
     - Budget of exactly 8 cycles, a failing stage restructured and never
       split, rewrite and filter moved from EC to BW.
     - ``+test=latency``
   * - DR-10
     - The tree has 24 macro clock pins, not 18, of 25 fF each. Hung on leaves
       sized without them they arrive 33 to 65 ps late against an 80 ps skew
       budget, and the hold need at the 1,360 macro inputs grows to about
       128 ps, some 4,100 delay cells.
     - Medium
     - Macro pins balanced into the register tree on leaf buffers sized for
       them, all 24 checked.
     - Clock script on the post-CTS and routed databases
   * - DR-11
     - The outline sized from the first synthesis at 52% reached 54.5% once
       about 7,300 flops grew from DFFHQNx1 to SDFHx1 (532 um2 more).
     - Medium
     - Outline sized from the scan-swapped netlist.
     - Floorplan check in CI
   * - R2-1
     - A queue sends X (out of window), T and sync S. X stops the queue and
       T is dropped. ``STOP`` is cleared before S arrives, so S completes
       although T never reached the invalidation pipeline.
     - High
     - Restart sequence of the VCQ block interface, section 4.1 (stop
       fetching, wait for zero occupancy, rewind to ``ERR_INDEX``, write
       ``QINDEX``, clear ``STOP``), with the rejected command's index kept in
       the progress record.
     - ``+test=errors``
   * - R2-2
     - Ingress reopened after a memory test with zeroed owner records, so a
       command without IDs (``TLBI_S12_VMALL``) issued with VMID 0.
     - High
     - ``in_ready`` low after every initialization until ``CTRL.EN`` is set,
       and a valid bit in each owner record (``OWNER_INVALID`` when clear).
     - ``+test=bist``
   * - R2-3
     - Credit limit 8 and a slow acknowledgement keep S1 of one queue
       pending. S2 waits at the head, later commands fill the queue's credit,
       the next one waits in IN with ``in_ready`` low, and every other queue
       stops.
     - Medium
     - A per-queue flag ``in_full`` at the west edge, high while fewer than
       5 credits are free, and a turn rule for the fetch engine, so a
       waiting queue stops only its own turns. The plan's port list gains
       ``in_full[63:0]``. A buffer filled by several waiting queues still
       stalls all, so the sum of their limits is kept below 128.
     - ``+test=neighbour``
   * - R2-4
     - Asynchronous assertion of ``core_rst_n`` lowered ``cpl_valid`` and
       ``err_valid`` inside the fabric's setup window.
     - High
     - Two more flops after each reset synchronizer, the last driving the
       port gates and all synchronous resets, so port outputs change only
       after a clock edge (``reg_ack`` alike on ``mgmt_clk``).
     - ``+test=resets``

2 Checked without a fault
=========================

The items below were recomputed or worked through and close as planned.

=================================================  ==============================================
Item                                               Result
=================================================  ==============================================
Arbitration loop in AR                             About 870 ps of 1,070 ps
Window check in WC                                 About 670 ps
Correction in EC                                   760 to 1,000 ps with rewrite still in EC,
                                                   relieved by moving rewrite to BW
Issue, acknowledge, completion and error ports     Close within their port budgets
Both macro rows                                    Inside the outline
Pins per edge                                      Fit their edges
Scan chain lengths                                 Balance within 2%
=================================================  ==============================================
