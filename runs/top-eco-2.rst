top-eco-2
=========

``make eco-lrc_scrub`` on the routed top of top-route-3, flow of commit
9cba4ec (the routed ECO with repair_design after the hold buffers and the
router's marker nets routed again), 09:42 to 10:27 on 8 threads.

.. code-block:: text

   [INFO FLW-0960] ECO: worst setup 18.4 ps, hold -2.6 ps before
   [INFO FLW-0965] ECO: 0 cells swapped; worst setup 18.4 ps, hold -2.6 ps after
   [INFO FLW-0971] ECO before: worst setup 18.4 ps, hold -2.6 ps; 1 slew, 0 capacitance violations
   [INFO FLW-0976] ECO: 0 signal nets in the router's markers
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 26 nets.
   [INFO RSZ-0046] Found 88 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO FLW-0971] ECO after repair: worst setup 18.4 ps, hold 10.0 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0973] ECO: 116 cells added, 0 resized or moved, 231 nets to route again
   [INFO FLW-0981] grid built again: shapes below M7 unchanged, 0 M7 straps changed, clear of 37 signal segments on M7

The slew repair kept 20% of the limit in hand, so 26 nets under the limit
but within 20% of it got buffers too; the second repair_design, after the
hold buffers, found 3 more. Detailed routing of the 231 nets went from 1,521
violations after the first pass to 0 (about 12 minutes a pass on 8
threads), 134,040 um of wire and 111,776 vias.

Final report (extracted parasitics):

.. code-block:: text

   6_final, lrc_scrub.func.sdc, extracted parasitics
     slow: setup 17.2 ps (TNS 0.0), hold 6.6 ps (TNS 0.0)
     fast: setup 189.3 ps (TNS 0.0), hold 9.1 ps (TNS 0.0)
     slow: insertion 349.0 to 412.0 ps, mean 381.6, over 2765 register clock pins
     slow: insertion 92.3 to 228.8 ps at 5 macro clock pins
     fast: insertion 215.7 to 294.3 ps, mean 239.8, over 2765 register clock pins
     cells 11262 (SLVT 10.9%), cell and tap area 1992.7 um2, utilization 74.5%

The shift mode reads the same hold (+6.6 ps SS, +9.1 ps FF). The layout
picture ``lrc_scrub-final.png`` is of this database.
