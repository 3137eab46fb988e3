tracker-clone-60
================

A trial on a copy of tracker-route-10's placed database (flow variant of its
own, same RTL and flow but for ``CTS_CLONE_GATES``): the clock tree built
again with the slot rows' clock gates copied for register groups of up to
60 um instead of 40 um, global routing with the flow's repair (two threads),
then the pre-route slew repair and the first pass of detailed routing on nine
threads, stopped after that pass.

Cause, from tracker-route-10: the route's last 426 markers sat in two
10 x 10 um spots where the copies of most of the 48 rows' gates, each with a
tree of three BUFx12, met at the same register groups' centres (75% and
82% cell area against 48% over the block). Larger groups give fewer copies
and fewer trees.

.. code-block:: text

   [INFO FLW-0955] 100 clock gates copied into 533 more for local groups of at most 40 um   (tracker-route-10)
   [INFO FLW-0955] 82 clock gates copied into 255 more for local groups of at most 60 um    (this trial)

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-route-10 (40 um)
     - this trial (60 um)
   * - cells after the tree
     - 42,043
     - 40,780
   * - 10 x 10 um windows above 65% cell area, fullest (4_cts)
     - 16, 82.1%
     - 10, 77.1%
   * - global route: setup, hold at FF (ps)
     - +4.8, -5.3
     - +10.4, -1.1
   * - global route: SS insertion over the register clock pins (ps)
     - 344.4 to 389.8 (45.4)
     - 309.6 to 355.2 (45.6)
   * - global route: cells, wire (um), overflow
     - 42,360, 430,562, none
     - 40,921, 426,595, none
   * - before detailed routing: setup, hold (ps)
     - +7.4, -8.2
     - +8.6, +1.1
   * - first pass: violations at 30%, 60%, 90%
     - 5,537, 10,687, 14,594
     - 4,452, 8,737, 13,172
   * - first pass: violations after, elapsed, processor time
     - 23,717, 30 min 06 s on 13 threads, 5 h 50 min
     - 22,127, 28 min 10 s on 9 threads, 3 h 28 min

The larger groups improve every figure read here and keep the tree's spread.
The processor times are not strictly comparable, since tracker-route-10's
first pass shared the machine with a CI rehearsal. Whether the last passes
converge faster, which is where the two spots cost most, only a whole route
can show. The flow takes 60 um (``flow/lrc_tracker/config.mk``) for the
tracker's next route.
