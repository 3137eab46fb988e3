top-signoff-6
=============

The whole sign-off of the base top with the grid of top-ir-d, built on
top-signoff-5's routed database by the routed ECO's grid step alone
(``eco_pdn.tcl`` with the feed-row step, then finishing and GDS), with its
figures recorded. Signal routing is that of top-signoff-5. Views:
tracker-signoff-4's tracker, lane-signoff-5's lane.

.. code-block:: text

   [INFO FLW-1004] feed rows: 4 M8 row straps split between VDD and VSS, 212 ground vias removed
   [INFO FLW-0981] grid built again: shapes below M7 unchanged, 350 M7 straps changed, clear of 41 signal segments on M7

- Command: ``signoff run signoff/lrc_scrub.toml -j 2 --record`` (signoff
  1.6d), 110 minutes beside two lane builds and a detailed route; drc took
  97 of them.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.6713 % (at most 2), 18.7 mV at u_lane2 (75.957, 34.986)
         fail drop/VSS: 3.6483 % (at most 2), 25.5 mV at u_lane3 (194.277, 35.37)
   PASS  drc          3 of 3 items passed
   FAIL  levels       1 of 2 items passed
         fail lrc_tracker: build/signoff/lrc_tracker-base/report.json says FAIL
   SIGNOFF FAIL lrc_scrub-base (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +8.4 ps, hold +8.9 ps, clock skew 54.3 ps, port skew 27.8 ps,
cell area 2,008.2 um2, wire 139,695 um, power 333.4 mW. Against
top-signoff-5 the new M8 and M9 shapes moved setup by -0.1 ps, hold by
-0.7 ps and skew by +0.8 ps through the extraction; DRC and LVS pass on the
split feed-row straps. The command's IR reads less on VDD (3.15% before)
and more on VSS (3.01% before), as on the copy in top-ir-d; it stays open
in signoff/pending. The level check fails on the tracker's verdict.
