tracker-route-17
================

The base tracker of the RTL at 95aecad (ten retirement places, 70 held
records, two-word re-verify requests; the base RTL is the same at d7a88c0)
laid out on the outline of tracker-place-7 from an empty build folder:
``make REVISION=base NUM_CORES=5 ROUTE_CORES=5`` with ``cts-lrc_tracker
route-lrc_tracker final-lrc_tracker eco-lrc_tracker views-lrc_tracker``
after the placement on four threads, then ``signoff run
signoff/lrc_tracker.toml --record -j 2``. Tree 4 min, global and detailed
route 23 min (detailed route 18 min 46 s), finishing 5 min, routed ECO and
its finishing 8 min, views 2 min. The clock tree and its settings are those
of tracker-route-16.

.. code-block:: text

   3_place   worst slack -9.4 ps, 39,230 cells, 49.96% placed
   4_cts     slow: setup 10.4 ps, hold -37.3 ps; fast: hold -21.4 ps
             slow: insertion 312.8 to 348.4 ps, mean 329.2, over 10655 register clock pins
             fast: insertion 197.9 to 221.9 ps, mean 209.4
   5_1_grt   slow: setup 5.5 ps, hold 32.2 ps; fast: setup 128.3 ps, hold 10.0 ps
   5_4_eco   [INFO FLW-0971] ECO before: worst setup 11.0 ps, hold 3.6 ps; 0 slew, 0 capacitance violations
             [INFO FLW-0974] ECO: no hold, slew or capacitance repair needed

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.354 % (at most 1), 2.48 mV at u_context.u_context_low.u_macro (86.915, 144.912)
         drop/VSS 0.246 % (at most 1), 1.72 mV at u_context.u_context_low.u_macro (86.915, 144.528)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: synth_cells=39880 die_area_um2=14771 core_area_um2=14235 cell_area_um2=7416.7
            power_mw=15.95 setup_slack_ns=0.009196 hold_slack_ns=0.003613 timed_endpoints=44592
            clock_skew_ns=0.0387 clock_slew_ps=59.4
   SIGNOFF PASS lrc_tracker-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run of the sign-off stopped in ``structure`` on the four constant
outputs ``rv_data[3:0]``: the two-word re-verify requests leave bits 3 to 0
of a request zero at the tracker's port, as the interface specification
gives them and as the top's configuration already listed. They are listed
in both tracker configurations now, with that reason, and the run above is
the second. The routed picture is runs/lrc_tracker-route.png, written by the
flow's final report.
