.. ==================================================================
.. vcq.rst    Specification of the VCQ block
.. ==================================================================

#######################
VCQ block specification
#######################

==========
1 Overview
==========

The VCQ virtualizes the IOMMU command queues of one root-complex group.
Guests write invalidation commands into their own queues without a trap to
the hypervisor, and the queue-fetch engine presents those commands at the
west edge. The VCQ forces the VMID of the queue's owner into each command,
maps its virtual stream ID (vSID) and virtual ASID (vASID) to physical ones
inside the owner's window, and issues it east to the IOMMU invalidation
pipeline. Only TLB, configuration-cache and ATC invalidations and syncs are
accepted. A command of any other kind, or one outside its window, is
rejected, and the rejection stops its own queue and posts an error code.
A sync is not issued. It completes with a 32-bit write to its 64-bit
completion address once every earlier command of its queue has been
acknowledged.

The block is one flat level named ``vcq`` with top module ``vcq``, built
in ASAP7 for an 800 MHz core clock. The chip carries eight instances, one
per root-complex group.

The number of queues is the parameter ``QUEUES``, which may take any value
from 48 to 64. It is chosen once, from the first synthesis at full size, as
the value whose cell count comes nearest 50,000. The first synthesis of
the full RTL gave 50,085 cells at 64 queues (run r01), and the RTL placed
in run r04 gives 49,034. Every value below 64 gives fewer cells (about
42,100 at 48), so ``QUEUES`` is set to 64. The per-queue credit flags
added since bring the count to 53,332 (run r08).

The main figures of the block are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock                     800 MHz (``core_clk``)
Management clock               100 MHz, asynchronous (``mgmt_clk``)
Queues                         ``QUEUES``, 48 to 64
Command buffer                 128 entries, shared
Issue tags                     32
vSID map                       2,048 entries
vASID map                      1,024 entries
Ingress to issue               8 cycles without contention
Throughput                     1 command per cycle, all queues active
Memories                       18 SRAM macros
Cells                          about 50,000
=============================  ==============================================

============
2 Interfaces
============

The ports, the command format, the registers and every ordering rule that
can be seen at the ports are specified in the VCQ block interface. This
section places the ports on the outline and gives their timing budgets.

2.1 Edge assignment
===================

The edges follow the data flow. Commands enter at the west and leave at the
east, completions and error events leave at the north toward the fabric,
and the register port shares the south edge with the test, clock and reset
pins. The assignment and the pin count of each edge are given below.

=====  ===============================================  ====  ============
Edge   Ports                                            Pins  Clock
=====  ===============================================  ====  ============
West   ``in_*``                                         200   core_clk
East   ``iss_*``, ``ack_*``                             141   core_clk
North  ``cpl_*``, ``err_*``                             109   core_clk
South  ``reg_*``                                        81    mgmt_clk
South  ``scan_en``, ``test_mode``, ``scan_*``           50    shift clock
South  ``bist_start``, ``bist_done``, ``bist_fail``     3     static
South  ``core_clk``, ``core_rst_n``, ``mgmt_clk``,      4     --
       ``mgmt_rst_n``
=====  ===============================================  ====  ============

The block has 588 pins. The busiest edge is the west, with 200 pins on an
edge of about 123 um, which is one pin in 0.61 um against a 48 nm track
pitch on M4. Pin count therefore never sets the outline.

2.2 Port budgets
================

Every external delay counts from the mean clock arrival at the block's
registers. The internal budget below is the period less the external delay
and the 37 ps setup uncertainty, and it has to hold the register's
clock-to-output or setup time and the path to or from the pin.

=====================  ========  ========  ========
Ports                  Period    External  Internal
=====================  ========  ========  ========
``in_*``               1,250 ps  500 ps    713 ps
``iss_*``, ``ack_*``   1,250 ps  625 ps    588 ps
``cpl_*``, ``err_*``   1,250 ps  560 ps    653 ps
``reg_*``              10 ns     4 ns      5,963 ps
``scan_in``,           10 ns     5 ns      4,963 ps
``scan_out``,
``scan_en``
=====================  ========  ========  ========

``core_rst_n``, ``mgmt_rst_n`` and ``bist_start`` are asynchronous and
enter through two-stage synchronizers. ``test_mode`` is held at the case
value of each mode, and ``scan_en`` at that of every mode but ``shift``,
in which it is timed as a scan input (section 7.2). The paths that cross
between the clock domains are held to a maximum delay of 1.25 ns, one core
period. The register-port address and data are sampled only after the
request level has passed two synchronizer flops, and this bound lets them
settle first.

==========
3 Pipeline
==========

3.1 Stages
==========

Each command passes seven stages of one cycle each. The table below gives
the work of each stage and its budget for logic and wire. The budget is
1,250 ps less the 37 ps uncertainty, less the macro's 50 ps setup or
218 ps clock-to-output where a macro sits at one end of the stage, and less
the 60 ps SRAM margin of section 4.4. The clock-to-output and setup of the
flops still come out of it.

=====  =====  ==============================================================  ========
Cycle  Stage  Work                                                            Budget
=====  =====  ==============================================================  ========
1      IN     Ingress register, opcode decode, credit check on the            1,103 ps
              registered queue number, queue-state read address at the pins
2      WC     Owner record in, VMID force, window check, map index and        935 ps
              bank select registered
3      MR     Map address at the pins of the selected bank                    1,103 ps
4      EC     Bank select of the read data, syndrome and single-bit           935 ps
              correction registered
5      BW     Rewrite and filter verdict, command-buffer write, list          1,103 ps
              append, error event on a reject
6      AR     Arbitration among queues with an eligible head, credit          1,103 ps
              update, buffer read address at the pins
7      IS     Buffer read data into the issue register, tag allocation,       935 ps
              or hand-off of a sync to the tracker
=====  =====  ==============================================================  ========

The arbiter's own loop in AR is flop to flop and has the full 1,213 ps.
Each lookup enables one map bank only.

3.2 Latency
===========

The latency is counted from the ingress handshake to the issue handshake.
A command accepted at the edge that ends cycle 0 is in IN during cycle 1
and in IS during cycle 7, and it is loaded into the issue register at the
edge that ends cycle 7. ``iss_valid`` is then high in cycle 8, and the
earliest issue handshake is at the edge that ends cycle 8. Seven stages
therefore give 8 cycles, which is the IOMMU's bound with no reserve (VCQ
design review, DR-9). A stage that misses timing is restructured and never
split into a ninth cycle.

One cycle can be bought back if it is ever needed. The queue-state read
address is then driven from ``in_queue`` at the pin, which leaves
1,250 - 500 - 37 - 50 - 60 = 603 ps from the pin to the macro, and IN merges
into WC.

3.3 Throughput
==============

Every stage passes one command per cycle, and the block sustains one command
per cycle from ingress to issue with all queues active. The only causes of
a stall are listed below.

* The command buffer has no free entry, or the queue of the command in IN
  has no credit. The command waits in IN and ``in_ready`` is low from the
  next cycle.
* A table access through the register port takes one lookup slot, and
  ``in_ready`` is low for that cycle only.
* ``iss_ready`` has left the issue register and its skid full, or no tag
  is free. A command popped into IS then waits there and AR pops nothing
  more, while a sync popped into IS is still handed to the tracker.
* The unit is in reset, in its memory initialization or in a memory test,
  or ``CTRL.EN`` is clear.

``in_ready`` is a flop output and never depends on ``in_queue`` in the same
cycle. Because it is registered, a one-entry skid register behind IN takes
the command accepted in the cycle in which a stall begins, and no command is
lost. A command of a stopped queue is accepted and dropped in BW, so a
stopped queue never holds up the ingress of the others. A sync at the head
of its queue takes the issue slot of its cycle and counts as a retired
command.

A queue out of credit would hold the ingress of every queue, because its
command waits in IN. This happens when a queue's commands pile up behind a
sync that waits for an earlier sync of the same queue. The per-queue flag
``in_full`` therefore tells the fetch engine which queues have room for a
turn of four, and a fetch engine that keeps to the turn rule never meets
the credit stall (VCQ block interface, section 5.2).

3.4 Credits and reservation
===========================

An accepted command reserves one buffer entry and one credit of its queue
as it leaves IN, one cycle after acceptance, and IN checks both counts from
the registered queue number. Both are released
when the command leaves IS (issued, or handed to the tracker as a sync) or
when BW drops or rejects it. The buffer count therefore includes every
command in flight, and a queue never holds more entries than its limit
(VCQ design review, DR-1).

A credit is held from the edge that ends cycle 1, at which the command
leaves IN, until release at IS at the edge that ends cycle 7, and the freed
credit is counted in IN from cycle 8. One queue alone therefore runs at one
command per cycle with the smallest limit, 8 (``QCFG.CREDIT``, 8 to 128, 16
after reset). The limits may
add up to more than the 128 entries. The fetch engine presents up to four
commands (one 64-byte line) of one queue in turn, so in normal operation the
buffer count is the only stall shared between queues (VCQ design review,
DR-2).

3.5 Buffer lists and the head bypass
====================================

Each queue keeps its buffer entries as a linked list, with the head, the
tail and each entry's next pointer in flops, and a free list holds the
unused entries. BW appends at the tail and AR pops at the head.

When AR pops the only entry of a queue at the edge at which BW appends to
that queue, the head is loaded with the appended entry and not with the
stale next pointer of the popped one. This is the only bypass in the buffer
(VCQ design review, DR-3).

3.6 Sync bit
============

Each buffer entry has a sync bit in flops beside its next pointer. AR
therefore sees whether a queue's head is a sync without reading the buffer,
and treats a sync head as not eligible while the previous sync of the same
queue is still pending (VCQ design review, DR-4). A sync counts as pending
from the cycle in which AR grants it, so a second sync right behind it is
not granted while the first is still in IS (Annex A, counterexample C1).
Later commands of that queue stay behind the sync, and every other queue is
served as usual.

After a pop that leaves entries behind, the queue's new head is the popped
entry's next pointer, which the buffer looks up in the following cycle
(section 3.5). In that cycle the sync bit of the queue's head comes from
the lookup and not from a flop. AR therefore chooses as if that head were
no sync, and a late correction ends the current turn, or drops that queue
from the wrap-around search, when the head is a sync and the queue's
previous sync is still pending. The queue popped in the previous cycle is
always AR's current queue, so the correction touches only the turn and
the lowest eligible queue. The outcome is the same as a choice made with
the sync bit known from the start; only the order of the logic differs,
so that the lookup runs beside the choice and not ahead of it (run r10
measured 56 ps of setup missing on the loop with the lookup ahead of the
choice).

==========
4 Memories
==========

4.1 Macros
==========

The 18 macros are the fake SRAMs of the ASAP7 platform. Each stands behind
a wrapper that holds its memory-test collar and its scan bypass. The
platform's register-file models do not have the ports of their LEF views,
so the project provides its own behavioural model of each macro. The macros
are listed below, with the area of each from its LEF.

=====================  ======================  =====  ============  ========  ==================================
Memory                 Macro                   Count  Size (um)     Area      Contents
=====================  ======================  =====  ============  ========  ==================================
vSID map               ``fakeram7_256x32``     8      8.36 x 42.0   4,213.4   2,048 entries: physical SID 20
                       (1RW)                                                  bits, valid, 5 flags, 6 check bits
vASID map              ``fakeram7_256x32``     4      (as above)    (above)   1,024 entries: physical ASID 16
                       (1RW)                                                  bits, valid, 9 spare, 6 check bits
Queue state            ``fakeregfile_64x64``   2      8.36 x 28.0   936.3     Owner records and progress
                       (1R1W)                                                 records
Completion records     ``fakeregfile_64x64``   2      (as above)    (above)   Address and data of each queue's
                       (1R1W)                                                 pending sync
Command buffer         ``fakeregfile_128x64``  2      8.36 x 33.6   561.8     Low and high halves of 128
                       (1R1W)                                                 commands
=====================  ======================  =====  ============  ========  ==================================

The twelve 256x32 macros cover 12 x 8.36 x 42.0 = 4,213.4 um2, the four
64x64 register files 4 x 8.36 x 28.0 = 936.3 um2 and the two 128x64 register
files 2 x 8.36 x 33.6 = 561.8 um2. The macros therefore cover 5,711.6 um2,
or 5,712 um2 rounded.

4.2 Map protection and initialization
=====================================

Both maps use one (32,26) SEC-DED code, given bit by bit in the VCQ block
interface, section 3.2. A single-bit error is corrected in EC and counted in
``ECC_COUNT``. A double-bit error rejects the command with its own code.
The all-zero word is a codeword whose valid flag is clear, so a zeroed entry
rejects the command as unmapped.

After a core reset ends, the memory-test controllers write zeros to every
map entry, owner record and progress record. All macros are written in
parallel, so this takes 256 cycles, set by the 256-word map banks. A zeroed
owner record has its valid bit clear, and a command of that queue is
rejected with ``OWNER_INVALID`` until the hypervisor writes the record.
Ingress stays closed after the initialization until ``CTRL.EN`` is set
(section 6.4).

4.3 Per-queue state
===================

The queue-state macros hold what is read once per command. The owner record
(VMID, windows and valid bit) is read in IN and used in WC. The progress
record holds the error code and the index of the rejected command, and is
written in BW on a reject. The state that every cycle needs for all queues
at once stays in flops, as listed below.

=========================  =========================================================
State                      Use
=========================  =========================================================
Stop flag                  Set by a reject, cleared by a ``QCFG`` write
Credit limit, occupancy    Credit check in IN, charge and release
Weight, round-robin count  Arbitration in AR
List head and tail         Append in BW, pop in AR
Sync state                 Pending sync, checked in AR and in the tracker
Command index              ``QINDEX``, advanced by every command that reaches BW
=========================  =========================================================

The command index is kept in flops because back-to-back commands of one
queue each advance it, and a read-modify-write in a macro would need a
second bypass.

4.4 Completion records and SRAM paths
=====================================

A sync's completion address and data are taken from the buffer read in IS
and written to its queue's completion record at the hand-off. A record is
read no earlier than the cycle after it is written, and it is never
overwritten before its completion write has been accepted, because a second
sync of the same queue waits until then (section 5).

Every functional path into or out of a macro keeps 60 ps of setup slack,
because the macro models are abstract and their timing figures are
estimates. The stage budgets of section 3.1 already leave this margin out,
and the figures that rest on the macro models are estimates too.

===============
5 Sync ordering
===============

A sync completes only after every earlier command of its queue has been
acknowledged. Tags are allocated at issue, and the invalidation pipeline may
acknowledge them in any order. When a sync reaches the head of its queue
and is handed to the tracker, the tracker marks every tag that its queue
has outstanding, stores the completion record, and makes the sync complete
once none of the marked tags is outstanding. Later commands of the same
queue issue while the sync waits.

A sync stays pending until its completion write has been accepted
(``cpl_valid`` and ``cpl_ready``), and a second sync of the same queue waits
at the head until then. Completions leave one per cycle, in the order in
which their syncs became complete. An acknowledgement of a tag that is not
outstanding is ignored and counted in ``STRAY_ACK``. The exact rules at the
ports are given in the VCQ block interface, section 5.4.

The completion address is the guest's own command bits 127:64, and it goes
to the fabric unchanged, with neither the owner's VMID nor the queue number
beside it on the north edge. A guest can therefore aim a 32-bit completion
write at any address that the fabric lets the IOMMU write. The north edge
is fixed by the requirements, so the block cannot confine these writes
itself. The chip must confine them, for example by a fabric window that
accepts the VCQ's completion writes only inside each guest's own
completion area, or by translating them as the guest's own DMA. The
testbench does not show the risk, since its fabric model accepts every
address and checks only the value and the order of each completion.

This ordering is the main protocol of the block, and it is model-checked
before the tracker's RTL is written. The models, what they check, what
they leave out and the decisions they forced are described in Annex A.

=================================
6 Errors, resets and mode changes
=================================

6.1 Rejections and stopped queues
=================================

A command is rejected in BW, for the first reason that applies, in the order
and with the codes of the VCQ block interface, section 4. A reject posts a
one-cycle error event in the cycle after BW, records the code and the
command's index in the progress record, sets the queue's stop flag and
releases the command's entry and credit. At most one command reaches BW per
cycle, so the event needs no ready.

Later commands of a stopped queue, syncs included, are accepted and dropped
in BW without an event. Commands of that queue that entered the buffer
before the reject issue normally, and a sync that was already pending
completes. The hypervisor restarts the queue with the sequence of the VCQ
block interface, section 4.1, which rewinds the fetch engine to the recorded
``ERR_INDEX`` before ``STOP`` is cleared, so no sync can complete past a
dropped command.

6.2 Core reset
==============

Each clock domain has its own active-low reset. Apart from the reset
synchronizers, every flop uses a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. ``core_rst_n`` is asserted asynchronously
into a two-stage synchronizer of asynchronous-reset flops, and the
synchronizer's output passes two more ordinary ``core_clk`` flops. The last of these drives every synchronous
reset of the core domain and gates ``in_ready``, ``iss_valid``,
``cpl_valid`` and ``err_valid``. The port outputs therefore change only
after a clock edge, on timed paths. The sequence is given below, with edges
counted from the assertion or the release of ``core_rst_n``.

=====  =============================================  ==============================================
Edge   After assertion                                After release
=====  =============================================  ==============================================
0      Synchronizer output falls at once              --
1      First extra flop low                           First synchronizer stage high
2      Last flop low, port outputs gated after it     Synchronizer output high
3      Synchronous flops cleared                      First extra flop high
4      --                                             Last flop high, logic runs from edge 5
=====  =============================================  ==============================================

A port can still transfer at edges 1 and 2 after assertion, while the logic
behind it runs normally, and never at edge 3 or later. ``core_clk`` must
therefore run while ``core_rst_n`` is asserted, and the reset must span at
least three rising edges of ``core_clk``.

A core reset clears all queue state, tags, pending syncs, counters and
registers, and every command and sync in the block is lost. It must be
asserted together with the resets of the queue-fetch engine and the
invalidation pipeline of the same root-complex group, because a tag that the
pipeline still holds would otherwise complete a later sync early. The memory
initialization of section 4.2 follows the release.

6.3 Management reset and the register-port crossing
===================================================

``mgmt_rst_n`` passes the same chain of a two-stage synchronizer and two
more flops, clocked by ``mgmt_clk``. The last flop drives the management
side's synchronous resets and gates ``reg_ack``, so ``reg_ack`` falls only
after a ``mgmt_clk`` edge.

The register port carries its four-phase levels, not toggles, across the
domains. The request level is synchronized into the core domain and
the acknowledge level back, and every register lives in the core domain.
Each reset clears only its own side's level. The core serves a synchronized
request only while its own acknowledge is low and its initialization has
ended, and the management side raises a request only after the synchronized
acknowledge has fallen. The cases of a reset of one domain alone are listed
below.

============================  ===========================================================
Reset                         Effect on the register port
============================  ===========================================================
Core reset alone              The request stays held and is served after the
                              initialization. A write in flight can be performed
                              twice (VCQ block interface, section 6.4).
Management reset alone        The request level falls, the core finishes an access it
                              has begun and lowers its acknowledge. Command flow goes on.
============================  ===========================================================

6.4 Ingress enable
==================

``in_ready`` stays low after every initialization, after a core reset and
after a memory test alike, until the hypervisor writes ``CTRL.EN`` with 1.
The hypervisor rewrites the maps, the owner records and the queue settings
before it sets ``CTRL.EN``. Until an owner record is written, its valid bit
is clear and every command of that queue is rejected with
``OWNER_INVALID``, so no command can issue with VMID 0 from a zeroed record.

6.5 Memory test start
=====================

A memory test is started by a write of 1 to ``CTRL`` bit 1 or by a rising
level on ``bist_start``. The start first quiesces the unit. ``CTRL.EN`` is
cleared and ``in_ready`` falls, and the controllers wait until the buffer is
empty, no tag is outstanding and no sync is pending (``STATUS.IDLE``).
Every command accepted before the start therefore issues intact. The March
test then runs, and it ends with every word zero, which is the
initialization of section 4.2. Ingress opens again only when ``CTRL.EN`` is
set (section 6.4). A table access during the test is held without an
acknowledge until the test has ended.

========================
7 Clocks, modes and test
========================

7.1 Clocks
==========

The two clocks are asynchronous to each other. Their crossings are the
register-port levels with the address and data that they qualify, the
``bist_start`` synchronizer and the two reset chains. The clocks are listed
below.

============  ============  ========  ===================  ==================
Clock         Port          Period    Setup uncertainty    Hold uncertainty
============  ============  ========  ===================  ==================
``core_clk``  ``core_clk``  1.25 ns   37 ps                8 ps
``mgmt_clk``  ``mgmt_clk``  10 ns     37 ps                8 ps
============  ============  ========  ===================  ==================

Setup is timed at the slow corner (SS, 0.63 V, 100 C), and hold at the slow
and the fast corners.

7.2 Modes
=========

Each mode has its own SDC, named after the mode. The clock names are the
same in every mode, and only the periods and the case values change, as the
table below gives.

===========  =============  ===========  ============  ================  ===============================================
Mode         ``test_mode``  ``scan_en``  ``core_clk``  ``mgmt_clk``      Timed paths
===========  =============  ===========  ============  ================  ===============================================
``func``     0              0            1.25 ns       10 ns             Functional and memory-test paths
``shift``    1              timed        10 ns         10 ns, same edge  Scan chains, scan ports and ``scan_en`` 5 ns,
                                                                         capture paths at the shift period
``capture``  1              0            1.25 ns       10 ns             Functional paths through the collars' scan
                                                                         bypass
``bist``     0              0            1.25 ns       10 ns             Memory-test controllers and collars, collar
                                                                         select held at memory test
===========  =============  ===========  ============  ================  ===============================================

7.3 Scan
========

The block has full scan in 24 chains. The longest and the shortest chain
differ by at most 2% of the longest. At about 7,300 flops a chain holds
about 305 flops, so a 2% spread is about six flops, and loading the chains
at 100 MHz takes about 3 us.

Synthesis maps every flop to DFFHQN, which has a scan twin. An odb script
swaps the flops to SDFH after the floorplan, and the chains are stitched by
location after global placement, because the flow's own scan replacement
fails on ASAP7. Where a chain passes from one clock domain to the other it
takes a lockup latch. The two stages of each reset synchronizer stay off the
chains, and every other flop is on one. No chain ends on a synchronizer's
first stage.

In ``test_mode`` the read data of each macro is replaced by scan flops in
its collar, and scan flops observe the macro's inputs. The bypass
multiplexer therefore sits in the functional read path, inside the SRAM
path budget of section 4.4.

The collar's flops take a value at every ``core_clk`` edge while ``scan_en``
is low. The bypass register takes the macro's write data, and the
observation flop takes the parity (XOR) of the macro's enable and address
inputs (read enable, read address, write enable and write address of a
1R1W macro, chip enable, write enable and address of the 256x32 macro).
While ``test_mode`` is high, the read data is the bypass register with
bit 0 XORed with the observation flop.

With ``test_mode`` high and ``scan_en`` low, as in the ``capture`` mode,
the block runs from its two clocks as in functional operation, except for
the reset chains and the macro reads described below. The registers held
in flops, the credit flags and the handshake rules of every port behave as
in the ``func`` mode.

Each reset pin drives the two flops after its synchronizer directly, so
that a tester controls the reset at the capture clock. Assertion takes
effect at the same edges as in section 6.2. After release the first of the
two flops rises at edge 1 and the last at edge 2, and the logic runs from
edge 3 instead of edge 5. The core ports stay gated and every ``in_full``
bit stays high through edge 2. From edge 3 the flags follow the credit rule
of the VCQ block interface, section 5.2, so after a core reset every flag
of a queue below ``QUEUES`` falls at edge 3 and stays low through the
initialization. The management side gates ``reg_ack`` in the same way
through edge 2 after its own release.

Every macro read returns the collar's value in place of the stored word.
Writes store as in functional operation, the initialization of section 4.2
zeroes the macros as usual, and the contents are kept when ``test_mode``
falls. The value that a read returns is set by the macro's pins at the read
edge. The write data of the map banks is ``TBL_LO`` at every edge when the
last ``TBL_CMD`` had ``RAW`` set, and otherwise ``TBL_LO`` bits 25:0 with
their computed check bits. The owner-record macro carries ``TBL_ADDR.INDEX``
bits 5:0 on its write address and ``TBL_HI`` and ``TBL_LO`` on its write
data at every edge. A table read enables only its own bank or macro, with
``INDEX`` as its address and its write enable low. What a table read then
leaves in the table data registers is given below.

=======================  ==============================================  ===============
Table read               ``TBL_LO``                                      ``TBL_HI``
=======================  ==============================================  ===============
Map, ``RAW``             ``TBL_LO`` with bit 0 inverted when ``INDEX``   Zero
                         bits 7:0 hold an even number of ones
Map, corrected           ``TBL_LO`` bits 25:0 with the check bits read   Zero
                         as zero, since an inverted bit 0 is a
                         corrected single-bit error
Owner record             ``TBL_LO`` with bit 0 inverted                  Unchanged
Progress record          Not defined                                     Zero
Index beyond the table   Zero                                            Zero
=======================  ==============================================  ===============

A progress-record read is not defined because that macro's write port
carries the last command of the rewrite stage. The other macro pins follow
the commands in the pipeline, so a command's owner record, map entries,
buffer entry and completion record are not defined in this mode.
``CTRL.EN`` is left clear while ``test_mode`` is high, and the issued
commands, error events and completions are not defined if it is set. A
memory test is run with ``test_mode`` low, because the collars would
compare the bypass value. ``test_mode`` changes only while both resets are
asserted, or while the unit is idle (``STATUS.IDLE``) with no register
access in flight.

7.4 Clock gates
===============

Clock gates are ASAP7 integrated clock gates (ICG) behind a wrapper. Their
``SE`` pin is tied to ``scan_en``, so every gated flop shifts.

7.5 Memory test
===============

Memory test (BIST) runs March C- (10N) at 800 MHz on every macro. The two
controllers and their macros are listed below.

==========  ==============================================  ======  ===========
Controller  Macros                                          Count   Cycles
==========  ==============================================  ======  ===========
A           vSID map banks 0 to 7, vASID map banks 0 to 3   12      2,560
B           Queue state, command buffer, completion         6       1,280
            records
==========  ==============================================  ======  ===========

Each controller broadcasts operation, address and data through one register
stage at each collar. The collar compares the read data locally and keeps a
sticky fail bit. The cycle counts are 10 operations on each word of the
deepest macro, so a test takes about 3.2 us. The 18 fail bits and a done
bit are read in the ``BIST`` register, and ``bist_done`` and ``bist_fail``
summarize them. A routed-netlist simulation in ``bist`` mode must pass on
all 18 macros.

===========
8 Floorplan
===========

8.1 Outline
===========

The outline is a rectangle, 1.6 times as wide east to west as it is high,
sized for 52% starting utilization of cells and macros over the core.
Starting utilization counts the netlist that enters placement, after the
scan swap, in which each flop grows from 0.2916 um2 (DFFHQNx1) to
0.3645 um2 (SDFHx1). The table below derives the core from the planning
estimates, and from the netlist before the swap for comparison.

===================================  ===============  ===============
Item                                 Scan-swapped     Before swap
===================================  ===============  ===============
Macros                               5,712 um2        5,712 um2
Cells after synthesis (estimate)     5,500 um2        5,500 um2
Scan swap, 7,300 x 0.0729 um2        532 um2          --
Cells and macros                     11,744 um2       11,212 um2
Core area at 52%                     22,584 um2       21,561 um2
Core width, sqrt(1.6 x area)         190.1 um         185.7 um
Core height, width / 1.6             118.8 um         116.1 um
===================================  ===============  ===============

An outline sized before the swap reaches 11,744 / 21,561 = 54.5% once the
flops are swapped, which is why the swapped netlist sets it (VCQ design
review, DR-11). The outline is derived in the same way
from the synthesized netlist, so it follows the RTL. For the frozen RTL
(run r12), 7,770 flops counted as SDFHx1 give 7,212.0 um2 of cells. With
the macros that is 12,923.6 um2, and at 52% a core of 199.260 x 124.740 um
(ratio 1.597, since the height is a whole number of rows and the width of
sites) inside a die of 203.580 x 129.060 um.

8.2 Macro placement
===================

The macros sit against the north and south edges, upright as their LEF views
draw them. Their signal pins are on the left edge only, on M4. They are
placed in back-to-back pairs, R0 beside MY, so that both pin edges of a pair
face a channel of standard cells and never the outline or a neighbour. The
abutting backs leave no gap, and halos cover every gap between macros, so
no sliver of rows remains. The first arrangement is given below, from west
to east.

=====  ========================================================================
Edge   Macros, west to east
=====  ========================================================================
North  Queue-state pair, vSID banks 0 to 3, vASID banks 0 and 1,
       completion-record pair
South  vSID banks 4 to 7, vASID banks 2 and 3, command-buffer pair
=====  ========================================================================

The north row holds 10 macros (83.6 um of width) and the south row 8
(66.9 um), well inside the core width, and the two rows of 42 um leave a band
of about 35 um between them at the planned height. The macros obstruct M1 to
M4 only, so M5 to M7 pass over them.

8.3 Logic placement
===================

The intake and window check sit at the west, between the queue-state pair
and the ingress pins. The translation, correction and rewrite logic fills
the band between the two map rows, and the buffer, arbiter and issue logic
sit at the east. The sync tracker lies under the completion-record pair near
the north-east corner. The register port and the two memory-test
controllers lie at the south centre, where the south pins leave a gap in the
macro row. Each collar sits in the channel at its macro's pins.

The repair after global route splits every net of more than 32 loads and
keeps a fifth of the 320 ps slew limit in hand. In run r17 all 94 data
pins over the slew limit on extracted wires lay on four nets of 47 to 127
loads, each driven by a single placement buffer whose slew had passed on
estimated wires.

8.4 Power grid and IR drop
==========================

Signals route on M1 to M7. The power grid is built in the layers below.

======  ==================================================================
Layers  Use
======  ==================================================================
M1, M2  Standard-cell rails
M5, M6  Straps over the core every 2.7 um, which also join the macros' M4
        supply pins
M5      Straps every 1.08 um over each macro, joined to M4 and M6
M7      Straps of 0.544 um every 10.8 um
M8, M9  Mesh of 1.8 um strap pairs every 5.4 um, which carries the block's
        supply pins
======  ==================================================================

M8 and M9 carry no signal, so the mesh covers 67% of each layer. With M8
and M9 pairs every 21.6 um (run r15) the drop reached 4.52% on VDD and
5.66% on VSS at 90.7 mW. With pairs of 1.6 um every 5.4 um and M5 and M6
every 5.4 um (run r17) it was 2.93% and 3.16%, most of it at the
north-row macros in M4 to M6 and, for VSS, in the mesh around the sparse
VSS bumps. A drop analysis by layer of the r17 placement estimated 1.28%
and 1.74% for the denser straps above with 2.0 um mesh straps. The mesh
is held at 1.8 um, with the 0.8 um spacing that passed DRC in run r15.
Routed (run r18), this grid gave 0.999% on VDD and 1.671% on VSS in
sign-off's drop analysis.

The static drop is computed with the supply fed at the chip's bump sites
over the block. The bumps are taken on a 50 um pitch, and the VSS bumps are
offset from the VDD bumps by half a pitch in both directions. VDD bumps sit
at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the
die's lower-left corner. The 16 um pad of each site inside the die feeds
the nearest M9 strap of its own rail, at five points 4 um apart along the
strap under the pad. The offset follows the usual alternating bump array
of a flip-chip, and it keeps every point inside the array within 35 um
(half the diagonal of a 50 um cell) of a bump of each rail. On the die of
run r08 this gives twelve VDD and eight VSS sites. The points are generated
from the database into the sign-off configuration.

Each rail stays within 2% of the supply, with 1.2 mW on each single-port
macro and 1.8 mW on each 1R1W macro (estimates), or 25.2 mW of macro power
in all. The block is one level, so the whole 2% is its own.

8.5 Clock tree
==============

The ``core_clk`` tree is one balanced tree from the pin at the south centre
to every flop and to the 24 macro clock pins (``clk`` on each 256x32 macro,
``rclk`` and ``wclk`` on each register file). Insertion delay is at most
350 ps and skew within 80 ps, at flops and macro clock pins alike and at SS
and FF on extracted wires, which matches the fetch engine and the
invalidation pipeline on the same root. Registers on port paths stay
within 62.5 ps (5% of the period) of the mean arrival. The plan of the tree
is given in the table below.

=======================  ====================================================================
Item                     Plan
=======================  ====================================================================
Root                     ``core_clk`` pin at the south centre, on M5, driving the first
                         trunk buffer
Trunk and branch layers  M4 to M7, with the trunk nets on a double-spacing rule
Wire model of the        M5 (19 ohm/um) instead of the platform's mean clock layer (51 ohm/um)
tree builder
Tree buffers             BUFx12 in SLVT, one size for the whole register tree
Clock gates              ICG, each a sink of the register tree at the level that the tree
                         builder gives it
Register leaves          A leaf buffer whose flops arrive late moves to a nearer leaf driver;
                         a leaf driver whose net reaches a load more than 10 ps away (on
                         estimated wires) is split in two, each half driven from its centre
Below each clock gate    One chain of one to three buffers (BUFx2 to BUFx12, SLVT) on a plain
                         net to all of the gate's flops, sized so that the flops arrive at
                         the mean of the ungated flops within a slew of 55 ps at SS, wire
                         included; a gate whose flops stay over that slew gets a twin of
                         its last buffer, each driving half of the flops
Macro clock pins         One leaf buffer beside each pin (BUFx2 to BUFx12f, SLVT), on a
                         register branch, sized to the flops' mean arrival
``mgmt_clk``             Small tree of its own in the south
ECO round, on extracted  A buffer that drives flops at over 55 ps of slew at SS gets a twin
wires                    beside it on the same input, each driving half of the flops; a tree
                         buffer whose net reaches a child buffer more than 20 ps away is
                         split in two, each half driven from its centre
Vt swap, on extracted    A buffer of the chain below a clock gate may take a slower Vt where
wires                    a hold miss runs from that gate's registers with no cell between
                         two registers (run r26: seven buffers, to LVT or RVT)
Hold fix, on extracted   A flop clocked later than 343 ps at SS moves to a nearer sibling
wires                    leaf of its gate whose flops come 10 ps earlier; a leaf whose flops
                         lie in two groups more than 40 um apart gets a buffer of its cell
                         for the far group, on the same branch (run r29: 17 flops moved in
                         two passes, 15 leaves split)
=======================  ====================================================================

The tree builder gives each gated net of 8 to 17 flops a root buffer and
two leaves, each on a double-spacing rule. Under the command buffer's 128
link gates, which sit in a 20 x 10 um region, these buffers and rules
crowded the link registers, and the router left its last markers there
(runs r13 and r15). The same subtrees also set the widest arrivals of the
tree, 269 and 328 ps at SS on placement wires, against 293 to 325 ps at
the ungated flops. Each gated subtree is therefore cut back to one chain
of buffers on a plain net, sized to the ungated flops' mean arrival. On the
placement of run r17 this brought skew at SS from 59.4 ps to 34.7 ps, with
insertion at 325.4 ps.

Routed wires add delay to the tree, but not evenly. From global route,
whose clock figures are estimated on M5 wires, to the extracted layout,
runs r15 and r17 gained 36 to 37 ps of insertion and 45 ps of skew. Run
r18 showed where: per flop the arrival moved by -5 to +2 ps, except
behind two leaf drivers whose nets reached their farthest leaf 15.4 ps
and 22.5 ps away on estimated wires. Those nets grew to 38.1 ps and
79.8 ps and set insertion at 400.1 ps, while nets of up to 10 ps grew
by at most 3.4 ps. The tree is therefore held to at most 10 ps from each
leaf driver to its farthest load on estimated wires (the register-leaf
row of the table above). With that held, the estimate after global route
stands for the extracted tree within a few ps at most flops, and the
global-route figures must meet the limits themselves: at most 340 ps of
insertion and 60 ps of skew at SS, which leaves 10 ps and 20 ps for the
residual growth. Run r19, with the long nets shortened but one left,
showed 332.9 ps and 39.6 ps at global route and 345.4 ps and 69.2 ps on
the extracted layout. Run r20 met the target at global route as well
(332.9 ps and 39.6 ps) but reached 353.5 ps once routed, on a leaf net of
six leaves 18 to 39 um out whose 7.7 ps of estimated wire became 36.4 ps:
the 10 ps rule does not catch every long leaf net, and the hop length
must be judged too (runs/r20_route.rst).

Each macro clock pin is 25 fF, about the load of fifty flop clock pins
(0.54 fF each). Left to itself, the tree builder puts the macros on a tree
of their own that arrives early. Pins hung instead on leaves sized without
them arrive 33 to 65 ps late, and the hold need at the macro inputs then
grows to about 128 ps. The macro pins are therefore balanced into the
register tree, each on a leaf buffer sized for its load (VCQ design review,
DR-10). The leaf buffer sits beside the pin and is driven from the branch of
the nearest register leaf or from one of the two branches above it,
whichever with its size comes closest to the flops' mean arrival. The
pins far out on the north row need the higher branches (runs r09 and r12).
The clock script checks all 24 macro pins.

8.6 Hold room at macro inputs
=============================

Every macro input needs 50 ps of hold at every corner, from the macro
models. The block has 1,360 macro inputs, as counted below.

=======================  =====  ==============================================  =====
Macro                    Count  Inputs                                          Total
=======================  =====  ==============================================  =====
``fakeram7_256x32``      12     8 address, 32 data, ``ce_in``, ``we_in``        504
``fakeregfile_64x64``    4      2 x 6 address, 64 data, 64 mask, 2 enables      568
``fakeregfile_128x64``   2      2 x 7 address, 64 data, 64 mask, 2 enables      288
=======================  =====  ==============================================  =====

A delay cell (HB1xp67) gives about 12 ps at the fast corner, and each
channel leaves room for five of them on every macro input that it serves. That is
1,360 x 5 x 0.0583 = 397 um2, or 1.8% of the core.

The chip carries eight instances of the block, and flat timing at the top
reads hold inside a block a few ps worse than the block alone. Hold
therefore keeps at least 5 ps of slack at SS and FF on extracted wires.
The flow repairs hold at both corners with 15 ps of margin, since the step
from estimated to extracted wires cost up to 7.5 ps at FF (run r15).

8.7 Spare cells
===============

The flow variant ``spare`` adds spare cells to the layout, so that a logic
fix after tape-out costs a few metal masks. It has not been signed off
(run r27), and the released layout, of the variant ``base``, carries no
spare cells. The variant places them in 48 clusters of 11 cells, 528 spare
cells in all, which is 1.0% of the logic cells. The mix is taken from the
logic that a late fix most often touches: the control of the intake and
the queue state, the arbiter, the sync tracker and the register port. It
is listed below.

=========  ==================  =====  ==========================================
Role       Cell                Count  Use
=========  ==================  =====  ==========================================
inv        INVx2, LVT          1      Inversion, a delay for a hold fix
buf        BUFx2, LVT          1      Buffering, a delay for a hold fix
nand2      NAND2x1, LVT        1      Enable and qualifier terms
nor2       NOR2x1, LVT         1      Enable and qualifier terms
aoi21      AOI21x1, LVT        1      Set and clear terms of a state bit
oai21      OAI21x1, LVT        1      Set and clear terms of a state bit
aoi22      AOI22x1, LVT        1      Two-way select, inverted
xor2       XOR2x1, LVT         1      Parity and compare terms
mux        AO22x1, LVT         1      Two-way select (ASAP7 has no MUX2)
ff0, ff1   SDFHx1, LVT         2      State bit or pipeline stage
tie        TIELOx1, LVT        1      Holds every input of the cluster low
=========  ==================  =====  ==========================================

The gates are LVT, the flavor of the logic, and of the smallest drive that
the flow uses, so that a spare on a path of the IS or AR stage is as fast
as the cells around it. A slower flavor cannot be given to a spare later
without changing its implant layers, so none is used.

The clusters stand on a lattice of 17.955 um by 21.0 um. Its columns are
the centre lines of the channels between macro pairs and of the pairs
themselves, and its rows start 11 um from the south edge of the die. A
lattice point within 6 um of a macro is left out, so that the 19 um
channels between pairs each hold a column of clusters on their centre
line, with at least 6 um kept free on both sides for the macros' pin
escapes and hold buffers. The first and last columns stand 9.6 um from the
core's west and east edges, and no cluster comes within 8 um of a core
edge, where the pins stand. The lattice is regular over the dense centre
too. A cluster takes about 7 um2 there, under 2% of the 18 x 21 um of
cells that it serves, so it moves the centre's utilization by less than
the placement density's own scatter. Every register then has a cluster
within 18.0 um, against the aim of 25 um.

Every input of a spare, the flops' D, SI and SE included, is tied low
through its cluster's tie cell, and never to the rail. Outputs stay
unconnected. The spare flops are sinks of the core clock's tree from the
start, on its ungated trunk, so a metal-only change needs no new clock
wire to use one, and the clock check counts them with the other sinks. A
flop that a change puts to use joins a scan chain by metal alone: its SI
is taken from the QN of the chain's flop before it, its QN goes to the SI
of the flop after it, and its SE moves from the tie to ``scan_en``. The
chain then grows by one flop, which the 2% balance allows. Spares stay out
of the 24 scan chains until then.

Spares are inserted at the end of global placement, after the chains are
stitched, and are named ``spare_cNN_ROLE``. They are then fixed in place
(FIRM), and the gates and ties are marked dont_touch, so placement, repair,
resizing, the ECO round and the Vt swap leave them as they are. The flops
carry no dont_touch, because the tree builder refuses a sink with it.

8.8 Metal revision
==================

The ``REVISION`` register (VCQ block interface, section 6.2) reads the
metal revision in bits 7:0 and an ECO field in bits 15:8. Each of its 16
bits is a net from one tie cell to the read multiplexer. The RTL
instantiates the tie cells (``vcq_revision``), so that synthesis cannot
fold the value into the multiplexer, and takes the value from the
package parameters ``METAL_REVISION`` and ``ECO_FIELD``, which the testbench
reads too. The floorplan keeps the 16 tie cells from the tie repair. The
variant ``spare`` places a spare tie of the other level
(``spare_revision_tie_N``) abutting each of them in the same row. The
released layout has no such spare ties, so there a change of a bit needs
a new tie cell and is not a metal-only change.

In the variant ``spare`` a bit is changed by moving its net from one tie's
output to the other's.
Both cells, and their M1 pins, are already in place, so the change is on
the routing layers alone: V1 and M2 to M7 for the signal, of which the
router uses as few as it can. Every layer below V1, M1 with it, stays as
it is, and so do M8 and M9, which carry only the supply.

================
9 Implementation
================

The flow is the installed OpenROAD flow scripts, driven by the project's
Makefile, with the project's Tcl files (setup, floorplan, power grid, clock,
scan and ECO) as the flow's hooks. The stages and their main settings are
listed below.

================  ============================================================================
Stage             Settings
================  ============================================================================
Synthesis         Empty adder map, ``-noabc``, LVT, RVT and SLVT libraries with LVT first,
                  DFFHQx4 excluded
Floorplan         Outline of section 8.1, macros and pins by query, halos, scan swap to SDFH
Power grid        Layers of section 8.4
Placement         Global placement, scan stitching by location, detailed placement
Clock tree        Macro clock pins balanced into the register tree
Routing           M1 to M7 for signals
ECO               One round on the extracted wires of the routed database: repair of data
                  slew, clock slew, long tree nets, setup by sizing and hold by buffers,
                  then a route from global route on, in which the nets of unchanged cells
                  keep their guides and changed nets keep theirs beside new ones. A second
                  round (``make eco2``) stands outside sign-off (run r25)
Vt swap           On the routed database of the ECO round, with its extracted wires at SS,
                  TT and FF: cells of the paths below target take a faster Vt of the same
                  cell (setup: 3 ps at SS, SRAM paths counted from their 60 ps) or a slower
                  one (hold: 5 ps at every corner, where setup keeps its target). The flavors share
                  outline and pin shapes, so no wire moves and no route follows. SLVT is
                  capped at 30% of the logic cells
Hold fix          On the Vt swap's routed database, with its extracted wires at SS, TT and
                  FF. A flop clocked later than 343 ps (derated) moves to the nearest
                  sibling leaf of its clock gate that stands nearer to it than its own
                  and whose flops come 10 ps earlier. A leaf
                  whose flops lie in two groups more than 40 um apart gets a second buffer
                  of its cell for the far group, fed from the same branch. Then each
                  register pin below 8 ps of hold at any corner whose setup at SS keeps
                  100 ps gets up to three RVT buffers (BUFx2) in front of it. Only the new
                  cells are placed, and only the nets that the fix changed are routed
                  again, incrementally, on the routed database. The fix runs twice: the
                  second pass reads the first pass's extracted database, where the moved
                  and split leaves are timed on their routed wires
Pins              On the hold fix's routed database: every signal pin goes back to its
                  position and layer in the LEF abstract of release 1.1, and the nets of
                  the moved pins are routed again, incrementally. No cell moves. The pin
                  placer of the floorplan puts pins next to the logic that global
                  placement puts near each edge, so a new layout moves them
================  ============================================================================

Flops come out LVT because the LVT libraries are read first. The clock
tree is built of SLVT buffers, because an LVT tree missed the 350 ps
insertion limit at SS by 8 ps (run r05). SLVT is held to at most 35% of
cells. DFFHQx4 is excluded so that
every flop maps to DFFHQN, which has a scan twin.

The project's own scripts measure what the sign-off command does not: the
scan shift simulation of every chain on the final netlist, the memory-test
simulation of the routed netlist, a four-state simulation after reset, clock
insertion and skew, the SRAM path slack, the SLVT share, utilization,
outline ratio, pin sides, macro orientation, chain balance and routing
layers.

9.1 RTL freeze
==============

The RTL is frozen as of the stale-head correction of the arbiter (section
3.6), whose reason is the setup miss of the AR loop in run r10. The
frozen RTL gives the figures below, from run r12. The synthesized area
counts the macros at their Liberty area (5,595.5 um2) and the outline at
their LEF area (5,711.6 um2).

=====================================  ===========================
Item                                   Frozen RTL
=====================================  ===========================
Cells after synthesis                  52,832
Synthesized area                       12,241.0 um2, of which
                                       6,645.5 um2 of cells
Cell area after the scan swap          7,212.0 um2 (7,770 flops)
Cells and macros after the swap        12,923.6 um2
Core at 52%                            199.260 x 124.740 um
Utilization of the core                51.99%
Die                                    203.580 x 129.060 um
=====================================  ===========================

A later RTL change needs a reason from a report, a review or a failing
test, and is recorded here with it. The changes since the freeze are listed
below.

===============================================  ===============================================================
Change                                           Reason
===============================================  ===============================================================
``REVISION`` register, tie cells (section 8.8)   A metal-only change must be visible from software
Register port read data without a core reset     A core reset after the core's acknowledge cleared the data while
                                                 the management side could still take it, so a read returned zero
                                                 (``+test=resets,readreset`` fails without the change)
``OCCUPANCY`` with intake and skid registers     The restart sequence waits for zero there, and a stopped queue's
                                                 commands in those registers were left out
                                                 (``+test=buffer,occupancy`` fails without the change)
===============================================  ===============================================================

9.2 Metal-only changes
======================

A logic fix after tape-out is made on the routed database of a layout
with spare cells, in a flow variant of its own, by a scripted stage
(``make metal-eco``) that reads a list of pin edits. The stage and its
rehearsal run at commit ``1e60d48`` on the variant ``spare`` and stand
outside the build since, because the released layout has no spares. The
rehearsal stopped in detailed routing there (DRT-1231) and was not signed
off. The procedure is as follows.

#. The fix is written into the RTL of the new revision, with
   ``METAL_REVISION`` one higher, and synthesized, so that equivalence has
   a netlist of that revision.
#. The edits connect the pins of spare cells and revision ties to the
   nets of the fix, and take the used pins off their tie nets. No cell is
   added, removed, moved or resized.
#. The wires of every touched net are removed, and the nets are routed
   again from an incremental global route and a detailed route. The stage
   checks that the cells, fill and taps are the same as before.
#. The final report and the GDS are made from the changed database.
#. Sign-off runs in a configuration of its own, whose frozen section
   starts from the release's routed database and keeps the base layers,
   the pins, their order and the outline.

==========
10 Budgets
==========

The main budgets and the check that holds each are listed below.

=============================  ==================================  ===============================================
Budget                         Figure                              Checked by
=============================  ==================================  ===============================================
Ingress to issue               8 cycles, no reserve                Testbench run ``+test=latency``
                                                                   (``bench_uncontended_latency_cycles``)
Throughput                     1.000 command per cycle             Testbench run ``+test=workload``
                                                                   (``bench_cmds_per_cycle``)
Setup                          0 ps slack, 5% OCV, 37 ps           Sign-off timing
Hold                           5 ps slack, 5% OCV, 8 ps, at SS     Sign-off timing
                               and FF on extracted wires
Port budgets                   Section 2.2                         Sign-off timing
Crossings                      1.25 ns maximum delay               Sign-off timing
SRAM paths                     60 ps setup slack                   Own SRAM path script
Clock                          350 ps insertion, 80 ps skew; at    Clock script on the post-CTS, global-route
                               global route 340 ps and 60 ps       and routed databases
Die area                       26,275 um2 (203.580 x 129.060 um)   Sign-off goal ``die_area_um2``
Static IR drop                 2% per rail                         Sign-off ir
SLVT                           35% of cells                        Own cell script
Scan                           24 chains within 2%                 Own chain script, scan shift simulation
Memory test                    18 macros pass                      Memory-test simulation of the routed netlist
Outline                        1.6:1, 52% after the scan swap      Floorplan check in CI
Macro input hold               50 ps at every corner               Sign-off timing
Cells                          about 50,000                        Run synth-1, ``QUEUES`` set from it
=============================  ==================================  ===============================================

.. include:: sync_model.rst
