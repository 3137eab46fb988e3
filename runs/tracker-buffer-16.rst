tracker-buffer-16
=================

A trial on a copy of tracker-route-13's placed database: the clock tree of
tracker-direct-16 (gates of at most 16 registers without the builder's
tree, no non-default rule), with one BUFx12 between each such gate and its
registers, at the registers' centre (``CTS_GATE_BUFFER``), then global
routing with the flow's repair on five threads.

Cause, from tracker-route-15: the direct gates' clock nets reached 97 ps of
slew at TT against 60, following the span of their registers. A cluster
buffer of the builder's trees drives a net of that size under 40 ps.

.. code-block:: text

   [INFO FLW-0940] 302 clock gates drive their registers directly or through one buffer (302), 1074 tree buffers removed
   [INFO FLW-0958] pass 1: 141 stages before 114 leaf groups, 22.1 ps a stage; clock pins 310.4 to 343.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-route-13
     - tracker-direct-16
     - this trial
   * - clock-tree BUFx12 and leaf stages (4_cts)
     - 2,105
     - 1,210
     - 1,141 and 302 gate buffers
   * - 10 x 10 um windows above 65% cell area, fullest (4_cts)
     - 15, 75.7%
     - 1, 68.8%
     - 3, 69.1%
   * - the west-edge windows (x 10-20 um, y 40-50 and 90-100 um)
     - 75.7%, 68.8%
     - 61.8%, 58.3%
     - 68.5%, 60.6%
   * - global route: setup (SS), hold (FF) (ps)
     - +10.6, +6.5
     - +10.1, +8.9
     - +9.1, +8.6
   * - global route: cells, utilization
     - 39,496, 52.5%
     - 38,324, 50.9%
     - 38,587, 51.2%

Worst clock slew at TT on the global route's estimate (an own query of
every clock net's worst sink): 53.3 ps on a gate buffer's net, against 96.8
routed for the direct gates. On tracker-route-15 the routed slew of the
builder's BUFx12 nets came out 0.98 times the estimate on average and 1.17
at most. The flow takes the buffer (``flow/lrc_tracker/config.mk``), and the
trial's global route is tracker-route-16's.
