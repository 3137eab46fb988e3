lane-final-3
============

The lane's final revision built again from its placement (lane-final-2's
placed database) with the scan chains stitched again after the clock tree
(``SCAN_RESTITCH = 1``), four threads: tree, global and detailed route,
finish, the routed ECO, the views, then the whole sign-off (``signoff run
signoff/lrc_lane-final.toml -j 4 --record``) and scan shift.

.. code-block:: text

   [INFO FLW-0926] scan chain 0: 927 flops in 111 leaf groups, 6 strips
   [INFO FLW-0926] scan chain 1: 918 flops in 105 leaf groups, 4 strips
   [INFO RSZ-0032] Inserted 216 hold buffers.
   detailed route: 0 violations, 48 min 56 s
   ECO pass 1: worst setup 17.8 ps, hold 8.4 ps; 0 slew, 0 capacitance violations; no repair needed

   SIGNOFF PASS lrc_lane-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-final-2 (stitch at placement)
     - lane-final-3 (stitch after the tree)
   * - setup, hold (ns)
     - 0.0217, 0.0081
     - 0.0132, 0.0084
   * - placed cells after routing
     - 13,344
     - 12,873
   * - cell area (um2)
     - 1,883.2
     - 1,835.6
   * - routed utilization
     - 57.54%
     - 56.84%
   * - static drop
     - 0.42%
     - 0.42%

Own checks on this build:

.. code-block:: text

   PASS  utilization 55.29% placed, at most 56%
   info  utilization 56.84% routed, not judged
   PASS  SLVT 1463 of 12873 cells (11.4%) routed, at most 28%
   PASS  build/lrc_lane/results/asap7/lrc_lane/final/3_place.odb: 146 pins, 0 partition places against flow/pins/lrc_lane.pins
   SCAN chain 0: 64 bits after 927 shifts, 0 wrong, inverted
   SCAN chain 1: 64 bits after 918 shifts, 0 wrong, true
   SCAN PASS

Setup is 8.5 ps smaller than on lane-final-2 and still passes. The hold
buffers of lane-final-2's tree were not counted before its log was
overwritten; the cell count after routing fell by 471.
