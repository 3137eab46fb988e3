top-eco-5
=========

The base top's scripted ECO (``make eco-lrc_scrub``, seven threads) from the
routed database before any ECO, on the lanes' views of lane-signoff-6 and
the tracker's views of tracker-signoff-5's database (route-9 with the
swaps), with the clock stages of top-eco-4 and the input-port hold margin
on the scan inputs alone (``ECO_PORT_HOLD_PORTS = scan_in*``). Three passes,
each routed to 0 violations:

.. code-block:: text

   swaps:  ECO: 0 cells swapped; worst setup 6.7 ps, hold -16.3 ps
   pass 1: ECO against the repair's earlier arrivals: worst setup 6.7 ps, hold -40.4 ps
           ECO: clock stage eco_clock_u_lane1_clk_0_4815 (BUFx16f_ASAP7_75t_SL) in front of u_lane1/clk, after clock_stage_1620
           ECO: clock stage eco_clock_u_lane3_clk_0_4816 (BUFx16f_ASAP7_75t_SL) in front of u_lane3/clk, after clock_stage_1614
           ECO: clock stage eco_clock_u_tracker_clk_0_4817 (BUFx16f_ASAP7_75t_SL) in front of u_tracker/clk, after clock_stage_1602
           ECO after the clock stages: worst setup 6.7 ps, hold -30.7 ps
           ECO after repair: worst setup 6.7 ps, hold 10.0 ps
           ECO: 3377 nets of cells beside the edited ones routed again
           ECO: 703 cells added, 0 resized or moved, 4511 nets to route again
           grid built again: shapes below M7 unchanged, 350 M7 straps changed
   pass 2: ECO before: worst setup 12.0 ps, hold 5.6 ps; 15 cells added, 396 nets to route again
   pass 3: ECO before: worst setup 11.9 ps, hold -0.1 ps; 14 cells added, 350 nets to route again
   finish report: tns 0, worst slack +12.21 ps

The sign-off command's timing and electrical groups on the finished
database (``signoff run signoff/lrc_scrub.toml --only timing,electrical -j
6 --out build/signoff/eco5-lrc_scrub``), 2 minutes:

.. code-block:: text

   PASS  parasitics, electrical, slack, corners, exceptions, clocks, constrained, sdc
   SIGNOFF PARTIAL lrc_scrub-base (not signed off): 8 passed
   setup/func/SS 0.012206 ns, u_ingress.count[0]$_SDFF_PN0_/QN to u_coef_table.g_entry[21].u_gate.u_icg/ENA
   hold/func/FF 0.010048 ns, u_ingress.arrival[26]$_DFF_P_/QN to u_ingress.arrival[34]$_DFF_P_/SI
   port_skew/func/SS 0.028806 ns (at most 0.04715); FF 0.024567 ns
   clock slew/func/TT 49.506 ps (at most 60); data slew at SS 256.5 ps at worst (at most 320)

Flat timing on the same netlists is flat-timing-7. Each pass routes again
the nets of the cells beside the edited ones, and pass 3 began at -0.1 ps
of hold after pass 2's route: the repair holds 10 ps in hand, and a pass's
route moves the wires of its neighbours too.
