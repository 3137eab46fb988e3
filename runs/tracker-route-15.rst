tracker-route-15
================

The base tracker on the RTL with the record queue: tracker-direct-16's
global route (clock gates of at most 16 registers driving them directly,
no non-default rule on the trees) taken through the pre-route slew repair,
detailed routing on 11 threads, finishing, the routed ECO and the hand-off
views, then ``signoff run signoff/lrc_tracker.toml --record -j 4``.

Detailed routing ended clean in 16 min 40 s (peak 9.8 GB), where
tracker-route-14 on the builder's gate trees had 76 markers left after
twelve passes and 5 h 10 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15139.
   [INFO DRT-0199]   Number of violations = 2110.
   [INFO DRT-0199]   Number of violations = 1339.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:28:00, elapsed time = 00:16:40, memory = 8371.68 (MB), peak = 9831.39 (MB)

After the routed ECO (5 cells one threshold step faster, no hold, slew or
capacitance repair), on the final extraction:

.. code-block:: text

     slow: setup 10.0 ps (TNS 0.0), hold 23.3 ps (TNS 0.0)
     fast: setup 132.3 ps (TNS 0.0), hold 4.5 ps (TNS 0.0)
     slow: insertion 299.6 to 336.0 ps, mean 318.1, over 9646 register clock pins
     fast: insertion 188.0 to 218.5 ps, mean 204.2, over 9646 register clock pins
     cells 38554 (SLVT 10.5%), cell and tap area 6771.7 um2, utilization 51.2%

Sign-off (SIGNOFF FAIL, 26 groups passed) failed on two groups:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1227 s
           fail slew/func/TT: 96.837 ps (at most 60), u_slots.g_row[5].arrival_bits[25]$_DFF_P_/CLK; 2381 of 9646 pins over
   FAIL  electrical   13 of 14 items passed, 655 s
           fail pending/slew/*: nothing fails under the pending row lrc_tracker:electrical:slew/*: remove the row

The signal slew that the pending row listed now passes, and the row goes.
The clock slew is the direct gates': on the signed-off extraction at TT
(an own query of every clock net's worst sink slew), 179 of the 302 direct
gates are over 60 ps, and their slew follows the span of their registers:

.. list-table::
   :header-rows: 1

   * - ICGx3 gates by span of registers
     - gates
     - mean, worst slew at TT (ps)
   * - 20 to 30 um
     - 2
     - 37.6, 43.1
   * - 30 to 40 um
     - 25
     - 45.2, 50.8
   * - 40 to 50 um
     - 45
     - 61.5, 79.2
   * - 50 to 60 um
     - 101
     - 81.4, 96.8

The builder's cluster buffers (BUFx12) stay under 40 ps on all but two
nets. The flow therefore puts one BUFx12 between each small gate and its
registers (``CTS_GATE_BUFFER``), which tracker-route-16 takes up.
