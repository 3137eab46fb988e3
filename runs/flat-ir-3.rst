flat-ir-3
=========

Flat static IR of the whole engine (``make flat-ir``) on the databases of
top-signoff-5 (base top after its second ECO pass, grid with the 2 um M9
straps), lane-signoff-5 and tracker-signoff-4, with the power figures of
top-signoff-5. About 19 minutes on two threads.

.. code-block:: text

   FLAT_IR POWER top=9.846 lane=76.573 x4 tracker=17.227 x1 total=333.364 mW missing=0 of 300803
   FLAT_IR LIMIT 3.0 % (top 2.0 %, partition 1.0 %)
   FLAT_IR VDD total drop_pct=2.04 mv=14.31 at 84.2280 20.4420 u_lane2/g_global\[0\].u_bank.u_bank.u_macro
   FLAT_IR VSS total drop_pct=3.28 mv=22.94 at 90.9960 5.6700 u_lane2/bank_clock_buffer_6
   FLAT_IR VDD share lrc_scrub drop_pct=1.62 mv=11.32 at 165.2640 20.4420 u_lane3/g_local\[1\].u_bank.u_bank.u_macro
   FLAT_IR VDD share lrc_lane drop_pct=0.63 mv=4.44 at 167.8980 39.4200 u_lane3/clkbuf_leaf_5_clk
   FLAT_IR VDD share lrc_tracker drop_pct=0.31 mv=2.16 at 341.7410 154.6560 u_tracker/u_context.u_context_low.u_macro
   FLAT_IR VSS share lrc_scrub drop_pct=2.87 mv=20.08 at 98.4750 5.1300 u_lane2/FILLER_228_1412
   FLAT_IR VSS share lrc_lane drop_pct=0.42 mv=2.95 at 209.3160 5.6700 u_lane3/bank_clock_buffer_6
   FLAT_IR VSS share lrc_tracker drop_pct=0.32 mv=2.27 at 341.7410 154.2720 u_tracker/u_context.u_context_low.u_macro
   FLAT_IR FAIL

VDD passes (2.04% in all, the top's share 1.62%). VSS fails: 3.28% in
all against 3%, the top's share 2.87% against 2%, worst along the south
edge of lane 2 (y about 5 um). On copies of top-eco-2 with the 3 um M9
straps the same analysis read 1.69% VSS in all and a top share of 1.37%
(top-ir-c); the engine now draws 333.4 mW. Which of the two, the narrower
M9 straps or the higher current, moves the VSS drop was not separated;
the grid's VSS feed to the lanes' south edge is the next design attempt.
