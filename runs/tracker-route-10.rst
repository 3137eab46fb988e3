tracker-route-10
================

The base tracker built from its sources at commit 9b86fe7, on the RTL with
the context write buffer's mend: synthesis, placement, clock tree and global
routing with the flow's repair on six threads, then the pre-route slew repair
with 35% in hand and detailed routing on thirteen threads, stopped after its
sixth pass (``DETAILED_ROUTE_END_ITERATION = 5``), then finishing and the
routed ECO (``make eco-lrc_tracker``), which routes the nets in the router's
last markers again.

.. code-block:: text

   3_place: worst slack 36.4 ps, cells 37150 (flops 9486, SLVT 8.1%), cell and tap area 6336.9 um2
   PASS  utilization 48.05% placed, at most 55%
   5_1_grt slow: setup 4.8 ps, hold 8.2 ps; fast: hold -5.3 ps (one endpoint)
   5_1_grt slow: insertion 344.4 to 389.8 ps, mean 368.1, over 9486 register clock pins
   global route: 430,562 um, no overflow, M3 at 68.9%
   [INFO FLW-0980] before detailed routing: 0 slew, 0 capacitance violations, worst setup 7.4 ps, hold -8.2 ps
   [INFO RSZ-0038] Inserted 179 buffers in 100 nets.
   [INFO FLW-0981] after the repair with 35% in hand: 0 slew, 0 capacitance violations, worst setup 7.4 ps, hold -8.2 ps

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after (tracker-route-9)
     - Violations after (this route)
     - Elapsed (this route)
   * - 0
     - 20,405
     - 23,717
     - 30 min 06 s
   * - 1
     - 3,572
     - 4,780
     - 42 min 20 s
   * - 2
     - 2,888
     - 3,931
     - 31 min 53 s
   * - 3
     - 276
     - 979
     - 27 min 49 s
   * - 4
     - 36
     - 594
     - 20 min 20 s
   * - 5
     - 31
     - 426
     - 16 min 50 s
   * - all
     - 0 after nine passes, 5 h 34 min
     - 426 after six passes, 2 h 49 min (28 h 38 min of processor time)
     -

The markers of the last pass sit in two spots: 156 within x 30 to 40 um,
y 20 to 30 um, and 129 within x 10 to 20 um, y 40 to 50 um, on M3 (176),
M4 (105), M2 (60) and M5 (50), many of them between the clock nets of the
slot rows' arrival gate copies (``clknet_0_u_slots.g_row[...].arrival_clk_copy``),
where the clock-gate copies of many slot rows meet (tracker-cts-5). They
name 220 signal nets.

Routed ECO, started and stopped:

.. code-block:: text

   [INFO FLW-0965] ECO: 69 cells swapped; worst setup 7.0 ps, hold -6.0 ps after
   [INFO FLW-0976] ECO: 220 signal nets in the router's markers
   [WARNING FLW-0977] ECO: slew repair after the hold repair stopped (RSZ-0074); the next pass reads it again
   [INFO FLW-0971] ECO after repair: worst setup 7.0 ps, hold -3.4 ps; 0 slew, 0 capacitance violations
   [INFO FLW-0973] ECO: 1 cells added, 0 resized or moved, 252 nets to route again
       Completing 60% with 4266 violations.   (ECO's detailed route, 13 min 18 s)

The ECO's detailed route of the 252 nets went through the whole block as a
first pass does and had 4,266 violations at 60% after 13 minutes, so its
passes could not end before this session's runs had to stop. It was
stopped there and its threads went to the top's detailed route
(top-route-9). The database before the ECO is kept in the build as
``5_route.pre_eco.odb``. No sign-off ran on this route.

Cause of the slow convergence, read on the routed database: the two spots
hold 74.9 and 81.6 um2 of cells in 10 x 10 um, against 48% placed over the
block, with 33 and 38 copies of the slot rows' arrival clock gates
(``u_arrival_gate.u_icg_copy3`` to ``copy5`` of most of the 48 rows) and 75
and 110 BUFx12 of the trees below them. The copies of every row's gate are
placed at the centres of the same register groups (``cts_clone_gates.tcl``),
so the rows' copies and their tree buffers pile up there. On the clock-tree
database each copy's gated net has a tree of three BUFx12 (``clkbuf_0`` and
the two ``clkbuf_1_*`` below it), 65 of them in each spot, and the second
spot adds 33 of the leaf-balance stages (``leaf_stage``). Spreading those
copies, or giving their small groups smaller trees, is the next change, to
be judged at global route and the first pass of detailed routing.
