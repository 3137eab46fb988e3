tracker-final-8
===============

The final tracker of the RTL at 95aecad (the front run) laid out on the
base's outline (tracker-place-7) from an empty build folder: ``make
REVISION=final NUM_CORES=6 ROUTE_CORES=6`` with ``synth-lrc_tracker
place-lrc_tracker cts-lrc_tracker route-lrc_tracker final-lrc_tracker
eco-lrc_tracker views-lrc_tracker``, then ``signoff run
signoff/lrc_tracker-final.toml --record -j 2``. Synthesis and placement 14
min, tree 5 min, route 32 min, finishing 7 min, routed ECO with its three
passes 37 min, views 2 min. The tree settings are the base's.

.. code-block:: text

   synthesis 44,616 cells, 6,816.8 um2
   3_place   worst slack 7.8 ps, 43,852 cells
             PASS  utilization 54.36% placed, at most 55%
   4_cts     slow: setup 9.1 ps, hold -45.8 ps; fast: hold -30.9 ps
             slow: insertion 310.4 to 342.7 ps, mean 324.7, over 11165 register clock pins
   5_1_grt   slow: setup -3.7 ps, hold 30.1 ps; fast: hold 0.7 ps
   5_5_eco   [INFO FLW-0971] ECO before: worst setup 6.4 ps, hold -14.4 ps; 0 slew, 0 capacitance violations
             [INFO FLW-0971] ECO after repair: worst setup 6.4 ps, hold -2.0 ps; 0 slew, 0 capacitance violations
             [INFO FLW-0973] ECO: 66 cells added, 0 resized or moved, 812 nets to route again
             (pass 2: 1 cell added; pass 3: nothing to add)
   6_final   slow: setup 6.4 ps, hold 28.9 ps; fast: setup 117.7 ps, hold 4.9 ps

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (0.354%)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 66.349 ps (at most 60), u_slots.g_row[44].arrival_bits[44]$_DFF_P_/CLK; 13 of 11165 pins over
         fail slew/shift/TT: 66.349 ps (at most 60), u_slots.g_row[44].arrival_bits[44]$_DFF_P_/CLK; 13 of 11165 pins over
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   figures: synth_cells=44613 cell_area_um2=8048.9 power_mw=17.032 setup_slack_ns=0.00637
            hold_slack_ns=0.004931 timed_endpoints=46486 clock_skew_ns=0.0545 port_skew_ns=0.0282
   SIGNOFF FAIL lrc_tracker-final (not signed off): 27 passed; failed: mutants, clocks

The ECO's own hold figure (-1.7 ps after its third pass) is read against the
repair's earlier arrivals and its margin; the sign-off's timing of the
finished database holds at +4.9 ps.

Clock slew. The 13 pins are those of slot row 44's arrival bits. Their leaf
buffer gate_leaf_106 (BUFx12_ASAP7_75t_SL) under the row's arrival gate copy
drives 16 flip-flops spread over 33.7 um by 17.8 um, so the far pins see the
slew of the wire. The base tracker's tree of the same settings reads 59.4 ps
(tracker-route-17). The miss is listed in signoff/pending; a fix splits such
a leaf group by distance, which needs the tree and the route built again.

Mutants. The sample of the final tracker's netlist drew seven mutants that
no bench run catches, in the slot rows (an open's clearing, a listed head's
select, one expected bit), the boundary's start select, the candidate
results' beat and one held record's payload bit. None is in the front run.
The final bench's runs ``listed_heads`` and ``mask_rows``
(``eco/86_mutant_tests.patch``, written from the interface specification)
were then added. On the sign-off run's mutated netlist, selected one
mutant at a time, they fail mutants 16 (a localization record never seen),
17 (a listed localization with the wrong group), 18 and 24 (a beat for a
chunk outside the mask not refused as such) and 30 (a register record's
value); 16, 17, 18 and 24 fail the same way when applied to copies of the
RTL. Mutant 14 only changes a slot row's link field in an open, which no
later read sees before a beat rewrites it, and mutant 5 needs the
retirement scan to wrap the ring of 48 order positions with an abort or
beat timed against the slot next in order; both still survive.

The partitions' design files of the final revision still listed the base
revision's twelve bench runs, so the tracker's and the lane's sign-offs ran
no localization test at all; that is why the sample's localization
mutants survived. ``eco/88_partition_bench_runs.patch`` gives both files
the final bench's runs. ``signoff run signoff/lrc_tracker-final.toml --only
bench,coverage,mutants`` then passed: mutants 93.333% (28 of 30, survivors
5 and 14) and control 95%; the lane's final sign-off with the same runs
passed bench, coverage and mutants (29 of 30). The whole sign-off of the
final tracker, run again with the clock slew row in signoff/pending
(``signoff run signoff/lrc_tracker-final.toml --record -j 4``):

.. code-block:: text

   OPEN  clocks       8 of 10 items passed
   SIGNOFF OPEN lrc_tracker-final (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record
