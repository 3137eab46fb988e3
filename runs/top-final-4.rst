top-final-4
===========

The final revision's top built from its sources at commit 9b86fe7 to global
routing, two threads, at the final revision's target density of 0.45, on the
views of lane-signoff-7's final lane and of tracker-final-2's global route.
No detailed route yet.

.. code-block:: text

   3_place: worst slack -8.1 ps, cells 9387 (flops 2824)
   5_1_grt slow: setup -8.9 ps (TNS -38.4), hold 25.0 ps
   5_1_grt fast: hold 10.0 ps
   5_1_grt slow: insertion 435.9 to 500.1 ps, mean 464.1, over 2824 register clock pins
   [INFO RSZ-0032] Inserted 291 hold buffers.
   global route: 187,181 um, no overflow

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-2 (tracker views before the mend)
     - top-final-4
   * - global route setup, hold at FF (ps)
     - -7.6, +10.1
     - -8.9, +10.0

The setup miss is of the size that top-final-3's detailed route and
extraction turned into +6.4 ps; it is left to the routed ECO.
