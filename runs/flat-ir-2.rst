flat-ir-2
=========

The own flat static IR analysis (``make flat-ir``, scripts/flat_ir.tcl) on
the final databases of every level: the top of top-eco-2, the lane of
lane-route-2 and the tracker of tracker-route-3, with the power tables of
top-signoff-3, lane-signoff-3 and tracker-signoff-3. The grid is the one of
top-eco-1, built again by the same script.

.. code-block:: text

   FLAT_IR POWER top=6.269 lane=76.573 x4 tracker=14.041 x1 total=326.601 mW missing=0 of 286667
   FLAT_IR LIMIT 3.0 % (top 2.0 %, partition 1.0 %)
   FLAT_IR VDD worst_drop_pct=2.14 worst_mv=15.00 at 173.6240 20.4420 u_lane3/g_local\[2\].u_bank.u_bank.u_macro
   FLAT_IR VSS worst_drop_pct=2.87 worst_mv=20.10 at 104.7920 20.8260 u_lane2/g_global\[1\].u_bank.u_bank.u_macro
   FLAT_IR PASS

The figures equal flat-ir-1's: the drop is set by the lanes' banks and the
grid, which did not change; the top's own power rose from the ECO's cells
only. About 6 minutes on two threads.
