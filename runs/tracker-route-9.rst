tracker-route-9
===============

The base tracker routed again from the global route of tracker-route-8's
build with the pre-route slew repair (``drt_slew.tcl``, 20% in hand),
fourteen threads, then finished (fill, extraction, final report) without
the routed ECO. The repair before detailed routing found 11 slew
violations against the limit less 20% and left none (FLW-0981), at worst
setup -0.3 ps and hold +6.3 ps on the global route.

.. code-block:: text

   pass    violations after   elapsed
   0       20,405             50 min
   1        3,572             57 min
   2        2,888             44 min
   3          276             27 min
   4           36             13 min
   5 to 7  31, 21, 21         37, 24, 26 min (guide-tile passes, about one thread)
   8 (stubborn tiles) 0       56 min
   total                      5 h 34 min, 54 processor-hours

The sign-off command's timing and electrical groups on the finished
database, before any ECO (``signoff run signoff/lrc_tracker.toml --only
timing,electrical -j 8``):

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst u_slots.g_row[44].u_arrival_gate.u_icg_copy1/ENA 0.3321 ns (at most 0.32)
   fail slew/func/FF: 22 pins over; worst _49754_/A2 0.3318 ns (at most 0.32)
   fail setup/func/SS: -0.003146 ns, lower_row_slot[0]$_DFF_P_/QN to u_records.record_beat$_SDFF_PN0_/D; 4 of 20320 endpoints miss
   figures: setup_slack_ns=-0.003146 hold_slack_ns=0.003402 timed_endpoints=41601

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-signoff-4 (route-8 and ECO swaps)
     - tracker-route-9 (no ECO)
   * - slew pins over 320 ps at SS
     - 16, worst 368 ps
     - 6, worst 332.1 ps
   * - slew pins over 320 ps at FF
     - 0
     - 22, worst 331.8 ps
   * - setup
     - +10.1 ps
     - -3.1 ps (4 endpoints)
   * - hold
     - +3.3 ps
     - +3.4 ps
   * - detailed route
     - 4 h 49 min
     - 5 h 34 min

The repair with 20% in hand brought the enable nets from 368 ps to 332 ps,
still over the limit: the routed wires of those nets came out slower than
the global route's estimate by more than 20%. The setup misses and the
remaining slew are for the routed ECO (``make eco-lrc_tracker``: threshold
swaps, then slew repair with its detailed route of the changed nets), which
was started and stopped at the end of the session; its database before the
ECO is kept as 5_route.pre_eco.odb. IR, DRC, LVS and the rest of the
sign-off were not run on this route.
