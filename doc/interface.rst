.. ==================================================================
.. interface.rst    Ports, registers and ordering rules of the VCQ
.. ==================================================================

=====================================
VCQ block interface
=====================================

1 Ports
=======

The block has one functional clock domain per clock. Every port below is
synchronous to the clock in its row, sampled and driven on the rising edge.
A valid/ready port transfers at a rising edge where both are high. Once
raised, a valid stays high with its payload stable until the transfer.

The table below lists every port of the top module ``vcq``.

==================  =====  ======  ==========  ===============================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  ===============================================
``core_clk``        in     1       --          Core clock, 800 MHz
``core_rst_n``      in     1       async       Core domain reset, active low
``mgmt_clk``        in     1       --          Management clock, 100 MHz, asynchronous
``mgmt_rst_n``      in     1       async       Management domain reset, active low
``in_valid``        in     1       core_clk    Command offered by the queue-fetch engine
``in_ready``        out    1       core_clk    Command accepted; a flop output
``in_cmd``          in     128     core_clk    Guest command (section 2)
``in_queue``        in     6       core_clk    Queue number of the command
``in_full``         out    64      core_clk    Per queue: no room for a turn of four commands
``iss_valid``       out    1       core_clk    Command offered to the invalidation pipeline
``iss_ready``       in     1       core_clk    Invalidation pipeline takes the command
``iss_cmd``         out    128     core_clk    Rewritten command
``iss_tag``         out    5       core_clk    Tag of the issued command
``ack_valid``       in     1       core_clk    Acknowledgement, one cycle per tag
``ack_tag``         in     5       core_clk    Tag being acknowledged
``cpl_valid``       out    1       core_clk    Completion write offered to the fabric
``cpl_ready``       in     1       core_clk    Fabric takes the write
``cpl_addr``        out    64      core_clk    Completion address of the sync
``cpl_data``        out    32      core_clk    Completion data of the sync
``err_valid``       out    1       core_clk    Error event, a one-cycle pulse, no ready
``err_queue``       out    6       core_clk    Queue of the rejected command
``err_code``        out    4       core_clk    Error code (section 4)
``reg_req``         in     1       mgmt_clk    Four-phase request level
``reg_write``       in     1       mgmt_clk    1 for a write, 0 for a read
``reg_addr``        in     14      mgmt_clk    Byte address; bits 1:0 are ignored
``reg_wdata``       in     32      mgmt_clk    Write data
``reg_ack``         out    1       mgmt_clk    Four-phase acknowledge level
``reg_rdata``       out    32      mgmt_clk    Read data, valid while ``reg_ack`` is high
``bist_start``      in     1       async       Memory test start, a static level
``bist_done``       out    1       core_clk    Last memory test has ended
``bist_fail``       out    1       core_clk    Last memory test found a fault
``test_mode``       in     1       static      Scan test mode, changed as noted below
``scan_en``         in     1       shift       Scan shift enable
``scan_in``         in     24      shift       Scan chain inputs
``scan_out``        out    24      shift       Scan chain outputs
==================  =====  ======  ==========  ===============================================

``scan_out`` is tied low in the RTL. The chains are stitched after placement.
``test_mode`` and ``scan_en`` are low in functional operation and during a
memory test. ``test_mode`` changes only while both resets are asserted, or
while the unit is idle (``STATUS.IDLE`` set) with no register access in
flight. With ``test_mode`` high and ``scan_en`` low, each reset bypasses its
synchronizer, so the logic of its domain runs from the third clock edge
after release and ``in_full`` falls at that edge, and every macro read
returns the value of its scan bypass. The outcome at the ports is given in
the VCQ block specification, section 7.3.

2 Command format
================

Every command is 128 bits. Its fields are given in the table below. The
VCQ reads ``SID`` as a virtual stream ID and ``ASID`` as a virtual ASID, and
issues the physical values in the same fields.

=============  ==========  ====================================================
Bits           Field       Contents
=============  ==========  ====================================================
7:0            ``OP``      Opcode
11:8           --          Reserved, issued as zero
31:12          ``SID``     Stream ID, 20 bits
47:32          ``ASID``    Address space ID, 16 bits
63:48          ``VMID``    Virtual machine ID, always replaced by the owner's
127:64         ``ADDR``    Address or range operand, issued unchanged
=============  ==========  ====================================================

A sync uses bits 63:32 as its completion data (``DATA``), as the guest
wrote them and without the VMID force, and bits 127:64 as its 64-bit
completion address. A sync is never issued at the east edge.

The accepted opcodes are listed below. Any other opcode is rejected.

======  ===================  =========  ==============================================
OP      Name                 ID         Rewrite
======  ===================  =========  ==============================================
0x03    ``CFGI_STE``         vSID       Physical SID, ASID zeroed, VMID forced
0x06    ``CFGI_CD``          vSID       Physical SID, ASID zeroed, VMID forced
0x11    ``TLBI_NH_ASID``     vASID      Physical ASID, SID zeroed, VMID forced
0x12    ``TLBI_NH_VA``       vASID      Physical ASID, SID zeroed, VMID forced
0x13    ``TLBI_NH_VAA``      none       SID and ASID zeroed, VMID forced
0x30    ``TLBI_S12_VMALL``   none       SID and ASID zeroed, VMID forced
0x40    ``ATC_INV``          vSID       Physical SID, ASID zeroed, VMID forced
0x46    ``SYNC``             none       Not issued; completes as in section 5
======  ===================  =========  ==============================================

3 Translation
=============

3.1 Owner record
----------------

Each queue has a 64-bit owner record in the queue-state memory. The
hypervisor writes it through the table access registers (section 6.3) as
two 32-bit words, ``LO`` (bits 31:0) and ``HI`` (bits 63:32).

======  ==========  ====  ========================================================
Word    Bits        Name  Contents
======  ==========  ====  ========================================================
LO      15:0        VMID  VMID forced into every issued command of the queue
LO      27:16       SSZ   vSID window size, 0 to 2048 entries
LO      30:28       --    Reserved
LO      31          V     Owner record valid
HI      10:0        SBS   vSID window base in the vSID map
HI      20:11       ABS   vASID window base in the vASID map
HI      31:21       ASZ   vASID window size, 0 to 1024 entries
======  ==========  ====  ========================================================

A command that carries a vSID is in its window when ``vSID < SSZ``; its map
index is ``(SBS + vSID) mod 2048``. A command that carries a vASID is in its
window when ``vASID < ASZ``; its map index is ``(ABS + vASID) mod 1024``.
The vSID map is held in eight banks of 256 entries (bank = index bits
10:8), and the vASID map in four (bank = index bits 9:8).

3.2 Map entries
---------------

Each map entry is one 32-bit word: 26 data bits and 6 check bits of one
(32,26) SEC-DED code, shared by both maps.

The data bits of the two kinds of entry are given in the table below.

=====  ===========================  ===========================  ==================================
Bits   vSID entry                   vASID entry                  Note
=====  ===========================  ===========================  ==================================
15:0   Physical SID, bits 15:0      Physical ASID                Issued in the command
16     Physical SID, bit 16         Valid                        vASID: clear rejects the command
19:17  Physical SID, bits 19:17     Spare                        Stored and corrected, not used
20     Valid                        Spare                        vSID: clear rejects the command
25:21  Flags                        Spare                        Stored and corrected, not used
31:26  Check bits                   Check bits
=====  ===========================  ===========================  ==================================

The check bits are a Hsiao code. Data bit ``i`` for ``i`` from 0 to 19 has
the ``i``-th 3-of-6 column in lexicographic order of its three check-bit
positions ({0,1,2}, {0,1,3}, {0,1,4}, {0,1,5}, {0,2,3}, ... , {3,4,5}), and
data bit ``20 + k`` for ``k`` from 0 to 5 has the 5-of-6 column that leaves
out check bit ``k``. Check bit ``j`` is the XOR of every data bit whose
column holds ``j``. The all-zero word is a codeword, and so is the all-ones
word.

On a lookup the syndrome is the stored check bits XOR those computed from
the stored data. A zero syndrome passes. A syndrome that equals a data
bit's column corrects that bit, and one of weight 1 is an error in a check
bit; both count as corrected and increment ``ECC_COUNT``. Any other
non-zero syndrome is uncorrectable and rejects the command.

Only the lookups of commands count, and a table read through the registers
never does. A command that is rejected for its owner record, its opcode or
its window is not looked up. A command of a stopped queue is looked up, and
its correction counts.

4 Errors and stopped queues
===========================

A command is rejected in the rewrite stage for the first reason that
applies, in the order of the table below. A rejection posts one error event
(``err_valid`` high for one cycle with ``err_queue`` and ``err_code``),
records the code and the command's index in the queue's progress record,
sets the queue's stop flag, and releases the command's buffer entry.

=====  ==================  =======================================================
Code   Name                Cause
=====  ==================  =======================================================
0x9    ``QUEUE_RANGE``     ``in_queue`` is ``QUEUES`` or more (no queue state changes)
0x8    ``OWNER_INVALID``   Owner record valid bit clear
0x1    ``ILLEGAL_OP``      Opcode not in the table of section 2
0x2    ``SID_RANGE``       vSID outside the owner's window
0x3    ``ASID_RANGE``      vASID outside the owner's window
0x6    ``SID_ECC``         Uncorrectable vSID map entry
0x7    ``ASID_ECC``        Uncorrectable vASID map entry
0x4    ``SID_UNMAPPED``    vSID map entry valid flag clear
0x5    ``ASID_UNMAPPED``   vASID map entry valid flag clear
=====  ==================  =======================================================

The error event follows the rejected command's rewrite stage by one cycle.
At most one command is rejected per cycle, so the event needs no ready.

A command of a stopped queue, a sync included, is accepted at the ingress
port and dropped in the rewrite stage without an event, and its index
counts as used. Commands of the queue that entered the buffer before the
rejection issue normally, and a sync that was already pending completes.
A stopped queue never holds up the ingress of another queue.

4.1 Restart of a stopped queue
------------------------------

A dropped command never reaches the invalidation pipeline, so a sync after
it must not be completed by the VCQ. The hypervisor restarts a stopped
queue in this order:

1. Stop the fetch engine from fetching the queue, and wait until it holds
   no fetched command of the queue.
2. Wait until ``QSTAT[q].OCCUPANCY`` reads zero, so no command of the queue
   is left ahead of the issue register.
3. Read the progress record. ``ERR_INDEX`` is the index of the rejected
   command. Correct or skip that command and set the fetch engine's read
   pointer to the next command to be fetched.
4. Write ``QINDEX[q]`` with that command's index.
5. Write ``QCFG[q]`` with ``STOP`` clear, then let the fetch engine resume.

Every dropped command is then fetched again. Clearing ``STOP`` while
commands of the queue are still in the VCQ leaves the dropped ones lost,
and is a fault of the hypervisor.

5 Command flow and ordering
===========================

5.1 Ingress and buffer
----------------------

``in_ready`` is a flop output. It is low while a core reset or the memory
initialization is in progress, while ``CTRL.EN`` is clear, while a memory
test is requested or running, in the cycle of a table access slot, and
while the command buffer or the credit of the queue in the intake stage is
exhausted. A command accepted in the cycle in which a stall begins is held
in a one-entry skid register and is never lost.

A command reserves a buffer entry and one credit of its queue as it
leaves the intake stage, one cycle after acceptance, and waits there while
either is exhausted. Both are released when the command moves from the
buffer into the issue register or its skid, when the sync hand-off takes
it, or when the rewrite stage drops or rejects it. A queue never holds
more entries than its ``CREDIT`` limit, and the buffer never more than
128. Besides the buffer, the intake register, the ingress skid register,
the issue register and the issue skid each hold one command, so at most
``CREDIT`` + 4 accepted commands of a queue, and 132 in all, wait for the
issue port.

5.2 Queue credit at the west edge
---------------------------------

``in_full[q]`` is a flop output. It is high while fewer than 5 credits
of queue ``q`` are free, counting every command of ``q`` that the buffer
holds or that waits in the intake or skid register. Bits ``QUEUES`` and
above are always high, and every bit is high while the core is in reset.
During the initialization and while ``CTRL.EN`` is clear the flags follow
the rule above, and ``in_ready`` holds the commands back.

The fetch engine offers commands of one queue in turns of at most four.
It starts a turn of queue ``q`` only in a cycle in which ``in_full[q]`` is
low, and then offers the rest of that turn whatever ``in_full[q]`` does.
A turn that starts so always finds credit, because at most one command of
``q`` is accepted at the edge that sets the flag and is not yet counted in
it. A queue whose commands wait (a sync behind a slowly acknowledged
sync, for example) then holds ``in_ready`` low for no other queue. The
credit stall of section 5.1 stays in place for a fetch engine that does not
keep to the rule.

The buffer is shared, and the credit limits may add up to more than 128.
If queues that hold entries without issuing them fill the whole buffer,
the total count still stalls every queue, so the hypervisor keeps the sum
of the limits of queues that may block below 128.

5.3 Issue
---------

Commands of one queue issue in the order of acceptance. The order between
queues follows the weighted round-robin rule: the arbiter serves queues
that have an eligible head in ascending order of queue number, wrapping
round, and keeps serving one queue for up to ``WEIGHT`` consecutive
entries while its head stays eligible. Nothing else about the order between
queues is specified.

A head is eligible unless it is a sync and the queue's previous sync is
still pending. A popped entry enters the IS stage. From there a command
allocates the lowest-numbered free tag, moves into the issue register and
is offered on ``iss_*``. A sync is handed to the tracker instead and takes
the issue slot of that cycle. The issue register has a one-entry skid, so
that ``iss_ready`` does not reach the arbiter. A command's tag is
allocated, and is outstanding, from the cycle in which it enters either of
them.

AR pops one entry whenever IS is empty or its entry moves on at that edge.
Without a free tag, or while the issue register and its skid both hold
commands that the invalidation pipeline has not taken, a popped command
waits in IS and no further entry is popped. A popped sync is handed to the
tracker even then.

Without contention, a command accepted at the rising edge that ends cycle
0 is offered with ``iss_valid`` high from the edge that ends cycle 7, and
with ``iss_ready`` high it transfers at the edge that ends cycle 8. The
ingress-to-issue latency is therefore 8 cycles.

5.4 Sync and completion
-----------------------

A tag is outstanding from its issue until its acknowledgement. When a
sync of queue ``q`` is handed to the tracker, the tracker marks every tag
outstanding for ``q`` at that edge, stores the sync's address and data in
``q``'s completion record, and the sync becomes pending. The sync becomes
complete at the edge after the one at which the last of its marked tags
stopped being outstanding, or at the edge after its hand-off when none was
marked. A queue counts as having a pending sync from the cycle in which the
arbiter grants its sync, so a second sync right behind it is never granted
while the first is on its way to the tracker. A complete sync
joins the completion queue, and completions leave on ``cpl_*`` one per
cycle in the order in which their syncs became complete. The sync stays
pending until its completion write transfers.

An acknowledgement at the same edge as a sync hand-off of the same queue is
applied first, so its tag is not marked. An acknowledgement of a tag that
is not outstanding, including a tag at the edge at which it is allocated,
is ignored and increments ``STRAY_ACK``. Each queue has at most one
pending sync, and a second sync waits at the head of its queue until the
first has transferred.

5.5 Requests that meet
----------------------

The table below gives the outcome wherever two requests can meet on one
address or resource.

====================================================  ======================================================================
Requests                                              Outcome
====================================================  ======================================================================
Map or record write against a lookup in flight        Table accesses take a slot in command order: commands accepted before
                                                      the slot see the old entry, those after it the new one
Append and pop on a one-entry list, same cycle        The head takes the appended entry; both commands issue in order
Acknowledgement and sync hand-off, same cycle         The acknowledgement is applied first (section 5.4)
Acknowledgement and allocation of the same tag        The acknowledgement is a stray, ignored and counted
Two syncs of one queue                                The second waits at the head until the first completion transfers
Register access during a core reset                   Held without acknowledge, served after the initialization
Register access during a management reset             Dropped; the core lowers its acknowledge level
Memory test start during traffic                      The unit quiesces first (section 7); no accepted command is lost
Table access during a memory test                     Held without acknowledge until the test has ended
Reject and ``QCFG`` write, same queue and cycle       The queue is stopped; the write's other fields take effect
``QINDEX`` write and a command of that queue in BW    The written value stands
``bist_start`` rise and ``CTRL`` start, same cycle    One memory test
Counter clear and increment, same edge                ``ECC_COUNT`` or ``STRAY_ACK`` reads 1
Two completions ready in one cycle                    Order in which they became complete; one leaves per cycle
====================================================  ======================================================================

6 Registers
===========

6.1 Access
----------

The register port is a four-phase handshake. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
VCQ performs the access and raises ``reg_ack``, the requester lowers
``reg_req``, and the VCQ lowers ``reg_ack``. ``reg_rdata`` is valid while
``reg_ack`` is high. A new request may be raised once ``reg_ack`` is low.

``reg_rdata`` changes at the ``mgmt_clk`` edge at which ``reg_ack`` rises.
It then takes the register's value for a read and zero for a write, and
holds it until the next such edge. The entry of a management reset is the
one exception: at edge 2 after a management reset is asserted,
``reg_rdata`` can still take read data that ``reg_ack``, gated from that
edge, does not show. Edge 3 clears it to zero. It then reads zero until
the next access is acknowledged or the next management reset repeats this
entry, even while the core still holds the acknowledge of an access from
before the reset.

Both levels cross between the clock domains through two-stage
synchronizers, and every register lives in the core domain. An access to an
undefined address reads zero and ignores a write.

6.2 Register map
----------------

The registers are listed below. ``q`` is a queue number below ``QUEUES``;
per-queue registers of higher numbers read zero.

=================  ==========  ====  ===========================================================
Address            Name        Type  Fields
=================  ==========  ====  ===========================================================
0x0000             ID          RO    31:0 block ID, 0x5643_0001
0x0004             CTRL        RW    0 EN ingress enable; 1 BIST start (write 1), reads test busy
0x0008             STATUS      RO    0 INIT_DONE; 1 BIST_BUSY; 2 IDLE; 15:8 buffer entries in use
0x000C             BIST        RO    17:0 fail bit per macro; 30 any fail; 31 DONE
0x0010             ECC_COUNT   RW    15:0 corrected map errors, saturating; a write clears it
0x0014             STRAY_ACK   RW    15:0 stray acknowledgements, saturating; a write clears it
0x0018             REVISION    RO    7:0 METAL metal revision; 15:8 ECO status of a metal-only change
0x0020             TBL_ADDR    RW    10:0 INDEX; 13:12 SEL (0 vSID, 1 vASID, 2 owner, 3 progress)
0x0024             TBL_LO      RW    31:0 data word LO
0x0028             TBL_HI      RW    31:0 data word HI
0x002C             TBL_CMD     WO    0 WRITE (else read); 1 RAW
0x0400 + 4q        QCFG[q]     RW    7:0 CREDIT (8 to 128); 11:8 WEIGHT (1 to 15); 31 STOP
0x0600 + 4q        QSTAT[q]    RO    7:0 OCCUPANCY; 8 SYNC_PENDING; 9 STOPPED
0x0800 + 4q        QINDEX[q]   RW    15:0 index of the queue's next command
=================  ==========  ====  ===========================================================

``REVISION`` tells software which metal revision of the layout it runs on.
``METAL`` is 0x00 in the first layout and counts up with each metal-only
change. ``ECO`` reads zero until a metal-only change gives one of its bits a
status of its own, which that change's notes then define. In the first
layout every bit of both fields is set by a tie cell.

Bits that no field names read zero and ignore writes.

``CTRL.EN`` resets to 0 and is cleared by every memory test start and by
every write of 1 to ``CTRL`` bit 1.
``QCFG`` resets to ``CREDIT`` 16, ``WEIGHT`` 1 and ``STOP`` clear. A
``CREDIT`` below 8 is stored as 8 and above 128 as 128, and a ``WEIGHT`` of
0 as 1. A ``QCFG`` write changes ``CREDIT``, ``WEIGHT`` and ``STOP`` at one
``core_clk`` edge, and the intake and the ``in_full`` flags see the new
values from the following edge. ``QINDEX[q]`` counts every command of queue ``q`` that reaches the
rewrite stage, whether issued, dropped or rejected. ``QSTAT[q].OCCUPANCY``
is the number of accepted commands of ``q`` that have not yet moved into
the issue register or its skid, been handed to the tracker, dropped or
rejected. ``STATUS.IDLE`` is set
when no command is in the pipeline or the buffer, no tag is outstanding and
no sync is pending.

6.3 Table access
----------------

A write of ``TBL_CMD`` performs one access to the table and index in
``TBL_ADDR``. An index beyond the table's size ignores a write and reads
zero. The acknowledge of that write is raised only when the access
has taken place, so the next access sees its result. A read leaves the
entry in ``TBL_LO`` and ``TBL_HI``.

=====  ==============  =======  =========================================================
SEL    Table           Index    Data
=====  ==============  =======  =========================================================
0      vSID map        0-2047   ``TBL_LO`` 25:0 entry data, 31:26 check bits; ``TBL_HI`` zero
1      vASID map       0-1023   ``TBL_LO`` 25:0 entry data, 31:26 check bits; ``TBL_HI`` zero
2      Owner records   0-63     ``TBL_LO`` and ``TBL_HI`` as in section 3.1
3      Progress        0-63     ``TBL_LO`` 3:0 ERR_CODE, 31:16 ERR_INDEX; ``TBL_HI`` zero
=====  ==============  =======  =========================================================

A map write without ``RAW`` stores ``TBL_LO`` bits 25:0 with computed check
bits, and a map read without ``RAW`` returns the corrected data with the
check bits read as zero. An uncorrectable entry is then returned as its
stored data bits. With ``RAW`` the full 32-bit word is written or returned
as stored, which is how a test plants a single- or double-bit error. A
write with SEL 3 stores ``ERR_CODE`` and ``ERR_INDEX`` from ``TBL_LO``.

Each table access takes one slot of the command pipeline. ``in_ready`` is
low for one cycle, and the slot passes the stages like a command, so it is
ordered between the commands accepted before and after it.

6.4 Writes performed twice
--------------------------

A register write in flight at a core reset is performed again after the
initialization (section 7). Every write has the same effect when it is
performed twice, except a write of 1 to ``CTRL`` bit 1, which starts a
second memory test.

7 Resets, initialization and memory test
========================================

7.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer clocked by ``core_clk``. The synchronizer's output
passes two more ``core_clk`` flops, and the last of them drives every
synchronous reset of the core domain and gates ``in_ready``, ``iss_valid``,
``cpl_valid`` and ``err_valid``. The port outputs therefore change only
after a clock edge, on timed paths, and no port transfers at an edge at
which the logic behind it is in reset or in the cycle after.

A core reset clears all queue state, tags, pending syncs, the counters and
the registers, and loses every command and sync in the VCQ. It must be
asserted together with the resets of the queue-fetch engine and the
invalidation pipeline of the same root-complex group, because a tag held
outside would otherwise later complete a new sync early.

Each reset must be held for at least three edges of its clock, with the
clock running, so that the reset reaches every synchronous flop.

After release the memory controllers write zeros to every map entry,
owner record and progress record (256 cycles), and then set
``STATUS.INIT_DONE``. ``in_ready`` stays low until ``CTRL.EN`` is written
with 1.

7.2 Management reset
--------------------

``mgmt_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer clocked by ``mgmt_clk``, followed by two more
``mgmt_clk`` flops as in section 7.1, the last of which gates ``reg_ack``
and drives the synchronous resets of the management side. It clears only the
management side of the register port. The request level falls, and the
core drops a table access that a memory test holds, finishes any other
access that it has taken, lowers its acknowledge, and goes on with the
command flow untouched. ``reg_ack`` is low during the reset and
until the next access.

7.3 Register port across one-sided resets
-----------------------------------------

Each side keeps its own level, and each reset clears only its own. The core
serves a synchronized request only while its acknowledge is low and its
initialization has ended, and the management side raises a new request
only once the synchronized acknowledge has fallen. A request that is held
through a core reset is therefore served after the initialization, and a
write in flight at that reset can be performed twice (section 6.4).

7.4 Memory test
---------------

A memory test is started by writing 1 to ``CTRL`` bit 1 or by a rising
level on ``bist_start``, which is synchronized into the core domain. The
unit first quiesces: ``CTRL.EN`` is cleared and ``in_ready`` falls, and
the controllers wait until ``STATUS.IDLE`` is set. Each controller then runs
March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) on
its macros at the core clock, and each macro's collar compares its read
data and keeps a sticky fail bit. March C- leaves every word zero, which is
the initialization.

``BIST`` bits 17:0 give the fail bit of each macro in the order of the
table below, and bit 31 is set once the test has ended. ``bist_done``
follows ``BIST.DONE`` and ``bist_fail`` is high when done with any fail
bit set. Both clear at the next start. After a test, ``in_ready`` stays low
until the hypervisor has rewritten the maps and records and set
``CTRL.EN``. A test leaves ``QCFG``, ``QINDEX``, the stop flags,
``ECC_COUNT`` and ``STRAY_ACK`` as they were, and zeroes the progress
records, so the hypervisor reads the ``ERR_INDEX`` of a stopped queue
before it starts a test.

``STATUS.INIT_DONE`` stays set through a test. ``STATUS.BIST_BUSY`` and
``CTRL`` bit 1 read 1 from the start, through the quiesce, until the test
has ended. A start from ``CTRL`` or from ``bist_start`` while a test runs is
ignored, and a ``bist_start`` level that is already high when the core
reset ends starts no test. A write of ``CTRL.EN`` during a test takes
effect, and ingress opens when the test ends.

==========  ==========================  ===========
Bits        Macros                      Controller
==========  ==========================  ===========
7:0         vSID map banks 0 to 7       A
11:8        vASID map banks 0 to 3      A
13:12       Queue state, owner and      B
            progress
15:14       Command buffer, low and     B
            high half
17:16       Completion records,         B
            address and data
==========  ==========================  ===========
