top-signoff-8
=============

``signoff run signoff/lrc_scrub.toml --record -j 8`` on top-eco-7's final
database, with the partitions' views and GDS of lane-signoff-7 and
tracker-route-16.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 626 s
           fail drop/VDD: 2.6687 % (at most 2), 18.7 mV at u_lane2 (75.957, 34.986) [open: ...]
           fail drop/VSS: 3.6451 % (at most 2), 25.5 mV at u_lane3 (194.277, 35.37) [open: ...]
   PASS  drc          3 of 3 items passed, 1745 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail lrc_lane: build/signoff/lrc_lane-base/report.json says PASS, but changed since: rtl/lrc_pkg.sv, rtl/lrc_tracker.sv, rtl/lrc_tracker_boundary.sv, rtl/lrc_tracker_context.sv, rtl/lrc_tracker_records.sv and 2 more
   SIGNOFF FAIL lrc_scrub-base (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed: setup +29.5 ps and hold +10.0 ps, clocks,
electrical, routing, DRC, LVS, equivalence, bench, coverage and gate-level
simulation. The IR drop is the same as top-signoff-7's, on the same grid,
and stands in signoff/pending. ``levels`` failed because the lane's sign-off
report (lane-signoff-7) is older than the tracker RTL that the lane's run
reads with the whole RTL list (the record queue), although the lane's own
RTL and layout did not change; the lane is signed off again on this RTL,
and the top after it.
