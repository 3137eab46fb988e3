lane-signoff-6
==============

The base lane built again from its placement (lane-signoff-5's placed
database) with the scan chains stitched again after the clock tree
(``SCAN_RESTITCH = 1``), four threads: tree, global and detailed route,
finish, the routed ECO, the views, then the whole sign-off (``signoff run
signoff/lrc_lane.toml -j 4 --record``, signoff 1.6d) and scan shift.

.. code-block:: text

   [INFO FLW-0926] scan chain 0: 779 flops in 97 leaf groups, 6 strips
   [INFO FLW-0926] scan chain 1: 777 flops in 95 leaf groups, 4 strips
   [INFO RSZ-0032] Inserted 129 hold buffers.
   detailed route: 0 violations, 32 min 47 s (lane-route-2: 41 min 29 s)
   ECO: worst setup 31.1 ps, hold 7.9 ps; no hold, slew or capacitance repair needed (FLW-0974)

   SIGNOFF PASS lrc_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-5 (stitch at placement)
     - lane-signoff-6 (stitch after the tree)
   * - hold buffers of the tree
     - 455
     - 129
   * - setup, hold (ps)
     - +32.8, +8.0
     - +31.7, +7.9
   * - cells after routing
     - 10,441
     - 10,088
   * - wire (um)
     - 60,950
     - 60,838
   * - clock skew, port skew (ps)
     - not recorded
     - 26.7, 18.4
   * - static drop
     - 0.63%
     - 0.60%

Own checks on this build:

.. code-block:: text

   PASS  utilization 50.33% placed, at most 56%
   info  utilization 51.56% routed, not judged
   PASS  SLVT 2500 of 10088 cells (24.8%) routed, at most 28%
   PASS  build/lrc_lane/results/asap7/lrc_lane/base/3_place.odb: 146 pins, 0 partition places against flow/pins/lrc_lane.pins
   SCAN chain 0: 64 bits after 779 shifts, 0 wrong, inverted
   SCAN chain 1: 64 bits after 777 shifts, 0 wrong, inverted
   SCAN PASS

``make check-scan-test`` (a lane scan input tied low in a copy of this
netlist) now reads the chain lengths from the stitch after the tree and
fails as it must:

.. code-block:: text

   SCAN FAIL chain 0 cycle 791: scan_out 1, sent 779 cycles earlier as 1
   SCAN chain 0: 64 bits after 779 shifts, 35 wrong, inverted
   SCAN FAIL 1 chains

The new views changed the top's hold: the top's routed ECO on them read
-13.8 ps before repair (top-eco-3).
