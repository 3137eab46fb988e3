lane-final-2
============

The lane's final revision built again from its floorplan with the core grid
reaching 1 um from the banks (``PDN_MACRO_HALO = 1`` for ``REVISION=final``,
lane-final-1), three threads, then the views and the whole sign-off
(``signoff run signoff/lrc_lane-final.toml -j 2 --record``).

.. code-block:: text

   SIGNOFF PASS lrc_lane-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.021732 hold_slack_ns=0.008062 power_mw=76.784 cell_area_um2=1883.2 bench_throughput_pct=96.8

   static drop: VDD 0.34% (2.37 mV), VSS 0.42% (2.91 mV); lane-final-1: VDD 1.39%

   6_final, lrc_lane.func.sdc, extracted parasitics
     slow: setup 19.7 ps, hold 30.7 ps; fast: hold 8.1 ps
     slow: insertion 181.1 to 216.3 ps, mean 197.7, over 1845 register clock pins

Own checks on this build:

.. code-block:: text

   PASS  utilization 55.29% placed, at most 56%
   info  utilization 57.54% routed, not judged
   PASS  SLVT 1463 of 13344 cells (11.0%) routed, at most 28%
   PASS  build/lrc_lane/results/asap7/lrc_lane/final/6_final.odb: 146 pins, 0 partition places against flow/pins/lrc_lane.pins

The frozen check (ports, pins and outline against the base's final
database) passed within the sign-off. Scan shift through both chains of this
netlist (``make REVISION=final check-scan-lrc_lane``, run in the next session
on the same database, 49 s):

.. code-block:: text

   SCAN chain 0: 923 flops, 923 inverting stages, 923 stitched
   SCAN chain 1: 922 flops, 922 inverting stages, 922 stitched
   SCAN chain 0: 64 bits after 923 shifts, 0 wrong, inverted
   SCAN chain 1: 64 bits after 922 shifts, 0 wrong, true
   SCAN PASS
