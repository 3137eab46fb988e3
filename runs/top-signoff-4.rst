top-signoff-4
=============

The whole sign-off of the top of the base revision as routed in
top-route-8 (the clock structure balanced at SS and FF) and through the
first pass of its routed ECO (``make eco-lrc_scrub``: threshold swaps, 424
cells of hold and slew repair, the grid above the signal layers again,
finishing), on the views of tracker-signoff-4's tracker and lane-signoff-5's
lane, with its figures recorded. The ECO's second pass stopped in the slew
repair after its hold repair (RSZ-0074 from the incremental global route;
eco_repair.tcl now goes on past it), so the first pass's database was
finished and signed off.

- Command: ``signoff run signoff/lrc_scrub.toml --record -j 4`` (signoff
  1.6d), 70 minutes beside the final top's route.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row lrc_scrub:electrical:slew/*: remove the row
   PASS  slack        30 of 30 items passed
   FAIL  clocks       8 of 11 items passed
         fail slew/func/TT: 117.27 ps (at most 60), u_sequencer.req_valid$_SDFF_PN0_/CLK; 2 of 2765 pins over
         fail slew/shift/TT: 117.27 ps (at most 60), u_sequencer.req_valid$_SDFF_PN0_/CLK; 2 of 2765 pins over
         fail pending/port_skew/*: nothing fails under the pending row lrc_scrub:clocks:port_skew/*: remove the row
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.1526 % (at most 2), 22.1 mV at u_lane2 (75.957, 34.986)
         fail drop/VSS: 3.0133 % (at most 2), 21.1 mV at u_lane3 (194.277, 35.37)
   PASS  drc          3 of 3 items passed
   FAIL  levels       1 of 2 items passed
         fail lrc_tracker: build/signoff/lrc_tracker-base/report.json says FAIL
   SIGNOFF FAIL lrc_scrub-base (not signed off): 25 passed; failed: clocks, electrical, levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +5.1 ps, hold +2.0 ps, clock skew 70.3 ps, port skew 27.8
ps (at most 47.15; top-signoff-3 54.5 ps), cell area 1,990.9 um2, wire
139,330 um. The five data-slew misses and the port-skew miss of
top-signoff-3 are gone, and their pending rows were removed.

The clock-slew miss: the structure's cluster net clock_cluster_2_net
carries five dummy loads that the tree builder had hung on it
(CKINVDCx11, x14 and x20, INVx4, INVx1); its farthest pin, 42 um from the
driver, is the engine's latest flip-flop (flat-timing-3). The IR reading is
worse than the 2.39% and 2.54% measured on copies of top-eco-2 with the
same grid (top-ir-c), at the same point of lane 2; the partitions' power
in this build is higher (the tracker 17.2 mW against 14.0 mW in
tracker-signoff-3). The row stays open in signoff/pending with this figure.
