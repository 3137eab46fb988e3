tracker-signoff-5
=================

The whole sign-off of the base tracker routed in tracker-route-9, with the
routed ECO's threshold swaps (tracker-eco-2; its slew repair could not be
routed) and finished again from them, with its figures recorded
(runs/signoff.csv now holds this run's tracker figures).

- Command: ``signoff run signoff/lrc_tracker.toml --record -j 7`` (signoff
  1.6d), 17 minutes, beside the top's ECO.
- Views: ``make views-lrc_tracker`` from the same final database, one corner
  a run.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 253 s
   OPEN  electrical   9 of 13 items passed, 299 s
         fail slew/func/SS: 6 pins over; worst u_slots.g_row[44].u_arrival_gate.u_icg_copy1/ENA 0.3321 ns (at most 0.32)
         fail slew/func/FF: 22 pins over; worst _49754_/A2 0.3318 ns (at most 0.32)
         fail slew/shift/SS: 6 pins over (the same pins)
         fail slew/shift/FF: 22 pins over (the same pins)
   PASS  slack        36 of 36 items passed, 304 s
   PASS  routing      6 of 6 items passed, 690 s
   PASS  clocks       10 of 10 items passed, 719 s
   PASS  drc          3 of 3 items passed, 906 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN lrc_tracker-base (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command reads OPEN rather than FAIL because signoff/pending lists the
slew miss. Figures: setup +6.6 ps (func, SS; -3.1 ps before the swaps), hold
+3.4 ps, port skew 18.1 ps at SS (at most 47.15), clock slew 26.0 ps at TT
(at most 60), 41,601 timed endpoints, power 17.23 mW, cell area 7,381 um2,
wire 336,900 um. IR: 0.31% VDD and 0.32% VSS (at most 1%), worst at
u_context.u_context_low.

The one miss is the slew of two nets that tracker-route-9 left over the
limit: its repair needs the routed ECO's detailed route, which stopped on
DRT-1231 (tracker-eco-2). The flow now repairs slew before detailed routing
with 35% in hand (tracker-slew-35), for the tracker's next route.
