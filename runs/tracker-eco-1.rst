tracker-eco-1
=============

The scripted ECO (``make eco-lrc_tracker``) on tracker-route-8's routed and
finished database (base revision), on eight threads.

Threshold swaps (eco.tcl), read against the final extraction:

.. code-block:: text

   31 cells swapped; worst setup 11.8 ps, hold 3.3 ps after (setup -0.9 ps before, SS)

The repair pass (eco_repair.tcl) then found 16 pins over the 320 ps slew
limit at SS on the routed wires, all of them enable pins of the slot rows'
arrival clock gates and their copies:

.. code-block:: text

   u_slots.g_row[16].u_arrival_gate.u_icg_copy2/ENA  320.0  368.0  -48.0 (VIOLATED)
   u_slots.g_row[16].u_arrival_gate.u_icg/ENA        320.0  367.8  -47.8 (VIOLATED)
   ...
   u_slots.g_row[44].u_arrival_gate.u_icg_copy3/ENA  320.0  320.0   -0.0 (VIOLATED)

The four nets (rows 16, 34, 12 and 44) fan out to nine to eleven gate pins
each, the gate and its copies. Three of their drivers are already SLVT
(OA21x2_ASAP7_75t_SL), so no threshold swap reaches them. On the global
route (5_1_grt, after the flow's repair) row 16's enable read 320.5 ps: the
setup repair that follows the slew repair there had left it at the limit,
and the routed wire added 15%.

The first run of the repair pass stopped on a missing variable
(``DETAIL_PLACEMENT_ARGS``, fixed in eco_repair.tcl). The second inserted 17
buffers on 10 nets and sent 27 nets to the detailed router, whose first pass
read all 528,847 guides and assigned tracks to 233,321 vertical wires
(tracker-route-8: 528,875 and 233,356) and after 53 minutes stood at 70%
with 2,804 violations, 80% with 3,890. The router keeps the routed nets'
wires in its first three passes, but each pass still works over the whole
block, so the ECO's route costs about as much as the first route (the top's
ECO beside it: first pass 30.2 minutes on four threads, against 31.7 for
its own route). The run was stopped, the database keeps the swaps, and the
tracker was finished again from it (``make final-lrc_tracker``); its 16
slew misses stay.

Trial of the new pre-route repair (flow/scripts/drt_slew.tcl, slew repair
on the global route with 20% in hand, before the detailed router), read on
the global-route databases without routing:

.. code-block:: text

   base  (tracker-route-8's 5_1_grt):  2 over 320 ps before; 11 nets, 22 buffers; 0 over after,
                                       worst enable pin 254.7 ps; setup -0.3 ps, hold 6.3 ps before and after
   final (tracker-final-1's 5_1_grt):  0 over before; 16 nets, 27 buffers; 0 over after;
                                       setup 5.4 ps, hold 9.2 -> 9.0 ps

With the routed wire 15% slower than the global route, 254.7 ps leaves
about 27 ps in hand. The setting is in the tracker's flow for both
revisions; the base database above was routed without it.
