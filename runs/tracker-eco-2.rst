tracker-eco-2
=============

The scripted ECO (``make eco-lrc_tracker``, base revision) on
tracker-route-9's routed database, fourteen threads in the first run and
nine in the second.

Threshold swaps (eco.tcl), read against the final extraction:

.. code-block:: text

   ECO: worst setup -3.1 ps, hold 3.6 ps before
   ECO pass 0: 8 paths under 5 ps, 25 cells one step faster, worst setup 7.6 ps
   ECO: 25 cells swapped; worst setup 7.6 ps, hold 3.6 ps after

The repair pass (eco_repair.tcl) then read 28 slew violations (SS and FF)
on the routed wires and buffered them:

.. code-block:: text

   ECO before: worst setup 7.6 ps, hold 3.6 ps; 28 slew, 0 capacitance violations
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
   ECO after repair: worst setup 7.6 ps, hold 3.6 ps; 0 slew, 0 capacitance violations
   ECO: 10 cells added, 0 resized or moved, 16 nets to route again

The detailed route of the changed nets stopped in its first pass, about 22
minutes in, at 60%:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slots.g_row\[30\].arrival_bits\[32\]$_DFF_P_/SE does not have access point

That flip-flop is not among the changed cells, and its nets were not among
the 16. The repair pass now also routes again the nets of every cell within
1 um (0.3 um across rows) of an edited cell (FLW-0984, 360 nets here, 376
in all), and the second run stopped on the same pin, at the same point (31
minutes, nine threads). A third run on a copy of the database, with the
router's ``-min_access_points 6`` (``ECO_DRT_ARGS``), stopped there too (37
minutes, eight threads).

What was read and tried:

- The router's pin access alone (``pin_access``) gives that SE pin an access
  point on the route before the ECO, on the database with the swaps, and
  after the ECO's placement of the ten buffers; no standard cell's pin is
  left without one in any of the three.
- Nothing new abuts the flip-flop: the nearest new buffer (``wire7927``)
  stands two rows above it.
- In the router's source, DRT-1231 is raised when none of a pin's access
  points lies inside the routing window that holds the pin's global-route
  pin, so in the ECO's route that pin's access point and its global-route
  pin fall in different windows. Why that happens here, and did not in the
  first route, was not found.

Not fixed by threshold swaps: the FF misses are on a 53-load net driven by
``place5833`` (BUFx6f, LVT), and the SLVT swap moves its worst pin only from
331.8 to 328.5 ps at FF (the wire dominates); the SS misses are on the
enable net of slot row 44's arrival clock gates, whose driver (OA21x2) is
already SLVT and has no larger size.

The database keeps the swaps, with every route as it was, and was finished
again (fill, extraction, GDS); tracker-signoff-5 signs it.
