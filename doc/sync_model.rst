=================================
Annex A. Sync ordering model
=================================

A.1 Models
==========

The sync ordering rule of section 5 is checked in Murphi with the rumur model
checker before the sync tracker's RTL is written. Two models are kept in
``model/murphi``. Both use the smallest size at which requests collide, which
is two queues, three tags, two syncs, four invalidations and one stray
acknowledgement. Every sync carries its own completion address and data, which
the models represent by the sync's number.

The two models are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Contents
     - Timing
   * - ``sync_messages.m``
     - Queue lists, tag table with queue and mark, one tracker state and
       completion record per queue, completion order, completion port,
       invalidation pipeline holding issued tags
     - One message per step (issue, acknowledgement, sync hand-off,
       completion, acceptance), in any interleaving, any free tag
   * - ``sync_pipeline.m``
     - BW append, per-queue lists with head, tail and valid, next pointer and
       sync bit per entry in flops, free list, buffer words, AR-to-IS register,
       issue register, tag table with queue and mark, tracker state and record
       per queue, completion order, completion port register
     - One step per ``core_clk`` cycle, with every combination of append,
       ``ack_valid``/``ack_tag``, ``iss_ready``, ``cpl_ready``, arbiter grant
       and completion choice

The pipeline model has four buffer entries. One model cycle covers BW (cycle
5 of the stage table in section 3), AR (cycle 6) and IS (cycle 7) of three
different commands. A command reaches BW five cycles after ``in_valid`` and
``in_ready`` accept it, so the port cycles in the scenarios are the model's
cycles plus five. Idle fields (free entries, free tags, an idle tracker's
record, empty registers) are undefined in both models, and a read of an
undefined field is an error.

The stimulus is free within its budget. The invalidation pipeline acknowledges
any tag that it holds, in any order and after any delay, and ``cpl_ready`` may
be low for any number of cycles. The arbiter may grant any eligible queue, which
covers every weighting of the round-robin arbiter.

A.2 Properties
==============

Every property below is checked in every reachable state of both models. The
order and data properties are checked against reference counters that are kept
apart from the modelled tables. For each queue and each number of syncs ahead,
the reference counts the commands appended and not yet acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Property
     - Check
     - Kind
   * - Ownership
     - A tag is outstanding in the table exactly while one command holds it
       (in the issue register or in the invalidation pipeline), and the table's
       queue is that command's queue. An issue with a tag that the pipeline
       still holds is an error.
     - Invariant, message error
   * - Data
     - Each completion carries the address and data of the sync that it
       completes.
     - Assertion at acceptance
   * - Order
     - A sync becomes complete only when no earlier command of its queue is
       unacknowledged. Completions are accepted in the order in which their
       syncs became complete. Commands of a queue reach IS in the order of BW.
     - Assertions
   * - Unexpected message
     - A sync handed to a tracker that still has a sync pending, a completion
       with no complete sync, or a pop of a free entry is an error.
     - Message error
   * - Stray acknowledgement
     - An acknowledgement of a tag that is not outstanding changes nothing and
       increments the stray count.
     - Invariant
   * - Deadlock
     - From every reachable state, a state in which every sync has been
       accepted and every command acknowledged can be reached.
     - Liveness, and stuck-state detection in the message model

Rumur's liveness property is reachability from every state, not a check under
fairness. Because the environment can always acknowledge a held tag and assert
``cpl_ready``, it shows that no state is left from which the syncs cannot all
complete when acknowledgements and ``cpl_ready`` keep coming.

A.3 Decisions
=============

The plan leaves the following points open, and the models fix them as stated.
The RTL and the testbench follow these rules.

1. **Acknowledgement of a tag in the cycle of its allocation.** The tag table
   is read at the start of the cycle. The tag is free there, so the
   acknowledgement is a stray. It is counted and has no effect, and the
   allocation stands.
2. **Reuse of a freed tag.** A tag freed by an acknowledgement can be allocated
   from the next cycle on. A buffer entry released at IS can be appended to from
   the next cycle on. Neither has a bypass.
3. **Allocation order.** IS takes the lowest-numbered free tag. The message
   model allows any free tag and gives the same result.
4. **Marked tags.** At hand-off the tracker marks every tag of the sync's queue
   that is outstanding at the start of the cycle. This includes a tag in the
   issue register that ``iss_ready`` has not yet taken. A tag acknowledged in
   the hand-off cycle is freed, and its mark goes with it.
5. **Sync with nothing outstanding.** It does not complete in its hand-off
   cycle. The tracker evaluates its marks from registered state, so the sync
   becomes complete in the next cycle. The record is read into the completion
   port register in the cycle after that, and ``cpl_valid`` rises one cycle
   later. For an uncontended sync accepted at ``in_`` in cycle 0 this gives
   hand-off in cycle 7 and ``cpl_valid`` in cycle 10. After the acknowledgement
   of the last marked tag in cycle N, ``cpl_valid`` rises in cycle N + 3 at the
   earliest.
6. **Completion order.** A sync becomes complete when its queue number is
   pushed into a completion order FIFO of depth ``QUEUES``. One queue is pushed
   per cycle. When several syncs are ready in one cycle, the order among them is
   free, and the models check every choice. The port register is loaded from
   the FIFO head when it is empty or its completion is accepted in that cycle,
   so completions can leave one per cycle.
7. **End of pending.** A sync stays pending until its completion is accepted.
   A second sync of the same queue can be granted by AR in the cycle after that
   acceptance.
8. **Sync in IS counts as pending.** AR skips a queue whose head is a sync while
   the queue has a sync pending or a sync of the same queue is in the AR-to-IS
   register. This is the fix of counterexample C1 in A.4.
9. **Stall at IS.** An invalidation that finds the issue register held or no
   free tag stays in the AR-to-IS register, and AR does not pop that cycle. A
   sync in IS never stalls, because of decisions 7 and 8.
10. **Stale acknowledgements.** Only an acknowledgement of a tag that is not
    outstanding is modelled as a stray. A stale acknowledgement of an
    outstanding tag cannot be told apart from a real one. It is excluded by the
    rule of section 6 that the core reset is shared with the invalidation
    pipeline.

A.4 Counterexamples
===================

**C1, back-to-back syncs of one queue.** Written as the plan reads, with AR
skipping a sync only while the tracker shows its queue pending, the pipeline
model fails with "sync handed to a tracker that still has a sync pending"
after 236 states.
Syncs s1 and s2 of queue q reach BW in consecutive cycles. AR pops s1 while BW
appends s2, and the head bypass makes s2 the head. In the next cycle IS hands s1
to the tracker, but the pending state is written only at the end of that cycle,
so AR sees the queue idle and grants s2. One cycle later s2 reaches IS while s1
is pending, and the record of q would be overwritten or IS would stall. The fix
in the model is decision 8. The rule for the RTL is that a queue counts as
pending from the cycle in which AR grants its sync, so the pending flag is set
at the grant or AR compares against the queue and sync bit of the AR-to-IS
register. With the fix, and ``cpl_ready`` high, s1 completes on ``cpl_`` in
cycle 10 and s2 in cycle 15.

**Planted faults.** Each fault below was put into a copy of a model and run
through the same Makefile, which failed as expected. The models are kept
without these faults.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Model
     - Result
   * - Head bypass of section 3 removed
     - Pipeline
     - Fails after two cycles (11 states). Two invalidations of one queue
       reach BW in consecutive cycles, and AR loads the head from the popped
       entry's next pointer, which is not yet written.
   * - AR skip of a sync at the head removed
     - Pipeline
     - Fails with a sync handed to a busy tracker (176 states).
   * - Hand-off without waiting for the idle tracker
     - Messages
     - Fails with a sync handed to a busy tracker (219 states).
   * - Completion without waiting for the marked tags
     - Messages
     - Fails with a sync complete before an earlier command was
       acknowledged (279 states).

The state counts of failing runs vary slightly from run to run, because the
four search threads reach the failing state in a different order.

A.5 Runs
========

The figures below come from ``make -C model/murphi``, which generates each
verifier with rumur on 4 threads, compiles it with ``cc -O2 -mcx16`` and runs
it with a limit of 300 s. A time-out, a crash or a missing summary counts as a
failure. The times are wall time, and the pipeline model's time is the range
over two runs.

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 18 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``sync_messages.m``
     - 78,636
     - 437,998
     - 1 s
     - No error found
   * - ``sync_pipeline.m``
     - 721,792
     - 5,754,924
     - 87 to 92 s
     - No error found

Most of the pipeline model's time is spent proving the liveness properties
after the search. The same model with ``ENTRIES`` and ``INVALIDATES`` set to 3
has 97,580 states and runs in 11 s.

A.6 Limits
==========

The models leave out the following.

* Ingress, window check, translation and rewrite (IN to EC), credits and
  per-queue limits. A BW append is allowed whenever an entry is free.
* Rejected commands, stopped queues, BIST quiescence and every reset. A core
  reset in mid-traffic is not modelled.
* Timing of the command buffer SRAM. The word read at AR is available at IS.
* The full sizes of 64 queues, 32 tags and 128 entries. The rules do not
  depend on the sizes, except the completion order FIFO, whose depth is
  ``QUEUES`` because each queue has at most one sync pending.
* The stray count register beyond one stray, and its saturation.
