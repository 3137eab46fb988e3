top-signoff-5
=============

The whole sign-off of the base top after the second pass of its routed ECO
(eco_repair.tcl with ``ECO_CLOCK_LOAD_NETS = clock_cluster_2_net`` and
``ECO_PARTITION_EARLY_DERATE = 0.82``, run on top-signoff-4's database: five
dummy loads removed, hold repaired, 257 cells added, 446 nets routed again
to no router violation in 59 minutes on six threads, then finishing and
GDS), with its figures recorded. Views: tracker-signoff-4's tracker,
lane-signoff-5's lane.

- Command: ``signoff run signoff/lrc_scrub.toml --record -j 4`` (signoff
  1.6d), 68 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.1524 % (at most 2), 22.1 mV at u_lane2 (75.957, 34.986)
         fail drop/VSS: 3.013 % (at most 2), 21.1 mV at u_lane3 (194.277, 35.37)
   PASS  drc          3 of 3 items passed
   FAIL  levels       1 of 2 items passed
         fail lrc_tracker: build/signoff/lrc_tracker-base/report.json says FAIL
   SIGNOFF FAIL lrc_scrub-base (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +8.5 ps, hold +9.6 ps, clock skew 53.5 ps, port skew 27.8 ps
(at most 47.15), cell area 2,008.2 um2, wire 139,695 um; the flow's final
report reads 12,204 cells (SLVT 12.0%) and insertion 391.1 to 444.6 ps at SS
over the top's 2,765 register clock pins.

The top's own items all pass but IR, which stays open in signoff/pending
as a design miss; its level check fails on the tracker's verdict
(tracker-signoff-4, slew). Scan shift through all twelve chains of the
engine passes on these netlists (``make check-scan-lrc_scrub``: two top
chains of 1,383 and 1,382 flip-flops, eight lane chains of 778, the
tracker's 4,877 and 4,864; 64 bits each, none wrong).
