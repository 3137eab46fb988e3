top-scan-3
==========

Scan shift simulation of the whole engine through its twelve chains on the
final netlists of top-eco-5 (with its hold buffers and clock stages),
lane-signoff-6 and tracker-signoff-5.

- Command: ``make check-scan-lrc_scrub`` (scripts/check_scan.sh, Icarus
  Verilog, one thread), started at 22:36, verdict at 23:19, beside the
  top's sign-off.

.. code-block:: text

   SCAN chain 0: 64 bits after 1383 shifts, 0 wrong, inverted
   SCAN chain 1: 64 bits after 1382 shifts, 0 wrong, true
   SCAN chain 2: 64 bits after 779 shifts, 0 wrong, inverted
   ...
   SCAN chain 9: 64 bits after 777 shifts, 0 wrong, inverted
   SCAN chain 10: 64 bits after 4877 shifts, 0 wrong, inverted
   SCAN chain 11: 64 bits after 4864 shifts, 0 wrong, true
   SCAN PASS

The top's own chains 0 and 1 match the top's stitch log (1,383 and 1,382
stitched). Chains 2 to 11 run through the partitions and are reported "not
in the stitch log", since the top's log holds its own chains only; their
lengths come from tracing the partitions' netlists (a lane's chains 779 and
777 flip-flops, the tracker's 4,877 and 4,864).
