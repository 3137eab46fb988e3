tracker-final-6
===============

The final revision's tracker on the RTL of 1cbeb1a (a listed localization
keeps its candidates in its slot row and reads only its tag beside its lane
work), two threads: synthesis, floorplan, placement, the clock tree, global
routing (``make REVISION=final place-lrc_tracker cts-lrc_tracker``, the
flow's ``grt``).

.. code-block:: text

   synthesis: 39,810 cells, 6,161.8 um2 (39,324 and 6,079.2 um2 before)
   3_place: worst slack -5.6 ps, core 13764.8 um2, utilization 50.7%
   [INFO FLW-0955] 108 clock gates copied into 247 more for local groups of at most 60 um
   [INFO FLW-0959] 3 clock gates of input-port registers on ICGx4_ASAP7_75t_SL
   4_cts slow: insertion 300.6 to 335.2 ps, mean 314.8, over 9955 register clock pins
   4_cts cells 42522 (SLVT 13.0%), cell and tap area 7333.6 um2
   [INFO RSZ-0038] Inserted 154 buffers in 55 nets.
   [ERROR GRT-0183] Net u_records.g_held\[30\].held_clk_copy1: heap underflow during 3D maze routing.

Placed at 50.7% against 55% (50.4% before the change). The global route
stopped in the incremental route after the slew repair, on a clock net of
a record-holding register's gate copy: a fault of the installed global
router's 3D maze routing (heap underflow), which later router versions
recover from by keeping the affected edges' routes. No global route of this
RTL exists yet; the final tracker's last global route (tracker-final-5) is
of the RTL before the change.

The net is two pins: the gate copy ``u_records.g_held[30].u_gate.u_icg_copy1``
(ICGx1) at (66.69, 35.91) um and the buffer of its tree at (66.69, 34.29)
um, one row below. A trial that replaced a failing incremental route with a
full global route (not committed) stopped in the full route's 3D maze
routing too (GRT-0187, node shift), so the fault follows the net's place
and the clock nets' layer range (M3 and up), not the incremental route.
