top-route-11
============

The base top built again from synthesis at commit 6db2211, two threads, on
the views of lane-signoff-7's final lane and of the global route of the
base tracker with its record queue (tracker-route-12): synthesis,
floorplan, placement, the clock structure and global routing with the
flow's repair (``make place-lrc_scrub cts-lrc_scrub``, the flow's ``grt``).
The top's RTL is unchanged; the tracker's view gives a mean insertion of
324.9 ps at SS.

.. code-block:: text

   3_place: worst slack 40.8 ps, cells 8385 (flops 2765, SLVT 8.3%)
   [INFO FLW-0994] slow: top mean arrival 454.0 ps, +0.4 from the middle 453.6
   [INFO FLW-0994] slow: u_tracker mean arrival 453.4 ps, -0.2 from the middle 453.6
   [INFO FLW-0994] slow: u_lane0 mean arrival 455.9 ps, +2.3 from the middle 453.6
   [INFO FLW-0994] slow: u_lane1 mean arrival 451.3 ps, -2.4 from the middle 453.6
   5_1_grt slow: setup 7.1 ps, hold 25.3 ps
   5_1_grt fast: setup 175.3 ps, hold 7.0 ps
   5_1_grt slow: insertion 414.2 to 468.0 ps, mean 436.7, over 2765 register clock pins
   cells 11539 (SLVT 12.6%), cell and tap area 2102.5 um2
   [INFO RSZ-0032] Inserted 78 hold buffers.
   global route: 158,580 um, no overflow, M2 the most used at 15.1%

Against top-route-10 (the earlier tracker's views): setup +7.1 against
+9.3 ps, hold +7.0 against +9.5 ps at FF, 78 hold buffers against 138. The
detailed route waits for the tracker's, as its routed ECO needs the
tracker's routed views.
