# Vejle-VCQ

The VCQ is the command-queue virtualization unit of the IOMMU in a server
processor. Guests write TLB, configuration-cache and ATC invalidations and
syncs into their own queues. The VCQ forces each queue owner's VMID, maps
virtual stream IDs and ASIDs to physical ones through SEC-DED protected
tables, rejects out-of-window IDs and other commands, and issues one
command per cycle to the invalidation pipeline. A sync completes with a
write to its completion address once every earlier command of its queue
has been acknowledged. The block is one flat level, `vcq`, in ASAP7 at
800 MHz, with 64 queues, about 53,000 cells, 18 SRAM macros, 24 scan chains
and memory BIST.

![Placed vcq, run r08](runs/place.png)

The picture shows the placed design of run r08: ten macros in back-to-back
pairs on the north edge and eight on the south edge, with the logic
coloured by unit.

## Targets and results

The table lists each target of the specification against the latest
measured figure and the run that gave it. The RTL, constraints and flow of
every row are those of commit `8daae3e` and later, which differ from it
only in documents, records and the testbench's reset-window check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 | 53,332 (QUEUES = 64) | r08 synthesis |
| Outline | 1.6:1, 52% after the scan swap | 199.7 x 124.7 um core, 52.07% | r08 floorplan |
| Throughput | 1.000 command per cycle | 1.000 | `make test`, `+test=workload` |
| Ingress to issue | at most 8 cycles | 8 | `make test`, `+test=latency` |
| Setup at SS, placement | within about 5% of 1.25 ns | +46.6 ps WNS, 0 TNS | r08 placement |
| Setup at SS, global route | 0 ps | -56.2 ps on the AR loop, 391 endpoints | r10 |
| Hold at SS and FF | 0 ps, 50 ps at macro inputs | +15.5 ps SS, +7.8 ps FF; macro inputs +10.3 ps beyond their 50 ps | r10 |
| Clock insertion, skew | 350 ps, 80 ps | SS: flops 348.8 ps, macro pins up to 356.4 ps, skew 60.4 ps; FF passes | r09, check-clock |
| SRAM path setup slack | 60 ps | 22.6 ps at the command-buffer read address | r09, check-sram |
| SLVT share | at most 35% | 9.7% | r08, check-vt |
| Scan chains | 24, within 2% | 24 of 323 to 324 flops (0.31%) | r08 placement |
| Detailed routing | no marker | 883 router markers after 4 iterations, converging when stopped | r11 |
| Static IR drop | 2% per rail | not measured: no routed database yet | -- |
| DRC, LVS | clean | not run: no routed database yet | -- |

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the sync
ordering rule, the full RTL at 64 queues with the per-queue credit flags,
the testbench with coverage and mutants passing, the constraints of the
four modes, the floorplan, power grid, scan swap and stitching, placement
within the slow-corner target, clock tree and global route.

Open, and listed with their figures in `signoff/pending`:

- The AR loop of the command buffer (arbitration, head update and buffer
  read address) meets timing at placement but misses by about 55 ps after
  the clock tree and global route (run r10). It needs an RTL change, which
  is the next one; the RTL is therefore not frozen yet.
- Four north-row macro clock pins exceed the 350 ps insertion limit at SS
  by up to 6.4 ps (run r09).
- Detailed routing was stopped at the end of the session in its fifth
  iteration, with 883 markers left and falling (run r11). Fill, GDS and
  the whole sign-off in all four modes have not been run. The block is
  not signed off.
- Four mutants survive (listed in the verification summary), among them
  the scan bypass of the macro wrappers, which no testbench run exercises
  in test mode.

Some sign-off checks were run on earlier databases with a trial copy of
the sign-off configuration that points at them, as a preview and not as
sign-off. On the placed database of r08, crossings and structure passed.
On the post-tree database of r09, gate-level simulation of every run on
the synthesized and the post-tree netlists, equivalence with the
synthesized netlist and with the RTL, placement and macros passed, and
grid failed on 5,332 supply pins of the hold buffers, which the flow
connects only in its final stage.

## Using the repository

The tools that the project needs are the installed OpenROAD flow scripts
(ASAP7 platform), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, rumur for the models, and the machine's `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design rules, testbench, coverage and mutants through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make ci-flow` | The flow through global placement and its checks, as CI runs it |
| `make early` | Early sign-off of constraints and taps on the placed database |
| `make route`, `make final` | Clock tree, global and detailed routing, fill and GDS |
| `make signoff` | Every stage, the whole sign-off and the project's own checks |
| `make checks` | The project's own checks (clock, SRAM slack, Vt, X, BIST, scan, scan pins) |
| `make model` | The Murphi models (outside CI) |

`build/` holds every result and is never committed. Each flow stage is
redone when the content of its inputs changes. Flow runs use 8 threads.

## Documents

The VCQ block specification, the VCQ block interface, the integration
notes, the design review and the verification summary are in doc/, in
reStructuredText. The table of runs and a record of each run that decided
something are in runs/.
