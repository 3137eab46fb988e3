top-route-8
===========

The top with the structure of top-clock-2 on the lane's final views and the
tracker's views from the globally routed database of tracker-place-6
(``make views-early``; the tracker's insertion there is 326.6 to 361.4 ps,
mean 341.8, at SS and 214.4 to 247.8 ps, mean 226.7, at FF). Placement,
tree and routing on four threads, beside the tracker's detailed route on
ten.

.. code-block:: text

   4_cts     balance targets 464.2 ps SS and 317.0 ps FF after 8 passes
             instance means (top, tracker, four lanes) within 5.9 ps (SS) and 2.6 ps (FF) of the middle
   5_1_grt   slow: setup 6.4 ps, hold 27.5 ps; fast: setup 164.4 ps, hold 3.4 ps (estimated)
             top flip-flops 422.3 to 469.4 ps SS, 293.3 to 345.7 ps FF
             11,528 cells (SLVT 12.7%), 2,106.4 um2; no overflow

Detailed routing, four threads, stopping after the sixth pass
(DETAILED_ROUTE_END_ITERATION):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after
     - Time
   * - 0
     - 5,378
     - 31 min 38 s
   * - 1
     - 1,006
     - 36 min 12 s
   * - 2
     - 692
     - 19 min 46 s
   * - 3
     - 62
     - 13 min 21 s
   * - 4, 5 (guide tiles)
     - 11, 11
     - 10 min 08 s
   * - 6 (stubborn tiles)
     - 0
     - 54 min 35 s

The route ended with no violation, in 2 h 50 min (10,202 s in the
router). The stubborn-tile pass that top-route-7 stopped after ten minutes
removed its last eleven markers here in 55 minutes. The ECO, finishing and
sign-off of this database wait for the tracker's routed views.
