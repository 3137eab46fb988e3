tracker-route-11
================

The base tracker of commit a47b09b (RTL before the record queue) with
clock-gate copies for register groups of 60 um: the clock-tree and
global-route databases of tracker-clone-60, which the flow of this commit
reproduces, then the flow's ``route`` on thirteen threads, beside two-thread
runs of the top and the final tracker. Global route: setup +10.4 ps, hold
-1.1 ps at FF, no overflow (tracker-clone-60). The pre-route slew repair
with 35% in hand:

.. code-block:: text

   [INFO FLW-0980] before detailed routing: 0 slew, 0 capacitance violations, worst setup 10.4 ps, hold 2.0 ps
   [INFO RSZ-0038] Inserted 201 buffers in 105 nets.
   [INFO FLW-0981] after the repair with 35% in hand: 0 slew, 0 capacitance violations, worst setup 8.6 ps, hold 1.1 ps

.. list-table::
   :header-rows: 1

   * - Pass
     - tracker-route-10 (40 um copies)
     - this run (60 um copies)
     - elapsed
   * - 0
     - 23,717
     - 22,127
     - 19 min 41 s
   * - 1
     - 4,780
     - 4,964
     - 31 min 44 s
   * - 2
     - 3,931
     - 3,693
     - 28 min 19 s
   * - 3
     - 979
     - 1,027
     - 24 min 50 s
   * - 4
     - 594
     - 564
     - 21 min 10 s
   * - 5
     - 426 (stopped)
     - 379
     - 16 min 14 s
   * - 6 to 9
     -
     - 336, 274, 206, 116
     - 18 to 19 min each
   * - 10 to 12
     -
     - 40, 16, 16
     - 12 min 40 s, 22 min 14 s, 2 min 36 s

The route was stopped 4 h 35 min in, during its fourteenth pass with 16
violations, since the RTL had changed (record queue) and the run's
database could no longer be signed off against it. The markers of pass 10
sit where tracker-route-10's did: 20 of 40 in one 10 x 10 um window at
x 10 to 20 um, y 20 to 30 um, metal spacing on M3 between VDD and the root
nets of the slot rows' arrival clock gates and their copies
(``clknet_0_u_slots.g_row[46].arrival_clk_copy4`` and others). There the
tree buffers fill 17 to 18% of the cell area and the gates 6%, against
about 1% elsewhere (cell density of the global-route database). The 60 um
copies took the count down faster from pass 5 on but left the same spot.
