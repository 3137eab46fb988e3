top-eco-7
=========

The base top's routed ECO (``make eco-lrc_scrub``, seven threads) on
top-route-13's routed database, restored to its state before top-eco-6, with
the hand-off views of the signed-off tracker (tracker-route-16) and the lane
(lane-signoff-7).

Before the ECO, finished again on those views, the instance clock means
(``make clock-means-lrc_scrub CLOCK_STAGE=6_final``) spread 35.4 ps at SS
and 35.1 ps at FF against the plan's 20, the tracker earliest at 429.4 and
284.7 ps. The configuration puts two stages in front of the tracker's clock
pin (``ECO_CLOCK_STAGES``), estimated at 16.7 and 18.3 ps.

.. code-block:: text

   [INFO FLW-0971] ECO before: worst setup 19.3 ps, hold -7.9 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0983] ECO: clock stage eco_clock_u_tracker_clk_0_4827 (BUFx16f_ASAP7_75t_SL) in front of u_tracker/clk, after clock_stage_1707
   [INFO FLW-0983] ECO: clock stage eco_clock_u_tracker_clk_1_4828 (BUFx16f_ASAP7_75t_SL) in front of u_tracker/clk, after eco_clock_u_tracker_clk_0_4827
   [INFO FLW-0971] ECO after the clock stages: worst setup 19.3 ps, hold -22.5 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0971] ECO after repair: worst setup 19.3 ps, hold 10.0 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0973] ECO: 319 cells added, 1 resized or moved, 2170 nets to route again
   (pass 1 route: 3514, 643, 488, 20, 0 violations; 32 minutes)
   [INFO FLW-0971] ECO before: worst setup 28.9 ps, hold 0.2 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0973] ECO: 2 cells added, 0 resized or moved, 63 nets to route again
   (pass 2 route: 534, 246, 232, 5, 0 violations)
   [INFO FLW-0971] ECO before: worst setup 29.5 ps, hold 10.0 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0974] ECO: no hold, slew or capacitance repair needed

Final report of the flow (extracted, one RC set):

.. code-block:: text

     slow: setup 29.5 ps (TNS 0.0), hold 26.2 ps (TNS 0.0)
     fast: setup 180.6 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
     cells 11851 (SLVT 12.3%), cell and tap area 2123.5 um2, utilization 74.7%

Instance clock means after the ECO (``make clock-means-lrc_scrub
CLOCK_STAGE=6_final``): 16.3 ps apart at SS and 18.4 ps at FF, the tracker
at 463.5 and 307.2 ps. The two stages added 34.1 ps at SS and 22.5 ps at FF.
