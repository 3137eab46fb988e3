tracker-final-4
===============

The final revision's tracker with its record queue, built from its sources
at commit 6db2211 to global routing on two threads (``make REVISION=final
place-lrc_tracker cts-lrc_tracker``, the flow's ``grt``,
``views-early-lrc_tracker``). No detailed route yet.

.. code-block:: text

   3_place: worst slack -21.8 ps (TNS -372.2), cells 39025 (flops 9952, SLVT 6.8%), cell and tap area 6659.5 um2
   3_place: core 13764.8 um2, utilization 50.4%
   [INFO FLW-0955] 107 clock gates copied into 260 more for local groups of at most 60 um
   5_1_grt slow: setup 9.3 ps, hold 30.9 ps
   5_1_grt fast: setup 122.4 ps, hold 5.3 ps
   5_1_grt slow: insertion 325.0 to 363.2 ps, mean 345.4, over 9952 register clock pins
   cells 42973 (SLVT 12.4%), cell and tap area 7363.1 um2
   [INFO RSZ-0032] Inserted 93 hold buffers.
   global route: 469,758 um, no overflow, M3 the most used at 72.5%

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-final-3 (before the record queue)
     - tracker-final-4
   * - placed utilization (at most 55%)
     - 50.50%
     - 50.4%
   * - flip-flops
     - 9,758
     - 9,952
   * - placement worst slack (ps)
     - +20.6
     - -21.8
   * - global route setup, hold at FF (ps)
     - +8.7, +5.0
     - +9.3, +5.3

The placement misses lie on the slot rows' retirement paths
(``u_boundary`` to the rows' state), which the change did not touch; the
repair after the tree and at global route closes them. M3 is the most used
layer at 72.5% of its global-route resources, against 68.2% in the base
(tracker-route-12), so the final's detailed route is expected to take at
least as long as the base's.
