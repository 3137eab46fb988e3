top-final-5
===========

The final revision's top built from its sources at commit 0eac01c to
global routing on four threads, at the final revision's target density of
0.45, on the views of lane-signoff-7's final lane and of tracker-final-4's
global route (the tracker with its record queue). No detailed route yet.

.. code-block:: text

   3_place: worst slack -15.4 ps, cells 9385 (flops 2824, SLVT 6.4%)
   [INFO FLW-0994] slow: top mean arrival 474.1 ps, +3.8 from the middle 470.4
   [INFO FLW-0994] slow: u_tracker mean arrival 473.4 ps, +3.0 from the middle 470.4
   [INFO FLW-0994] slow: u_lane1 mean arrival 466.6 ps, -3.8 from the middle 470.4
   5_1_grt slow: setup 5.2 ps, hold 23.8 ps
   5_1_grt fast: setup 142.5 ps, hold -1.4 ps (TNS -3.1)
   5_1_grt slow: insertion 443.4 to 499.8 ps, mean 461.7, over 2824 register clock pins
   cells 12881 (SLVT 10.6%), cell and tap area 2262.9 um2
   [INFO RSZ-0032] Inserted 279 hold buffers.
   global route: 184,303 um, no overflow, M2 the most used at 18.4%

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-4 (tracker before the record queue)
     - top-final-5
   * - global route setup, hold at FF (ps)
     - -8.9, +10.0
     - +5.2, -1.4

The hold miss at FF is left to the routed ECO's hold repair, which works on
the extracted database.
