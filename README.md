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

![Routed vcq, run r17](runs/route.png)

The picture shows the signal metals (M2 to M7) of the routed design of run
r17, drawn from its database, with the ten north and eight south macros
outlined and named. runs/ also holds the placed layout, the global
router's usage map and the clock tree of the same run.

## Status

The block is not signed off. The last whole sign-off is that of run r17,
after its first ECO round, which ended with `SIGNOFF FAIL`
(`runs/signoff.csv`). Runs r18 to r20 since then closed two of its
classes and moved the others, each judged by the sign-off command's own
groups on the routed database (`signoff run --only`) and by the
project's clock check:

- Static drop: the denser grid passes at 0.999% on VDD and 1.671% on VSS
  (r18, `--only ir`).
- Clock tree: the routed tree of r19 passes the clock check at both
  corners (SS 345.4 ps and 69.2 ps, FF 222.3 ps and 56.8 ps), and its
  port skew passes at sign-off. Its clock slew at TT (85.9 ps on 44 gated
  flops), setup at SS (-87.5 ps) and data slew (127 pins) did not, since
  r19 had no ECO round.
- r20 splits the long leaf nets at the tree and adds slew repair, clock
  slew repair and routing safeguards to the ECO round. Its routed tree
  before the ECO round gave 353.5 ps of insertion at SS, 3.5 ps over the
  limit, from one leaf net that routing made 29 ps slower than estimated
  (runs/r20_route.rst).

The RTL is frozen (the VCQ block specification, section 9.1). The frozen
RTL gives 52,832 cells and 12,241.0 um2 after synthesis (6,645.5 um2 of
cells, the macros at their Liberty area), 7,212.0 um2 of cells after the
scan swap, a core of 199.260 x 124.740 um at 51.99% and a die of
203.580 x 129.060 um (run r12).

## Targets and results

The table lists each target of the specification against the latest
measured figure and the run that gave it. The figures of run r17 come
from the RTL of commit `0815272` and the constraints, flow, ECO round and
testbench of commit `65a1aa6`. The commits after it carry the denser power
grid of run r18, which has been run to global route only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 | 52,814 after synthesis | r17 sign-off |
| Die area | at most 26,275 um2 | 26,274 um2 (203.580 x 129.060 um) | r17 sign-off |
| Outline | 1.6:1, 52% after the scan swap | core 199.260 x 124.740 um, 52.07% | r17, check-floorplan |
| Throughput | 1.000 command per cycle | 1.000 | r17 sign-off, `+test=workload` |
| Ingress to issue | at most 8 cycles | 8 | r17 sign-off, `+test=latency` |
| Coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | r17 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | r17 sign-off |
| Setup at SS | 0 ps | -11.2 ps, 12 of 16,916 endpoints, at `u_intake.skid_cmd` | r17 sign-off |
| Hold at SS and FF | 5 ps on extracted wires, 50 ps at macro inputs | +25.3 ps SS, +7.8 ps FF | r17 sign-off |
| Clock insertion, skew | 350 ps, 80 ps at SS and FF | SS 368.4 ps, 86.2 ps; FF 250.5 ps, 83.0 ps with the macro pins | r17, check-clock |
| Port skew | 62.5 ps | 65.4 ps at SS, 3 of 875 port registers | r17 sign-off |
| Clock slew | 60 ps at TT | 66.9 ps on 14 pins | r17 sign-off |
| Data slew | Liberty's 320 ps | 94 pins over, worst 499 ps at FF | r17 sign-off |
| SRAM path setup slack | 60 ps | 95.1 ps | r17, check-sram |
| SLVT share | at most 35% | 16.6% | r17, check-vt |
| Scan chains | 24, within 2% | 24 of 323 to 324 flops (0.31%), shift passes on all | r17, check-scan |
| Memory BIST | passes on 18 macros | passes on the routed netlist; each planted fault found | r17, check-bist |
| Detailed routing | no marker | 0 markers | r17 |
| DRC, LVS | clean | pass | r17 sign-off |
| Power | reported | 90.6 mW on the workload run | r17 sign-off |
| Static IR drop | 2% per rail | 2.93% VDD, 3.16% VSS | r17 sign-off |

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the sync
ordering rule, the RTL (frozen), the testbench with coverage and mutants
in CI (no surviving mutant), the constraints of the four modes, the
floorplan, scan swap and stitching, detailed routing to no marker with a
clean LVS trace, the SRAM margins, hold with its 5 ps margin, the
hand-off views with their checks (views/, built by `make views`), the
integration notes, and a whole sign-off run with the project's checks on
it (run r17).

Open, with their figures in `signoff/pending`:

- Setup at SS misses by 11.2 ps at 12 endpoints of the intake's skid
  register. The ECO round can only resize cells, since rebuffering stops
  on the routed database (RSZ-0074).
- Clock insertion (368.4 ps) and skew (86.2 ps) at SS on extracted wires,
  and port skew (65.4 ps). Routed wires add about 36 ps and 45 ps to the
  global route's estimate, and the latest flops all hang on one register
  leaf of the arbiter and command buffer.
- Clock slew at TT on 14 flops behind clock-gate chains, and data slew on
  94 pins, which the ECO round does not repair yet.
- Static drop of 2.93% and 3.16%. The denser grid of run r18 (M5 and M6
  every 2.7 um, M5 straps over the macros, M8 and M9 straps of 1.8 um)
  gave 1.28% and 1.74% in the project's own estimate (runs/r17_ir.rst),
  and it has been built to global route only.

The sign-off command's DRC ran on 55 of the die's 273 windows, as it draws
them, and took the three macro types as their LEF pins, since the
register files ship no layout. Its LVS traces metal and vias to the
cells' pins, since the kit has no LVS deck.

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
| `make route`, `make final` | Clock tree, global and detailed routing, filler cells and GDS |
| `make signoff` | Every stage, the ECO round, the views, the whole sign-off and the project's own checks |
| `make checks` | The project's own checks (clock, SRAM slack, Vt, X, BIST, scan, scan pins) |
| `make pictures` | The placed, routed, usage and clock-tree pictures in runs/ |
| `make eco` | The ECO round on the routed database, in a flow variant of its own |
| `make views`, `make check-views` | The hand-off views and their checks |
| `make model` | The Murphi models (outside CI) |

`build/` holds every result and is never committed. Each flow stage is
redone when the content of its inputs changes. Flow stages run on 8
threads and detailed routing on 12, which keeps every run repeatable.

## Documents

The VCQ block specification, the VCQ block interface, the integration
notes, the design review and the verification summary are in doc/, in
reStructuredText. The table of runs and a record of each run that decided
something are in runs/, and `runs/signoff.csv` holds the figures of the
last whole sign-off run.
