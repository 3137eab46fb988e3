tracker-final-3
===============

The final revision's tracker of tracker-final-2's placed database (RTL of
9b86fe7, as at commit a47b09b), with its clock tree built again with the
flow's clock-gate copies for register groups of 60 um, global routing with
the flow's repair and views from the global route, two threads (``make
REVISION=final cts-lrc_tracker``, the flow's ``grt``,
``views-early-lrc_tracker``). No detailed route.

.. code-block:: text

   [INFO FLW-0955] 71 clock gates copied into 243 more for local groups of at most 60 um
   4_cts slow: insertion 309.3 to 335.9 ps, mean 324.3, over 9758 register clock pins
   5_1_grt slow: setup 8.7 ps, hold 32.3 ps
   5_1_grt fast: setup 115.1 ps, hold 5.0 ps
   5_1_grt slow: insertion 316.0 to 346.6 ps, mean 332.8, over 9758 register clock pins
   cells 43718 (SLVT 14.5%), cell and tap area 7366.3 um2
   [INFO RSZ-0032] Inserted 54 hold buffers.
   global route: 462,821 um, no overflow, M3 the most used at 72.1%

Against tracker-final-2 (40 um copies): global route setup +8.7 against
-6.8 ps and hold +5.0 against +7.1 ps at FF; mean insertion at SS 332.8
against 346.1 ps.
