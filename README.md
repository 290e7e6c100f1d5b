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

![Routed vcq, run r26](runs/route.png)

The picture shows the signal metals (M2 to M7) of the routed design of run
r26, drawn from its database, with the ten north and eight south macros
outlined and named. r26 keeps the wires of r24's ECO round: its Vt swap
moves no wire.

## Status

The block is signed off: `make signoff` on run r26 ended with
`SIGNOFF PASS vcq: 29 passed`, and every project check in it passed
(figures from commit `c5a409d`, recorded in `runs/signoff.csv`;
runs/r26_signoff.rst). The release run
(`signoff run signoff/vcq.toml --release`) on the same database ended
with `SIGNOFF PASS vcq: 30 passed`. Release 1.1 is the commit that brings
its release notes (doc/); only documents and records changed after
`c5a409d`.

- r26 is the base flow of run r20, the first ECO round of r24 (run again,
  with the same figures), and a Vt swap on that round's routed database
  (`make vt`, runs/r26_vt.rst). Cells on the paths that missed take
  another Vt of the same cell, which has the same outline and pins, so no
  wire moves: setup at SS went from -49.3 ps to +4.3 ps, hold at FF from
  -12.2 ps to +5.3 ps, and the read-address margin from 23.5 ps to
  64.8 ps against 60 ps.
- Passed in full (29 groups): slack in all four modes at SS, TT and FF,
  clocks (tree, port skew, clock slew), electrical (data slew,
  capacitance), static drop, LVS, DRC, routing with no router marker, the
  bench, coverage, mutants, equivalence, the rebuilt views, crossings,
  corners, parasitics, grid, placement and the goals.
- Nothing stands in signoff/pending.

The RTL is frozen (the VCQ block specification, section 9.1). The frozen
RTL gives 52,832 cells and 12,241.0 um2 after synthesis (6,645.5 um2 of
cells, the macros at their Liberty area), 7,212.0 um2 of cells after the
scan swap, a core of 199.260 x 124.740 um at 51.99% and a die of
203.580 x 129.060 um (run r12).

## Release 1.2 in progress

Release 1.2 adds spare cells, a `REVISION` register whose bits are tie
cells with spare ties of the other level beside them, and a scripted
metal-only change (the VCQ block specification, sections 8.7, 8.8 and
9.2). It is built as the flow variant `spare` (`make vt
FLOW_VARIANT=spare`) and is not signed off yet:

- Run r27 (runs/r27_spare.rst): 48 clusters, 528 spare cells (1.01% of
  the logic cells), every register within 18.0 um of a cluster; setup at
  SS +3.1 ps after the Vt swap, but hold at FF -9.7 ps, with seven paths
  under the 5 ps margin. The worst is a scan hop from the ungated tree
  into a gated subtree whose clock comes 64 ps later.
- The rehearsal of a metal-only change (`make rehearsal`,
  flow/eco/rehearsal.patch and flow/eco/rehearsal.tcl) stopped in
  detailed routing with DRT-1231 on a net it did not touch.
- No whole sign-off, views or integration notes of 1.2 exist yet.

The RTL on main already carries the `REVISION` register, so `make
signoff` of the default variant `base` no longer rebuilds release 1.1.
Release 1.1 is rebuilt from its commit: `git checkout 9d32b7c` and
`make signoff`. The figures below are those of 1.1.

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

Closed: the specification and interface, the Murphi models of the sync
ordering rule, the RTL (frozen), the testbench with coverage and mutants
in CI (no surviving mutant), the constraints of the four modes, the
floorplan, scan swap and stitching, detailed routing to no marker with a
clean LVS trace, the clock tree at SS and FF on the routed layout, the
static drop, clock and data slew, setup and hold at every corner with the
specification's 5 ps hold margin, the SRAM path margin, the hand-off
views with their checks (views/, of run r26), the integration notes, the
test records of the memory test and scan shift (runs/r26_tests.rst), and
the whole sign-off with the project's checks on it (run r26).

Open: nothing in signoff/pending. What is not measured here stands in the
release notes' known weaknesses: hold read at the top with eight
instances is not run, and the macros have abstract models with a typical
view only.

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
| `make signoff` | Every stage, the ECO round, the Vt swap, the views, the whole sign-off and the project's own checks |
| `make checks` | The project's own checks (clock, SRAM slack, Vt, X, BIST, scan, scan pins) |
| `make pictures` | The placed, routed, usage and clock-tree pictures in runs/ |
| `make eco-place`, `make eco` | The first ECO round on the routed database, in a flow variant of its own: the repair, then the route |
| `make vt` | The Vt swap on the first ECO round's routed database, in a flow variant of its own; sign-off reads its database |
| `make eco2-place`, `make eco2` | A second ECO round on the first round's routed database, outside sign-off (run r25 made the clock worse) |
| `make views`, `make check-views` | The hand-off views and their checks |
| `make vt FLOW_VARIANT=spare` | The spare-cell layout of release 1.2, through its ECO round and Vt swap |
| `make metal-eco`, `make rehearsal` | The metal-only change on the spare layout's routed database, and its sign-off (`signoff/vcq_rehearsal.toml`) |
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
