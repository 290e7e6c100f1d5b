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

![Routed vcq, run r23](runs/route.png)

The picture shows the signal metals (M2 to M7) of the routed design of run
r23, after its ECO round, drawn from its database, with the ten north and
eight south macros outlined and named.

## Status

The block is not signed off. The last whole sign-off, `make signoff` on
run r23 with the flow of commit `dd75ee6`, ended with `SIGNOFF FAIL`
(`runs/signoff.csv`, written by that run):

- Passed in full: clocks (clock slew, port skew), electrical (data slew),
  static drop, LVS, DRC, routing with no router marker, the bench,
  coverage, mutants, equivalence, the rebuilt views, and the project's
  scan, BIST, Vt, four-state and floorplan checks.
- Open (signoff/pending): setup at SS -47.8 ps on 197 endpoints; hold
  -16.3 ps at SS and -19.7 ps at FF on the scan inputs of the
  queue-index flops of `g_queue[34]` and `g_queue[37]`; clock insertion
  at SS 362.0 ps against 350 ps (check-clock; FF passes at 228.0 ps);
  the command buffer's read address keeps 41.6 ps against 60 ps
  (check-sram).
- The pending rows for clocks, electrical and drop now name nothing that
  fails and have been removed; the sign-off command's FAIL on those three
  groups is that request, which this commit answers.
- The ECO round (runs/r21_eco.rst to runs/r23_eco.rst) now routes from
  global route on a clean state, with the guides of unchanged nets kept,
  and converges to no marker. Release 1.0 and the release run have not
  been made.

The RTL is frozen (the VCQ block specification, section 9.1). The frozen
RTL gives 52,832 cells and 12,241.0 um2 after synthesis (6,645.5 um2 of
cells, the macros at their Liberty area), 7,212.0 um2 of cells after the
scan swap, a core of 199.260 x 124.740 um at 51.99% and a die of
203.580 x 129.060 um (run r12).

## Targets and results

The table lists each target of the specification against the latest
measured figure and the run that gave it. The RTL is that of commit
`0815272` in every run. The whole sign-off of run r17 used the flow of
commit `65a1aa6`; runs r18, r19 and r20 used the flows of commits
`36c22a6`, `5d80fe5` and `d0a52a8`, and were judged by sign-off groups
(`--only`) and the project's checks on the routed database. The figures
of r20's ECO attempts came from the ECO round of the commits after
`d0a52a8`, the last of which is the round as committed here.

The table was last brought up to date before run r23; where it differs,
the status above, from the sign-off of run r23, holds.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 | 52,814 after synthesis | r17 sign-off |
| Die area | at most 26,275 um2 | 26,274 um2 (203.580 x 129.060 um) | r17 sign-off |
| Outline | 1.6:1, 52% after the scan swap | core 199.260 x 124.740 um, 52.07% | r17, check-floorplan |
| Throughput | 1.000 command per cycle | 1.000 | r17 sign-off, `+test=workload` |
| Ingress to issue | at most 8 cycles | 8 | r17 sign-off, `+test=latency` |
| Coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | r17 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | r17 sign-off |
| Setup at SS | 0 ps | -11.2 ps after the ECO round (r17); -81.6 ps before it (r20) | r17 sign-off; r20 final report |
| Hold at SS and FF | 5 ps on extracted wires, 50 ps at macro inputs | +25.3 ps SS, +7.8 ps FF | r17 sign-off |
| Clock insertion, skew | 350 ps, 80 ps at SS and FF | SS 345.4 ps, 69.2 ps; FF 222.3 ps, 56.8 ps (r19); SS 353.5 ps, 62.2 ps (r20) | r19, r20 check-clock |
| Port skew | 62.5 ps | passes | r19, sign-off clocks group |
| Clock slew | 60 ps at TT | 85.9 ps on 44 gated flops, no ECO round | r19, sign-off clocks group |
| Data slew | Liberty's 320 ps | 127 pins over at SS, worst 345 ps, no ECO round | r19, sign-off electrical group |
| SRAM path setup slack | 60 ps | 95.1 ps | r17, check-sram |
| SLVT share | at most 35% | 16.6% | r17, check-vt |
| Scan chains | 24, within 2% | 24 of 323 to 324 flops (0.31%), shift passes on all | r17, check-scan (runs/r17_tests.rst) |
| Memory BIST | passes on 18 macros | passes on the routed netlist from the register port and `bist_start`; each planted fault sets its fail bits | r17, check-bist (runs/r17_tests.rst) |
| Detailed routing | no marker | 0 markers (r17, r18, r19); 1 marker (r20) | flow |
| DRC, LVS | clean | pass | r17 sign-off |
| Power | reported | 90.6 mW on the workload run | r17 sign-off |
| Static IR drop | 2% per rail | 0.999% VDD, 1.671% VSS | r18, sign-off ir group |

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the sync
ordering rule, the RTL (frozen), the testbench with coverage and mutants
in CI (no surviving mutant), the constraints of the four modes, the
floorplan, scan swap and stitching, detailed routing to no marker with a
clean LVS trace (r17 to r19), the SRAM margins, hold with its 5 ps
margin, the static drop with the denser grid (r18), the clock tree on the
routed layout of r19, the hand-off views with their checks (views/,
built by `make views`, of run r17), the integration notes, the test
records of the memory test and scan shift (runs/r17_tests.rst), and a
whole sign-off run with the project's checks on it (run r17).

Open, with their figures in `signoff/pending`:

- The ECO round on r20 does not complete: its detailed routing stops on
  a pin without access (DRT-1231) in the command buffer's link region,
  after five attempts (runs/r20_route.rst). Until it completes, setup at
  SS (-81.6 ps before the round), clock slew at TT and data slew stay
  open on the latest build. The round's slew repair took r20 from 558
  pins over 288 ps to 5 under the limit before routing.
- Clock insertion of r20 is 353.5 ps at SS, 3.5 ps over the limit, from
  one leaf net whose routed delay the estimate misses by 29 ps. r19 met
  both corners. Three attempts stand on record: leaf moves (r19), splits
  of long leaf nets (r20), and the largest driver on long routed nets in
  the ECO round (1.6 ps).
- The whole sign-off, the release run and release 1.0 wait for an ECO
  round that routes clean. The static drop and clock figures above come
  from sign-off groups and the project's clock check, not from a whole
  run.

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
| `make eco-place`, `make eco` | The first ECO round on the routed database, in a flow variant of its own: the repair, then the route |
| `make eco2-place`, `make eco2` | A second ECO round on the first round's routed database, outside sign-off (run r25 made the clock worse) |
| `make views`, `make check-views` | The hand-off views and their checks |
| `make records RUN=... COMMIT=...` | The test record of the memory test and scan shift from the last `make signoff` |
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
