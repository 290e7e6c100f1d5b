# Vejle-VCQ

The VCQ is the command-queue virtualization unit of the IOMMU in a server
processor. Guests write TLB, configuration-cache and ATC invalidations and
syncs into their own queues. The VCQ forces each queue owner's VMID, maps
virtual stream IDs and ASIDs to physical ones through SEC-DED protected
tables, rejects out-of-window IDs and other commands, and issues one
command per cycle to the invalidation pipeline. A sync completes with a
write to its completion address once every earlier command of its queue
has been acknowledged. The block is one flat level, `vcq`, in ASAP7 at
800 MHz, with 64 queues, about 49,000 cells, 18 SRAM macros, 24 scan chains
and memory BIST.

![Placed vcq, run r04](runs/place.png)

The picture shows the placed design of run r04: ten macros in back-to-back
pairs on the north edge, eight on the south edge, and the logic coloured by
unit.

## Targets and results

The table lists each target of the specification against the latest
measured figure, with the run that gave it. Figures are from commit
`FIGURES_COMMIT` unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 | 49,034 (QUEUES = 64) | r04 synthesis |
| Outline | 1.6:1, 52% after scan swap | 196.3 x 122.9 um core, 52.08% | r04 floorplan |
| Setup at SS, placement | 0 ps, within 5% of 1.25 ns | +62.0 ps WNS, 0 TNS | r04 placement |
| SRAM path setup slack | 60 ps | 71.9 ps (estimate, ideal clock) | check-sram on r04 |
| SLVT share | at most 35% | 11.2% | check-vt on r04 |
| Scan chains | 24, within 2% | 24 of 321 to 322 flops (0.31%) | r04 placement |
| Throughput | 1.000 command per cycle | see below | bench |
| Ingress to issue | at most 8 cycles | see below | bench |
| Clock insertion, skew | 350 ps, 80 ps | not built yet | -- |
| Hold at SS and FF | 0 ps | not measured yet | -- |
| Static IR drop | 2% per rail | not measured yet | -- |
| DRC, LVS | clean | not run yet | -- |

## What is closed and what is open

Closed: the specification, the Murphi models of the sync ordering rule,
the RTL at full size, the floorplan, power grid, scan swap and stitching,
and placement that meets the slow corner.

Open: clock tree, routing, GDS and the full sign-off in all four modes.
The block is not signed off. Items not met stand in `signoff/pending`.

## Using the repository

The tools that the project needs are the installed OpenROAD flow scripts
(ASAP7 platform), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, rumur for the models, and the machine's `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design rules and the testbench through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make ci-flow` | The flow through global placement and its checks, as CI runs it |
| `make early` | Early sign-off of constraints and taps on the placed database |
| `make checks` | The project's own checks (clock, SRAM slack, Vt, X, BIST, scan) |
| `make model` | The Murphi models (outside CI) |

`build/` holds every result and is never committed. Each flow stage is
redone when the content of its inputs changes.

## Documents

The VCQ block specification, the VCQ block interface, the integration
notes and the design review are in doc/, in reStructuredText. The table
of runs and a record of each run that decided something are in runs/.
