tracker-final-2
===============

The final revision's tracker built from its sources at commit 9b86fe7, with
the context write buffer's mend and the localization list in the retiring
slots' rows: synthesis, placement, clock tree and global routing with the
flow's repair, two threads, then timing views from the global route for the
top (``make REVISION=final place-lrc_tracker cts-lrc_tracker``, the flow's
``grt``, ``views-early-lrc_tracker``). No detailed route.

.. code-block:: text

   3_place: worst slack 20.6 ps, cells 39864 (flops 9758, SLVT 9.4%), cell and tap area 6674.1 um2
   PASS  utilization 50.50% placed, at most 55%
   5_1_grt slow: setup -6.8 ps (TNS -6.8), hold 31.1 ps
   5_1_grt fast: hold 7.1 ps
   5_1_grt slow: insertion 332.3 to 364.6 ps, mean 346.1, over 9758 register clock pins
   global route: 464,735 um, no overflow (M3 at the most used)

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-final-1 (RTL before the mend)
     - tracker-final-2
   * - placed utilization
     - 52.78%
     - 50.50%
   * - flip-flops
     - 10,336 (generic synthesis)
     - 9,758
   * - global route setup, hold at FF (ps)
     - not recorded here
     - -6.8 (one endpoint), +7.1

The mend takes four entries out of the context write buffer and the
granted-stripe entries' localization state out of the retirement, so the
placed utilization falls by 2.3 points. The one setup miss on the global
route is for the routed ECO's threshold swaps.
