.. ==================================================================
.. verification.rst    Verification of the VCQ block
.. ==================================================================

######################
VCQ block verification
######################

===========
1 Testbench
===========

The testbench is self-checking and drives the block at its ports only. It
was written from the VCQ block specification and interface, not from the
RTL. Its reference model holds the tables, the SEC-DED code, the
per-queue configuration and the ordering rules, and serves as the
scoreboard of every run. Models of the fetch engine, the invalidation
pipeline, the fabric and the hypervisor stand at the four edges. The
fetch engine offers commands in turns of up to four per queue and keeps to
the turn rule of ``in_full``.

Every run checks each issued command and completion against the model,
the order within each queue, that no tag is issued while outstanding, the
per-queue and buffer bounds, the ``in_full`` flags, that outputs change
only at clock edges, and at the end that every accepted command was
issued, dropped or rejected. After each core reset it checks that
``in_full`` stays high until the logic runs and falls at that edge (edge 5
after release, or edge 3 in test mode). On the register port it checks
that ``reg_rdata`` changes only at the edge at which ``reg_ack`` rises or
to zero in a management reset, and that a write is acknowledged with zero
read data. This check is stricter than the interface, section 6.1, which
lets ``reg_rdata`` take read data at edge 2 after a management reset is
asserted: a run that met that case would fail there, and every run
passes, so none has met it. The read-data check starts three ``mgmt_clk`` edges into the
first management reset, once the reset has reached the port's registers
through its synchronizer and run stages, since a netlist powers up with
random flop values. Judged from the reset's first edge, the gate-level
runs of r28 from one random start failed at 18 ns, where the read data
register took the core's read data, which has no core reset. The runs are listed below with what each adds. They are built
once by Verilator. In the bench check of the sign-off of run r17 the
twelve runs of the design's bench took 52 s
together on a machine shared with the layout flow. Before the register
port checks were added, the same runs took 43 s in a mutant check on that
machine. The bench check warns above 40 s.

A run's ``+test=`` may name several parts, separated by commas, which run
one after another on the same unit, because the design allows twelve
runs. The core-reset read and the occupancy parts run so, behind the
resets and buffer runs.

============================  ====================================================================
Run                           Checks
============================  ====================================================================
``+test=workload``            64 queues, 4,608 commands in bursts of four with syncs, acks 8 to 20
                              cycles late; prints ``FIGURE cmds_per_cycle``; activity for power
``+test=latency``             Single commands, syncs and rejects into an idle unit; prints
                              ``FIGURE uncontended_latency_cycles``
``+test=errors``              16 error cases with traffic of the same queue before and after,
                              single- and double-bit map errors, each followed by the restart
                              sequence with a sync that waits for the re-fetched commands
``+test=syncs``               Late and reordered acks, two syncs with ``cpl_ready`` low, the DR-4
                              sequence, two syncs behind a slow command in every queue, stray acks
``+test=resets``              Each reset alone in mid-traffic, core reset asserted across a cycle,
                              an access in the first cycle after each release, and a management
                              reset while the core acknowledge is high and ``core_clk`` is stopped,
                              with ``reg_ack`` and ``reg_rdata`` held at zero after the release
``+test=resets,readreset``    Then 140 reads of ``ID`` and ``QCFG[9]`` with ``core_rst_n`` alone
                              asserted for 3 to 5 edges at offsets from 0 to 45 ns after
                              ``reg_req`` (0.2 ns steps over the acknowledge's crossing), each read
                              served before the reset or after the initialization, with
                              ``reg_rdata`` checked in every cycle of ``reg_ack``
``+test=regport``             Table and owner writes in mid-traffic, raw reads, QCFG, QSTAT,
                              QINDEX of every queue, counters, undefined addresses, round-robin order
``+test=bist``                Memory test from CTRL and from ``bist_start`` during traffic, the
                              BIST register and pins, ingress shut until ``CTRL.EN``
``+test=buffer``              DR-3 back-to-back commands, credit stall with the skid register, full
                              buffer behind a held issue port
``+test=buffer,occupancy``    Then ``QSTAT[15].OCCUPANCY`` of a stopped queue whose two commands
                              wait in the intake and skid registers behind a full buffer (2), the
                              occupancies of queues 0 to 14 adding up to 128, and a queue at
                              ``CREDIT`` 12 held full reading 14
``+test=neighbour``           One queue blocked behind a slowly acknowledged sync while the other
                              63 stream
``+test=scenarios``           The twelve directed runs of the sync ordering models, to the cycle,
                              and two completions of one edge on every completion order entry
``+test=qcfg``                A QCFG write lowering ``CREDIT`` against a rejection of the same
                              queue, searched to the cycle at which the rejection falls one cycle
                              ahead of the write, then every queue at that offset, with the
                              ``in_full`` flag checked against the old or new credit
``+test=testmode``            ``test_mode`` high from power-up with ``scan_en`` low: the shortened
                              reset sequence and ``in_full`` after the power-up and a later core
                              reset, a management reset, the flop registers, raw and corrected
                              reads of all 12 map banks with complementary data and both address
                              parities, owner-record reads, indices beyond the tables, and table
                              writes read back after ``test_mode`` falls
============================  ====================================================================

======================
2 Coverage and mutants
======================

The figures below are from ``signoff run signoff/vcq.toml --only
coverage,mutants`` on the current RTL, with the test mode run and the
extended resets run among the design's twelve runs. Coverage passed its
bars of 90% of lines and branches, and every mutant of the draw was
caught.

===============================  ================
Figure                           Twelve runs
===============================  ================
Lines                            98.4%
Branches                         97.9%
Mutants over all modules         30 of 30
Mutants in control logic         20 of 20
===============================  ================

A first draw left a foreign completion releasing a queue's second sync, a
QINDEX write landing on another queue and two completions of one edge at
one entry of the completion order uncaught. The syncs, regport and
scenarios runs were extended for them, and the next draw caught 27 of 30
over all modules. A clock gate of one queue's configuration shifted by
half a cycle then survived, and the qcfg run was added for it, after which
28 of 30 over all modules and 19 of 20 in control logic were caught. The
three mutants that still survived then are caught by the runs below.

=============================================================  ======================  ==============================================
Former survivor                                                Caught by               Check that fails
=============================================================  ======================  ==============================================
Bit 11 of the scan bypass register of vSID bank 4 stuck at 1   ``+test=testmode``      Raw map read of bank 4 returns the wrong
                                                                                       ``TBL_LO``
Scan observation XOR of the owner-record wrapper inverted      ``+test=testmode``      Owner-record read returns ``TBL_LO`` with
                                                                                       bit 0 not inverted
Register port read data updated with the request low           ``+test=resets``        ``reg_rdata`` takes the old read data while
                                                                                       ``reg_ack`` stays low after the management
                                                                                       reset
=============================================================  ======================  ==============================================

Each new check was also seen to fail on a planted fault in a scratch copy
outside the repository: each of the three mutants written into the RTL,
the expected ``in_full`` edge moved one edge early in both modes and one
edge late in test mode, and write read data left unzeroed in the core.

=========
3 Gaps
=========

The test mode run covers what the VCQ block specification, section 7.3,
defines for ``test_mode`` high with ``scan_en`` low. A progress-record
read, command traffic and a memory test in that mode are not defined
there, and no run makes them. Scan shift is not simulated by the
testbench. The gate-level scan, BIST and four-state checks are listed in
the sign-off section of the README. The test mode run has not been
simulated on the synthesized or the final netlist.

An earlier probe with ``test_mode`` high from power-up reported ``in_full``
low four cycles after the core reset was released, against flags held
high until the initialization ends. The interface holds the flags high
only while the core is in reset and lets them follow the credit rule
during the initialization in both modes. The difference was the bypassed
reset synchronizer, which starts the logic at edge 3 in place of edge 5,
and section 7.3 of the specification now states it.
