lane-signoff-7
==============

Both revisions of the lane built again from an empty build folder at commit
9b86fe7 on a new machine, four threads each side by side: placement, tree,
global and detailed route, finish, the routed ECO and the views (``make
place-lrc_lane`` to ``eco-lrc_lane``, ``views-lrc_lane``), then the whole
sign-off of each (``signoff run signoff/lrc_lane.toml --record -j 4`` and
``signoff/lrc_lane-final.toml --record -j 3``, signoff 1.6d) and the own
checks. The lane's RTL and flow are those of lane-signoff-6 and lane-final-3;
the final sign-off reads the final sources with the tracker's mended
localization queue, which the lane does not instantiate.

.. code-block:: text

   base:  ECO before: worst setup 31.1 ps, hold 7.9 ps; 0 slew, 0 capacitance violations
   base:  SIGNOFF PASS lrc_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   final: SIGNOFF PASS lrc_lane-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks:

.. code-block:: text

   base:  SCAN chain 0: 64 bits after 779 shifts, 0 wrong, inverted
   base:  SCAN chain 1: 64 bits after 777 shifts, 0 wrong, inverted
   base:  PASS  utilization 50.33% placed, at most 56%
   base:  PASS  SLVT 2500 of 10088 cells (24.8%) routed, at most 28%
   base:  PASS  build/lrc_lane/results/asap7/lrc_lane/base/6_final.odb: 146 pins, 0 partition places against flow/pins/lrc_lane.pins
   final: SCAN chain 0: 64 bits after 927 shifts, 0 wrong, inverted
   final: SCAN chain 1: 64 bits after 918 shifts, 0 wrong, true
   final: PASS  utilization 55.29% placed, at most 56%
   final: PASS  SLVT 1463 of 12873 cells (11.4%) routed, at most 28%
   final: PASS  build/lrc_lane/results/asap7/lrc_lane/final/6_final.odb: 146 pins, 0 partition places against flow/pins/lrc_lane.pins

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-6 and lane-final-3
     - this build
   * - base setup, hold (ps)
     - +31.7, +7.9
     - +31.7, +7.9
   * - base wire (um), cells after routing
     - 60,838, 10,088
     - 60,838, 10,088
   * - final setup, hold (ps)
     - +13.2, +8.4
     - +13.2, +8.4
   * - final wire (um), cell area (um2)
     - 87,700, 1,835.6
     - 87,700, 1,835.6
   * - final bench cycles of ``test=workload``
     - 3,422
     - 3,421

The builds repeat the earlier ones exactly. The final bench's workload ends
one cycle earlier with the tracker's mended localization queue.
