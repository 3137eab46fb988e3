top-eco-6
=========

The routed ECO of top-route-13 as a rehearsal, on the tracker's
global-route views (tracker-route-13), since the tracker's routed views did
not exist yet: the flow's ``do-finish`` on the routed database, then ``make
eco-lrc_scrub`` on two threads at commit e347e9f, with the one clock stage
in front of the tracker's clock pin. Its GDS step cannot run without the
tracker's final GDS, and its figures stand only until the ECO runs again on
the tracker's routed views.

.. code-block:: text

   [INFO FLW-0960] ECO: worst setup 19.3 ps, hold -0.8 ps before
   [INFO FLW-0976] ECO: 9 signal nets in the router's markers
   [INFO FLW-0979] ECO: 5 dummy loads removed: clkload26 (INVx1_ASAP7_75t_SL), clkload1 (CKINVDCx20_ASAP7_75t_R), clkload2 (CKINVDCx20_ASAP7_75t_SL), clkload3 (CKINVDCx16_ASAP7_75t_R), clkload23 (INVx1_ASAP7_75t_SL)
   [INFO FLW-0971] ECO against the repair's earlier arrivals: worst setup 19.3 ps, hold -12.6 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0983] ECO: clock stage eco_clock_u_tracker_clk_0_4827 (BUFx16f_ASAP7_75t_SL) in front of u_tracker/clk, after clock_stage_1707
   [INFO FLW-0971] ECO after the clock stages: worst setup 19.3 ps, hold -4.8 ps; 0 slew, 0 capacitance violations
   [INFO RSZ-0032] Inserted 223 hold buffers.
   [INFO FLW-0971] ECO after repair: worst setup 19.3 ps, hold 10.0 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0973] ECO: 228 cells added, 1 resized or moved, 1814 nets to route again

   pass 1 route   violations after   elapsed (two threads)
   0              3,557              33 min
   1                649              34 min
   2                469              17 min
   3                 28              13 min
   4                  3               3 min
   5                  0               2 min
   all            0 violations, 1 h 42 min

   pass 2 (on pass 1's extraction)
   [INFO FLW-0971] ECO before: worst setup 28.8 ps, hold 0.3 ps; 0 slew, 0 capacitance violations
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_10221_/Y' and net '_05948_' at grid (149625, 78945): found route to 1 pins, expected 3
   [WARNING FLW-0977] ECO: slew repair after the hold repair stopped (RSZ-0074); the next pass reads it again
   [INFO FLW-0971] ECO after repair: worst setup 28.8 ps, hold 10.1 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0973] ECO: 4 cells added, 0 resized or moved, 160 nets to route again

The hold repair's 223 buffers and their neighbours' nets make the first
pass's route sweep most of the block (3,557 violations after its first
pass), and it took 1 h 42 min on two threads to reach no violation. On the
first pass's extraction the top reads setup +28.8 ps and hold +0.3 ps at
FF, so the second pass repaired hold at four endpoints only.

Clock means on the first pass's final database (``make
clock-means-lrc_scrub CLOCK_STAGE=6_final``):

.. code-block:: text

   [INFO FLW-1009] slow: top registers 2765, mean 450.9 ps (423.7 to 468.4)
   [INFO FLW-1010] slow: u_lane0 pin 300.9 ps + view 164.1 ps = 465.0 ps
   [INFO FLW-1010] slow: u_lane1 pin 284.6 ps + view 164.1 ps = 448.7 ps
   [INFO FLW-1010] slow: u_lane2 pin 301.0 ps + view 164.1 ps = 465.1 ps
   [INFO FLW-1010] slow: u_lane3 pin 294.0 ps + view 164.1 ps = 458.1 ps
   [INFO FLW-1010] slow: u_tracker pin 139.1 ps + view 324.0 ps = 463.1 ps
   [INFO FLW-1011] slow: instance means spread 16.3 ps, middle 456.9 ps
   [INFO FLW-1009] fast: top registers 2765, mean 302.0 ps (284.8 to 321.5)
   [INFO FLW-1010] fast: u_lane0 pin 215.3 ps + view 104.8 ps = 320.1 ps
   [INFO FLW-1010] fast: u_lane1 pin 198.5 ps + view 104.8 ps = 303.3 ps
   [INFO FLW-1010] fast: u_lane2 pin 214.1 ps + view 104.8 ps = 318.9 ps
   [INFO FLW-1010] fast: u_lane3 pin 206.6 ps + view 104.8 ps = 311.4 ps
   [INFO FLW-1010] fast: u_tracker pin 90.5 ps + view 218.5 ps = 309.0 ps
   [INFO FLW-1011] fast: instance means spread 18.1 ps, middle 311.1 ps

The stage moved the tracker 16.8 ps later at SS and 11.0 ps at FF, and the
spread came to 16.3 and 18.1 ps against 20 (18.6 and 21.8 before), as
estimated. The top's own registers are now the earliest instance at FF,
9.1 ps before the middle.

The second pass's route of its 160 nets was still running when the
session closed.
