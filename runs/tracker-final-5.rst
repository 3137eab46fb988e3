tracker-final-5
===============

The final revision's tracker of tracker-final-4's placed database, with
its clock tree and global route built again on the flow of commit 6503725
(input-port registers' clock gates on SLVT), four threads (``make
REVISION=final cts-lrc_tracker``, the flow's ``grt``,
``views-early-lrc_tracker``).

.. code-block:: text

   [INFO FLW-0955] 107 clock gates copied into 260 more for local groups of at most 60 um
   [INFO FLW-0959] 5 clock gates of input-port registers on ICGx4_ASAP7_75t_SL
   5_1_grt slow: setup 9.6 ps, hold 31.4 ps
   5_1_grt fast: setup 112.7 ps, hold 5.4 ps
   5_1_grt slow: insertion 322.9 to 362.1 ps, mean 343.2, over 9952 register clock pins
   cells 42976 (SLVT 12.4%), cell and tap area 7362.7 um2
   [INFO RSZ-0032] Inserted 106 hold buffers.
   global route: 468,532 um, no overflow, M3 the most used at 72.1%

Against tracker-final-4: setup +9.6 against +9.3 ps, hold +5.4 against
+5.3 ps at FF. This is the final tracker's database for its detailed
route, and its views replace tracker-final-4's in the build (top-final-5
was built on those).
