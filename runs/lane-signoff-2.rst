lane-signoff-2
==============

The lane rebuilt from its sources on a new machine (commit ce723ff's lane
sources, which are those of lane-route-2) through placement, clock tree,
routing, fill and GDS in 47 minutes on 4 threads, and signed off whole with
the shift constraints of commit 17e66b2, whose scan-enable constant sits on
the flip-flops' SE pins: every one of the lane's 1,556 flip-flops is now
timed in shift, against 148 before.

- Command: ``signoff run signoff/lrc_lane.toml -j 4`` (signoff 1.6d),
  about 11 minutes.
- Flow report of the routed database (``6_final``, extracted parasitics):
  setup +32.6 ps and hold +28.2 ps at SS, setup +149.3 ps and hold +8.0 ps
  at FF; insertion 148.9 to 175.0 ps (mean 166.5) over 1,556 register clock
  pins at SS.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   figures: ... die_area_um2=7136.5 core_area_um2=6763.7 cell_area_um2=1513.4
   wire_length_um=60950 power_mw=76.573 period_ns=0.943 setup_slack_ns=0.032846
   hold_slack_ns=0.007957 timed_endpoints=7430 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS lrc_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal lane-signoff-1's, apart from 22 more timed endpoints
(7,430 against 7,408), which the shift mode's gated flip-flops add.

Flat timing of the lane alone (``scripts/flat_timing.py`` with the lane's
own constraints, one OpenSTA session a corner and mode) read setup +33.0 ps
and hold +28.2 ps at SS, hold +8.0 ps at FF, insertion up to 189.1 ps at SS
with the 5% late derate, and 30.5 ps of skew over the 1,556 flip-flops.
