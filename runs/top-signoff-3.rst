top-signoff-3
=============

The top's third whole sign-off, on the database of top-eco-2 (routed again
to the rebuilt tracker's abstract), with the lane of lane-signoff-3 and the
tracker of tracker-signoff-3, their GDS merged into the top's.

- Command: ``signoff run signoff/lrc_scrub.toml -j 8 --record`` (signoff
  1.6d), configuration of commit 9cba4ec with the IR row alone in
  signoff/pending (the slew and levels rows of top-signoff-2 removed first).
- About 27 minutes on 8 threads; drc took most of it (1,576 s).

Verdict: ``SIGNOFF FAIL lrc_scrub-base (not signed off): 26 passed; failed:
clocks, electrical; open: ir; not applicable: frozen, antenna, rebuilt,
faults, record``.

Figures: setup +17.2 ps (SS), hold +7.1 ps (SS) and +8.6 ps (FF), 12,623
timed endpoints, power 326.6 mW, die 61,307 um2, top cell area
1,846.3 um2, 11,262 placed cells, top wire 134,040 um, port skew 54.5 ps,
76,228 cells in all levels.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst _08027_/A 0.3558 ns (at most 0.32), _08171_/A 0.3335 ns (at most 0.32)
         fail slew/shift/SS: 5 pins over; worst _08027_/A 0.3558 ns (at most 0.32), _08171_/A 0.3335 ns (at most 0.32)
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/FF/clk: 0.054511 ns (at most 0.04715), u_ingress.arrival[47]$_DFF_P_/CLK at 0.2943, mean 0.2398; 42 of 397 port registers over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.6327 % (at most 2), 39.4 mV at u_lane2 (75.957, 34.986)
         fail drop/VSS: 4.392 % (at most 2), 30.7 mV at u_lane2 (75.957, 35.37)
   PASS  levels       2 of 2 items passed
   PASS  lock, placement, size, structure, design, equiv, grid, parasitics,
         slack, corners, crossings, exceptions, constrained, bench, sdc,
         gatesim, routing, rtl, macros, power, coverage, mutants, lvs, drc,
         goals

Before and after:

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-2
     - top-signoff-3
   * - tracker
     - tracker-route-2 (failed its own run)
     - tracker-route-3 (SIGNOFF PASS)
   * - levels
     - open
     - pass
   * - setup (SS)
     - +26.4 ps
     - +17.2 ps
   * - hold (FF)
     - +6.3 ps
     - +8.6 ps
   * - slew at SS
     - 6 pins, worst 0.373 ns (standard-cell pins only)
     - 5 pins, worst 0.356 ns, partition pins held to 320 ps too
   * - port skew (FF)
     - within 47.15 ps
     - 54.5 ps
   * - IR drop, VDD / VSS
     - 5.63% / 4.39%
     - 5.63% / 4.39%

Diagnosis:

- slew: each pin is an INVx1 near the lanes (x = 133 um) behind a BUFx2 at
  the west edge (x = 18.7 um) on a 115 um ingress wire (net4686,
  net4701). The ECO's repair_design kept 20% of the limit in hand against
  the wires it estimated, and the routed wires came out slower. A repair
  round against the extracted wires, with another detailed route, is the
  next step.
- clocks: the port registers of the ingress column arrive up to 54.5 ps
  after the mean at FF (limit 5% of the period, 47.15 ps). The top's tree
  is balanced on its leaf groups' mean arrivals at SS; at FF the column's
  groups come out late. The balance needs both corners, and a new tree and
  route.
- ir: tried again with signoff 1.6d; the figures are those of
  top-signoff-2, since the grid and the lanes' abstracts are unchanged, and
  the item stays a 'tool:' row (the lanes' power put at their M6 pins'
  middles). The own flat analysis on these databases reads 2.14% VDD and
  2.87% VSS against 3% a rail (flat-ir-2).
