Runs
====

Each run below decided something, and its record gives the tool's lines, the
diagnosis and the figures before and after. Timing is at the SS corner with
ideal clocks and placement parasitics. Setup figures are in ps, and area is
that of the standard cells and taps, without the macros. "flow" marks the
implementation constraints (``constraints/LEVEL.flow.sdc``) and "func" those
of the functional mode, where the two differ. Hold, global-route overflow
and DRC are not reached before routing and stand as "not run".
From the clock tree on, timing is
with the built tree, setup at SS and hold at FF, and it is read from extracted
parasitics once routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `lane-place-1 <lane-place-1.rst>`_
     - ``lrc_lane``
     - detailed placement
     - -27.6 (flow), +87.2 (func)
     - -8,135.7 (flow), 0 (func)
     - not run
     - not run
     - not run
     - 1,445.5
   * - `lane-place-2 <lane-place-2.rst>`_
     - ``lrc_lane``
     - detailed placement
     - +62.8
     - 0
     - not run
     - not run
     - not run
     - 1,438.2
   * - `tracker-place-1 <tracker-place-1.rst>`_
     - ``lrc_tracker``
     - detailed placement
     - -133.9 (flow), -126.2 (func)
     - -858,006.6 (flow), -81,513.3 (func)
     - not run
     - not run
     - not run
     - 6,562.3
   * - `tracker-abc-area <tracker-abc-area.rst>`_
     - ``lrc_tracker``
     - detailed placement
     - -212.2 (flow), -157.1 (func)
     - -1,233,965.0 (flow), -161,355.5 (func)
     - not run
     - not run
     - not run
     - 7,234.7
   * - `tracker-repair <tracker-repair.rst>`_
     - ``lrc_tracker``
     - setup repair on the database of tracker-place-1
     - -48.5 (flow), +1.1 (func)
     - -317,573.4 (flow), 0 (func)
     - not run
     - not run
     - not run
     - not written
   * - `tracker-slots48 <tracker-slots48.rst>`_
     - ``lrc_tracker``
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 4,900.4 with macros
   * - `tracker-place-2 <tracker-place-2.rst>`_
     - ``lrc_tracker``
     - detailed placement
     - -127.6
     - -78,666.4
     - not run
     - not run
     - not run
     - 6,502.1
   * - `tracker-place-3 <tracker-place-3.rst>`_
     - ``lrc_tracker``
     - detailed placement
     - -32.6
     - -792.9
     - not run
     - not run
     - not run
     - 6,787.2
   * - `tracker-place-4 <tracker-place-4.rst>`_
     - ``lrc_tracker``
     - detailed placement
     - -65.7
     - -15,815.0
     - not run
     - not run
     - not run
     - 6,350.4
   * - `lane-cts-1 <lane-cts-1.rst>`_
     - ``lrc_lane``
     - clock tree and its repair
     - +76.6
     - 0
     - +14.3
     - not run
     - not run
     - 1,639.9
   * - `lane-route-1 <lane-route-1.rst>`_
     - ``lrc_lane``
     - GDS and sign-off
     - +83.4
     - 0
     - +12.6
     - 0
     - 0
     - 1,601.4
   * - `top-place-1 <top-place-1.rst>`_
     - ``lrc_scrub``
     - detailed placement
     - +84.1
     - 0
     - not run
     - not run
     - not run
     - 1,608.0
   * - `top-place-2 <top-place-2.rst>`_
     - ``lrc_scrub``
     - detailed placement, failed (DPL-0036)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not written
   * - `top-place-3 <top-place-3.rst>`_
     - ``lrc_scrub``
     - detailed placement, failed (DPL-0033)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not written
   * - `top-place-4 <top-place-4.rst>`_
     - ``lrc_scrub``
     - detailed placement
     - +63.0
     - 0
     - not run
     - not run
     - not run
     - 1,604.3
   * - `top-place-5 <top-place-5.rst>`_
     - ``lrc_scrub``
     - detailed placement
     - +85.1
     - 0
     - not run
     - not run
     - not run
     - 1,604.3
   * - `top-place-6 <top-place-6.rst>`_
     - ``lrc_scrub``
     - detailed placement
     - +95.8
     - 0
     - not run
     - not run
     - not run
     - 1,604.8
   * - `tracker-place-5 <tracker-place-5.rst>`_
     - ``lrc_tracker``
     - detailed placement
     - +26.9
     - 0
     - not run
     - not run
     - not run
     - 6,484.6
   * - `tracker-cts-1 <tracker-cts-1.rst>`_
     - ``lrc_tracker``
     - clock tree and its repair
     - +5.0
     - 0
     - +4.9
     - not run
     - not run
     - 7,457.4
   * - `lane-route-2 <lane-route-2.rst>`_
     - ``lrc_lane``
     - GDS and sign-off
     - +32.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,556.1
   * - `lane-signoff-1 <lane-signoff-1.rst>`_
     - ``lrc_lane``
     - whole sign-off, SIGNOFF PASS
     - +32.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,513.4
   * - `tracker-signoff-1 <tracker-signoff-1.rst>`_
     - ``lrc_tracker``
     - GDS and whole sign-off, SIGNOFF FAIL
     - -7.7
     - -23.5
     - +6.2
     - not read
     - 1 (M4 spacing)
     - 7,451.9 (sign-off's cell area)
   * - `lane-signoff-2 <lane-signoff-2.rst>`_
     - ``lrc_lane``
     - rebuilt, GDS and whole sign-off, SIGNOFF PASS
     - +32.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,513.4 (sign-off's cell area)
   * - `tracker-route-2 <tracker-route-2.rst>`_
     - ``lrc_tracker``
     - rebuilt, GDS and ECO
     - +13.3
     - 0
     - +5.9
     - 0
     - 1 left by the router
     - 7,544.0
   * - `tracker-signoff-2 <tracker-signoff-2.rst>`_
     - ``lrc_tracker``
     - whole sign-off, SIGNOFF FAIL (routing, record)
     - +13.3
     - 0
     - +5.9
     - 0
     - 1 (M4 spacing)
     - 7,486.8 (sign-off's cell area)
   * - `top-cts-1 <top-cts-1.rst>`_
     - ``lrc_scrub``
     - clock tree, own balance
     - +10.4
     - 0
     - +7.6
     - not run
     - not run
     - 1,938.8
   * - `top-route-1 <top-route-1.rst>`_
     - ``lrc_scrub``
     - GDS
     - +27.5
     - 0
     - -15.1
     - 0
     - 0 left by the router
     - 1,952.2
   * - `flat-timing-1 <flat-timing-1.rst>`_
     - every level, flat
     - routed, extracted
     - +9.6
     - 0
     - -18.8
     - not read
     - not read
     - not read
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - ``lrc_scrub``
     - whole sign-off, SIGNOFF FAIL (structure, crossings, ir, drc, slack, electrical, levels, record)
     - +27.5
     - 0
     - -15.1
     - 0
     - 8 (M6.AUX.3)
     - 1,805.8 (sign-off's cell area)
   * - `top-scan-1 <top-scan-1.rst>`_
     - every level
     - scan shift simulation, SCAN PASS
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `lane-signoff-3 <lane-signoff-3.rst>`_
     - ``lrc_lane``
     - whole sign-off, SIGNOFF PASS
     - +32.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,513.4 (sign-off's cell area)
   * - `tracker-route-3 <tracker-route-3.rst>`_
     - ``lrc_tracker``
     - GDS
     - +6.6
     - 0
     - +6.0
     - 0
     - 0 left by the router
     - 7,881 (design area)
   * - `tracker-cts-2 <tracker-cts-2.rst>`_
     - ``lrc_tracker``
     - clock tree, timed after global routing
     - +10.6
     - 0
     - +7.4
     - 0
     - not run
     - 7,311 (cells and taps, 55.1%)
   * - `top-eco-1 <top-eco-1.rst>`_
     - ``lrc_scrub``
     - GDS after the placed ECO and the new grid
     - +26.4
     - 0
     - +6.5
     - 0
     - 0 left by the router
     - not read
   * - `top-signoff-2 <top-signoff-2.rst>`_
     - ``lrc_scrub``
     - whole sign-off, SIGNOFF FAIL (stale pending rows), open: ir, electrical, levels
     - +26.4
     - 0
     - +6.3
     - 0
     - 0
     - 1,823.2 (sign-off's cell area)
   * - `tracker-signoff-3 <tracker-signoff-3.rst>`_
     - ``lrc_tracker``
     - whole sign-off, SIGNOFF PASS
     - +6.6
     - 0
     - +6.0
     - 0
     - 0
     - 7,546.0 (sign-off's cell area)
   * - `flat-ir-1 <flat-ir-1.rst>`_
     - every level, flat
     - static IR drop, FLAT_IR PASS (2.14% VDD, 2.87% VSS)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `top-route-2 <top-route-2.rst>`_
     - ``lrc_scrub``
     - detailed route (superseded by top-route-3)
     - -68.1 (flow, global route, estimated)
     - -68.1
     - +10.0 (global route, estimated)
     - 0
     - 1 short left by the router
     - 1,968.9 (global route)
   * - `top-route-3 <top-route-3.rst>`_
     - ``lrc_scrub``
     - GDS
     - +18.4
     - 0
     - -2.6
     - 0
     - 0 left by the router
     - 1,984.2
   * - `top-eco-2 <top-eco-2.rst>`_
     - ``lrc_scrub``
     - GDS after the placed ECO and the grid built again
     - +17.2
     - 0
     - +9.1
     - 0
     - 0 left by the router
     - 1,992.7
   * - `top-signoff-3 <top-signoff-3.rst>`_
     - ``lrc_scrub``
     - whole sign-off, SIGNOFF FAIL on electrical (slew) and clocks (port skew), open: ir
     - +17.2
     - 0
     - +8.6
     - 0
     - 0
     - 1,846.3 (sign-off's cell area)
   * - `top-scan-2 <top-scan-2.rst>`_
     - every level
     - scan shift through twelve chains, SCAN PASS
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `flat-timing-2 <flat-timing-2.rst>`_
     - every level, flat
     - FLAT TIMING FAIL: skew 123.4 ps (SS), hold -25.1 ps at ports
     - +2.8
     - not read
     - -25.1 (SS), -4.0 (FF)
     - not read
     - not read
     - not read
   * - `flat-ir-2 <flat-ir-2.rst>`_
     - every level, flat
     - static IR drop, FLAT_IR PASS (2.14% VDD, 2.87% VSS)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `top-clock-1 <top-clock-1.rst>`_
     - ``lrc_scrub``
     - clock tree, timed after global routing
     - +16.2
     - 0
     - not read
     - not read
     - not run
     - not read
   * - `top-ir-a to top-ir-c <top-ir-attempts.rst>`_
     - ``lrc_scrub``
     - supply grid on copies of top-eco-2
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `lane-ir-4 <lane-ir-4.rst>`_
     - ``lrc_lane``
     - grid, power and IR of lane-route-2's database
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `final-cov <final-cov.rst>`_
     - final revision
     - RTL: bench, coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `top-route-4 <top-route-4.rst>`_
     - ``lrc_scrub``
     - global route; detailed routing stopped at 3 violations
     - +5.3
     - 0
     - +4.3
     - 0
     - 3 (unfinished)
     - not read
   * - `tracker-cts-3 <tracker-cts-3.rst>`_
     - ``lrc_tracker``
     - clock tree, timed after global routing
     - +10.1
     - 0
     - -7.1 (estimated, FF)
     - not read
     - not run
     - 7,322.7
   * - `lane-signoff-4 <lane-signoff-4.rst>`_
     - ``lrc_lane``
     - rebuilt to GDS, SIGNOFF PASS
     - +32.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,513.4
   * - `top-clock-2 <top-clock-2.rst>`_
     - ``lrc_scrub``
     - clock tree, timed after global routing
     - +9.0
     - 0
     - +10.0
     - not read
     - not run
     - 2,090.6
   * - `tracker-route-4 <tracker-route-4.rst>`_
     - ``lrc_tracker``
     - global route; detailed routing unfinished (8,190 after two passes)
     - +10.1
     - 0
     - +8.4
     - 0
     - unfinished
     - 7,389.3
   * - `top-route-6 <top-route-6.rst>`_
     - ``lrc_scrub``
     - global route; detailed routing unfinished (4 violations)
     - +5.6
     - 0
     - +10.1
     - 0
     - 4 (unfinished)
     - 2,105.9
   * - `lane-signoff-5 <lane-signoff-5.rst>`_
     - ``lrc_lane``
     - rebuilt to GDS on a new machine, SIGNOFF PASS
     - +32.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,513.4
   * - `tracker-route-5 <tracker-route-5.rst>`_
     - ``lrc_tracker``
     - global route; detailed routing stopped in its second pass (30,318 after the first)
     - +10.0
     - 0
     - +1.5 (estimated, FF)
     - 0
     - unfinished
     - 7,366.6
   * - `lane-final-1 <lane-final-1.rst>`_
     - ``lrc_lane`` final revision
     - routed to GDS, SIGNOFF FAIL on static drop (1.39% VDD)
     - +20.2
     - 0
     - +8.2
     - 0
     - 0
     - 1,879.8
   * - `tracker-cts-4 <tracker-cts-4.rst>`_
     - ``lrc_tracker``
     - clock tree, timed after global routing
     - +2.5
     - 0
     - +10.2 (estimated, FF)
     - 0
     - not run
     - 6,847.5
   * - `top-route-7 <top-route-7.rst>`_
     - ``lrc_scrub``
     - global route; detailed routing stopped at 4 violations in its sixth pass
     - +5.6
     - 0
     - +10.1
     - 0
     - 4 (unfinished)
     - 2,105.9
   * - `top-clock-3 <top-clock-3.rst>`_
     - ``lrc_scrub``
     - clock tree on tracker-cts-4's views, timed after global routing
     - +1.6
     - 0
     - +10.1
     - 0
     - not run
     - 2,096.6
   * - `tracker-route-6 <tracker-route-6.rst>`_
     - ``lrc_tracker``
     - detailed routing stopped at 80% of its first pass (36,012 violations)
     - +2.5
     - 0
     - +10.2 (estimated, FF)
     - 0
     - unfinished
     - 6,847.5
   * - `lane-final-2 <lane-final-2.rst>`_
     - ``lrc_lane`` final revision
     - routed to GDS, SIGNOFF PASS
     - +21.7
     - 0
     - +8.1
     - 0
     - 0
     - 1,883.2
   * - `tracker-place-6 <tracker-place-6.rst>`_
     - ``lrc_tracker``
     - global route with one site of cell padding; first pass of detailed routing 25,879 violations (tracker-route-7)
     - +8.6
     - 0
     - +4.5 (estimated, FF)
     - 0
     - see tracker-route-7
     - 7,433.6
   * - `tracker-final-1 <tracker-final-1.rst>`_
     - ``lrc_tracker`` final revision
     - global route, 52.8% placed
     - +3.8
     - 0
     - +4.0 (estimated, FF)
     - 0
     - not run
     - 8,036.2
   * - `tracker-route-7 <tracker-route-7.rst>`_
     - ``lrc_tracker``
     - detailed routing, 57 violations after six passes (still running at this record)
     - +8.6 (global route)
     - 0
     - +4.5 (estimated, FF)
     - 0
     - 57 (unfinished)
     - 7,433.6
   * - `tracker-grt-1 <tracker-grt-1.rst>`_
     - ``lrc_tracker``
     - trial: global route with less of M2 and M3, first pass of detailed routing to 70%
     - -2.8
     - -2.8
     - +5.4 (estimated, FF)
     - 0
     - 8,852 at 70% of the first pass
     - 7,433.1
   * - `top-route-8 <top-route-8.rst>`_
     - ``lrc_scrub``
     - routed, no violation; finishing and ECO wait for the tracker's views
     - +6.4 (global route)
     - 0
     - +3.4 (estimated, FF)
     - 0
     - 0
     - 2,106.4
   * - `tracker-route-8 <tracker-route-8.rst>`_
     - ``lrc_tracker``
     - detailed routing with the layer setting: no violation after eight passes, 4 h 49 min on 14 threads
     - -2.8 (global route)
     - -2.8
     - +5.4 (estimated, FF)
     - 0
     - 0 (router)
     - 7,433.6
   * - `top-final-1 <top-final-1.rst>`_
     - ``lrc_scrub`` final revision
     - trial: global route without repair, for diagnosis
     - -394.8 (global route)
     - not read
     - -242.4 (estimated, FF)
     - 0
     - not run
     - 2,207.1
   * - `tracker-eco-1 <tracker-eco-1.rst>`_
     - ``lrc_tracker``
     - routed ECO: threshold swaps kept; the repair pass's detailed route stopped (a full pass over the block); 16 slew misses up to 368 ps stay
     - +11.8 (extracted, after swaps)
     - 0
     - +3.3 (extracted, FF)
     - not run
     - stopped
     - not read
   * - `top-final-2 <top-final-2.rst>`_
     - ``lrc_scrub`` final revision
     - placement at density 0.45, clock structure, global route with repair
     - -7.6 (global route)
     - -13.3
     - +10.1 (estimated, FF)
     - 0
     - not run
     - 2,262.3
   * - `tracker-cts-5 <tracker-cts-5.rst>`_
     - ``lrc_tracker``
     - trial: padding on clock gates and tree buffers before the tree's legalization (not adopted)
     - +9.7 (estimated)
     - 0
     - -27.3 (estimated, FF, before repair)
     - not run
     - not run
     - 7,392.7
   * - `lane-cts-2 <lane-cts-2.rst>`_
     - ``lrc_lane``
     - trial: scan stitch after the tree, through global route (455 to 129 hold buffers)
     - +19.7 (global route)
     - 0
     - +10.2 (estimated, FF)
     - 0
     - not run
     - 1,520.9
   * - `tracker-signoff-4 <tracker-signoff-4.rst>`_
     - ``lrc_tracker``
     - sign-off: SIGNOFF FAIL on slew only (16 gate-enable pins, worst 368 ps)
     - +10.1
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 7,376.0
   * - `flat-timing-3 <flat-timing-3.rst>`_
     - engine (flat)
     - flat timing on the new tree and structure: skew 87.4 ps (SS), 100.5 ps (FF); hold -14.1 ps at FF
     - +5.1 (SS)
     - not read
     - -14.1 (FF)
     - not run
     - not run
     - not read
   * - `top-signoff-4 <top-signoff-4.rst>`_
     - ``lrc_scrub``
     - sign-off after the first ECO pass: FAIL on clock slew (2 pins, 117 ps at TT), levels (the tracker); IR open at 3.15%
     - +5.1
     - 0
     - +2.0
     - 0
     - 0
     - 1,990.9
   * - `flat-timing-4 <flat-timing-4.rst>`_
     - engine (flat)
     - flat timing after the top's second ECO pass: skew 67.7 ps (SS), 69.9 ps (FF); hold -4.7 ps at FF on one scan input port path
     - +12.3 (SS)
     - not read
     - -4.7 (FF)
     - not run
     - not run
     - not read
   * - `top-signoff-5 <top-signoff-5.rst>`_
     - ``lrc_scrub``
     - sign-off after the second ECO pass: every own item passes but IR (open, 3.15%); levels fail on the tracker
     - +8.5
     - 0
     - +9.6
     - 0
     - 0
     - 2,008.2
   * - `flat-ir-3 <flat-ir-3.rst>`_
     - engine (flat)
     - flat static IR on top-signoff-5's build: VDD 2.04% (pass), VSS 3.28% with the top's share 2.87% (miss)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top-ir-d <top-ir-d.rst>`_
     - ``lrc_scrub``
     - grid trials on copies of the routed top: M8 strap on every feed row, split between the nets; flat IR passes (1.86/1.93%), the command reads 2.67/3.65%
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top-signoff-6 <top-signoff-6.rst>`_
     - ``lrc_scrub``
     - sign-off with the top-ir-d grid: every own item passes but IR (open, 3.65%); levels fail on the tracker
     - +8.4
     - 0
     - +8.9
     - 0
     - 0
     - 2,008.2
   * - `flat-ir-4 <flat-ir-4.rst>`_
     - engine (flat)
     - flat static IR on top-signoff-6's build: VDD 1.86%, VSS 1.93%, the top's share 1.45% and 1.61% (pass)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `lane-signoff-6 <lane-signoff-6.rst>`_
     - ``lrc_lane``
     - scan stitch after the tree, to GDS and sign-off: SIGNOFF PASS, 129 hold buffers, scan shift passes
     - +31.7
     - 0
     - +7.9
     - 0
     - 0
     - 1,478.2
   * - `lane-final-3 <lane-final-3.rst>`_
     - ``lrc_lane`` (final)
     - scan stitch after the tree, to GDS and sign-off: SIGNOFF PASS, scan shift passes
     - +13.2
     - 0
     - +8.4
     - 0
     - 0
     - 1,835.6
   * - `top-final-3 <top-final-3.rst>`_
     - ``lrc_scrub`` (final)
     - detailed route with no violation and finish on the tracker's clock-tree views; no GDS
     - +6.4
     - 0
     - -9.5 (FF)
     - 0
     - not run
     - 2,262.3
   * - `top-eco-3 <top-eco-3.rst>`_
     - ``lrc_scrub``
     - routed ECO on the restitched lanes' views, two passes; timing and electrical groups pass; flat FF hold -5.3 ps on the scan input path
     - +16.6
     - 0
     - +6.2
     - 0
     - not run
     - not read
   * - `flat-timing-5 <flat-timing-5.rst>`_
     - engine (flat)
     - flat timing on top-eco-3 with the restitched lanes: skew 68.1/70.3 ps; hold -5.3 ps at FF on the scan input path
     - +12.3 (SS)
     - not read
     - -5.3 (FF)
     - not run
     - not run
     - not read
   * - `flat-timing-6 <flat-timing-6.rst>`_
     - engine (flat)
     - flat timing on the netlists of flat-timing-5 with the per-instance figures: instance means span 25.1 ps (SS) and 33.2 ps (FF) against the plan's 20
     - +12.3 (SS)
     - not read
     - -5.3 (FF)
     - not run
     - not run
     - not read
   * - `final-cov-3 <final-cov-3.rst>`_
     - final revision bench
     - function groups with the runs for review findings F1 to F3; 15 of 15 bench items, coverage and mutants pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `tracker-route-9 <tracker-route-9.rst>`_
     - ``lrc_tracker``
     - routed again with the repair before detailed routing, 5 h 34 min, no router violation; before its ECO 6 slew pins at SS (worst 332 ps) and 22 at FF
     - -3.1
     - -6.5
     - +3.4
     - 0
     - not run
     - not read
   * - `tracker-eco-2 <tracker-eco-2.rst>`_
     - ``lrc_tracker``
     - routed ECO: threshold swaps hold; the slew repair's detailed route stopped three times on DRT-1231 at an untouched pin
     - +7.6
     - 0
     - +3.6
     - not run
     - not run
     - not read
   * - `tracker-slew-35 <tracker-slew-35.rst>`_
     - ``lrc_tracker``
     - trial on the global route: pre-route slew repair with 35% in hand takes the routed misses' nets from 255/237 ps to under 66 ps on the estimate
     - -0.3 (global route)
     - not read
     - +6.2 (estimated)
     - not read
     - not run
     - not read
   * - `tracker-signoff-5 <tracker-signoff-5.rst>`_
     - ``lrc_tracker``
     - sign-off: SIGNOFF OPEN on slew only (6 pins at SS, 22 at FF, worst 332 ps; pending row)
     - +6.6
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 7,381
   * - `top-eco-4 <top-eco-4.rst>`_
     - ``lrc_scrub``
     - routed ECO with clock stages and the port hold margin on every input: stopped in pass 2 at -26.5 ps of setup (hold buffers on reverify_ready)
     - -26.5
     - -23.3 (flow)
     - +3.5 (FF)
     - 0
     - not run
     - not read
   * - `top-eco-5 <top-eco-5.rst>`_
     - ``lrc_scrub``
     - routed ECO, three passes: clock stages in front of lanes 1 and 3 and the tracker, scan inputs' hold margin; timing and electrical groups pass
     - +12.2
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - not read
   * - `flat-timing-7 <flat-timing-7.rst>`_
     - engine (flat)
     - flat timing with the partitions' port nets stitched: PASS, skew 69.3/55.9 ps, instance means span 17.8/14.3 ps
     - +10.5 (SS)
     - not read
     - +4.3 (FF)
     - not run
     - not run
     - not read
   * - `flat-ir-5 <flat-ir-5.rst>`_
     - engine (flat)
     - flat static IR on top-eco-5 and the restitched lanes: PASS, 1.86% VDD and 1.93% VSS, the top's share 1.45% and 1.61%
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - `top-signoff-7 <top-signoff-7.rst>`_
     - ``lrc_scrub``
     - sign-off on top-eco-5: SIGNOFF OPEN on IR (the command's 2.67/3.65%) and levels (the tracker's OPEN); DRC, LVS and the rest pass
     - +12.2
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 2,012.6
   * - `top-scan-3 <top-scan-3.rst>`_
     - engine
     - scan shift through all twelve chains on top-eco-5, lane-signoff-6 and tracker-signoff-5: SCAN PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `ci-shift-1 <ci-shift-1.rst>`_
     - every level
     - detailed placement; the CI constraint check without the clock-gate exemption passes in every mode, and its bad case fails
     - +82.3 (lane), +27.0 (tracker), +79.7 (top)
     - 0
     - not run
     - not run
     - not run
     - 1,438.0 (lane), 6,456.1 (tracker), 1,673.6 (top)
   * - `lane-signoff-7 <lane-signoff-7.rst>`_
     - ``lrc_lane`` (both)
     - built again from an empty folder to GDS and sign-off: SIGNOFF PASS in both revisions, scan shift passes, figures as lane-signoff-6 and lane-final-3
     - +31.7 (base), +13.2 (final)
     - 0
     - +7.9 (base), +8.4 (final)
     - 0
     - 0
     - 1,478.2 (base), 1,835.6 (final)
   * - `tracker-final-2 <tracker-final-2.rst>`_
     - ``lrc_tracker`` (final)
     - global route with the flow's repair, on the mended RTL; placed at 50.50%
     - -6.8
     - -6.8
     - +7.1
     - 0
     - not run
     - 6,674.1 (placed)
   * - `top-route-9 <top-route-9.rst>`_
     - ``lrc_scrub``
     - global and detailed route on the mended tracker's global-route views, 0 router violations after seven passes (43 min 33 s)
     - +7.5 (global route)
     - 0
     - +5.4 (global route)
     - 0
     - 0 router violations
     - 2,108.7
   * - `top-final-4 <top-final-4.rst>`_
     - ``lrc_scrub`` (final)
     - global route with the flow's repair, on tracker-final-2's views
     - -8.9
     - -38.4
     - +10.0
     - 0
     - not run
     - 2,274.6
   * - `tracker-route-10 <tracker-route-10.rst>`_
     - ``lrc_tracker``
     - detailed route stopped after six passes with 426 markers in two spots of crowded clock-gate copies; the routed ECO stopped in its route
     - +7.0 (after the ECO's swaps)
     - 0
     - -6.0 (after the swaps)
     - 0
     - 426 router markers
     - 6,336.9 (placed)
   * - `tracker-clone-60 <tracker-clone-60.rst>`_
     - ``lrc_tracker``
     - trial: clock-gate copies for groups of 60 um instead of 40; first pass of detailed routing 22,127 violations against 23,717, 255 copies against 533
     - +10.4 (global route)
     - 0
     - -1.1 (global route)
     - 0
     - not run to the end
     - 7,022.6 (global route)
   * - `tracker-route-11 <tracker-route-11.rst>`_
     - ``lrc_tracker``
     - detailed route with 60 um copies on the RTL before the record queue, 16 violations after 13 passes (4 h 35 min), stopped when the RTL changed
     - +8.6 (before detailed routing)
     - 0
     - +1.1 (before detailed routing)
     - 0
     - 16 router markers
     - 7,022.6 (global route)
   * - `top-route-10 <top-route-10.rst>`_
     - ``lrc_scrub``
     - global and detailed route on tracker-route-11's global-route views, 3 router markers after seven passes (1 h 49 min on two threads)
     - +9.3 (global route)
     - 0
     - +9.5 (global route)
     - 0
     - 3 router markers
     - 2,093.6 (global route)
   * - `tracker-final-3 <tracker-final-3.rst>`_
     - ``lrc_tracker`` (final)
     - global route with 60 um copies, on the RTL before the record queue
     - +8.7
     - 0
     - +5.0
     - 0
     - not run
     - 7,366.3 (global route)
   * - `tracker-route-12 <tracker-route-12.rst>`_
     - ``lrc_tracker``
     - global route with the record queue; placed at 47.4%
     - -18.0 (input ports)
     - -243.3
     - +10.0
     - 0
     - not run
     - 6,245.0 (placed)
   * - `tracker-final-4 <tracker-final-4.rst>`_
     - ``lrc_tracker`` (final)
     - global route with the record queue; placed at 50.4%
     - +9.3
     - 0
     - +5.3
     - 0
     - not run
     - 6,659.5 (placed)
   * - `top-route-11 <top-route-11.rst>`_
     - ``lrc_scrub``
     - global route on tracker-route-12's views
     - +7.1
     - 0
     - +7.0
     - 0
     - not run
     - 2,102.5 (global route)
   * - `top-final-5 <top-final-5.rst>`_
     - ``lrc_scrub`` (final)
     - global route with the flow's repair, on tracker-final-4's views
     - +5.2
     - 0
     - -1.4
     - 0
     - not run
     - 2,262.9 (global route)
   * - `tracker-route-13 <tracker-route-13.rst>`_
     - ``lrc_tracker``
     - global route with the input ports' clock gates on SLVT; the port-path setup misses of tracker-route-12 gone
     - +10.6
     - 0
     - +6.5
     - 0
     - not run
     - 6,948.2 (global route)
   * - `tracker-final-5 <tracker-final-5.rst>`_
     - ``lrc_tracker`` (final)
     - global route with the input ports' clock gates on SLVT
     - +9.6
     - 0
     - +5.4
     - 0
     - not run
     - 7,362.7 (global route)
   * - `top-route-12 <top-route-12.rst>`_
     - ``lrc_scrub``
     - global route on tracker-route-13's views; instance means 20 ps apart at placement
     - +7.0
     - 0
     - -5.3
     - 0
     - not run
     - 2,101.2 (global route)
   * - `top-route-13 <top-route-13.rst>`_
     - ``lrc_scrub``
     - detailed route of top-route-12, six passes; instance means 18.6 ps (SS) and 21.8 ps (FF) apart routed
     - +19.3 (extracted)
     - 0
     - -0.8
     - 0
     - 12 markers
     - 2,101.2 (global route)
   * - `tracker-route-14 <tracker-route-14.rst>`_
     - ``lrc_tracker``
     - detailed route of tracker-route-13, not finished: 76 markers after twelve passes, in two windows at the west edge
     - not run
     - 0
     - not run
     - 0
     - 76 markers (unfinished)
     - 6,948.2 (global route)
   * - `tracker-final-6 <tracker-final-6.rst>`_
     - ``lrc_tracker`` (final)
     - the final tracker with the Q1 mend placed at 50.7%; global route stopped by the router's GRT-0183 fault
     - -5.6 (placed)
     - not run
     - not run
     - not run
     - not run
     - 6,705.1 (placed)
   * - `tracker-direct-16 <tracker-direct-16.rst>`_
     - ``lrc_tracker``
     - trial: gates of at most 16 registers drive them directly, no non-default rule on the trees; 1,074 fewer tree buffers, the west-edge windows at 62% and 58% against 76% and 69%
     - +10.1 (global route)
     - 0
     - +8.9 (global route)
     - 0
     - not run
     - 6,727.3 (global route)
   * - `tracker-final-ndr <tracker-final-ndr.rst>`_
     - ``lrc_tracker`` (final)
     - trial: the final tracker's tree without non-default rules; the global route passes where tracker-final-6's stopped on GRT-0183
     - +10.0 (global route)
     - 0
     - +7.0 (global route)
     - 0
     - not run
     - 7,364.6 (global route)
   * - `tracker-route-15 <tracker-route-15.rst>`_
     - ``lrc_tracker``
     - routed clean in 16 min 40 s with the direct gates; sign-off failed on clock slew, 97 ps at TT against 60 on gates driving 16 registers over 40 to 55 um
     - +10.0 (after the ECO)
     - 0
     - +4.5
     - 0
     - 0
     - 6,771.7 (routed)
   * - `tracker-buffer-16 <tracker-buffer-16.rst>`_
     - ``lrc_tracker``
     - trial: one BUFx12 between each small gate and its registers; worst clock slew 53.3 ps at TT on the global route's estimate
     - +9.1 (global route)
     - 0
     - +8.6 (global route)
     - 0
     - not run
     - 6,776.5 (global route)
   * - `tracker-route-16 <tracker-route-16.rst>`_
     - ``lrc_tracker``
     - routed clean in 19 min 56 s, ECO with nothing to do, SIGNOFF PASS
     - +7.5
     - 0
     - +6.9
     - 0
     - 0
     - 6,760.7 (routed)
   * - `tracker-final-7 <tracker-final-7.rst>`_
     - ``lrc_tracker`` (final)
     - the final tracker with the base's tree settings routed clean in 38 min; its routed ECO stopped on DRT-1231 at a pin it had not touched
     - -10.3 (routed, before the ECO)
     - -38.3
     - -19.4
     - 0
     - 0
     - 7,262.7 (global route)
   * - `top-eco-6 <top-eco-6.rst>`_
     - ``lrc_scrub``
     - routed ECO of top-route-13 on the tracker's global-route views (a rehearsal): one clock stage before the tracker, 227 hold buffers; instance means 16.3 ps (SS) and 18.1 ps (FF) apart
     - +28.8 (extracted)
     - 0
     - +0.3 before the second pass's repair
     - 0
     - 0 after the first pass's route
     - not run
   * - `top-eco-7 <top-eco-7.rst>`_
     - ``lrc_scrub``
     - routed ECO on the signed-off tracker's views: two clock stages in front of the tracker, 319 hold cells, three passes routed to no violation; instance means 16.3 ps (SS) and 18.4 ps (FF) apart
     - +29.5
     - 0
     - +10.0
     - 0
     - 0
     - 2,123.5 (routed)
   * - `top-signoff-8 <top-signoff-8.rst>`_
     - ``lrc_scrub``
     - sign-off: every group passed but ``ir`` (open, the pending row) and ``levels`` (the lane's report older than the tracker RTL)
     - +29.5
     - 0
     - +10.0
     - 0
     - 0
     - 1,977.1
   * - `flat-timing-8 <flat-timing-8.rst>`_
     - ``lrc_scrub`` (flat)
     - flat timing over 18,635 flip-flops: FLAT TIMING PASS, skew 64.0 ps (SS) and 40.4 ps (FF), insertion 488.2 ps, instance means 18.2 and 15.5 ps apart
     - +7.5
     - 0
     - +7.8
     - not run
     - not run
     - not run
   * - `flat-ir-6 <flat-ir-6.rst>`_
     - ``lrc_scrub`` (flat)
     - flat static IR on top-eco-7: 1.86% VDD and 1.93% VSS in all, the top's share 1.45% and 1.61%; FLAT_IR PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `lane-signoff-8 <lane-signoff-8.rst>`_
     - ``lrc_lane``
     - lane-signoff-7's build signed off again on the RTL list with the tracker's record queue: SIGNOFF PASS
     - +31.7
     - 0
     - +7.9
     - 0
     - 0
     - 1,478.2
   * - `top-signoff-9 <top-signoff-9.rst>`_
     - ``lrc_scrub``
     - sign-off after lane-signoff-8: SIGNOFF OPEN on ``ir`` alone (the pending row), 28 groups passed
     - +29.5
     - 0
     - +10.0
     - 0
     - 0
     - 1,977.1
   * - `tracker-place-7 <tracker-place-7.rst>`_
     - ``lrc_tracker``
     - outline set again from the base netlist of the current RTL: die 95.310 x 154.980 um, 49.96% placed; top die 369.306 x 167.400 um and pin maps written again
     - -9.4
     - -25.0
     - not run
     - not run
     - not run
     - not run
   * - `lane-signoff-10 <lane-signoff-10.rst>`_
     - ``lrc_lane`` (both)
     - both revisions from an empty build folder: SIGNOFF PASS in both, the figures of lane-signoff-7 and lane-signoff-9
     - +31.7 (final +13.2)
     - 0
     - +7.9 (final +8.4)
     - 0
     - 0
     - 1,478.2 (final 1,835.6)
   * - `tracker-route-17 <tracker-route-17.rst>`_
     - ``lrc_tracker``
     - base tracker of the current RTL on its new outline, routed clean in 19 min, ECO with nothing to do: SIGNOFF PASS
     - +9.2
     - 0
     - +3.6
     - 0
     - 0
     - 7,416.7 (with macros)
   * - `tracker-final-8 <tracker-final-8.rst>`_
     - ``lrc_tracker`` (final)
     - final tracker of the front-run RTL, 54.36% placed, routed and ECO: SIGNOFF FAIL on clock slew (66.3 ps against 60 at 13 pins, pending) and mutants (23 of 30)
     - +6.4
     - 0
     - +4.9
     - 0
     - 0
     - 8,048.9 (with macros)
   * - `top-eco-8 <top-eco-8.rst>`_
     - ``lrc_scrub``
     - base top of the current RTL: three ECO passes, the third routed again after DRT-1231 with the nets around the pin
     - +5.8
     - 0
     - +9.5
     - 0
     - 0
     - 2,018.4 (signed-off figure)
   * - `top-signoff-10 <top-signoff-10.rst>`_
     - ``lrc_scrub``
     - sign-off of top-eco-8: SIGNOFF OPEN on ``ir`` alone (2.51% VDD, 3.65% VSS, the pending row)
     - +5.8
     - 0
     - +9.5
     - 0
     - 0
     - 2,018.4
   * - `flat-timing-9 <flat-timing-9.rst>`_
     - ``lrc_scrub`` (flat)
     - flat timing of the base layout of the current RTL: FAIL, skew 100.57 ps at SS with the tracker 45 ps late behind two clock stages, setup -8.71 ps at report_ready into the report egress's gate
     - -8.7
     - not read
     - +3.6
     - not run
     - not run
     - not run
