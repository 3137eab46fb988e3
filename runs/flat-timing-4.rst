flat-timing-4
=============

Flat timing across the hierarchy (``make flat-timing``) after the top's
second ECO pass (top-signoff-5's build: the five dummy loads removed from
clock_cluster_2_net and the net routed again, hold repaired with the
partitions' arcs counted 18% early, 257 cells added, the router's second
pass at no violation after 59 minutes on six threads), four lanes of
lane-signoff-5 and the tracker of tracker-signoff-4.

.. code-block:: text

   ok    fast func  flops            18730.00
   FAIL  fast func  hold                -4.66
   ok    fast func  insertion_max      338.85  u_sequencer.g_data[3].data[10]$_DFF_P_/CLK
   ok    fast func  insertion_min      268.92
   ok    fast func  setup              195.36
   ok    fast func  skew                69.93
   ok    slow func  hold                28.17
   ok    slow func  insertion_max      480.51  u_sequencer.g_data[3].data[10]$_DFF_P_/CLK
   ok    slow func  insertion_min      412.80
   ok    slow func  setup               12.26
   ok    slow func  skew                67.71
   (shift mode: the same hold, skew and insertion; setup +5,022.5 ps FF, +4,511.2 ps SS)
   FAIL  fast func  hold                -4.66
   FAIL  fast shift hold                -4.66
   FLAT TIMING FAIL

Against flat-timing-3: skew 87.4 -> 67.7 ps at SS and 100.5 -> 69.9 ps at
FF, hold at FF -14.1 -> -4.7 ps, insertion at most 480.5 ps at SS; the
tracker-to-egress hold paths no longer show.

The remaining miss is one input port path at FF: scan_in[1] through the
hold buffer hold2922 and wire2506 to u_coef_table.g_entry[27].stored[2]/SI,
66.3 ps of data behind an input delay counted from a lane register's clock
(257.9 ps) against the coefficient table's gated clock at 327.5 ps. It needs
one more hold buffer and one more ECO pass with its detailed route (about an
hour on six threads); not run.
