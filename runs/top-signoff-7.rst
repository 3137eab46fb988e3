top-signoff-7
=============

The whole sign-off of the base top on top-eco-5's database, with the
partitions' sign-offs of lane-signoff-6 and tracker-signoff-5 beside it,
with its figures recorded (runs/signoff.csv now holds this run's top
figures).

- Command: ``signoff run signoff/lrc_scrub.toml --record -j 10`` (signoff
  1.6d), 27 minutes, beside flat IR, the top's scan check and the hand-off
  views.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.6696 % (at most 2), 18.7 mV at u_lane2 (75.957, 34.986)
         fail drop/VSS: 3.6461 % (at most 2), 25.5 mV at u_lane3 (194.277, 35.37)
   PASS  lvs          7 of 7 items passed, 860 s
   PASS  drc          3 of 3 items passed, 1563 s
   OPEN  levels       1 of 2 items passed
         fail lrc_tracker: build/signoff/lrc_tracker-base/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN lrc_scrub-base (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +12.2 ps (func, SS, ``u_ingress.count[0]`` to a coefficient
clock gate's enable), hold +10.0 ps (FF), port skew 28.8 ps at SS against
47.15 ps, clock slew 49.5 ps at TT against 60, data slew at most 256.5 ps,
engine power 333.2 mW, 12,623 timed endpoints, cell area 2,012.6 um2, wire
138,660 um.

Both open items are listed in signoff/pending: the top's IR as the command
judges it reads as in top-signoff-6 (the same grid; flat-ir-5 passes), and
the level check follows the tracker's OPEN verdict (its slew,
tracker-signoff-5). Every other item passes, DRC and LVS on the ECO's new
layout among them.
