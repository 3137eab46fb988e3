tracker-slew-35
===============

The pre-route slew repair (``drt_slew.tcl``) run on the base tracker's
global route (tracker-route-8's 5_1_grt, as tracker-route-9 began) in a
session of its own, first with 20% in hand, as in tracker-route-9, then
with 35%, to read the estimated slew of the pins that tracker-route-9 and
tracker-signoff-5 find over the 320 ps limit once routed. No detailed
route was run.

.. code-block:: text

   before detailed routing: 2 slew, 0 capacitance violations, worst setup -0.3 ps, hold 6.3 ps
   after the repair with 20% in hand: 0 slew, 0 capacitance violations, worst setup -0.3 ps, hold 6.3 ps
   after the repair with 35% in hand: 0 slew, 0 capacitance violations, worst setup -0.3 ps, hold 6.2 ps
   cells: 44,548 before, 44,570 after 20%, 44,701 after 35%

.. list-table:: worst rise slew, ps (global route estimates; routed: tracker-signoff-5's database, read by report_slews with its extraction)
   :header-rows: 1

   * - Pin
     - corner
     - 20% in hand
     - routed
     - 35% in hand
   * - ``u_slots.g_row[44].u_arrival_gate.u_icg_copy1/ENA``
     - SS
     - 254.7
     - 332.1
     - 59.8
   * - ``_49754_/A2`` (53 loads, ``place5833``)
     - FF
     - 237.2
     - 331.8
     - 51.4
   * - ``_49754_/A2``
     - SS
     - 241.9
     - 317.8
     - 65.3

The routed wires of these nets read 1.3 to 1.4 times the global route's
estimate, so 20% in hand left them over the limit. The tracker's flow now
repairs with 35% in hand (``DRT_SLEW_MARGIN``), which takes both nets below
66 ps on the estimate. It takes effect at the next detailed route of each
revision's tracker and has not been routed yet.
