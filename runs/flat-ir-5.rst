flat-ir-5
=========

Flat static IR of the whole engine (``make flat-ir``) on the databases of
top-eco-5, lane-signoff-6 and tracker-signoff-5, with the top's power
figures of top-signoff-7's power group. About 15 minutes on two threads.

.. code-block:: text

   FLAT_IR POWER top=9.893 lane=76.525 x4 tracker=17.231 x1 total=333.223 mW missing=0 of 299768
   FLAT_IR LIMIT 3.0 % (top 2.0 %, partition 1.0 %)
   FLAT_IR VDD total drop_pct=1.86 mv=13.02 at 84.2280 20.4420 u_lane2/g_global\[0\].u_bank.u_bank.u_macro
   FLAT_IR VSS total drop_pct=1.93 mv=13.50 at 104.7920 20.8260 u_lane2/g_global\[1\].u_bank.u_bank.u_macro
   FLAT_IR VDD share lrc_scrub drop_pct=1.45 mv=10.17 at 165.2640 20.4420 u_lane3/g_local\[1\].u_bank.u_bank.u_macro
   FLAT_IR VDD share lrc_lane drop_pct=0.60 mv=4.17 at 200.0280 116.3700 u_lane1/clkbuf_0_clk
   FLAT_IR VDD share lrc_tracker drop_pct=0.31 mv=2.16 at 341.7410 154.6560 u_tracker/u_context.u_context_low.u_macro
   FLAT_IR VSS share lrc_scrub drop_pct=1.61 mv=11.29 at 104.7920 20.8260 u_lane2/g_global\[1\].u_bank.u_bank.u_macro
   FLAT_IR VSS share lrc_lane drop_pct=0.42 mv=2.95 at 209.3160 5.6700 u_lane3/bank_clock_buffer_6
   FLAT_IR VSS share lrc_tracker drop_pct=0.32 mv=2.27 at 341.7410 154.2720 u_tracker/u_context.u_context_low.u_macro
   FLAT_IR PASS

The totals and the top's shares equal flat-ir-4's: the ECO's hold buffers
and clock stages draw little, and the grid is the same. The lanes are now
those of lane-signoff-6 (the restitched lanes); their share on VDD reads
0.60% (0.63% with lane-signoff-5's).
