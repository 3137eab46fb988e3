tracker-route-7
===============

Detailed routing of tracker-place-6's global route (one site of cell
padding, RTL of 458e3d5, tree of tracker-cts-3) on ten threads, beside the
top's route on four.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after
     - Time (processor time)
   * - 0
     - 25,879
     - 1 h 04 min 26 s (10 h 18 min)
   * - 1
     - 5,535
     - 1 h 28 min 09 s (14 h 18 min)
   * - 2
     - 4,378
     - 1 h 06 min 51 s (10 h 51 min)
   * - 3
     - 634
     - 49 min 43 s (7 h 52 min)
   * - 4
     - 178
     - 29 min 31 s (2 h 56 min)
   * - 5
     - 57
     - 17 min 37 s (42 min)

The seventh pass was running when this record was written, 5 h 16 min into
the route, and the route has no result here.

Against tracker-route-5 (no padding, same tree), the first pass left 15%
fewer violations in the same time; the second pass took 1 h 28 min, where
tracker-route-5 had reached 20% of it after 41 minutes with other runs on
the machine. The first pass's violations by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    460      0    173      0      7      0
   EOL                  0    830      0    407      0    194      0     25      0      1
   Metal Spacing       80    748      0   4684      0    715      0    128      0     11
   Recheck             23   2789      0   2087      0    670      0    126      0      4
   Short                0   1803    118   1672     58    496     27     75      3      1
   eolKeepOut           0   4839      0   1385      0   1138      0     99      0      3

   wire after the first pass: M2 76,444 um, M3 159,165 um, M4 55,879 um, M5 40,273 um, M6 6,069 um

Padding removed few of them: the violations sit where the global route
crowds M2 and M3 (47% and 61% of capacity, against 22%, 21% and 4% on M4,
M5 and M6), which tracker-grt-1 addresses.
