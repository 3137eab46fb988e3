tracker-signoff-2
=================

The tracker's second whole sign-off, on the database of tracker-route-2
(after its ECO), with the SRAM clock gates of d8ceb97, the denser macro
supply and the repair margins of 9f7a1ee.

- Command: ``signoff run signoff/lrc_tracker.toml -j 8`` (signoff 1.6d),
  23 minutes, on a machine shared with the top's runs.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 1 ...: inst:u_context.u_context_low.u_macro
         and u_context.high_read[0] at 76.540 147.912 um
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for lrc_tracker-base: run once
         with --record, and commit it
   SIGNOFF FAIL lrc_tracker-base (not signed off): 26 passed; failed: routing, record;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures: setup +13.3 ps (SS), hold +5.9 ps (FF), 40,221 timed endpoints,
power 14.0 mW (25.1 mW in tracker-signoff-1, before the SRAM clock gates),
cell area 7,486.8 um2, die 14,294 um2, wire 294,830 um. IR drop 0.45% VDD
(3.12 mV at u_retire.u_queue.u_macro) and 0.60% VSS (4.19 mV at
u_context.u_context_low.u_macro), against 2.22% and 2.01% before and a limit
of 1%.

Against tracker-signoff-1, three of its five misses are closed: IR drop
(SRAM clock gates and macro straps at 0.54 um), setup (setup margin 10 ps
for the input ports; the one reg-to-reg miss of the rebuilt tracker went by
the ECO) and slew at FF (slew margin 10 ps). Open, in signoff/pending:

- routing: the same M4 spacing marker at the same SRAM pin as before, left
  by the detailed router after 64 iterations;
- record: this run was made without ``--record``.
