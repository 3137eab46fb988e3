top-final-3
===========

The final revision's top routed from its global route of top-final-2
(density 0.45, the tracker's clock-tree views), three threads, then
finished. The GDS step stops, since the final tracker has no routed GDS
yet; the database, netlist and extraction are written.

.. code-block:: text

   detailed route: 6,488 / 1,288 / 796 / 55 / 11 / 2 / 2 violations after passes 0 to 6,
                   0 after the stubborn-tile pass 7; 4 h 18 min on three threads
   do-gds: Unable to open file: build/views/final/lrc_tracker.gds

   6_final, lrc_scrub.func.sdc, extracted parasitics
     slow: setup 6.4 ps (TNS 0.0), hold 26.1 ps (TNS 0.0)
     fast: setup 175.2 ps (TNS 0.0), hold -9.5 ps (TNS -87.8)
     slow: insertion 396.3 to 465.4 ps, mean 421.5, over 2824 register clock pins
     fast: insertion 275.6 to 351.8 ps, mean 297.4, over 2824 register clock pins
     cells 12857 (SLVT 10.7%), cell and tap area 2262.3 um2, utilization 75.0%

The two violations that stayed through passes 5 and 6 sat beside the
supply via stacks of the M5 straps in the coefficient table's register
field on the spine (a VDD M3 spacing at 162.24, 74.23 um and a VSS M4 short
with a gated clock net at 153.36, 76.67 um); pass 7 cleared both. The
report reads the lane's views of lane-final-3, written after this route
began with lane-final-2's; the hold miss at FF is left to the routed ECO,
which waits for the tracker's routed views. The top's grid is still that of
its floorplan; the ECO's grid step builds the grid of top-ir-d. Layout
picture (the flow's final report): ``lrc_scrub-final-revision-route.png``.
