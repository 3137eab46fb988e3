tracker-direct-16
=================

A trial on a copy of tracker-route-13's placed database (flow variant of its
own, same RTL and flow but for the clock tree's settings): the tree built
again with every clock gate of at most 16 registers driving them itself
(``CTS_GATE_DIRECT = 8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L``) and no
non-default rule on the trees (``-apply_ndr none``), then global routing with
the flow's repair, four threads.

Cause, from tracker-route-14: after its sixth pass 213 of 377 markers lay in
one 10 x 10 um window at the west edge and 101 in a second. Each of the 48
slot rows' arrival gates has a copy at the same group centres there (16 and
8 registers), and each copy's tree is a root BUFx12 of fanout two beside the
gate and two or three cluster buffers, so the window held 72 BUFx12 for 86
flip-flops and 76% cell area. The gates' root nets carried the tree's double
spacing.

.. code-block:: text

   [INFO FLW-0940] 302 clock gates drive their registers directly, 1074 tree buffers removed
   [INFO FLW-0957] leaf groups: 990, clock pins 207.2 to 343.4 ps, mean 322.5
   [INFO FLW-0958] pass 2: 3 stages before 3 leaf groups, 22.0 ps a stage; clock pins 310.9 to 343.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-route-13
     - this trial
   * - clock-tree BUFx12 and leaf stages (4_cts)
     - 2,105
     - 1,210
   * - 10 x 10 um windows above 65% cell area, fullest (4_cts)
     - 15, 75.7%
     - 1, 68.8%
   * - the west-edge windows (x 10-20 um, y 40-50 and 90-100 um)
     - 75.7%, 68.8%
     - 61.8%, 58.3%
   * - register clock pins after the leaf stages, SS estimate (ps)
     - 317.8 to 356.3
     - 310.9 to 343.4
   * - global route: setup (SS), hold (FF) (ps)
     - +10.6, +6.5
     - +10.1, +8.9
   * - global route: cells, utilization, wire (um), overflow
     - 39,496, 52.5%, 430,358, none
     - 38,324, 50.9%, 436,491, none

The trial's global route is the base tracker's next detailed route
(tracker-route-15): the flow takes both settings
(``flow/lrc_tracker/config.mk``). Whether the route converges faster only
the whole route can show. A variant with the non-default rule removed alone
left every density figure as it was (0.6 ps and 2.2 ps of slack apart).
