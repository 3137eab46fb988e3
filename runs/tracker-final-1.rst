tracker-final-1
===============

The tracker's final revision (in-engine localization) from the final sources
(``make final-src``), in the base's outline and pin map, with the flow of
this commit: one site of cell padding (tracker-place-6), the tree of
tracker-cts-3 and the scan chains stitched after the tree. Placement, tree
and global route ran on one thread beside other runs. Detailed routing has
not run.

.. code-block:: text

   synthesis  42,896 cells, 6,467.4 um2 (base 38,566 cells, 5,952.0 um2: +11.2%, +8.7%)
   3_place    worst slack 25.1 ps, 41,486 cells (10,336 flip-flops), 52.8% placed
   4_cts      slow: insertion 323.1 to 357.1 ps, fast: 204.5 to 230.0 ps
   5_1_grt    slow: setup 3.8 ps, hold 29.0 ps; fast: hold 4.0 ps
              slow: insertion 335.1 to 372.7 ps (37.6 ps), mean 350.5
              fast: insertion 216.8 to 248.4 ps (31.6 ps), mean 228.4
              46,866 cells (SLVT 14.3%), 60.4% (not judged); no overflow

Own checks on the placed database:

.. code-block:: text

   PASS  utilization 52.78% placed, at most 55%
   PASS  SLVT 3108 of 41486 cells (7.5%) placed, at most 28%
   PASS  build/lrc_tracker/results/asap7/lrc_tracker/final/3_place.odb: 297 pins, 0 partition places against flow/pins/lrc_tracker.pins

The tree spreads within the plan's 40 ps at both corners after global
routing. The base's first pass of detailed routing took an hour on ten
threads at 56.0% (tracker-route-7); this build is 4.4 points denser, so its
route is expected to take longer, and it did not fit this session beside the
base's.

Global route again with the flow's layer setting (grt_layers.tcl: 0.45 of
M2 and M3, 0.15 of M4 to M6), on the same placement and tree, one thread:

.. code-block:: text

   5_1_grt    slow: setup 5.8 ps, hold 32.5 ps; fast: hold 9.1 ps
              slow: insertion 334.5 to 373.7 ps (39.2 ps), mean 349.9
              fast: insertion 215.6 to 242.0 ps (26.4 ps), mean 227.3
              46,860 cells (SLVT 14.4%), 60.4% (not judged); no overflow
              demand M2 123,292 (54.6%), M3 224,360 (72.4%), M4 132,739 (33.4%),
              M5 151,925 (41.9%), M6 25,221 (10.0%) of the adjusted capacity
