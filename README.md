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

![Routed top level with the partitions (top-eco-2)](runs/lrc_scrub-final.png)

The engine is **not signed off**. Every level of the base revision has been
built to GDS and run through the whole sign-off. The lane passes
(SIGNOFF PASS, lane-signoff-3), and so does the tracker, rebuilt with its
memories apart, which cleared its last router marker (SIGNOFF PASS,
tracker-signoff-3). The top, routed again to the rebuilt tracker
(top-route-3) and repaired by its routed ECO (top-eco-2), passes timing,
structure, crossings, levels, DRC and LVS, and fails on slew at five pins
and on port skew at the fast corner, with IR drop open as a 'tool:' row
(SIGNOFF FAIL, top-signoff-3). Flat timing across the levels fails on skew
and port hold (flat-timing-2). The final revision (in-engine localization)
is not built yet. RTL is frozen at commit d8ceb97 (see RTL freeze).

## Targets and results

Figures come from the runs named in the last column, whose records are in
runs/. Every run of this table was built on the RTL of d8ceb97. The lane's
flow is that of commit 1a5ac06, the tracker's that of commit 5f54f01, and
the top's that of commit 9cba4ec (built from synthesis with the constraints
of 603ecb3, then the ECO stages of 9cba4ec).

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 5% OCV, 28 ps uncertainty | 943 ps | lane: setup +32.8, hold +8.0 ps (FF); tracker: setup +6.6, hold +6.0 ps (FF); top: setup +17.2, hold +7.1 ps (SS), +8.6 ps (FF); flat: setup +2.8, hold -25.1 ps (SS) and -4.0 ps (FF) at input ports (misses) | lane-signoff-3, tracker-signoff-3, top-signoff-3, flat-timing-2 |
| throughput | at least 96.5 transfers per 100 cycles | 97.11 | bench `test=workload` |
| retirement latency | at most 20 cycles | 14 | bench `test=latency` |
| clock insertion | at most 595 ps to every flip-flop | 441.3 ps at SS (flat, late derate) | flat-timing-2 |
| skew over all flip-flops | at most 100 ps | 123.4 ps at SS, 111.1 ps at FF (flat; misses: the tracker's own tree spreads 115.6 ps) | flat-timing-2 |
| static IR drop | 3% a rail: 1% for a partition, 2% for the top | lane 0.82% at 76.6 mW; tracker 0.45% VDD, 0.60% VSS at 14.0 mW; top as judged by the command 5.63% VDD, 4.39% VSS, where it puts each lane's power at its pins' middles (open, 'tool:'); flat own analysis of the whole engine 2.14% VDD, 2.87% VSS (limit 3% a rail) | lane-signoff-3, tracker-signoff-3, top-signoff-3, flat-ir-2 |
| SLVT share | at most 28% of cells | lane 23.9%, tracker 10.9%, top 10.9% | lane-route-2, tracker-route-3, top-eco-2 |
| partition utilization | 50% for lanes and tracker (base) | netlists at 49.9% (lane) and 50% (tracker) of their frozen cores; routed: lane 52.1%, tracker 57.3% (over the 55% that the own check allows) | doc/plan.rst, lane-route-2, tracker-route-3 |
| outline | about 2:1, long side east-west | 366.228 x 167.400 um (2.19:1), 61,306.6 um2 | doc/plan.rst |
| cells | about 106,000 planned for the base | lanes 4 x 10,441, tracker 46,975, top 11,262: 100,001 | lane-route-2, tracker-route-3, top-eco-2 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS; tracker: SIGNOFF PASS; top: SIGNOFF FAIL on slew (5 pins, worst 0.356 ns) and port skew (54.5 ps at FF), open on IR | lane-signoff-3, tracker-signoff-3, top-signoff-3 |

## Status

Closed:

- Interface specification, plan and design review, with every review finding
  covered by a named bench run or left to the final revision.
- RTL of every level at full size, with 48 open slots; RTL freeze.
- Testbench: all twelve runs pass; mutants 29 of 30 and 16 of 20 in control;
  line coverage 99.3%, branch coverage 98.7%; coverage runs in CI (`make test`).
- The lane to GDS and hand-off views with SIGNOFF PASS (lane-signoff-3).
- The tracker rebuilt with its stacked memories 96 nm apart, routed with no
  router violation (tracker-route-3), with SIGNOFF PASS (tracker-signoff-3); scan shift through its two chains
  passes on that netlist (`make check-scan-lrc_tracker`).
- The top routed again to the rebuilt tracker's abstract (top-route-3, 0
  router violations), with the scripted ECO stages on the routed database
  (`make eco-lrc_scrub`: threshold swaps, placed hold and slew repair, nets
  in the router's last markers routed again, the supply grid built again
  above the signal layers; top-eco-2). In top-signoff-3 setup, hold,
  structure, crossings, routing, levels (the rebuilt tracker's GDS), DRC and
  LVS pass.
- The top's constraints set the design's slew limit of 320 ps, which holds
  the partitions' pins too: their timing views carry none, and without it
  21 partition pins were over 320 ps at global route (top-route-2).
- Scan shift through all twelve chains of the top passes on the final
  netlists of every level (top-scan-2, 43 minutes).
- The partitions' GDS via cells carry the level's name
  (`scripts/gds_unique_vias.py`); the top's merge had joined the tracker's
  and the top's VIA56_2_2_66_58, whose union broke M6.AUX.3.
- Flat static IR of the whole engine (`make flat-ir`, `scripts/flat_ir.tcl`)
  on the final databases: 2.14% VDD and 2.87% VSS against 3% a rail
  (flat-ir-2); it stands in where the command judges the top with the lanes
  as abstracts, and is seen to fail on a grid without its M8 to M9 vias
  (`make flat-ir-test`).

Open:

- Slew at the top: 5 pins over 0.32 ns at SS, worst 0.356 ns, each behind
  a BUFx2 on a 115 um ingress wire that the ECO sized against estimated
  wires (top-signoff-3); a repair round against the extracted wires, with
  another detailed route, is needed.
- Port skew at the top: 54.5 ps at FF against 47.15 ps, 42 of 397 port
  registers of the ingress column late (top-signoff-3); the top's tree is
  balanced at SS only.
- IR drop at the top as the command judges it, 5.63% VDD and 4.39% VSS: the
  command puts each lane's whole power at the middles of its M6 supply pins
  (a 'tool:' row in signoff/pending, tried again with signoff 1.6d). The own
  flat analysis stands in and passes (flat-ir-2), though the top's own part
  on VSS, about 14 mV, sits at its 2% share.
- Flat timing (flat-timing-2): skew over all flip-flops 123.4 ps at SS and
  111.1 ps at FF against 100 ps. The rebuilt tracker's own tree spreads over
  115.6 ps flat (244 to 352 ps in its own run, over the 200 ps the plan
  gives a partition) and its flip-flops sit 60 ps before the top's; lane 0
  sits 48 ps before the other lanes. Hold reads -25.1 ps (SS) and -4.0 ps
  (FF) flat at input ports, whose budgets then count from a tracker
  register: the same skew between levels.
- The tracker's routed utilization, 57.3%, is over the 55% that the own
  check allows (`make check-utilization-lrc_tracker` fails); its core was
  frozen with the RTL. Of its 7,881 um2 of cells, taps and macros, hold buffers take 624 um2 (4.5
  points of the core, 6,306 cells), 5,727 of them on scan inputs (a
  flip-flop's QN straight into the next one's SI, repaired with the flow's
  10 ps hold margin), and the clock tree 365 um2 (2.7 points).
- The partitions' pins are placed by their own flows, so a partition's
  rebuild moves them (the tracker's rebuild moved 211 of 369 pin shapes);
  the final revision needs them frozen to the base's places.
- `make signoff` rebuilds every level from a clean checkout and runs the
  sign-off command and the own checks (`scripts/signoff_all.sh`); it has not
  been run end to end in one go, only its parts.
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
| `make eco-LEVEL` | the scripted ECO stages on the routed database (threshold swaps on setup misses and net names, placed hold and slew repair, the top's grid built again), then fill, extraction and GDS again |
| `make flat-ir`, `flat-ir-test` | static IR drop of the whole engine with every level's cells and grid, and its bad case |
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
