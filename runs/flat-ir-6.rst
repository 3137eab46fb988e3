flat-ir-6
=========

``make flat-ir`` (REVISION=base, ``scripts/flat_ir.tcl``) on the final
databases of top-eco-7, lane-signoff-7 and tracker-route-16: the static
drop of the whole engine with every level's cells drawing their current
where they sit, on every level's grid, fed at the top's landing vias.

.. code-block:: text

   FLAT_IR POWER top=9.679 lane=76.525 x4 tracker=15.717 x1 total=331.496 mW missing=0 of 293181
   FLAT_IR LIMIT 3.0 % (top 2.0 %, partition 1.0 %)
   FLAT_IR VDD total drop_pct=1.86 mv=13.01 at 84.2280 20.4420 u_lane2/g_global\[0\].u_bank.u_bank.u_macro
   FLAT_IR VSS total drop_pct=1.93 mv=13.50 at 104.7920 20.8260 u_lane2/g_global\[1\].u_bank.u_bank.u_macro
   FLAT_IR VDD share lrc_scrub drop_pct=1.45 mv=10.17 at 165.2640 20.4420 u_lane3/g_local\[1\].u_bank.u_bank.u_macro
   FLAT_IR VDD share lrc_lane drop_pct=0.60 mv=4.17 at 200.0280 116.3700 u_lane1/clkbuf_0_clk
   FLAT_IR VDD share lrc_tracker drop_pct=0.31 mv=2.16 at 341.7410 154.6560 u_tracker/u_context.u_context_low.u_macro
   FLAT_IR VSS share lrc_scrub drop_pct=1.61 mv=11.29 at 104.7920 20.8260 u_lane2/g_global\[1\].u_bank.u_bank.u_macro
   FLAT_IR VSS share lrc_lane drop_pct=0.42 mv=2.95 at 209.3160 5.6700 u_lane3/bank_clock_buffer_6
   FLAT_IR VSS share lrc_tracker drop_pct=0.32 mv=2.27 at 341.7410 154.2720 u_tracker/u_context.u_context_low.u_macro
   FLAT_IR PASS

The figures equal flat-ir-5's on the same grid: 1.86% VDD and 1.93% VSS in
all against 3% a rail, the top's share 1.45% and 1.61% against 2%, the
partitions' 0.60% and 0.42% (lane) and 0.31% and 0.32% (tracker) against 1%.
The command's own analysis of the top (top-signoff-8) still reads 2.67% and
3.65%, with each lane's current on the line of its supply pins' middles.
