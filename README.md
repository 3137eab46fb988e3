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

![Routed top level of the base revision with the partitions after its routed ECO (top-eco-5; written by the flow's final report)](runs/lrc_scrub-route.png)

![Routed top level of the final revision (top-final-3; written by the flow's final report)](runs/lrc_scrub-final-revision-route.png)

The engine is **not signed off**, in either revision. The base revision
is built to GDS at every level, and every level has been through the whole
sign-off. Both lanes pass (SIGNOFF PASS, lane-signoff-6 and lane-final-3),
with their scan chains stitched after the clock tree.

The base tracker is open on slew alone (SIGNOFF OPEN, tracker-signoff-5):
6 clock-gate enable pins over the 320 ps limit at SS and 22 pins of one
53-load net at FF, worst 332 ps; setup +6.6 ps, hold +3.4 ps, IR 0.32%, DRC
and LVS pass. It was routed with a slew repair on the global route with
20% in hand (tracker-route-9), but those nets' routed wires read 1.3 to 1.4
times the estimate, and the routed ECO's slew repair could not be routed:
its detailed route stopped three times on DRT-1231 at a flip-flop pin that
it had not touched (tracker-eco-2). The flow now repairs with 35% in hand
before detailed routing, which takes both nets under 66 ps on the
estimate (tracker-slew-35); the tracker's next detailed route (about five
and a half hours on fourteen threads) takes it.

The base top's routed ECO (top-eco-5, on tracker-signoff-5's views) passes
the command's timing and electrical groups: setup +12.2 ps, hold +10.0 ps,
port skew 28.8 ps against 47.15 ps, clock slew 49.5 ps against 60. It adds
one clock stage in front of lanes 1 and 3 and the tracker, whose routed
branches arrived early, and repairs the scan inputs' hold against arrivals
20 ps earlier. Flat timing now stitches the partitions' port nets into the
top's parasitics (the tracker's 1.3 kOhm clock port wire had been dropped)
and passes (flat-timing-7): skew 69.3 ps at SS and 55.9 ps at FF, insertion
at most 486.3 ps, setup +10.5 ps, hold +4.3 ps at FF; the instance means
span 17.8 and 14.3 ps against the plan's 20. The top's full sign-off on
it (top-signoff-7) reads SIGNOFF OPEN with 27 items passing, DRC and LVS
among them: open are the top's IR as the command judges it, a design miss
(2.67% VDD, 3.65% VSS against 2%), and the level check, which follows the
tracker's verdict. The flat IR analysis of the whole engine passes
(flat-ir-5: 1.86% VDD, 1.93% VSS, the top's share 1.45% and 1.61%).

The final revision (in-engine localization) has its layout flow
(`REVISION=final`), inside the base's outlines and pin maps. Its lane
passes sign-off and scan shift with the stitch after the tree
(lane-final-3). Its tracker places at 52.8% against 55% and is globally
routed with no overflow (tracker-final-1); it has no detailed route, since
one tracker route takes about five hours on fourteen threads. Its top
places at a target density of 0.45: at the base's 0.60 the coefficient
table's 31 clock gates packed into 8 x 7 um on the spine and pushed the
structure's clock branch down to M2 and M3 (top-final-1); at 0.45 global
routing with the flow's repair reads setup -7.6 ps and hold +10.1 ps at FF
(top-final-2), on the tracker's clock-tree views. Its detailed route is
complete with no violation (4 h 18 min on three threads; 6,488, 1,288, 796,
55, 11, 2 and 2 violations after passes 0 to 6, and none after a stubborn-tile
pass; top-final-3). Finished without GDS (the final tracker has no routed GDS), it reads setup +6.4 ps and hold -9.5 ps at FF against lane-final-3's views; its routed ECO and sign-off wait for the tracker's routed views. The final revision's bench passes on
RTL with the tracker's properties (final-cov-2).

## Targets and results

Figures come from the runs named in the last column, whose records are in
runs/. Those of top-scan-3, top-signoff-7, flat-ir-5, top-eco-5, flat-timing-7, tracker-signoff-5, tracker-eco-2,
tracker-slew-35, tracker-route-9, flat-timing-6, final-cov-3, lane-signoff-6,
lane-final-3, top-signoff-6, top-eco-3, flat-timing-5, flat-ir-4, top-ir-d,
top-final-3, tracker-signoff-4, tracker-eco-1, top-signoff-4,
top-signoff-5, flat-timing-3, flat-timing-4, top-final-2, tracker-cts-5 and
lane-cts-2 come from builds on the flow of this README's commit, except
that the tracker's routes (tracker-route-8 and tracker-route-9, and so
tracker-eco-2 and tracker-signoff-5) predate the pre-route slew repair
with 35% in hand (tracker-route-9 had 20%), the top's ECO up to
top-signoff-5 was run as described in top-signoff-4 and top-signoff-5,
top-signoff-6 took the new grid by the ECO's grid step alone on
top-signoff-5's routed database, and flat timing up to flat-timing-6 read
the partitions' port nets without their inner part (flat-timing-7). Those of
tracker-route-8, top-final-1 and tracker-final-1's second global route
come from commit f77434f; those of tracker-place-6, tracker-route-7,
tracker-grt-1 and top-route-8 from commit 1dcf40e; the lane's
(lane-signoff-5, lane-final-2), tracker-cts-3, top-clock-2 and final-cov-2
from commit 4548ff5; top-ir-a to top-ir-c and final-cov from commit
0be551d.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 5% OCV, 28 ps uncertainty | 943 ps | lane: setup +31.7, hold +7.9 ps (FF); tracker: setup +6.6, hold +3.4 ps (FF); top: setup +12.2, hold +10.0 ps; flat: setup +10.5 ps (SS), hold +29.6 ps (SS) and +4.3 ps (FF) | lane-signoff-6, tracker-signoff-5, top-eco-5, flat-timing-7 |
| throughput | at least 96.5 transfers per 100 cycles | base 97.11; final revision 96.80, and 67 cycles a stripe with one bad data drive | bench `test=workload`, final-cov |
| retirement latency | at most 20 cycles | 14 | bench `test=latency` |
| clock insertion | at most 595 ps to every flip-flop | 486.3 ps at SS, 342.6 ps at FF (flat) | flat-timing-7 |
| skew over all flip-flops | at most 100 ps | 69.3 ps at SS, 55.9 ps at FF (flat); lane 26.7 ps; tracker 37.7 ps at SS (its views' insertion spread), ports 18.1 ps; top ports 28.8 ps (at most 47.15) | flat-timing-7, lane-signoff-6, tracker-signoff-5, top-eco-5 |
| static IR drop | 3% a rail: 1% for a partition, 2% for the top | lane 0.60%; tracker 0.31% VDD, 0.32% VSS (tracker-signoff-5); top as judged by the command 2.67% VDD, 3.65% VSS (miss, open after four design attempts; 3.15%/3.01% on the previous grid; top-signoff-6 and top-signoff-7); flat own analysis 1.86% VDD and 1.93% VSS in all, the top's share 1.45% and 1.61% (pass; 2.04%/3.28% on the previous grid) | lane-signoff-6, tracker-signoff-5, top-signoff-7, flat-ir-5, top-ir-d |
| SLVT share | at most 28% of cells | lane 24.8%, tracker 14.4%, top 12.0% | lane-signoff-6, tracker-signoff-4 (check-utilization), top-signoff-5 (final report) |
| partition utilization | 50% for lanes and tracker (base); at most 56% and 55% placed | placed (the specification's basis): lane 50.33%, tracker 48.92%; final revision lane 55.29%, tracker 52.78%; routed, not judged: lane 51.56% (final 56.84%), tracker 56.02% | lane-signoff-6, tracker-signoff-4 (check-utilization), lane-final-3, tracker-final-1 |
| outline | about 2:1, long side east-west | 366.228 x 167.400 um (2.19:1), 61,306.6 um2 | doc/plan.rst |
| cells | about 106,000 planned for the base | lanes 4 x 10,088, tracker 42,586, top 12,204: 95,142 | lane-signoff-6, tracker-signoff-4, top-signoff-5 |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (lane-signoff-6); lane, final revision: SIGNOFF PASS (lane-final-3); tracker: SIGNOFF OPEN on slew alone (6 pins at SS, 22 at FF, worst 0.332 ns); top: SIGNOFF OPEN on IR and levels (the tracker's verdict), every other item passes | lane-signoff-6, lane-final-3, tracker-signoff-5, top-signoff-7 |

## Status

Closed:

- Interface specification, plan and design review, with every review finding
  covered by a named bench run or left to the final revision.
- RTL of every level at full size, with 48 open slots; RTL freeze.
- Testbench: all twelve runs pass; mutants 29 of 30 and 16 of 20 in control;
  line coverage 99.3%, branch coverage 98.7%; coverage runs in CI (`make test`).
- The lane to GDS and hand-off views with SIGNOFF PASS in both revisions,
  with the scan chains stitched after the clock tree (lane-signoff-6,
  lane-final-3): 129 hold buffers instead of 455 in the base lane's tree,
  scan shift, placed utilization (50.33%, final 55.29%) and the pin map
  pass. `make check-scan-test` now fails its bad case through the stitch
  after the tree.
- The tracker rebuilt with its stacked memories 96 nm apart passed
  sign-off on the RTL of d8ceb97 (tracker-signoff-3). The tracker at the
  head of main (RTL of 458e3d5, tree of tracker-cts-3), routed with no
  router violation (tracker-route-9) and with the routed ECO's threshold
  swaps, passes every sign-off item but slew (tracker-signoff-5): setup
  +6.6 ps, hold +3.4 ps, port skew 18.1 ps, IR 0.32%, DRC and LVS. Scan
  shift through its two chains, placed utilization (48.92%) and its pin map
  passed on tracker-signoff-4's netlist, which has the same chains.
- The top's own sign-off items but IR (top-signoff-5): no data pin over
  320 ps after the repeaters at placement and the routed ECO, 27.8 ps
  between port registers against 47.15 ps with the clock structure, clock
  slew after the structure's dummy loads were removed, setup +8.5 ps, hold
  +9.6 ps, DRC and LVS.
- Flat timing of the whole engine (flat-timing-7, on top-eco-5): skew
  69.3 ps at SS and 55.9 ps at FF over all 18,730 flip-flops, insertion at
  most 486.3 ps, setup +10.5 ps, hold +29.6 ps at SS and +4.3 ps at FF.
  The partitions' port nets are stitched into the top's parasitics
  (`scripts/spef_stitch.py`); before, the part inside each partition was
  dropped, which read the tracker's flip-flops about 15 ps early. The scan
  input path that missed by 5.3 ps (flat-timing-5) holds: the top's ECO
  repairs the scan inputs' hold against arrivals 20 ps earlier.
- Scan shift through all twelve chains of the engine on the netlists of
  top-eco-5, lane-signoff-6 and tracker-signoff-5 (`make
  check-scan-lrc_scrub`, top-scan-3).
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
  pins checked against the pin maps, and doc/integration.rst; the base
  folder was written again from top-eco-5, lane-signoff-6 and
  tracker-signoff-5, and the note's clock, budget and supply figures
  brought to those runs.
- Flat static IR of the whole engine (`make flat-ir`, `scripts/flat_ir.tcl`)
  on the final databases: 1.86% VDD and 1.93% VSS against 3% a rail, the
  top's share 1.45% and 1.61% against 2% (flat-ir-4, with the feed-row
  straps of top-ir-d, and flat-ir-5 after top-eco-5); it stands in where the command judges the top with
  the lanes as abstracts, and is seen to fail on a grid without its M8 to
  M9 vias (`make flat-ir-test`).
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
- The final bench has the runs that the review's findings F1 to F3 name
  (three localized stripes completing together, an abort next to a
  re-drain, seven all-group failures ahead of a localized stripe), each
  written from the interface specification and seen to fail on a wrong
  expectation; final-cov-3 passes with them.

Open:

- The tracker's slew (tracker-signoff-5): 6 clock-gate enable pins at SS
  and 22 pins of a 53-load net at FF up to 332 ps against 320 ps, on
  tracker-route-9 with the routed ECO's threshold swaps. The ECO's slew
  repair could not be routed (DRT-1231 three times at an untouched pin,
  tracker-eco-2); the flow now repairs slew before detailed routing with 35%
  in hand (tracker-slew-35). The base tracker's next detailed route, its
  views and sign-off, then the top's routed ECO on them and the top's full
  sign-off are next.
- IR drop at the top as the command judges it: 2.67% VDD and 3.65% VSS
  against 2% at the middles of lane 2's and lane 3's supply pins
  (top-signoff-6 and top-signoff-7), after the three design attempts of top-ir-a to top-ir-c
  and the feed-row straps of top-ir-d (3.15% and 3.01% before them on this
  build). The command puts each lane's whole current on the line of its
  pin middles, 12.3 um from the nearest ground column for lanes 1 and 3.
  The row stands in signoff/pending as a design miss; the flat analysis,
  with every cell's current where it is drawn, passes (flat-ir-5).
- The plan's shares of the skew on the routed top (flat-timing-7): the
  instance means now span 17.8 ps at SS and 14.3 ps at FF against 20 ps,
  with one clock stage in front of lanes 1 and 3 and the tracker
  (top-eco-5; 25.1 and 33.2 ps before), but the top's own flip-flops reach
  33.3 ps from their mean at SS against 30 ps, and the 394 port registers
  spread 54.8 ps at SS and 42.9 ps at FF against 40 ps. The spread lies
  within the ingress column's 270 registers: ``u_ingress.arrival[192]`` to
  ``[252]`` arrive at 418.5 to 419 ps and ``arrival[112]`` to ``[124]`` and
  ``[258]`` at 472 to 473 ps at SS (a flat session on flat-timing-7's
  netlists), so two leaf branches of the top's tree differ. The
  specification's skew (69.3 and 55.9 ps against 100 ps) and insertion
  pass.
- The tracker's last detailed-route passes sit in one spot where 21 slot
  rows' clock-gate copies share their groups' centre; padding moved the
  tree's buffers out but not the copies (tracker-cts-5).
- The final revision: the lane passes sign-off and scan shift
  (lane-final-3); the tracker is placed at 52.8% and globally routed
  (tracker-final-1) with no detailed route; the top places at density 0.45
  and is routed with no violation on the tracker's clock-tree views
  (top-final-3); its ECO, grid step and sign-off wait for the tracker's
  routed views. `make check-revision` on the
  built databases passes the lane (outline, pins, 55.29% placed) and fails
  the tracker and the top for want of their final databases.
- `make signoff`, which covers both revisions, has not been run end to end:
  one tracker route takes about five hours on fourteen threads, so one run
  takes well over eight hours. A run cut short goes on with
  `SIGNOFF_RESUME=1 make signoff`. A step (a flow stage of a level, a
  sign-off or a check) that passed is kept while the sources that it reads
  have the same content, a level whose sources changed is built again from
  an empty folder, and the build folders that stay get their dates back in
  their old order after a new checkout. `SIGNOFF_LAST_STAGE=cts` stops
  every level before routing, so that the next session can start with the
  tracker's detailed route, which takes most of a session.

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
level. The rehearsal of 58d8b09 on a clean clone with an empty home folder passed
19 of 19 checks in about 45 minutes, on 15 cores shared with a routed ECO
and its sign-off (34 minutes when CI ran alone on 0be551d). Other targets:

| target | does |
|---|---|
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | flow stages of `lrc_lane`, `lrc_tracker` or `lrc_scrub` |
| `make cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | a level's clock tree, routing, and final database with GDS |
| `make eco-LEVEL` | the scripted ECO stages on the routed database (threshold swaps on setup misses and net names, placed hold and slew repair, the top's grid built again), then fill, extraction and GDS again |
| `make flat-ir`, `flat-ir-test` | static IR drop of the whole engine with every level's cells and grid, and its bad case |
| `make flat-timing`, `flat-timing-test` | flat timing across every level's final netlist and SPEF, and its bad case |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the own checks; `SIGNOFF_RESUME=1` goes on with the run in build/signoff-all, keeping the steps that passed on unchanged sources |
| `make views-LEVEL` | a partition's hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) from its final database |
| `make views-early` | the partitions' views from their latest database, for the top |
| `make early-LEVEL`, `early-synth-LEVEL` | early sign-off on the placed database or the netlist |
| `make power-sources` | the IR analysis feed points of every level, from the top's grid |
| `make check-place-LEVEL`, `check-place-test` | a placed level's constraints of every mode, macros and supplies, and the bad case (the lane's shift constraints without the input delays of `scan_in[0]`, which enters chain 0 at a gated flip-flop) |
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
