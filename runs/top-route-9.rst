top-route-9
===========

The base top built from its sources at commit 9b86fe7 to global routing,
two threads, on the views of lane-signoff-7's final lane and of the mended
base tracker's global route (tracker-route-10): synthesis, floorplan,
placement, the clock structure, global routing with the flow's repair
(``make place-lrc_scrub cts-lrc_scrub``, the flow's ``grt``), then detailed
routing.

.. code-block:: text

   3_place: worst slack 6.9 ps, cells 8373 (flops 2765)
   4_cts slow: insertion 420.3 to 455.1 ps, mean 443.2, over 2765 register clock pins
   5_1_grt slow: setup 7.5 ps, hold 21.7 ps
   5_1_grt fast: hold 5.4 ps
   5_1_grt slow: insertion 433.4 to 472.8 ps, mean 457.8; 122.0 to 304.8 ps at the 5 partition clock pins
   [INFO RSZ-0032] Inserted 67 hold buffers.
   global route: 159,343 um, no overflow, M2 the most used at 15.1%

Setup and hold pass on the global route with no overflow, so the top was
routed in detail on thirteen threads (the flow's ``route``, stopping after
the seventh pass at most):

.. code-block:: text

   pass   violations after   elapsed
   0      5,245              5 min 42 s
   1      1,049              6 min 58 s
   2        760              5 min 57 s
   3         59              4 min 44 s
   4          9              4 min 16 s
   5          9              1 min 40 s
   6          0             14 min 13 s
   all    0 violations, 43 min 33 s (5 h 15 min of processor time)

The routed database is kept for the routed ECO (``make eco-lrc_scrub``) on
the tracker's routed views, as in top-eco-5. It was not finished: the
finish merges the partitions' GDS from their hand-off views, and the
mended tracker has none yet.
