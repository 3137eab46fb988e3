top-eco-4
=========

The base top's scripted ECO (``make eco-lrc_scrub``, six threads) from the
routed database before any ECO, on the lanes' views of lane-signoff-6 and
the tracker's views of tracker-route-9 (before its ECO), with two new
steps: one clock stage in front of lane 1's, lane 3's and the tracker's
clock pins (``ECO_CLOCK_STAGES``), and the input ports' hold repaired
against arrivals 20 ps earlier on every input (``ECO_PORT_HOLD_MARGIN``).
Stopped in its second pass.

.. code-block:: text

   pass 1: ECO before: worst setup 10.6 ps (after the swaps), hold -37.5 ps against the repair's earlier arrivals
           clock stages eco_clock_u_lane1_clk_0, eco_clock_u_lane3_clk_0, eco_clock_u_tracker_clk_0 (BUFx16f_ASAP7_75t_SL)
           ECO after repair: worst setup 5.6 ps, hold 10.0 ps
           708 cells added, 4560 nets to route again (3414 of them beside edited cells); router at 0 violations
   pass 2: ECO before: worst setup -26.5 ps, hold 3.5 ps

The flow's finish report after pass 1 read -9.36 ps on its worst path:
``reverify_ready`` through two hold buffers that the port margin had put on
it (``hold5312``, ``hold5109``, 61 ps), then the input buffer and four gates
to ``u_reverify_egress.g_entry[5].u_gate.u_icg/ENA``. A hold repair does
not give setup back, so the run was stopped, and the margin now applies to
the scan inputs alone (``ECO_PORT_HOLD_PORTS = scan_in*``), where flat
timing found the miss. top-eco-5 is the ECO run again with it.
