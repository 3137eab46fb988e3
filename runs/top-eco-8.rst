top-eco-8
=========

The base top of the RTL at 95aecad on the die of 369.306 x 167.400 um
(tracker-place-7), built from an empty build folder on the routed views of
lane-signoff-10 and tracker-route-17: ``make REVISION=base NUM_CORES=8
ROUTE_CORES=8`` with ``synth-lrc_scrub floorplan-lrc_scrub place-lrc_scrub
cts-lrc_scrub route-lrc_scrub final-lrc_scrub eco-lrc_scrub``. Placement 4
min, clock structure 2 min, route 32 min, finishing 3 min, routed ECO with
its three passes 70 min (beside other runs on the same cores).

.. code-block:: text

   3_place   worst slack 63.5 ps
   4_cts     slow: setup 9.7 ps, hold 29.5 ps; fast: setup 176.6 ps, hold 10.0 ps
   pass 1    [INFO FLW-0971] ECO before: worst setup 9.2 ps, hold -16.7 ps; 0 slew, 0 capacitance violations
             [INFO FLW-0971] ECO after the clock stages: worst setup 9.2 ps, hold -16.7 ps
             [INFO FLW-0971] ECO after repair: worst setup 9.2 ps, hold 10.0 ps
             [INFO FLW-0973] ECO: 460 cells added, 1 resized or moved, 3201 nets to route again
   pass 2    [INFO FLW-0971] ECO before: worst setup 15.2 ps, hold -1.7 ps
             [INFO FLW-0973] ECO: 128 cells added, 0 resized or moved, 1840 nets to route again
   pass 3    [INFO FLW-0971] ECO before: worst setup 5.1 ps, hold 9.4 ps; 0 slew, 0 capacitance violations
             [INFO FLW-0973] ECO: 2 cells added, 0 resized or moved, 56 nets to route again
             [ERROR DRT-1231] Pin u_coef_table.g_entry\[22\].stored\[16\]$_DFF_P_/SE does not have access point
   6_final   slow: setup 5.8 ps, hold 30.8 ps; fast: setup 176.9 ps, hold 9.5 ps
             slow: insertion 372.1 to 430.5 ps, mean 400.0, over 2765 register clock pins

The third pass's detailed route stopped on DRT-1231 at a flip-flop's scan
enable pin that the ECO had not edited. The routed ECO now catches that
error, routes again the nets of every cell within 3 um of the named pin and
runs the detailed route once more (``flow/scripts/eco_repair.tcl``). The
third pass was run again from the second pass's database with that change:

.. code-block:: text

   [INFO FLW-1012] ECO: no access point on a pin of u_coef_table.g_entry\[22\].stored\[16\]$_DFF_P_, 333 nets within 3 um routed again
   [INFO DRT-0199]   Number of violations = 1002.
   [INFO DRT-0199]   Number of violations = 192.
   [INFO DRT-0199]   Number of violations = 168.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

then the finishing, the GDS and the reports of the ECO target. The two
clock stages in front of the tracker's clock pin (``ECO_CLOCK_STAGES``) were
still set; flat timing then showed them to be too many for this tracker
(flat-timing-9), and they are left out from the next build. The routed
picture is runs/lrc_scrub-route.png, written by the flow's final report.
