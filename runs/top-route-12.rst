top-route-12
============

The base top built again from synthesis at commit 6503725, six threads, on
the views of lane-signoff-7's final lane and of tracker-route-13's global
route (``make place-lrc_scrub cts-lrc_scrub``, the flow's ``grt``). The
tracker's view gives a mean insertion of 334.6 ps at SS after global
routing.

.. code-block:: text

   3_place: worst slack 46.6 ps, cells 8375 (flops 2765, SLVT 8.3%)
   [INFO FLW-0994] slow: top mean arrival 458.6 ps, -3.9 from the middle 462.5
   [INFO FLW-0994] slow: u_tracker mean arrival 452.5 ps, -10.0 from the middle 462.5
   [INFO FLW-0994] slow: u_lane3 mean arrival 472.5 ps, +10.0 from the middle 462.5
   [INFO FLW-0994] slow: u_lane0 mean arrival 456.0 ps, -6.6 from the middle 462.5
   5_1_grt slow: setup 7.0 ps, hold 22.9 ps
   5_1_grt fast: setup 173.2 ps, hold -5.3 ps (TNS -8.2)
   5_1_grt slow: insertion 418.0 to 473.5 ps, mean 444.8, over 2765 register clock pins
   cells 11535 (SLVT 12.6%), cell and tap area 2101.2 um2
   [INFO RSZ-0032] Inserted 84 hold buffers.
   global route: 159,221 um, no overflow, M2 the most used at 14.6%

Against top-route-11: hold -5.3 against +7.0 ps at FF, and the instance
means at placement spread 20 ps (the tracker 10 ps early, lane 3 10 ps
late) against 4.6 ps, at the edge of the plan's 10 ps a side. The
structure's stages come in steps of about 18 ps, so the clock stages of
the routed ECO (``ECO_CLOCK_STAGES``) are to be set again from this
build's route; the hold miss is left to the routed ECO's repair.
