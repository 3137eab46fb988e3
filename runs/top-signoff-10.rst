top-signoff-10
==============

``signoff run signoff/lrc_scrub.toml --record -j 4`` on top-eco-8, after
the partitions' sign-offs of the same build (lane-signoff-10,
tracker-route-17).

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.5089 % (at most 2), 17.6 mV at u_lane2 (75.957, 34.986)
         fail drop/VSS: 3.6497 % (at most 2), 25.5 mV at u_lane3 (194.277, 35.37)
   figures: synth_cells=7224 die_area_um2=61822 core_area_um2=60667 cell_area_um2=2018.4
            power_mw=331.68 setup_slack_ns=0.005798 hold_slack_ns=0.009481 timed_endpoints=12623
            clock_skew_ns=0.0584 port_skew_ns=0.0326 clock_slew_ps=36.9
   SIGNOFF OPEN lrc_scrub-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every group passed but ``ir``, whose miss stands in signoff/pending as on
the layouts of 7f76ff6 (2.67% VDD, 3.65% VSS in top-signoff-9). The top's
own timing, with the partitions as views, passes; flat timing of the same
build does not (flat-timing-9).
