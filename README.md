# Vejle-VCQ

The VCQ is the command-queue virtualization unit of the IOMMU in a server
processor. Guests write TLB, configuration-cache and ATC invalidations and
syncs into their own queues. The VCQ forces each queue owner's VMID, maps
virtual stream IDs and ASIDs to physical ones through SEC-DED protected
tables, rejects out-of-window IDs and other commands, and issues one
command per cycle to the invalidation pipeline. A sync completes with a
write to its completion address once every earlier command of its queue
has been acknowledged. The block is one flat level, `vcq`, in ASAP7 at
800 MHz, with 64 queues, about 54,000 cells, 18 SRAM macros, 24 scan chains
and memory BIST.

![Routed vcq, run r28](runs/route.png)

The picture shows the signal metals (M2 to M7) of the routed design of run
r28 after its hold fix, drawn from its database, with the ten north and
eight south macros outlined and named.

## Status

Release 1.1 is signed off: `make signoff` on run r26 ended with
`SIGNOFF PASS vcq: 29 passed`, and every project check in it passed
(figures from commit `c5a409d`, recorded in `runs/signoff.csv`;
runs/r26_signoff.rst). Main no longer builds it, since the RTL changed.
It is rebuilt from its release commit: `git checkout 9d32b7c` and
`make signoff`. The targets table below gives its figures.

## Release 1.2 in progress

Release 1.2 changes the RTL of 1.1 in three places, each with its reason
in the VCQ block specification, section 9.1:

- The `REVISION` register (0x0018) reads 0x0000 from one tie cell a bit.
- The register port's read data has no core reset, so a core reset that
  falls after the core's acknowledge no longer turns a read into zero
  (testbench run `+test=resets,readreset`).
- `QSTAT.OCCUPANCY` counts the commands of the queue that wait in the
  intake register and its skid (`+test=buffer,occupancy`).

`scan_en` is timed in the `shift` mode as a scan input, 5 ns on the
shift clock, with no case analysis; the other three modes hold it by case
analysis. `make test` passes on this RTL and bench.

Release 1.2 is not signed off. Its layout is run r28 (runs/r28_layout.rst:
the base flow of commit `814839a` from an empty `build/`, its ECO round
and the Vt swap) with the hold fix after it (`make holdfix2`):

- The whole sign-off of r28 with one pass of the hold fix (11 delay cells
  at scan inputs), commit `65e4fc9`, runs/r28_signoff.rst, ended with
  `SIGNOFF FAIL vcq (not signed off): 28 passed; failed: clocks`. Clock
  slew at TT reached 72.0 ps against 60 ps on 6 of 7,786 clock pins, and
  the project's clock check failed at SS: insertion 351.9 ps against
  350 ps, skew 84.2 ps against 80 ps with the macro clock pins. Setup
  (+2.2 ps at SS), hold (+8.0 ps at FF), drop, slew, DRC, LVS, bench,
  gate-level runs, coverage and mutants passed there.
- Both misses come from leaves of the ECO round's clock-gate splits that
  stretch over 60 to 100 um. The hold fix now moves late flops to a
  nearer leaf of their gate and gives a far flop group a leaf buffer of
  its own, and runs twice, the second time on the first pass's extracted
  wires (run r29, runs/r29_clock.rst). On r29's first pass the project's
  clock check passes at SS (insertion 342.7 ps, skew 75.3 ps with the
  macro pins) and FF, setup at SS is +1.0 ps, and hold at FF is 0.0 ps,
  which the second pass mends with 10 delay cells: its final report gives
  setup +0.8 ps at SS and hold +8.2 ps at FF with 0 router markers, and
  the clock check passes there (342.7 ps, 75.4 ps at SS), flow of commit
  `0763643`. The clock slew at TT is not yet measured on r29.
- The views, the whole sign-off and the project's checks have not run on
  r29. views/ holds the views of r28's one-pass hold fix (commit
  `65e4fc9`), and `runs/signoff.csv` still holds the figures of 1.1.

The spare-cell layout (flow variant `spare`, run r27, runs/r27_spare.rst)
is not part of a release and is not signed off: hold at FF missed by
9.7 ps there. The metal-only change stage and its rehearsal
(flow/tcl/metal_eco.tcl and flow/eco/) stand outside the build and CI.
They run at commit `1e60d48`, with `make metal-eco` and `make rehearsal`
on that layout, where the rehearsal's route stopped with DRT-1231.

## Targets and results

The table lists each target of the specification against the figure of
the whole sign-off of run r26 (`make signoff` with the flow of commit
`c5a409d`, RTL of commit `0815272`) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 | 52,814 after synthesis | r26 sign-off |
| Die area | at most 26,275 um2 | 26,274 um2 (203.580 x 129.060 um) | r26 sign-off |
| Outline | 1.6:1, 52% after the scan swap | core 199.260 x 124.740 um | r26 sign-off, check-floorplan |
| Throughput | 1.000 command per cycle | 1.000 | r26 sign-off, `+test=workload` |
| Ingress to issue | at most 8 cycles | 8 | r26 sign-off, `+test=latency` |
| Coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | r26 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | r26 sign-off |
| Setup at SS | 0 ps | +4.3 ps in func, capture and bist; +860.1 ps in shift | r26 sign-off, slack group |
| Hold at SS and FF | 5 ps on extracted wires, 50 ps at macro inputs | +14.3 ps SS, +12.1 ps TT, +5.3 ps FF; macro inputs keep 63.3 ps SS and 13.8 ps FF of slack over their 50 ps hold time in the flow's report | r26 sign-off, slack group |
| Clock insertion, skew | 350 ps, 80 ps at SS and FF | SS 333.8 ps, 49.5 ps; FF 214.4 ps, 38.9 ps | r26, check-clock |
| Port skew, clock slew | 62.5 ps; 60 ps at TT | port skew 22.4 ps at SS; clock slew 59.2 ps at TT, 0 of 7,786 pins over | r26 sign-off, clocks group |
| Data slew | Liberty's limits | 0 pins over at SS, TT and FF; worst 301.8 ps against 320 ps at SS | r26 sign-off, electrical group |
| SRAM path setup slack | 60 ps | 64.8 ps at the command buffer's read address | r26, check-sram |
| SLVT share | at most 35% | 16.4% | r26, check-vt |
| Scan chains | 24, within 2% | 24 chains of 323 to 324 flops (0.31%), shift passes through all 24 chains on the routed netlist | r26, check-scan (runs/r26_tests.rst) |
| Memory BIST | passes on 18 macros | passes on the routed netlist from the register port and from `bist_start`; each planted fault sets its fail bits | r26, check-bist (runs/r26_tests.rst) |
| Detailed routing | no marker | 0 markers | r24 ECO route (kept by r26), sign-off routing group |
| DRC, LVS | clean | pass: 0 DRC markers judged, 0 shorts, 0 of 60,632 nets open | r26 sign-off |
| Power | reported | 90.6 mW on the workload run | r26 sign-off |
| Static IR drop | 2% per rail | 0.999% VDD, 1.671% VSS | r26 sign-off, ir group |

## What is closed and what is open

Closed for release 1.1 (run r26): the specification and interface, the Murphi models of the sync
ordering rule, the RTL of 1.1, the testbench with coverage and mutants
in CI (no surviving mutant), the constraints of the four modes, the
floorplan, scan swap and stitching, detailed routing to no marker with a
clean LVS trace, the clock tree at SS and FF on the routed layout, the
static drop, clock and data slew, setup and hold at every corner with the
specification's 5 ps hold margin, the SRAM path margin, the hand-off
views with their checks (views/ of run r26 at commit `9d32b7c`), the integration notes, the
test records of the memory test and scan shift (runs/r26_tests.rst), and
the whole sign-off with the project's checks on it (run r26).

Open for release 1.2: the clock slew at TT and the clock insertion and
skew at SS on its layout (the clock check passes on r29's first pass;
the slew at TT is not yet measured there, and nothing is signed off),
the views, the whole sign-off and the project's checks on the second
pass of the hold fix, the integration notes' figures and the release
notes. Nothing stands in signoff/pending. What is not measured here
stands in the release notes' known weaknesses: hold read at the top with
eight instances is not run, and the macros have abstract models with a
typical view only.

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
| `make signoff` | Every stage, the ECO round, the Vt swap, the hold fix, the views, the whole sign-off and the project's own checks |
| `make checks` | The project's own checks (clock, SRAM slack, Vt, X, BIST, scan, scan pins) |
| `make pictures` | The placed, routed, usage and clock-tree pictures in runs/ |
| `make eco-place`, `make eco` | The first ECO round on the routed database, in a flow variant of its own: the repair, then the route |
| `make vt` | The Vt swap on the first ECO round's routed database, in a flow variant of its own |
| `make holdfix` | On the Vt swap's routed database: late flops moved to a nearer clock leaf, far flop groups given a leaf buffer of their own, delay cells at register pins below 8 ps of hold, and an incremental route, in a flow variant of its own |
| `make holdfix2` | The second pass of the hold fix, on the first pass's extracted database; sign-off reads its database |
| `make eco2-place`, `make eco2` | A second ECO round on the first round's routed database, outside sign-off (run r25 made the clock worse) |
| `make views`, `make check-views` | The hand-off views and their checks |
| `make vt FLOW_VARIANT=spare` | The spare-cell layout of run r27, through its ECO round and Vt swap (not released) |
| `make check-spares`, `make scan-hops` | The spare clusters and revision ties against the RTL; direct scan hops between clock-gate subtrees |
| `make records RUN=... COMMIT=...` | The test record of the memory test and scan shift from the last `make signoff` |
| `make model` | The Murphi models (outside CI) |

`build/` holds every result and is never committed. Each flow stage is
redone when the content of its inputs changes. Flow stages run on 8
threads and detailed routing on 12, which keeps every run repeatable.

## Documents

The VCQ block specification, the VCQ block interface, the integration
notes, the release notes of 1.0, the design review and the verification
summary are in doc/, in reStructuredText. The table of runs and a record of each run that decided
something are in runs/, and `runs/signoff.csv` holds the figures of the
last whole sign-off run.
