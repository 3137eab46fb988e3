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

The engine is **not signed off**, in either revision. The base revision
is built to GDS at every level with the new tracker tree and the top's
clock structure, and every level has been through the whole sign-off on
that build. The lane passes (SIGNOFF PASS, lane-signoff-5). The tracker
fails on one item only: 16 clock-gate enable pins over the 320 ps slew
limit, worst 368 ps (tracker-signoff-4); setup, hold, skew (36.1 ps), IR,
DRC and LVS pass. Repairing those pins after routing needs a detailed route
that on the tracker costs as much as the first one (tracker-eco-1), so the
flow now repairs them on the global route with 20% in hand before detailed
routing (`flow/scripts/drt_slew.tcl`); the tracker's next route takes it.

The top, after the first pass of its routed ECO, passes setup, hold, port
skew (the five slew misses and the port-skew miss of top-signoff-3 are gone)
and fails on the clock slew of two pins (117 ps at TT against 60 ps) on one
cluster net of the clock structure that carries five dummy loads of the
tree builder, and on IR as the command judges it, 3.15% VDD and 3.01% VSS
against 2% (top-signoff-4, an open item after three design attempts). Flat
timing across the levels (flat-timing-3) reads skew 87.4 ps at SS and 100.5
ps at FF against 100 ps, hold +25.7 ps at SS and -14.1 ps at FF, insertion at
most 500.3 ps, against skew 123.4/111.1 ps and hold -25.1/-4.0 ps before
(flat-timing-2). A second ECO pass, with the dummy loads removed from that
net and the partitions' arcs counted 18% early in the hold repair, was
routing when this commit was made.

The final revision (in-engine localization) has its layout flow
(`REVISION=final`), inside the base's outlines and pin maps. Its lane
passes sign-off (SIGNOFF PASS, lane-final-2) and scan shift. Its tracker
places at 52.8% against 55% and is globally routed with no overflow
(tracker-final-1); it has no detailed route, since one tracker route takes
about five hours on fourteen threads. Its top now places at a target
density of 0.45: at the base's 0.60 the coefficient table's 31 clock gates
packed into 8 x 7 um on the spine and pushed the structure's clock branch
down to M2 and M3 (setup -394.8 ps, hold -242.4 ps unrepaired,
top-final-1); at 0.45 the branch keeps to M4 and M6 and global routing
with the flow's repair reads setup -7.6 ps and hold +10.1 ps at FF
(top-final-2), on the tracker's clock-tree views. Its detailed route was
running when this commit was made. The final revision's bench passes on
RTL with the tracker's properties (final-cov-2).

## Targets and results

Figures come from the runs named in the last column, whose records are in
runs/. The sign-off figures of the tracker and the top come from builds on
the RTL of d8ceb97: the tracker's flow is that of commit 5f54f01 and the
top's that of commit 9cba4ec. Those of tracker-route-8 and top-final-1 and the
second global route of tracker-final-1 come from this README's commit;
those of tracker-place-6, tracker-route-7, tracker-grt-1, tracker-final-1's
first global route and top-route-8 from commit 1dcf40e; the lane's (lane-signoff-5, lane-final-2, tracker-route-5 and -6,
tracker-cts-4, top-clock-3), and those of
tracker-cts-3, top-clock-2 and final-cov-2, from commit 4548ff5;
those of tracker-cts-2, top-clock-1, top-ir-a to top-ir-c, top-route-4,
lane-ir-4 and final-cov from commit 0be551d.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 5% OCV, 28 ps uncertainty | 943 ps | lane: setup +32.8, hold +8.0 ps (FF), as rebuilt (lane-signoff-4); tracker: setup +6.6, hold +6.0 ps (FF); top: setup +17.2, hold +7.1 ps (SS), +8.6 ps (FF); flat: setup +2.8, hold -25.1 ps (SS) and -4.0 ps (FF) at input ports (misses) | lane-signoff-4, tracker-signoff-3, top-signoff-3, flat-timing-2 |
| throughput | at least 96.5 transfers per 100 cycles | base 97.11; final revision 96.80, and 67 cycles a stripe with one bad data drive | bench `test=workload`, final-cov |
| retirement latency | at most 20 cycles | 14 | bench `test=latency` |
| clock insertion | at most 595 ps to every flip-flop | 441.3 ps at SS (flat, late derate); with the rebuilt tracker's larger tree and the balance point on the spine the top's flip-flops reached 605 ps after global routing, and with the balance point under the tracker's pin 483 ps | flat-timing-2, top-clock-2 |
| skew over all flip-flops | at most 100 ps | 123.4 ps at SS, 111.1 ps at FF (flat, miss); the tracker's own tree spread 116 ps routed (tracker-route-3), and the rebuild's 32.4 ps at SS and 24.2 ps at FF over every clock pin after global routing; the top's structure holds every instance's mean within 1.7 ps (SS) and 6.0 ps (FF) of one target | flat-timing-2, tracker-cts-3, top-clock-2 |
| static IR drop | 3% a rail: 1% for a partition, 2% for the top | lane 0.63% with the new grid's feed points (lane-signoff-4); tracker 0.45% VDD, 0.60% VSS; top as judged by the command 5.63% VDD, 4.39% VSS on the old grid, 2.39% VDD, 2.54% VSS on the new grid (three design attempts, miss); flat own analysis 2.14% VDD, 2.87% VSS on the old grid, 1.94% VDD, 1.69% VSS on the new one, with the top's share 1.53% and 1.37% against 2% | lane-signoff-4, tracker-signoff-3, top-signoff-3, top-ir-c |
| SLVT share | at most 28% of cells | lane 23.9%, tracker 10.9%, top 10.9% | lane-route-2, tracker-route-3, top-eco-2 |
| partition utilization | 50% for lanes and tracker (base); at most 56% and 55% placed | placed (the specification's basis): lane 50.33%, tracker 49.61% (tracker-route-3's build), 48.79% (the rebuild) and 48.9% (with cell padding); final revision lane 55.29%, tracker 52.78%; routed, not judged: lane 52.08%, tracker 57.25% | lane-route-2, tracker-route-3, tracker-cts-2, tracker-place-6, lane-final-2, tracker-final-1 |
| outline | about 2:1, long side east-west | 366.228 x 167.400 um (2.19:1), 61,306.6 um2 | doc/plan.rst |
| cells | about 106,000 planned for the base | lanes 4 x 10,441, tracker 46,975, top 11,262: 100,001 | lane-route-2, tracker-route-3, top-eco-2 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (lane-signoff-5, rebuilt from this commit); lane, final revision: SIGNOFF PASS (lane-final-2); tracker: SIGNOFF PASS on the RTL of d8ceb97, not yet on this commit's; top: SIGNOFF FAIL on slew (5 pins, worst 0.356 ns) and port skew (54.5 ps at FF), open on IR | lane-signoff-4, tracker-signoff-3, top-signoff-3 |

## Status

Closed:

- Interface specification, plan and design review, with every review finding
  covered by a named bench run or left to the final revision.
- RTL of every level at full size, with 48 open slots; RTL freeze.
- Testbench: all twelve runs pass; mutants 29 of 30 and 16 of 20 in control;
  line coverage 99.3%, branch coverage 98.7%; coverage runs in CI (`make test`).
- The lane to GDS and hand-off views with SIGNOFF PASS, rebuilt from an
  empty build folder with identical figures (lane-signoff-5; scan shift,
  placed utilization 50.33% and its pin map passed on lane-signoff-4's
  build).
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
- Every level's pins, its die and the partitions' places at the top are
  frozen in committed maps (flow/pins, written by `scripts/pin_maps.py` from
  the top's floorplan), which both revisions' flows read; `make
  check-pins-LEVEL` holds a built level to its map in the CI floorplan
  checks and fails on a pin moved by one track.
- Utilization is judged on the placed database, as the specification
  defines it (`make check-utilization-LEVEL`), with the routed figure
  beside it.
- The tracker's drain latency and quiet ingress are held on RTL by a bound
  module (`make check-tracker-props`, in CI); no run ever wrote the
  retirement's early-result queue, which was then removed as dead logic.
- The final revision's detailed design (plan and interface specification,
  "Final revision"), its review by a reader who did not write it (findings
  F1 to F12, applied), the reference model's revision 2, and its RTL and
  bench as patches in eco/ (`make final-src`). Its bench passes through the
  sign-off command on RTL with coverage and mutants (final-cov, in CI):
  96.80 transfers per 100 cycles and 67 cycles a stripe with one bad drive.
- Hand-off views of either revision (`make handoff-REV`), with the LEF's
  pins checked against the pin maps, and doc/integration.rst.
- Flat static IR of the whole engine (`make flat-ir`, `scripts/flat_ir.tcl`)
  on the final databases: 2.14% VDD and 2.87% VSS against 3% a rail
  (flat-ir-2); it stands in where the command judges the top with the lanes
  as abstracts, and is seen to fail on a grid without its M8 to M9 vias
  (`make flat-ir-test`).
- The tracker's clock tree (tracker-cts-3): clock gates copied next to
  their register groups, clock nets from M3 up, early leaf groups brought
  to the mean with stages of the tree's buffer, and the memories' gates on
  SLVT cells. After global routing it spreads 32.4 ps at SS and 24.2 ps at
  FF over every flip-flop and memory clock pin (plan: 40 ps); hold repair
  after the tree inserted 25 buffers, against some 6,300 hold cells in
  tracker-route-3.
- The top's clock structure with one balance point under the tracker's
  clock pin (top-clock-2): instance means within 1.7 ps at SS and 6.0 ps at
  FF of one target, the top's flip-flops at 439.6 to 483.3 ps after global
  routing.
- The final revision's tracker properties tell drains, re-drains and
  candidate tests apart (`make check-tracker-props-final`, in CI), and the
  one final-revision mutant that the ports can see has a test; the other
  three are shown to be invisible at the ports (final-cov-2).

Open:

- The tracker at the head of main (RTL of 458e3d5, tree of tracker-cts-3,
  one site of cell padding, the new global-route layer setting) is routed
  with no router violation (tracker-route-8); its finishing, ECO, views and
  sign-off have not run.
- The top with the new structure routed to no violation (top-route-8) on
  the tracker's globally routed views. Its finishing, ECO and sign-off wait
  for the tracker's routed views.
- Slew at the top: 5 pins over 0.32 ns at SS in top-signoff-3. The top now
  gets repeaters every 80 um at placement (415 on 402 nets in top-route-4)
  and the routed ECO repeats on each new extraction; neither has reached a
  sign-off run.
- Port skew at the top: 54.5 ps at FF against 47.15 ps (top-signoff-3). The
  new structure gives 22.1 ps between port registers at FF at global route
  (top-clock-1); not yet routed or signed off.
- IR drop at the top as the command judges it: 2.39% VDD and 2.54% VSS on
  the new grid after three design attempts (top-ir-a to top-ir-c), against
  2%. The command puts two lanes' whole current on one north-south line at
  their pin middles, 8 to 12 um from the nearest feed column, and M8 and M9
  are at their widest. The flat analysis with every level's cells passes
  with the top's share at 1.53% and 1.37%. The row stands in signoff/pending
  as a design miss with that figure.
- Flat timing (flat-timing-2): skew 123.4 ps at SS and 111.1 ps at FF, hold
  -25.1 ps (SS) and -4.0 ps (FF) at input ports. The new tracker tree and
  top structure have not reached flat timing.
- The lane keeps the placement's scan stitch (455 hold buffers); the stitch
  after the tree was not tried there.
- The final revision's lane passes sign-off and scan shift (lane-final-2).
  Its tracker is placed at 52.8% and globally routed (tracker-final-1) and
  has no detailed route. Its top is built through global routing on the
  tracker's clock-tree views (top-final-1) and misses setup by 394.8 ps
  and hold by 242.4 ps there, from wires pushed to M2 and M3 in the
  spine channel; the structure's clock branches kept to M4 and up and the
  head-slot logic placed out of the channel are the next changes. `make check-revision` has
  run only with the base against itself and on its bad cases.
- `make signoff`, which now covers both revisions, has not been run end to
  end in one go. With the tracker's detailed routing as it is, one run
  takes longer than a working session.
- The top's M9 supply straps are now 2 um wide, within the kit's stated
  M9.W.5 rule (they were 3 um); no IR run has measured the grid with them.

## RTL freeze

The RTL is frozen at commit d8ceb97 (the last change to rtl/: the tracker's
SRAM clock gates, which the tracker's IR drop called for). The outlines are
frozen with it and derived in doc/plan.rst (Floorplan): lane core
107.514 x 62.910 um (die 7,136.5 um2), tracker core 90.072 x 152.820 um (die
14,294.1 um2), top die 366.228 x 167.400 um (61,306.6 um2). From here an RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit. One such change followed: 458e3d5 removed the
tracker retirement's early-result queue, which no run of the bench had ever
written (design review finding on its uncovered lines).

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
lock,design,bench` on every level (with coverage and mutants at the top, for the
base and for the final revision), the tracker's properties, the lane and
the tracker through placement with the lane's constraint, macro, supply and
floorplan checks, the top from the placed partitions' views through
placement with its floorplan check, and `signoff run --early` on every
level. The rehearsal of b3a8087 on a clean clone passed 19 of 19 checks in
about 2 h, on 15 cores shared with two detailed routes (34 minutes when CI
ran alone on 0be551d). Other targets:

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
| `make check-pins-LEVEL`, `check-pins-test` | a built level's die, pins and partition places against its pin map in flow/pins |
| `make check-tracker-props`, `check-tracker-props-test` | the tracker's drain-latency and quiet-ingress properties on RTL, and their bad case |
| `make check-tracker-props-final`, `check-tracker-props-final-test` | the same with the request kinds, on the final revision's sources, and their bad case |
| `make final-src` | the final revision's sources: a copy with the patches of eco/ applied |
| `make check-revision`, `check-revision-test` | the final revision's outlines, pins, places and placed utilization against the base |
| `make handoff-base`, `handoff-final` | hand-off views of a revision in build/handoff/REV |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level's base revision (`LEVEL-final.toml` for the final) |

Build results go to `build/`, which is not part of the repository.
