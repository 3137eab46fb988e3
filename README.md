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

![Routed top level of the base revision of this commit's RTL after its routed ECO, on the signed-off partitions' views (top-eco-8; written by the flow's final report)](runs/lrc_scrub-route.png)

![Routed top level of the final revision on the views of an earlier final tracker RTL (top-final-3; written by the flow's final report)](runs/lrc_scrub-final-revision-route.png)

The RTL of this commit is that of 95aecad. Its base revision is laid out
from an empty build folder on the tracker's outline set again at 50%
(tracker-place-7): the lane (lane-signoff-10) and the tracker
(tracker-route-17) pass sign-off, and the top is routed with its scripted
ECO (top-eco-8). The top's sign-off and flat timing of that build are given
under Status, with what they found. In the final revision the lane passes
(lane-signoff-10), and the tracker, laid out at 54.36% placed against the
55% cap, is SIGNOFF OPEN on clock slew at one slot row's leaf group alone
(tracker-final-8); its top is routed but not through its ECO or sign-off.

The tracker's RTL changed in both revisions after the last signed-off
layout (7f76ff6), so that error and register records no longer hold the
ingress behind stripe results that wait inside the tracker: ten retirement
places instead of eight, a 70-entry held-record queue instead of 48 with
`hold` at more than 58 waiting records, and re-verify requests written as
at most two queue words a stripe (692dbc7). In the final revision a stripe
whose localization tests candidates writes no re-verify word when the queue
is empty (the front run, 95aecad), so a burst of such stripes no longer
fills the queue and the places while the localizations run one at a time.
With both output streams ready, `in_ready` now falls only for drain and
re-drain steps in every run of the bench, the strict ingress-stall runs and
the final revision's burst of 48 localizations followed by a record in
every cycle included (`make test-ingress-strict`, `make
test-ingress-final-burst`, both in CI). In the final revision it still
falls beyond those steps behind a burst in which such stripes alternate
with stripes failing two groups (`make test-ingress-final-mixed`, a listed
miss in signoff/pending).

## Targets and results

Figures come from the runs named in the last column, whose records are in
runs/. Those of lane-signoff-10, tracker-route-17, top-eco-8,
top-signoff-10, flat-timing-9 and tracker-final-8 come from layouts of
this commit's RTL (95aecad) with the flow of this README's commit, built
from an empty build folder in one session. Figures of top-signoff-9,
flat-ir-6 and the runs before them come from the base revision's layout of
the tracker RTL at 7f76ff6, as their records give, and are marked
"7f76ff6". The bench's figures come from `make test` on the RTL of this
commit.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 5% OCV, 28 ps uncertainty | 943 ps | lane: setup +31.7, hold +7.9 ps (FF), and final revision +13.2, +8.4 ps; tracker: +9.2, +3.6 ps, final revision +6.4, +4.9 ps; top: +5.8, +9.5 ps; flat: -8.71 ps (SS, miss), hold +3.61 ps (FF) | lane-signoff-10, tracker-route-17, tracker-final-8, top-signoff-10, flat-timing-9 |
| throughput | at least 96.5 transfers per 100 cycles | base 97.11; final revision 96.80, and 67 cycles a stripe with one bad data drive | bench `test=workload` |
| retirement latency | at most 20 cycles | 14 | bench `test=latency` |
| clock insertion | at most 595 ps to every flip-flop | 500.5 ps at SS, 338.2 ps at FF (flat) | flat-timing-9 |
| skew over all flip-flops | at most 100 ps | 100.57 ps at SS (miss) and 64.6 ps at FF (flat), the tracker's mean 45 ps after the others behind two clock stages that are now left out; lane 26.7 ps, tracker 38.7 ps (final 54.5 ps), top 58.4 ps | flat-timing-9, lane-signoff-10, tracker-route-17, tracker-final-8, top-signoff-10 |
| static IR drop | 3% a rail: 1% for a partition, 2% for the top | lane 0.60% (final 0.42%), tracker 0.35% (final 0.35%); top as judged by the command 2.51% VDD, 3.65% VSS (miss, open after four design attempts); flat own analysis on 7f76ff6's layout 1.86% VDD and 1.93% VSS in all, the top's share 1.45% and 1.61% (pass) | lane-signoff-10, tracker-route-17, tracker-final-8, top-signoff-10, flat-ir-6 |
| SLVT share | at most 28% of cells | placed: lane 24.8% (final 11.4%) on 7f76ff6's build, tracker 5.3% (final 7.4%) | lane-signoff-7, tracker-place-7, tracker-final-8 |
| partition utilization | 50% for lanes and tracker (base); at most 56% and 55% placed | placed (the specification's basis): lane 50.33%, tracker 49.96%; final revision lane 55.29%, tracker 54.36% | lane-signoff-10, tracker-place-7, tracker-final-8 |
| outline | about 2:1, long side east-west | 369.306 x 167.400 um (2.21:1), 61,821.8 um2 against the goal of 61,900; tracker 14,771.1 um2 against 14,800 | doc/plan.rst, tracker-place-7 |
| cells | about 106,000 planned for the base | synthesized: lanes 4 x 9,029, tracker 39,880, top 7,224 (83,220) | lane-signoff-10, tracker-route-17, top-signoff-10 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS in both revisions; base tracker SIGNOFF PASS; base top SIGNOFF OPEN on `ir` alone; final tracker SIGNOFF OPEN on clock slew alone (pending; mutants failed before the final runs were listed, tracker-final-8); final top not signed off | lane-signoff-10, tracker-route-17, top-signoff-10, tracker-final-8 |

## Status

Closed (items that name tracker or top runs up to top-scan-3 hold for the
layouts of an earlier tracker RTL):

- The base layout of the RTL at 95aecad, from an empty build folder: the
  tracker's outline set again so that the base netlist places at 49.96%
  (tracker-place-7, die 14,771.1 um2 against the goal of 14,800), with the
  top's die (61,821.8 um2), pin maps and IR feed points written again from
  its floorplan; the lane (lane-signoff-10) and the tracker
  (tracker-route-17: setup +9.2 ps, hold +3.6 ps, IR 0.35%, skew 38.7 ps)
  with SIGNOFF PASS; the top routed with its ECO (top-eco-8) and signed off
  in every group but `ir` (SIGNOFF OPEN, top-signoff-10).
- The utilization check holds the base partitions to the specification's
  50% (a figure that rounds to it) and the final ones to 56% and 55%, with a
  bad case in CI (`make check-utilization-test`); CI checks the placed base
  tracker too.
- The final revision's localization burst: a stripe that tests candidates
  behind an empty re-verify queue writes no word and joins a front run
  served by the localizations' outcomes, with one register for the request
  of a localization that finds nothing (Plan, "Localizations in drive
  order"). Behind 48 such stripes and a record in every cycle `in_ready`
  falls 114 times against 116 steps, with at most 11 records waiting (`make
  test-ingress-final-burst`, in CI; 161 against 118 before). The bench's
  `localize_nothing_held` holds `reverify_ready` low while twelve
  localizations find nothing, and the tracker's front-run properties hold,
  with a bad case (the register written over) that fails them (`make
  check-tracker-props-final-test`, in CI).
- The routed ECO goes on after a DRT-1231 in its detailed route: the nets of
  every cell within 3 um of the named pin are routed again, up to twice
  (top-eco-8, whose third pass routed to no violation that way).
- The base revision's layout of the RTL at 7f76ff6: the tracker with SIGNOFF
  PASS (tracker-route-16: setup +7.5 ps, hold +6.9 ps, skew 37.5 ps, IR
  0.32%, clock slew 53.6 ps at TT, no DRC), the top's routed ECO on its
  views (top-eco-7: two clock stages in front of the tracker's clock pin,
  319 hold cells, routed to no violation) and the top's sign-off in every
  group but `ir` (top-signoff-9; top-signoff-8 also failed `levels` on the
  lane's report, which predated the tracker RTL that the lane's run reads,
  until lane-signoff-8), and flat timing of the whole engine
  (flat-timing-8: setup +7.51 ps, hold +7.83 ps, skew 64.0 and 40.4 ps,
  insertion 488.2 ps; the plan's shares of the skew hold, instance means
  18.2 and 15.5 ps apart, every instance's flip-flops within 26.3 ps of its
  mean, port registers 33.2 and 33.7 ps).
- The tracker's clock tree for routing: gates of at most 16 registers drive
  them through one BUFx12 at their registers' centre, and no tree carries a
  non-default rule (`flow/lrc_tracker/config.mk`, `cts_gate_direct.tcl`).
  The slot rows' arrival gate copies had met with their trees in two
  windows at the west edge at 76% cell area, where tracker-route-14 still
  had 76 markers after twelve passes and five hours; the base tracker now
  routes clean in 20 minutes, the final one in 38 (tracker-direct-16,
  tracker-route-15, tracker-buffer-16, tracker-route-16, tracker-final-7).
- `in_ready` falls, with both sinks ready, only for drain and re-drain
  steps in every run of the bench in both revisions, among them the strict
  ingress-stall runs (`make test-ingress-strict`, in CI):
  `abort_chain_records` (47, 30, 12 or no aborted slots ahead of 96
  transfers in five mixes of opens, register reads and refused transfers)
  with 2 falls against 2, and `failing_chain_records` (47 stripes failing
  all four groups ahead of 192 records) with 96 against 96, 145 before the
  mend. The tracker's retirement has ten places, its held-record queue 70
  entries, and a stripe writes its re-verify requests as at most two queue
  words; the tracker properties hold the new bounds, each with a bad case
  (Verification, "Tracker properties").
- Design review finding Q1 (final revision): a localization waiting in the
  list keeps its candidates in its slot row and starts its lane work at the
  edge at which the record before it is written; only its tag is read from
  the context macros, beside the lane work, and a read that has waited a
  cycle holds grants back (1cbeb1a). The bench's `localize_listed_opens`
  drives the review's case (a listed L2 behind a localized L1, 0 to 3
  aborted stripes, a free slot opened in every cycle, 24 rounds) and checks
  the 80-cycle bound: the covered delays reach 45 cycles, and L2's record,
  which the bound does not cover, comes 88 cycles after its result with or
  without the opens (91 on the earlier RTL). It fails with the bound at 20.
  `signoff run signoff/lrc_scrub-final.toml --only bench` passed 15 of 15
  items on the merged RTL (Verification, "Listed localization behind
  opens"); the tracker properties pass (24 of 24) with at most three context
  writes waiting.
- The CI constraint check fails on every unconstrained endpoint in every
  mode; the exemption of clock-gated registers in the shift mode is gone,
  and `check-place-test` (the lane's shift constraints without the input
  delays of `scan_in[0]`, which enters chain 0 at a gated flip-flop) fails
  as it must, in CI (ci-shift-1).
- Interface specification, plan and design review, with every review finding
  covered by a named bench run or left to the final revision.
- RTL of every level at full size, with 48 open slots; RTL freeze.
- Testbench: all twelve runs pass, with `abort_chain`, `drive_batches` and
  `localize_backlog` counting every fall of `in_ready` against the drain and
  re-drain steps, as `abort_chain_records` and `failing_chain_records` do in
  both revisions (`make test-ingress-strict`, in CI); mutants 29 of 30 and 17
  of 20 in control, line and branch coverage 100%; coverage and mutants run
  in CI (`make test`).
- The lane to GDS and hand-off views with SIGNOFF PASS in both revisions,
  with the scan chains stitched after the clock tree (lane-signoff-6,
  lane-final-3, built again with the same figures in lane-signoff-7): 129 hold buffers instead of 455 in the base lane's tree,
  scan shift, placed utilization (50.33%, final 55.29%) and the pin map
  pass. `make check-scan-test` now fails its bad case through the stitch
  after the tree.
- The tracker rebuilt with its stacked memories 96 nm apart passed
  sign-off on the RTL of d8ceb97 (tracker-signoff-3). The tracker on the
  RTL of 458e3d5 (tree of tracker-cts-3), routed with no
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

- Flat timing of the base layout of this commit's RTL fails (flat-timing-9):
  skew 100.57 ps at SS against 100, with the tracker's flip-flops 45 ps
  after the other instances' behind the two clock stages that the top's
  routed ECO put in front of the tracker's clock pin, and setup -8.71 ps on
  the path from `report_ready` to the report egress's clock gate, which the
  top's own sign-off passes. The stages are left out of the base top's
  ECO (`flow/lrc_scrub/config.mk`); that ECO and flat timing have not been
  run again. Flat IR, scan shift and hand-off have not been run on this
  build.
- The final revision of this commit's RTL: the tracker (tracker-final-8)
  is open in sign-off on clock slew, 66.3 ps against 60 at TT on the 13 pins of
  one slot row's leaf group (listed in signoff/pending), and on mutants, 23
  of 30 caught against 85%, because the final partitions' design files
  listed only the base bench's runs. With the final runs in them and the
  new runs `listed_heads` and `mask_rows`, the tracker's bench, coverage and
  mutants pass (28 of 30, mutants 5 and 14 survive; Verification, known
  weaknesses), and so do the final lane's (29 of 30); the final tracker's
  whole sign-off run again is SIGNOFF OPEN on the clock slew row alone. The top was routed on the
  tracker's views, and its routed ECO was running when this README was
  written; its sign-off, flat timing, flat IR, scan and hand-off have not
  been run.
- `make signoff`, which covers both revisions, has not been run end to end.
  Every stage that it runs was run in this round from an empty build folder
  for the base revision and for the final partitions, so a whole run of this
  commit is expected to stop at least on the rows of signoff/pending, the
  final tracker's mutants, flat timing of the base and whatever the final
  top's ECO and sign-off find. A run cut short goes on with
  `SIGNOFF_RESUME=1 make signoff`. A step (a flow stage of a level, a
  sign-off or a check) that passed is kept while the sources that it reads
  have the same content, a level whose sources changed is built again from
  an empty folder, and the build folders that stay get their dates back in
  their old order after a new checkout. `SIGNOFF_LAST_STAGE=cts` stops
  every level before routing.
- Design review of the record queue (design review, "Record queue
  review"): the base revision's 20-cycle latency condition now includes
  `reverify_ready` held high, which is needed but not shown to be
  sufficient behind a burst of four-group failures (Q2). Finding Q1 is
  mended in the final RTL (Closed), but the plan's counts behind the mend
  (a listed localization's record at most 72 cycles after its stripe
  result, a stripe result's latency 20 cycles against 20 while a
  localization runs) are reasoned, not shown by a run: no bench input found
  puts a listed localization under the 80-cycle bound (Verification,
  "Listed localization behind opens").
- Mixed localization burst, a listed miss outside CI (`make
  test-ingress-final-mixed`, Verification, "Localization burst run"):
  behind 48 stripes in one burst, every other one localized with candidate
  tests and the rest failing two groups, and a record in every cycle,
  `in_ready` falls in 293 cycles against the 124 drain and re-drain steps
  in the final revision, with up to 64 records waiting. Behind 24 such
  stripes it stays within the steps. The requests of the two-group stripes
  keep their order behind requests that a localization may still send, and
  a localization of six candidates takes 45 cycles against two for a
  stripe in a burst, so no room of fixed size removes the wait for every
  mix (Plan, "Localizations in drive order"). The burst of 48 stripes that
  all test candidates passes (`make test-ingress-final-burst`, in CI: 114
  falls against 116, at most 11 records waiting; 161 against 118 before
  the front run).
- IR drop at the top as the command judges it: 2.51% VDD and 3.65% VSS
  against 2% at the middles of lane 2's and lane 3's supply pins
  (top-signoff-10; 2.67% and 3.65% in top-signoff-6 to top-signoff-9), after
  the three design attempts of top-ir-a to top-ir-c and the feed-row straps
  of top-ir-d (3.15% and 3.01% before them on 7f76ff6's build). The command puts each lane's whole current on the line of its
  pin middles, 12.3 um from the nearest ground column for lanes 1 and 3.
  The row stands in signoff/pending as a design miss; the flat analysis,
  with every cell's current where it is drawn, passes on 7f76ff6's layout
  (flat-ir-5, flat-ir-6) and has not been run on this commit's.

## RTL freeze

The RTL is frozen at commit d8ceb97 (the last change to rtl/: the tracker's
SRAM clock gates, which the tracker's IR drop called for). The outlines are
frozen with it and derived in doc/plan.rst (Floorplan): lane core
107.514 x 62.910 um (die 7,136.5 um2), tracker core 90.072 x 152.820 um (die
14,294.1 um2), top die 366.228 x 167.400 um (61,306.6 um2). The tracker's
outline was set again for the RTL of 692dbc7, to a core of 93.150 x 152.820
um (die 14,771.1 um2) and a top die of 369.306 x 167.400 um (61,821.8 um2),
within the specification's die-area goals (d7a88c0). From here an RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit. Four such changes followed: 458e3d5 removed the
tracker retirement's early-result queue, which no run of the bench had ever
written (design review finding on its uncovered lines); 9619264 grants an
aborted stripe only while at most one context write waits and takes the
context write buffer out of the ingress hold, and 027ecc3 (final revision)
writes a stripe result without waiting for localization, both for bench
runs (`abort_chain`, `drive_batches`) that counted falls of `in_ready`
beyond the drain and re-drain steps that the specification allows; and
48513ca and 6f96f46 gave records of accepted transfers a 48-entry queue of
their own and stripe results eight retirement places, for the bench runs
with records behind retiring stripes (`abort_chain_records`,
`localize_backlog`), which found 383 falls against 2 behind 47 aborted
stripes and 840 against 192 for 48 localized stripes in the final revision.
One more followed in the final revision alone: 1cbeb1a lets a localization
waiting in the list keep its candidates in its slot row and read only its
tag from the context macros beside its lane work, for design review finding
Q1 (a listed localization's context read could wait for as long as the host
opened a slot in every cycle).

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
base and for the final revision), the tracker's properties, the strict
ingress-stall runs of both revisions (`make test-ingress-strict`), the lane and
the tracker through placement with the lane's constraint, macro, supply and
floorplan checks and the constraint check's bad case (`check-place-test`),
the top from the placed partitions' views through placement with its
floorplan check, the final revision's localization burst (`make
test-ingress-final-burst`), and `signoff run --early` on every level. The
rehearsal of 01d1c5f on a clean clone with an empty home folder passed 23
of 23 checks beside layout and sign-off runs. Later commits change
documents, run records, the pending list and flow settings that CI does
not run. Other targets:

| target | does |
|---|---|
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | flow stages of `lrc_lane`, `lrc_tracker` or `lrc_scrub` |
| `make cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | a level's clock tree, routing, and final database with GDS |
| `make eco-LEVEL` | the scripted ECO stages on the routed database (threshold swaps on setup misses and net names, placed hold and slew repair, the top's grid built again), then fill, extraction and GDS again |
| `make flat-ir`, `flat-ir-test` | static IR drop of the whole engine with every level's cells and grid, and its bad case |
| `make flat-timing`, `flat-timing-test` | flat timing across every level's final netlist and SPEF, and its bad case |
| `make signoff` | every level from a clean checkout to GDS, the final revision's sources (`final-rtl` for the flows, `final-src` for the final sign-off configurations' design files, RTL and bench), the sign-off command on each level, and the own checks; `SIGNOFF_RESUME=1` goes on with the run in build/signoff-all, keeping the steps that passed on unchanged sources |
| `make clock-means-lrc_scrub` | each instance's clock mean at SS and FF (the top's registers; each partition's clock pin plus its view's insertion) on the database of `CLOCK_STAGE` (default 5_route), for the routed ECO's clock stages |
| `make views-LEVEL` | a partition's hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) from its final database |
| `make views-early` | the partitions' views from their latest database, for the top |
| `make early-LEVEL`, `early-synth-LEVEL` | early sign-off on the placed database or the netlist |
| `make power-sources` | the IR analysis feed points of every level, from the top's grid |
| `make check-place-LEVEL`, `check-place-test` | a placed level's constraints of every mode, macros and supplies, and the bad case (the lane's shift constraints without the input delays of `scan_in[0]`, which enters chain 0 at a gated flip-flop) |
| `make check-floorplan-LEVEL`, `check-top-floorplan` | floorplan and scan targets of a placed level |
| `make check-reset-x`, `check-scan-LEVEL`, `check-utilization-LEVEL` | four-state reset simulation, scan shift through every chain, utilization and SLVT share |
| `make check-pins-LEVEL`, `check-pins-test` | a built level's die, pins and partition places against its pin map in flow/pins |
| `make test-ingress-strict` | the strict ingress-stall runs of both revisions (`abort_chain_records` and `failing_chain_records`), every fall of `in_ready` counted against the drain and re-drain steps alone, in CI outside the sign-off bench |
| `make test-ingress-final-burst` | `localize_burst_records` on the final revision with the same count, in CI |
| `make test-ingress-final-mixed` | `localize_mixed_records`, the burst with every other stripe failing two groups, outside CI while it fails |
| `make check-tracker-props`, `check-tracker-props-test` | the tracker's drain-latency and quiet-ingress properties on RTL, and their bad case |
| `make check-tracker-props-final`, `check-tracker-props-final-test` | the same with the request kinds, on the final revision's sources, and their bad case |
| `make final-src` | the final revision's sources: a copy with the patches of eco/ applied |
| `make check-revision`, `check-revision-test` | the final revision's outlines, pins, places and placed utilization against the base |
| `make handoff-base`, `handoff-final` | hand-off views of a revision in build/handoff/REV |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level's base revision (`LEVEL-final.toml` for the final) |

Build results go to `build/`, which is not part of the repository.
