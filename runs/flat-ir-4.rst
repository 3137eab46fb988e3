flat-ir-4
=========

Flat static IR of the whole engine (``make flat-ir``) on the databases of
top-signoff-6 (base top with the grid of top-ir-d), lane-signoff-5 and
tracker-signoff-4, with the power figures of top-signoff-6. About 20 minutes
on two threads.

.. code-block:: text

   FLAT_IR POWER top=9.843 lane=76.573 x4 tracker=17.227 x1 total=333.361 mW missing=0 of 300803
   FLAT_IR LIMIT 3.0 % (top 2.0 %, partition 1.0 %)
   FLAT_IR VDD total drop_pct=1.86 mv=13.02 at 84.2280 20.4420 u_lane2/g_global\[0\].u_bank.u_bank.u_macro
   FLAT_IR VSS total drop_pct=1.93 mv=13.50 at 104.7920 20.8260 u_lane2/g_global\[1\].u_bank.u_bank.u_macro
   FLAT_IR VDD share lrc_scrub drop_pct=1.45 mv=10.17 at 165.2640 20.4420 u_lane3/g_local\[1\].u_bank.u_bank.u_macro
   FLAT_IR VDD share lrc_lane drop_pct=0.63 mv=4.44 at 167.8980 39.4200 u_lane3/clkbuf_leaf_5_clk
   FLAT_IR VDD share lrc_tracker drop_pct=0.31 mv=2.16 at 341.7410 154.6560 u_tracker/u_context.u_context_low.u_macro
   FLAT_IR VSS share lrc_scrub drop_pct=1.61 mv=11.29 at 104.7920 20.8260 u_lane2/g_global\[1\].u_bank.u_bank.u_macro
   FLAT_IR VSS share lrc_lane drop_pct=0.42 mv=2.95 at 209.3160 5.6700 u_lane3/bank_clock_buffer_6
   FLAT_IR VSS share lrc_tracker drop_pct=0.32 mv=2.27 at 341.7410 154.2720 u_tracker/u_context.u_context_low.u_macro
   FLAT_IR PASS

Against flat-ir-3 on the previous grid: VDD 2.04% -> 1.86%, VSS 3.28% ->
1.93% in all, the top's share 1.62% -> 1.45% and 2.87% -> 1.61%. The
figures equal those of the top-ir-d copy, as the grid step rebuilt the same
shapes. The lanes' databases are those of lane-signoff-5; the restitched
lanes of lane-signoff-6 draw their own power and were not analysed flat
with this top.
