tracker-signoff-4
=================

The whole sign-off of the tracker at the RTL of 458e3d5 with the tree of
tracker-cts-3, routed in tracker-route-8, with the routed ECO's threshold
swaps (tracker-eco-1) and finished again from them, with its figures
recorded (runs/signoff.csv now holds this run's tracker figures).

- Command: ``signoff run signoff/lrc_tracker.toml --record -j 4`` (signoff
  1.6d), 38 minutes, beside the top's ECO and the final top's route.
- Views: ``make views-lrc_tracker`` from the same final database, one corner
  a run.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 16 pins over; worst u_slots.g_row[16].u_arrival_gate.u_icg_copy2/ENA 0.368 ns (at most 0.32)
         fail slew/shift/SS: 16 pins over; worst u_slots.g_row[16].u_arrival_gate.u_icg_copy2/ENA 0.368 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL lrc_tracker-base (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +10.1 ps (func, SS), hold +3.3 ps (FF, scan_in[0] to a
slot row's SI), clock skew 36.1 ps, port skew 18.5 ps, 41,601 timed
endpoints, power 17.23 mW, cell area 7,376.0 um2, wire 336,816 um. IR:
0.31% VDD and 0.32% VSS (at most 1%), worst at u_context.u_context_low.

The one miss is the slew of the arrival clock gates' enable nets that
tracker-eco-1 found: its repair needs a detailed route again, which on the
tracker costs as much as the first route. The flow now repairs slew on the
global route with 20% in hand before detailed routing (drt_slew.tcl), which
on this build's global route leaves the worst of these pins at 254.7 ps; the
base tracker's next route takes it.

Utilization on the same databases (``scripts/check_utilization.py`` with
the placed database of tracker-place-6 and this run's final database, run
again on 2026-12-25 to record its lines):

.. code-block:: text

   PASS  utilization 48.92% placed, at most 55%
   info  utilization 56.02% routed, not judged
   PASS  SLVT 6139 of 42586 cells (14.4%) routed, at most 28%
