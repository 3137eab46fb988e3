top-route-10
============

The base top built again from synthesis at commit a47b09b, two threads, on
the views of lane-signoff-7's final lane and of the base tracker's global
route with clock-gate copies for register groups of 60 um (tracker-route-11,
whose global route is that of tracker-clone-60): synthesis, floorplan,
placement, the clock structure, global routing with the flow's repair
(``make place-lrc_scrub cts-lrc_scrub``, the flow's ``grt``), then detailed
routing on two threads (the flow's ``route``, stopping after the seventh
pass at most).

The tracker's view now gives a mean insertion of 322.3 ps at SS against
356.4 ps on the 40 um build (tracker-route-10), so the top's clock
structure was built again against it.

.. code-block:: text

   3_place: worst slack 12.2 ps, cells 8379 (flops 2765, SLVT 8.3%)
   [INFO FLW-0994] slow: u_tracker mean arrival 449.5 ps, +0.9 from the middle 448.6
   [INFO FLW-0994] slow: u_lane0 mean arrival 445.4 ps, -3.2 from the middle 448.6
   [INFO FLW-0994] slow: u_lane1 mean arrival 451.9 ps, +3.2 from the middle 448.6
   5_1_grt slow: setup 9.3 ps, hold 25.8 ps
   5_1_grt fast: setup 173.0 ps, hold 9.5 ps
   5_1_grt slow: insertion 411.9 to 456.4 ps, mean 434.5, over 2765 register clock pins
   [INFO RSZ-0032] Inserted 138 hold buffers.
   global route: 158,259 um, no overflow, M2 the most used at 14.8%

.. code-block:: text

   pass   violations after   elapsed (two threads)
   0      5,299              33 min 55 s
   1      1,017              37 min 35 s
   2        705              19 min 51 s
   3         41              13 min 33 s
   4          8               2 min 55 s
   5          3                  22 s
   6          3                  21 s
   all    3 violations (M3 spacing to the supply rails), 1 h 48 min 35 s,
          3 h 22 min of processor time; 137,294 um of wire

Against top-route-9 (tracker views of the 40 um build): global route setup
+9.3 against +7.5 ps and hold +9.5 against +5.4 ps at FF. The three markers
are for the routed ECO, which waits for the tracker's routed views; the
tracker's RTL changes after this run, so this database is not taken further.
