top-route-13
============

Detailed routing of top-route-12's global route (the base top on the views
of lane-signoff-7's final lane and of tracker-route-13's global route),
commit 0d2f1a2 (whose base sources are those of 6503725), two threads, the flow's ``route`` (six passes at most, as
the top's configuration sets). The routed ECO reroutes the nets in the last
markers.

.. code-block:: text

   pass   violations after   elapsed (two threads, beside a 13-thread route)
   0      5,768              40 min 11 s
   1      1,010              47 min 37 s
   2        847              26 min 47 s
   3         57              15 min 18 s
   4         14               4 min 17 s
   5         12               1 min 14 s
   6         12               1 min 7 s
   all    12 violations, 2 h 16 min 33 s, 4 h 16 min of processor time;
          137,636 um of wire, 119,347 vias

The twelve markers lie between x = 145 and 184 um and y = 75 and 84 um:
end-of-line keep-out, end-of-line spacing and one short on M2 between two
signal nets at two places, and M3 spacing between clock or signal wires
and the rails at four places.

Clock means per instance on the routed database with extracted parasitics,
the partitions' pin arrivals plus their views' mean insertion
(``make clock-means-lrc_scrub CLOCK_STAGE=5_route``):

.. code-block:: text

   [INFO FLW-1009] slow: top registers 2765, mean 450.1 ps (423.3 to 467.7)
   [INFO FLW-1010] slow: u_lane0 pin 300.5 ps + view 164.1 ps = 464.6 ps
   [INFO FLW-1010] slow: u_lane1 pin 284.6 ps + view 164.1 ps = 448.7 ps
   [INFO FLW-1010] slow: u_lane2 pin 300.8 ps + view 164.1 ps = 464.9 ps
   [INFO FLW-1010] slow: u_lane3 pin 293.9 ps + view 164.1 ps = 458.0 ps
   [INFO FLW-1010] slow: u_tracker pin 122.3 ps + view 324.0 ps = 446.3 ps
   [INFO FLW-1011] slow: instance means spread 18.6 ps, middle 455.6 ps
   [INFO FLW-1009] fast: top registers 2765, mean 301.5 ps (284.4 to 321.0)
   [INFO FLW-1010] fast: u_lane0 pin 215.0 ps + view 104.8 ps = 319.8 ps
   [INFO FLW-1010] fast: u_lane1 pin 198.5 ps + view 104.8 ps = 303.3 ps
   [INFO FLW-1010] fast: u_lane2 pin 214.1 ps + view 104.8 ps = 318.9 ps
   [INFO FLW-1010] fast: u_lane3 pin 206.6 ps + view 104.8 ps = 311.4 ps
   [INFO FLW-1010] fast: u_tracker pin 79.5 ps + view 218.5 ps = 298.0 ps
   [INFO FLW-1011] fast: instance means spread 21.8 ps, middle 308.9 ps

The instance means spread 18.6 ps at SS and 21.8 ps at FF, against 20 ps
(10 ps a side of one target), the tracker earliest and lanes 0 and 2
latest. One stage of the structure's buffer adds about 18 ps at SS and
12 ps at FF; in front of the tracker's clock pin alone it would give 16.2
and 18.3 ps. The stages of the routed ECO are set once the tracker's
routed views are in.

With the extraction of the finished routed database (the flow's
``do-finish``), the routed ECO's first step reads:

.. code-block:: text

   [INFO FLW-0960] ECO: worst setup 19.3 ps, hold -0.8 ps before
