top-eco-3
=========

The base top's scripted ECO (``make eco-lrc_scrub``, eight threads) on the
views of the restitched lanes (lane-signoff-6) and of tracker-signoff-4.
The ECO starts again from the routed database before any ECO
(5_route.pre_eco.odb), so the dummy-load removal and the grid of top-ir-d
come in through its own steps.

.. code-block:: text

   pass 1: ECO before: worst setup 10.8 ps, hold -13.8 ps; 0 slew, 0 capacitance violations
           5 dummy loads removed (clock_cluster_2_net)
           ECO after repair: worst setup 10.8 ps, hold 10.0 ps
           561 cells added, 1 resized or moved, 877 nets to route again; router at 0 violations
           grid step: 4 M8 row straps split between VDD and VSS; shapes below M7 unchanged
   pass 2: ECO before: worst setup 17.4 ps, hold 3.3 ps
           38 cells added, 73 nets to route again; router at 0 violations
   pass 3: ECO before: worst setup 16.6 ps, hold 6.2 ps
           2 cells added, 4 nets to route again; stopped in its detailed route at landing

The database of pass 2 (finished, GDS written) stands. The sign-off
command's timing and electrical groups on it (``signoff run
signoff/lrc_scrub.toml --only timing,electrical -j 3``):

.. code-block:: text

   PASS  parasitics, electrical, slack, corners, exceptions, clocks, constrained, sdc
   SIGNOFF PARTIAL lrc_scrub-base (not signed off): 8 passed
   setup +16.6 ps, hold +6.2 ps, clock skew 54.3 ps, port skew 27.6 ps, clock slew 46.0 ps

   flow's final report: cells 12122 (SLVT 12.1%), insertion 390.8 to 445.1 ps at SS

Flat timing on these netlists (``make flat-timing``, flat-timing-5):

.. code-block:: text

   ok    slow func  setup               12.26
   ok    slow func  hold                29.66
   ok    slow func  skew                68.14
   ok    slow func  insertion_max      480.95
   ok    fast func  skew                70.25
   FAIL  fast func  hold                -5.29   scan_in[1] -> u_coef_table.g_entry[27].stored[2]$_DFF_P_/SI
   FLAT TIMING FAIL

The one flat miss is the scan input path of flat-timing-4. The input delay
of scan_in counts from the register whose clock arrives nearest the mean:
in the top's own analysis a top register, in the flat one a lane register
about 70 ps earlier than the coefficient table's gated clock, so the top's
repair sees about 15 ps more hold on that path than flat timing does. DRC,
LVS, IR and the rest of the sign-off were not run on this database.
