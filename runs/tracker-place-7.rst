tracker-place-7
===============

The base tracker's outline set again from the netlist of the current base
RTL (ten retirement places, 70 held records, two-word re-verify requests),
which at the earlier core of 90.072 x 152.820 um placed at 51.7% against
the specification's 50%. The core keeps the planned height and grows to
93.150 um, so the die is 95.310 x 154.980 um (14,771.1 um2, against the
goal of 14,800 um2). The top's floorplan on this outline gives a die of
369.306 x 167.400 um, and the pin maps in flow/pins were written again from
it (scripts/pin_maps.py): only the die lines and the x of every east pin of
the tracker and the top moved, by the 3.078 um of the wider tracker, and
the lane's map is unchanged. ``make power-sources`` wrote the feed points
of the sign-off configurations again from the same floorplan.

``make REVISION=base place-lrc_tracker`` on four threads, then
``make REVISION=base check-utilization-lrc_tracker``:

.. code-block:: text

   synthesis   39,883 cells, 6,226.7 um2
   3_place     39,230 cells, 10,655 flip-flops
               worst slack -9.4 ps, total negative slack -25.0 ps
   PASS  utilization 49.96% placed, 50% (from 49.5% to under 50.5%)
   PASS  SLVT 2076 of 39230 cells (5.3%) placed, at most 28%

   [INFO FLW-0962] top: die 369.306 x 167.400 um, lanes 109.674 x 65.070, tracker 95.310 x 154.980

The base revision's utilization check now passes only on a figure that
rounds to 50%, and the final revision's on at most 55% (tracker) and 56%
(lane). Its bad case, the placed lane against a target of 49%, fails with
"FAIL  utilization 50.33% placed, 49% (from 48.5% to under 49.5%)".
