tracker-route-12
================

The base tracker with its record queue (RTL and flow of commit f52e364,
the same as this record's commit in rtl/ and flow/), built in a scratch
checkout from synthesis to global routing on two threads (``make
place-lrc_tracker cts-lrc_tracker``, the flow's ``grt``,
``views-early-lrc_tracker``). No detailed route yet.

.. code-block:: text

   synthesis: 36272 cells, 5718.5 um2 (38028 and 5848.2 before the change)
   3_place: worst slack 3.2 ps, cells 35672 (flops 9646, SLVT 6.7%), cell and tap area 6245.0 um2
   3_place: core 13764.8 um2, utilization 47.4%
   [INFO FLW-0955] 106 clock gates copied into 289 more for local groups of at most 60 um
   5_1_grt slow: setup -18.0 ps (TNS -243.3), hold 30.7 ps
   5_1_grt fast: hold 10.0 ps
   5_1_grt slow: insertion 309.2 to 363.4 ps, mean 334.8, over 9646 register clock pins
   global route: 430,316 um, no overflow, M3 the most used at 68.2%

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-route-11 (before the record queue)
     - tracker-route-12
   * - placed utilization
     - 48.05%
     - 47.4%
   * - flip-flops
     - 9,486
     - 9,646
   * - global route setup, hold at FF (ps)
     - +10.4, -1.1
     - -18.0, +10.0
   * - insertion spread at SS after global routing (ps)
     - 45.6
     - 54.2
   * - 10 x 10 um windows above 65% cell area after the tree, fullest
     - 10, 77.1%
     - 15, 75.7%

The setup misses are input-port paths, for example ``req_coef[16]`` to
``request_coef[16]``: 660 ps outside the port, three hold cells (186 ps at
SS) that the repair put there for hold at FF, and a capture register whose
clock arrives at 321.8 ps, 13 ps before the mean and 36 ps before the
port's latency. The tree of this placement is less even (54.2 ps of spread
against 45.6 ps). The next step is the input registers' clock arrival or
their hold cells, judged at global route, before the detailed route.
