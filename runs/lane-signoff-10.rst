lane-signoff-10
===============

The lane of both revisions built again from an empty build folder on the
commits that set the tracker's outline again and add the front run
(d7a88c0, 95aecad; the lane's RTL, outline and pin map are those of
lane-signoff-9), ``make REVISION=base NUM_CORES=6 ROUTE_CORES=6`` and
``make REVISION=final NUM_CORES=4 ROUTE_CORES=4`` with ``place-lrc_lane
cts-lrc_lane route-lrc_lane final-lrc_lane eco-lrc_lane views-lrc_lane``,
the two side by side. Each revision took 21 to 31 minutes from placement
to views. Then ``signoff run signoff/lrc_lane.toml --record -j 2`` and
``signoff run signoff/lrc_lane-final.toml --record -j 2`` after ``make
final-src``.

.. code-block:: text

   base   [INFO FLW-0971] ECO before: worst setup 31.1 ps, hold 7.9 ps; 0 slew, 0 capacitance violations
   final  [INFO FLW-0971] ECO before: worst setup 17.8 ps, hold 8.4 ps; 0 slew, 0 capacitance violations

   base   setup_slack_ns=0.031696 hold_slack_ns=0.007853 ir_drop_pct=0.596 clock_skew_ns=0.0267 power_mw=76.524
   SIGNOFF PASS lrc_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   final  setup_slack_ns=0.013246 hold_slack_ns=0.008422 ir_drop_pct=0.416 clock_skew_ns=0.0368 power_mw=76.736
   SIGNOFF PASS lrc_lane-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures match lane-signoff-7 and lane-signoff-9, so the lane's layout
repeats exactly from its committed sources. The final revision's bench in
this sign-off ran on the final sources with the front run.
