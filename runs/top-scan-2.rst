top-scan-2
==========

Scan shift simulation of the whole top through its twelve chains on the
final netlists that top-signoff-3 judged: the top of top-eco-2, the lane of
lane-route-2 and the tracker of tracker-route-3.

- Command: ``make check-scan-lrc_scrub`` (scripts/check_scan.sh, Icarus
  Verilog, one thread, the level's default limit of two hours), started at
  10:28, verdict at 11:11.

.. code-block:: text

   SCAN lrc_tracker chain 0: 4905 flops, 4905 inverting stages
   SCAN chain 0: 1383 flops, 1383 inverting stages, 1383 stitched
   SCAN chain 1: 1382 flops, 1382 inverting stages, 1382 stitched
   SCAN chain 0: 64 bits after 1383 shifts, 0 wrong, inverted
   ...
   SCAN chain 10: 64 bits after 4905 shifts, 0 wrong, inverted
   SCAN chain 11: 64 bits after 4905 shifts, 0 wrong, inverted
   SCAN PASS

This is the first whole-top simulation with the rebuilt tracker.
