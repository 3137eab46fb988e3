tracker-route-8
===============

Global and detailed routing of the tracker's base revision with the flow's
layer setting (grt_layers.tcl: 0.45 of M2 and M3 and 0.15 of M4 to M6 offered
to global routing), on the placement and tree of tracker-place-6 (RTL of
458e3d5, one site of cell padding), detailed routing on fourteen threads
with the machine otherwise nearly idle. Routing started at 17:13 and the
first pass at 17:26.

Global route: no overflow; demand M2 117,169 (51.2%), M3 216,116 (69.8%), M4
116,644 (29.4%), M5 125,557 (34.6%), M6 13,828 (5.5%) of the adjusted
capacity; 429,409 um; as in the trial tracker-grt-1. Timing after global route:
slow setup -2.8 ps at one endpoint (left to the ECO), fast hold +5.4 ps.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after (tracker-route-7)
     - Time (processor time)
   * - 0
     - 20,367 (25,879)
     - 42 min 56 s (9 h 23 min)
   * - 1
     - 3,536 (5,535)
     - 1 h 11 min 30 s (15 h 47 min)
   * - 2
     - 2,876 (4,378)
     - 1 h 02 min 46 s (13 h 49 min)
   * - 3
     - 223 (634)
     - 37 min 36 s (8 h 07 min)
   * - 4
     - 43 (178)
     - 16 min 12 s (1 h 27 min)
   * - 5
     - 18 (57)
     - 16 min 14 s (25 min)
   * - 6
     - 18
     - 13 min 54 s (14 min, one worker)
   * - 7
     - 0
     - 27 min 33 s (4 h 19 min)

Six passes took 4 h 11 min here against 5 h 16 min for six passes of
tracker-route-7 on ten threads, with fewer violations after each. The
first pass's violations by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    398      0    310      0     19      0
   EOL                  0    547      0    165      0    178      0     27      0      1
   Metal Spacing       61    503      0   2910      0    876      0    177      0     16
   Recheck             20   2763      0   1943      0    708      0    192      0     10
   Short                0    945     46    779     57    705     39    274      9     19
   eolKeepOut           0   3525      0    748      0   1217      0    168      0     12

   wire after the first pass: M2 63,837 um, M3 128,001 um, M4 67,304 um, M5 70,548 um, M6 8,872 um

The last 18 markers after passes 5 and 6 all lie in one 1.5 x 0.8 um spot
at (9.0 to 10.5, 31.3 to 32.1) um, 17 of them on clock nets: the gated
clocks of slot rows 34, 36, 40 and 43 (second copies of their arrival-clock
gates) and the first buffers under them. The clock-tree database holds 76
cells in the 5 x 3.5 um around the spot, 22 of them arrival-clock gate copies
(ICGx1) of 22 different slot rows and 26 clock buffers (BUFx12). The rows'
registers of the same bit columns (arrival bits 54 and 60 of many rows) are
placed there together, so the copy that cts_clone_gates.tcl puts by each
row's register group lands in the same place for many rows. All 57 of
tracker-route-7's markers after its pass 5 lay within x 0 to 20 um, y 20 to
40 um, around the same spot.

The eighth pass (pass 7) cleared them: the route ended with no violation
after 4 h 48 min 47 s of detailed routing (53 h 32 min of processor time;
the stage 4 h 50 min 51 s), 336,815 um of wire and 530,921 vias, and wrote
5_route.odb at 22:06. Finishing, the ECO, the views and the sign-off had not
run when this record was written. The knot of clock gates cost the last
three passes (57 min for 18 markers); spacing the clock gates and clock
buffers apart before the tree's legalization, so that no spot takes the
gates of many rows, is the next change to the tree.

Finishing on the routed database (``make final-lrc_tracker``), read in the
functional mode with the extraction (6_final_report_func):

.. code-block:: text

   slow: setup -0.9 ps (TNS -0.9), hold 31.7 ps
   fast: setup 116.5 ps, hold 2.4 ps
   slow: insertion 312.2 to 348.3 ps (36.1 ps), mean 327.9, over 9,741 register clock pins
   fast: insertion 198.9 to 230.9 ps (32.0 ps), mean 211.9
   42,586 cells (SLVT 14.4%), 7,433.1 um2, 56.0% routed (not judged)

The setup miss of 0.9 ps is left to the scripted ECO (threshold swaps),
which had not run when this record was written. Layout:
runs/lrc_tracker-route.png (the flow's final picture of this database).
