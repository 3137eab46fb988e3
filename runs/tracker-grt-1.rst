tracker-grt-1
=============

A trial on the clock-tree database of tracker-place-6: global routing with
less of M2 and M3 offered (layer adjustment 0.45 on each, against the
platform's 0.25 on every layer) and more of M4 to M6 (0.15), set in a
PRE_GLOBAL_ROUTE_TCL hook so that placement is unchanged. It ran beside the
flow's route and is not part of the flow.

Cause: in tracker-route-7's global route M3 carried 61% of its capacity and
M2 47%, while M4, M5 and M6 carried 22%, 21% and 4%. The first pass of
detailed routing left most of its violations on M2 and M3 (4,839
end-of-line keep-out on M2, 4,684 spacing on M3 of 25,879).

.. code-block:: text

   layer   demand (usage) without             with the adjustment
   M2      151,601 (47.0%)                    117,169 (51.2% of less)
   M3      274,856 (61.3%)                    216,116 (69.8% of less)
   M4       79,789 (22.5%)                    116,644 (29.4%)
   M5       67,368 (20.9%)                    125,557 (34.6%)
   M6        8,517 ( 3.8%)                     13,828 ( 5.5%)
   wire    423,430 um                         429,409 um (+1.4%), no overflow
   5_1_grt slow: setup 8.6 ps; fast: hold 4.5 ps
                                              slow: setup -2.8 ps (one endpoint); fast: hold 5.4 ps

First pass of detailed routing (this trial on four threads, stopped within
its first pass; tracker-route-7 on ten). Processor time is elapsed time
times threads:

.. list-table::
   :header-rows: 1

   * - Progress
     - tracker-route-7
     - this trial
   * - 30%
     - 5,866 at 7:20 (73 thread-minutes)
     - 4,790 at 11:22 (45 thread-minutes)
   * - 70%
     - 11,443 at 32:01 (320 thread-minutes)
     - 8,852 at 59:57 (240 thread-minutes)

At 70% of the first pass the trial left 23% fewer violations for 25% less
processor time. The later passes were not run, so the whole route's time
with this setting is not measured.
