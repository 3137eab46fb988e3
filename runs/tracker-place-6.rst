tracker-place-6
===============

The tracker placed with one free site on each side of every cell
(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and CELL_PAD_IN_SITES_DETAIL_PLACEMENT
= 1), from the floorplan of tracker-route-5's build (RTL of 458e3d5), with
the tree and global route of the flow at commit 710f83a. Placement, tree and
global route ran on eight threads.

Cause: in tracker-route-5 the first pass of detailed routing left 30,318
violations, most of them end-of-line keep-out, spacing and shorts on M2 and
M3 between abutting cells; the scan flip-flops (SDFHx1) fill 26% of the
core and abut in long runs, so their pins on M1 and M2 have few access
points that a neighbour's wire does not block. One site between cells gives
each pin an access column of its own without growing the outline.

.. code-block:: text

   3_place   worst slack 27.0 ps, 37,571 cells (9,741 flip-flops), 48.9% placed
   4_cts     slow: insertion 328.8 to 358.7 ps, fast: 208.1 to 228.0 ps
             leaf groups 1,774; 177 stages before 157 early groups
             scan chains stitched after the tree: 4,877 and 4,864 flip-flops
   5_1_grt   slow: setup 8.6 ps, hold 29.4 ps; fast: hold 4.5 ps
             slow: insertion 334.6 to 369.1 ps (34.5 ps), mean 350.0
             fast: insertion 213.3 to 244.1 ps (30.8 ps), mean 225.1
             42,601 cells (SLVT 14.4%), 56.0%; no overflow

Detailed routing, first pass, against tracker-route-5 (no padding):

.. list-table::
   :header-rows: 1

   * - Progress of the first pass
     - tracker-route-5, 10 threads
     - this build, 8 threads (trial)
     - this build, 10 threads (tracker-route-7)
   * - 30%
     - 6,381 at 7:53
     - 5,866 at 8:38
     - 5,866 at 7:20
   * - 60%
     - 13,079 at 28:08
     - 11,443 at 32:28
     - 11,443 at 26:34
   * - 70% / 80%
     - 19,124 at 45:20 (80%)
     - not reached (stopped)
     - 11,443 at 32:01 (70%)

The flow keeps the padding for both revisions. The routed result is
tracker-route-7.
