lane-signoff-9
==============

The lane of both revisions built from an empty build folder on the commit
that gives ``make signoff`` its ``final-src`` step, with the steps and order
of ``make signoff`` for one level, 14 threads: ``make REVISION=base
place-lrc_lane cts-lrc_lane route-lrc_lane final-lrc_lane eco-lrc_lane
views-lrc_lane``, then ``make REVISION=final final-rtl`` and the same six
targets with ``REVISION=final``, then ``make final-src`` and ``signoff run
signoff/lrc_lane-final.toml --record -j 8`` (7 min 23 s). Before the
``final-src`` step, the same command on a checkout without build/final/src
stopped in ``design`` on "there is no file
build/final/src/designs/lrc_lane.json"; with it, ``design`` passed 14 of 14.

.. code-block:: text

   [INFO FLW-0971] ECO before: worst setup 17.8 ps, hold 8.4 ps; 0 slew, 0 capacitance violations
   PASS  design       14 of 14 items passed, 57 s
   PASS  bench        15 of 15 items passed, 326 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  rtl          6 of 6 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  crossings    2 of 2 items passed, 57 s
   PASS  frozen       3 of 3 items passed, 43 s
   PASS  placement    4 of 4 items passed, 13 s
   PASS  macros       7 of 7 items passed, 41 s
   figures: bench_throughput_pct=96.8 synth_cells=11936 setup_slack_ns=0.013246 hold_slack_ns=0.008422 timed_endpoints=8596 power_mw=76.736
   SIGNOFF PASS lrc_lane-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup, hold, cells and endpoints are those of lane-signoff-7. The base
lane's sign-off and the other levels were not run on this build.
