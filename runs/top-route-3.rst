top-route-3
===========

The top built again from synthesis against the rebuilt tracker's views
(tracker-route-3) and the lane's views (lane-route-2), with the flow of
commit 603ecb3: the design's slew limit of 320 ps in the top's constraints,
which holds the partitions' pins too, and slew and capacitance repair with
20% of the limit in hand. 8 threads; ``make final-lrc_scrub`` started the
flow again from synthesis once the constraints had changed (08:38), and
detailed routing ended at 09:42.

- Placement repair (3_4) found 3 slew violations; the repair at global
  route found 41 and inserted 50 buffers in 39 nets, then 257 hold buffers.
- Global route: no overflow (8.6% of the resources used, 154,002 um).
- Detailed route: 0 violations in five passes, 42 minutes on 8 threads,
  134,000 um of wire and 110,898 vias, peak 14.1 GB.

The path of top-route-2's setup miss, from ``scan_in[11]`` to the tracker's
``scan_in[1]``, now runs through two BUFx16f and read -22.3 ps at global
route (estimated), against -68.1 ps before; repair_timing stopped at
-26.25 ps on it (RSZ-0062). Extracted, it passes (below).

Final report (extracted parasitics, functional constraints):

.. code-block:: text

   6_final, lrc_scrub.func.sdc, extracted parasitics
     slow: setup 18.4 ps (TNS 0.0), hold 3.6 ps (TNS 0.0)
     fast: setup 189.1 ps (TNS 0.0), hold -2.6 ps (TNS -17.0)
     slow: insertion 349.5 to 412.3 ps, mean 381.9, over 2765 register clock pins
     cells 11146 (SLVT 11.0%), cell and tap area 1984.2 um2, utilization 74.5%

Hold at the fast corner missed by 2.6 ps (TNS -17.0 ps) before the ECO,
against -15.1 ps (TNS -106.3 ps) in top-route-1. The ECO (top-eco-2)
followed.
