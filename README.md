# LRC scrub engine

The LRC scrub engine checks erasure-coded stripes of a storage array
controller while their chunks are read from the drives. A stripe has 24 data
chunks in four local XOR groups of six, four local parities and three global
parities over GF(2^8). Beats arrive in drive order on a 256-bit ingress
stream, four lane partitions accumulate local and global syndromes in SRAM
banks, and a tracker partition retires stripes in open order, zero-checks
their syndromes and reports results and re-verify requests. The design is
implemented in ASAP7 at 943 ps (1.06 GHz) in three levels: the top
`lrc_scrub`, four `lrc_lane` partitions and one `lrc_tracker` partition,
with 31 SRAM macros.

![Placed top level](runs/lrc_scrub-place.png)

The engine is **not signed off**. The base revision is placed at every
level and the lane is routed and passes its own sign-off. The tracker
reached GDS once and failed its first whole sign-off on five checks
(runs/tracker-signoff-1.rst); its next run, with the SRAM clocks gated and
a denser supply at the macros, is not built yet. The top's clock tree,
routing and sign-off are open. The final revision (in-engine localization)
is not built yet.

## Targets and results

Figures come from the runs named in the last column, whose records are in
runs/. The lane and tracker runs up to tracker-cts-1 were made on the sources of commit 30a6c04,
tracker-signoff-1 on those of b9c6fa8 (before the SRAM clock gates of d8ceb97),
the top's on those of a6500fd with the partitions' views of that time. A
figure marked placed is an estimate before the clock tree and routing.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 5% OCV, 28 ps uncertainty | 943 ps | lane routed: setup +32.8 ps, hold +8.0 ps (FF); tracker routed: setup -7.7 ps, hold +6.2 ps (FF); top placed: +95.8 ps | lane-route-2, tracker-signoff-1, top-place-6 |
| throughput | at least 96.5 transfers per 100 cycles | 97.11 | bench `test=workload` |
| retirement latency | at most 20 cycles | 14 | bench `test=latency` |
| clock insertion | at most 595 ps to every flip-flop | lane alone: mean 166.5 ps at SS; top tree not built | lane-route-2 |
| skew over all flip-flops | at most 100 ps | lane alone: 26.1 ps at SS; top not built | lane-route-2 |
| static IR drop | 1% for a partition, 2% for the top | lane 0.82% at 76.6 mW; tracker 2.22% VDD, 2.01% VSS at 25.1 mW (fails); top not analysed | lane-route-2, tracker-signoff-1 |
| SLVT share | at most 28% of cells | lane 23.9%, tracker 8.0% placed, top 8.8% placed | lane-route-2, tracker-place-5, top-place-6 |
| partition utilization | 50% for lanes and tracker (base) | lane 52.1% routed, tracker 49.5% placed | lane-route-2, tracker-place-5 |
| outline | about 2:1, long side east-west | 363.8 x 167.4 um (2.17) | top-place-6 |
| cells | about 106,000 planned for the base | lanes 4 x 10,441 routed, tracker 37,597 placed, top 7,923 placed | lane-route-2, tracker-place-5, top-place-6 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (28 checks); tracker: SIGNOFF FAIL (routing, ir, slack, electrical, record); top not run whole | lane-signoff-1, tracker-signoff-1 |

## Status

Closed:

- Interface specification, plan and design review, with every review finding
  covered by a named bench run or left to the final revision.
- RTL of every level at full size, with 48 open slots.
- Testbench: all twelve runs pass; mutants 29 of 30 and 16 of 20 in control;
  line coverage 99.3%, branch coverage 98.7%.
- Placement of every level at 943 ps within the 5% target.
- The lane through routing, GDS and hand-off views, with SIGNOFF PASS on
  its own (runs/lane-signoff-1.rst).

Open:

- The tracker's sign-off. Its first GDS failed on 15 slew pins at FF
  (0.325 ns against 0.32), setup -7.7 ps on input-port paths, one M4 spacing
  marker at a context macro, static IR drop of 2.2% at the SRAMs, and the
  missing record (runs/tracker-signoff-1.rst). The SRAM clock gates, the
  denser macro supply and the repair margins that answer them are committed
  but not yet run through the flow.
- Clock tree, routing, GDS and sign-off of the top.
- Flat timing across the levels (no script yet), and the scan shift
  simulation of the tracker and the top, which need their final netlists.
  The scan check passes on the lane's two chains, and the four-state reset
  check and the utilization and SLVT check pass (`make check-scan-lrc_lane`,
  `check-reset-x`, `check-utilization-LEVEL`).
- RTL freeze and the final revision.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | ports, transfers, records, registers, order rules, reset |
| doc/plan.rst | levels, pipeline, partition interfaces, floorplan, clocking, budgets |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/verification.rst | bench runs, mutants, coverage and known weaknesses |
| runs/README.rst | every decisive run, with its record |

## Building and testing

The project needs these tools on the machine, none of which a package
registry serves:

- `signoff`, the sign-off command, which judges every level
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow)
  with the ASAP7 platform
- Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3

The test command, which CI runs, is

    make test

It runs the reference model's self-test, `signoff run --only
lock,design,bench` on every level (with coverage and mutants at the top), the lane and
the tracker through placement with the lane's constraint, macro, supply and
floorplan checks, the top from the placed partitions' views through
placement with its floorplan check, and `signoff run --early` on every
level. It takes about 20 minutes on 15 cores. Other targets:

| target | does |
|---|---|
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | flow stages of `lrc_lane`, `lrc_tracker` or `lrc_scrub` |
| `make cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | a partition's clock tree, routing, and final database with GDS |
| `make views-LEVEL` | a partition's hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) from its final database |
| `make views-early` | the partitions' views from their latest database, for the top |
| `make early-LEVEL`, `early-synth-LEVEL` | early sign-off on the placed database or the netlist |
| `make power-sources` | the IR analysis feed points of every level, from the top's grid |
| `make check-floorplan-LEVEL`, `check-top-floorplan` | floorplan and scan targets of a placed level |
| `make check-reset-x`, `check-scan-LEVEL`, `check-utilization-LEVEL` | four-state reset simulation, scan shift through every chain, utilization and SLVT share |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level |

Build results go to `build/`, which is not part of the repository.
