tracker-route-13
================

The base tracker with its record queue, from tracker-route-12's placed
database, with its clock tree and global route built again after a change
to the tree's balancing (``cts_leaf_balance.tcl``), six threads (the
flow's ``cts`` and ``grt`` in a variant folder, then copied to the base
folder).

Cause, from tracker-route-12: the input ports' registers (``request_*``)
hang on the tree below the request clock gate, an LVT ICGx1. The reference
of the ports' budgets is the mean arrival; against it these registers came
21 ps early at SS and 44 ps late at FF, since the LVT gate scales between
the corners unlike the tree's SLVT buffers. Hold at FF then took three
delay cells (186 ps at SS) on each port path, which missed setup at SS by
up to 18 ps:

.. code-block:: text

   tracker-route-12, estimated after a global route of its database:
   fast, hold:  launch reference 193.6 ps, request_coef[16] clock 237.7 ps (u_request_gate.u_icg ICGx1_ASAP7_75t_L)
   slow, setup: launch reference 341.1 ps, request_coef[16] clock 319.8 ps, slack -3.5 ps
   flow report: 5_1_grt slow setup -18.0 ps (TNS -243.3)

Fix: the tree's balancing already puts the memories' gates on the SLVT gate
of CTS_MACRO_GATE for the same reason; it now does so for every gate with
an input port's register below it.

.. code-block:: text

   [INFO FLW-0959] 3 clock gates of input-port registers on ICGx4_ASAP7_75t_SL
   [INFO FLW-0958] pass 1: 199 stages before 170 leaf groups, 21.8 ps a stage; clock pins 317.8 to 356.3 ps
   5_1_grt slow: setup 10.6 ps, hold 24.1 ps
   5_1_grt fast: setup 126.5 ps, hold 6.5 ps
   5_1_grt slow: insertion 309.1 to 362.3 ps, mean 334.6, over 9646 register clock pins
   [INFO RSZ-0032] Inserted 115 hold buffers.
   global route: 430,358 um, no overflow, M3 the most used at 68.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-route-12
     - tracker-route-13
   * - global route setup at SS (ps)
     - -18.0 (TNS -243.3)
     - +10.6
   * - global route hold at FF (ps)
     - +10.0
     - +6.5
   * - cells after global routing
     - 39,629
     - 39,496

This is the base tracker's database for its detailed route.
