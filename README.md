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

![Routed top level with the partitions (top-route-1)](runs/lrc_scrub-final.png)

The engine is **not signed off**. Every level of the base revision has been
built to GDS and run through the whole sign-off: the lane passes
(SIGNOFF PASS, lane-signoff-2); the tracker fails on one router DRC marker
and its unrecorded figures (tracker-signoff-2), the top on eight checks
(top-signoff-1; see Status). The final revision
(in-engine localization) is not built yet. RTL is frozen at commit d8ceb97
(see RTL freeze).

## Targets and results

Figures come from the runs named in the last column, whose records are in
runs/. All runs of this table were built on the sources of commit 1a5ac06 or
earlier commits with the same RTL (d8ceb97) and the same flow for that level;
the tracker's final database is its routed database after the scripted ECO
(22 threshold swaps), and the top's is its routed database after the name ECO.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 5% OCV, 28 ps uncertainty | 943 ps | lane: setup +32.8, hold +8.0 ps (FF); tracker: setup +13.3, hold +5.9 ps (FF); top alone: setup +21.8, hold -16.4 ps (FF, misses); flat: setup +9.6, hold -18.8 ps (misses) | lane-signoff-2, tracker-route-2, top-route-1, flat-timing-1 |
| throughput | at least 96.5 transfers per 100 cycles | 97.11 | bench `test=workload` |
| retirement latency | at most 20 cycles | 14 | bench `test=latency` |
| clock insertion | at most 595 ps to every flip-flop | 456.3 ps at SS (flat, late derate) | flat-timing-1 |
| skew over all flip-flops | at most 100 ps | 95.6 ps at SS, 97.2 ps at FF (flat) | flat-timing-1 |
| static IR drop | 1% for a partition, 2% for the top | lane 0.82% at 76.6 mW; tracker 0.45% VDD, 0.60% VSS at 14.0 mW; top 9.64% VDD, 6.43% VSS at 312.4 mW (fails) | lane-signoff-2, tracker-signoff-2, top-signoff-1 |
| SLVT share | at most 28% of cells | lane 23.9%, tracker 11.3%, top 11.4% | lane-route-2, tracker-route-2, top-route-1 |
| partition utilization | 50% for lanes and tracker (base) | netlists at 49.9% (lane) and 50% (tracker) of their frozen cores; after the tree and repairs: lane 52.1%, tracker 56.8% | doc/plan.rst, lane-route-2, tracker-route-2 |
| outline | about 2:1, long side east-west | 366.228 x 167.400 um (2.19:1), 61,306.6 um2 | doc/plan.rst |
| cells | about 106,000 planned for the base | lanes 4 x 10,441, tracker 46,279, top 10,827: 98,870 | lane-route-2, tracker-route-2, top-route-1 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS; tracker: SIGNOFF FAIL (routing, record); top: SIGNOFF FAIL (structure, crossings, ir, drc, slack, electrical, levels, record) | lane-signoff-2, tracker-signoff-2, top-signoff-1 |

## Status

Closed:

- Interface specification, plan and design review, with every review finding
  covered by a named bench run or left to the final revision.
- RTL of every level at full size, with 48 open slots; RTL freeze.
- Testbench: all twelve runs pass; mutants 29 of 30 and 16 of 20 in control;
  line coverage 99.3%, branch coverage 98.7%; coverage runs in CI (`make test`).
- The lane to GDS and hand-off views with SIGNOFF PASS (lane-signoff-2).
- The tracker to GDS and hand-off views, its last setup miss closed by the
  scripted ECO on the routed database (`make eco-lrc_tracker`,
  tracker-route-2).
- The top to GDS: clock tree (own balance, top-cts-1), routing with no
  overflow and no DRC violation left in the router, fill and GDS with the
  partitions' layouts (top-route-1).
- Flat timing across the levels in OpenSTA: insertion 456.3 ps and skew
  95.6 ps, both within their limits (flat-timing-1).
- `make signoff` rebuilds every level from a clean checkout and runs the
  sign-off command and the own checks (`scripts/signoff_all.sh`); it has not
  been run end to end in one go, only its parts.

Open:

- Hold at the top: -16.4 ps at FF on the top alone (ingress column scan
  shift paths between register groups 80 ps apart after routing) and -18.8 ps
  flat (tracker report register to the top's egress). Hold buffers need a
  placed and routed ECO, which no scripted stage does yet.
- The tracker's and the top's remaining sign-off misses, listed in
  tracker-signoff-2 and top-signoff-1 and in signoff/pending where the
  command needs it.
- Scan shift simulation of the top: its chains run through every partition
  and have not been simulated yet. The lane's two chains pass
  (`make check-scan-lrc_lane`), and so do the tracker's two chains of 4,905
  flip-flops each on its final netlist (`SCAN_TIMEOUT=3600 make
  check-scan-lrc_tracker`, about 22 minutes; with the default ten-minute
  limit the check timed out and failed).
- The tracker's own clock tree is 244 to 306 ps at SS, over the 200 ps the
  plan gives a partition; the top allows for it (doc/plan.rst, Clocking).
- The final revision.

## RTL freeze

The RTL is frozen at commit d8ceb97 (the last change to rtl/: the tracker's
SRAM clock gates, which the tracker's IR drop called for). The outlines are
frozen with it and derived in doc/plan.rst (Floorplan): lane core
107.514 x 62.910 um (die 7,136.5 um2), tracker core 90.072 x 152.820 um (die
14,294.1 um2), top die 366.228 x 167.400 um (61,306.6 um2). From here an RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit.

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
| `make cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | a level's clock tree, routing, and final database with GDS |
| `make eco-LEVEL` | the scripted ECO on the routed database (threshold swaps on setup misses, net names), then fill, extraction and GDS again |
| `make flat-timing`, `flat-timing-test` | flat timing across every level's final netlist and SPEF, and its bad case |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the own checks |
| `make views-LEVEL` | a partition's hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) from its final database |
| `make views-early` | the partitions' views from their latest database, for the top |
| `make early-LEVEL`, `early-synth-LEVEL` | early sign-off on the placed database or the netlist |
| `make power-sources` | the IR analysis feed points of every level, from the top's grid |
| `make check-floorplan-LEVEL`, `check-top-floorplan` | floorplan and scan targets of a placed level |
| `make check-reset-x`, `check-scan-LEVEL`, `check-utilization-LEVEL` | four-state reset simulation, scan shift through every chain, utilization and SLVT share |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level |

Build results go to `build/`, which is not part of the repository.
