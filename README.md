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

![Routed vcq, run r30](runs/route.png)

The picture shows the signal metals (M2 to M7) of the routed design of run
r30, the layout of release 1.2, drawn from its database, with the ten
north and eight south macros outlined and named.

## Status

Release 1.2 is signed off: `make signoff` on run r30 ended with
`SIGNOFF PASS vcq: 29 passed` (figures from commit `d4f7c5a`, recorded
in `runs/signoff.csv`; runs/r30_signoff.rst). Every project check of that
run passed but the bad-input part of the views' check, whose two slowed
arcs were sized to release 1.1's views and left the test top passing on
r30's; sized to r30's views (commit `824733c`), `make check-views`
passes on the same database. The release run (`signoff run
signoff/vcq.toml --release` at commit `302d6a6`) on the same database
ended with `SIGNOFF PASS vcq: 30 passed`, its record group matching
`runs/signoff.csv`. The release notes are doc/release.rst. Nothing stands
in signoff/pending.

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
analysis.

Its layout is built in steps, each a flow variant of its own:

- Run r28 (runs/r28_layout.rst): the base flow of commit `814839a` from
  an empty `build/`, its ECO round and the Vt swap.
- Run r29 (runs/r29_clock.rst): two passes of the hold fix, which move
  late flops to a nearer clock leaf of their gate, give far flop groups a
  leaf buffer of their own and put delay cells at hold misses.
- Run r30 (runs/r30_pins.rst): the pin stage, which puts every signal
  pin back at its position in release 1.1's LEF view and routes the
  moved pins' nets again, so the LEF view of 1.2 equals that of 1.1.

Release 1.1 (run r26, release commit `9d32b7c`, figures of commit
`c5a409d`, runs/r26_signoff.rst) is rebuilt from its release commit:
`git checkout 9d32b7c` and `make signoff`.

The spare-cell layout (flow variant `spare`, run r27, runs/r27_spare.rst)
is not part of a release and is not signed off: hold at FF missed by
9.7 ps there. The metal-only change stage and its rehearsal
(flow/tcl/metal_eco.tcl and flow/eco/) stand outside the build and CI.
They run at commit `1e60d48`, with `make metal-eco` and `make rehearsal`
on that layout, where the rehearsal's route stopped with DRT-1231.

## Targets and results

The table lists each target of the specification against the figure of
the whole sign-off of run r30 (`make signoff` with the flow of commit
`d4f7c5a`, RTL of commit `814839a`) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 | 53,781 after synthesis | r30 sign-off |
| Die area | at most 26,275 um2 | 26,274 um2 (203.580 x 129.060 um) | r30 sign-off |
| Outline | 1.6:1, 52% after the scan swap | core 199.260 x 124.740 um | r30 sign-off, check-floorplan |
| Throughput | 1.000 command per cycle | 1.000 | r30 sign-off, `+test=workload` |
| Ingress to issue | at most 8 cycles | 8 | r30 sign-off, `+test=latency` |
| Coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | r30 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | r30 sign-off |
| Setup at SS | 0 ps | +1.1 ps in func, capture and bist; +947.7 ps in shift, with `scan_en` timed | r30 sign-off, slack group |
| Hold at SS and FF | 5 ps on extracted wires, 50 ps at macro inputs | +25.0 ps SS, +18.5 ps TT, +8.2 ps FF; macro inputs keep 78.2 ps SS and 15.5 ps FF of slack over their 50 ps hold time in the flow's report | r30 sign-off, slack group |
| Clock insertion, skew | 350 ps, 80 ps at SS and FF | SS 342.7 ps, 75.3 ps; FF 220.0 ps, 58.2 ps (macro clock pins included) | r30, check-clock |
| Port skew, clock slew | 62.5 ps; 60 ps at TT | port skew 24.1 ps at SS; clock slew 52.8 ps at TT, 0 of 7,786 pins over | r30 sign-off, clocks group |
| Data slew | Liberty's limits | 0 pins over at SS, TT and FF; worst 299.0 ps against 320 ps at SS | r30 sign-off, electrical group |
| SRAM path setup slack | 60 ps | 89.9 ps at the command buffer's read address | r30, check-sram |
| SLVT share | at most 35% | 16.0% | r30, check-vt |
| Scan chains | 24, within 2% | 24 chains of 323 to 324 flops (0.31%), shift passes through all 24 chains on the routed netlist | r30, check-scan (runs/r30_tests.rst) |
| Memory BIST | passes on 18 macros | passes on the routed netlist from the register port and from `bist_start`; each planted fault sets its fail bits | r30, check-bist (runs/r30_tests.rst) |
| Detailed routing | no marker | 0 markers | r30 pin stage route, sign-off routing group |
| DRC, LVS | clean | pass: 0 DRC markers judged, 0 shorts, 0 of 59,642 nets open | r30 sign-off |
| Power | reported | 90.6 mW on the workload run | r30 sign-off |
| Static IR drop | 2% per rail | 1.000% VDD, 1.698% VSS | r30 sign-off, ir group |
| Pins | those of the LEF view of release 1.1 | the same outline, 588 signal pins and supply pins | r30, check-views-lef |

## What is closed and what is open

Closed for release 1.2 (run r30): the specification and interface, the
Murphi models of the sync ordering rule, the RTL of 1.2, the testbench
with coverage and mutants in CI (no surviving mutant), the constraints of
the four modes with `scan_en` timed in shift, the floorplan, scan swap
and stitching, detailed routing to no marker with a clean LVS trace, the
clock tree at SS and FF on the routed layout, the clock slew at TT, the
static drop, setup and hold at every corner with the specification's
5 ps hold margin, the SRAM path margin, the pins of release 1.1, the
hand-off views with their checks (views/ of run r30), the integration
notes, the test records of the memory test and scan shift
(runs/r30_tests.rst), and the whole sign-off with the project's checks
on it (run r30; the views' check passed in a run of its own, as the
status above says).

Nothing stands in signoff/pending. Open, and listed in the release
notes' known weaknesses: hold read at the top with eight instances is
not run; the macros have abstract models with a typical view only; the
margins left are thin in three places (setup +1.1 ps at SS, clock skew
75.3 ps of 80 ps at SS, hold +8.2 ps at FF against 5 ps); and the pins
stand where release 1.1 placed them while the logic of this layout was
placed for the base flow's own pin positions, so some port wires are long
(`err_valid` moved 97.6 um; its output keeps 82.3 ps of setup at SS).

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
| `make signoff` | Every stage, the ECO round, the Vt swap, the hold fix, the pin stage, the views, the whole sign-off and the project's own checks |
| `make checks` | The project's own checks (clock, SRAM slack, Vt, X, BIST, scan, scan pins) |
| `make pictures` | The placed, routed, usage and clock-tree pictures in runs/ |
| `make eco-place`, `make eco` | The first ECO round on the routed database, in a flow variant of its own: the repair, then the route |
| `make vt` | The Vt swap on the first ECO round's routed database, in a flow variant of its own |
| `make holdfix` | On the Vt swap's routed database: late flops moved to a nearer clock leaf, far flop groups given a leaf buffer of their own, delay cells at register pins below 8 ps of hold, and an incremental route, in a flow variant of its own |
| `make holdfix2` | The second pass of the hold fix, on the first pass's extracted database |
| `make pinfix` | On the hold fix's database: every signal pin back at its position in release 1.1's LEF, and the moved pins' nets routed again; sign-off reads its database |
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
