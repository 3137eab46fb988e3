flat-timing-9
=============

``make REVISION=base flat-timing`` on the base layout of the RTL at 95aecad
(lane-signoff-10, tracker-route-17, top-eco-8): every level's final netlist
and SPEF, the partitions' port nets stitched into the top's parasitics.

.. code-block:: text

   ok    fast func  hold                 3.61
   ok    fast func  insertion_max      338.15  u_ingress.arrival[260]$_DFF_P_/CLK
   ok    fast func  skew                64.63
   ok    slow func  insertion_max      500.52  u_tracker/u_slots.g_row[31].arrival_bits[5]$_DFF_P_/CLK
   ok    slow func  insertion_min      399.95
   FAIL  slow func  setup               -8.71
   FAIL  slow func  skew               100.57
   info  slow func  instance top       mean  431.05  farthest flip-flop  34.73 from it (plan: 30)
   info  slow func  instance u_lane0   mean  435.49  farthest flip-flop  21.81 from it (plan: 30)
   info  slow func  instance u_lane3   mean  431.97  farthest flip-flop  21.82 from it (plan: 30)
   info  slow func  instance u_tracker mean  475.96  farthest flip-flop  24.56 from it (plan: 30)
   info  slow func  instance means span 44.91 (plan: within 10 of one target, 20)
   info  fast func  instance u_tracker mean  317.91  farthest flip-flop  16.49 from it (plan: 30)
   info  fast func  instance means span 23.02 (plan: within 10 of one target, 20)
   FLAT TIMING FAIL

Cause: the tracker's flip-flops are clocked 40 to 45 ps after the others at
SS. The top's routed ECO still puts two stages of the clock structure's
buffer in front of the tracker's clock pin (``ECO_CLOCK_STAGES``), chosen on
top-route-13 for the tracker of 7f76ff6, which was then the earliest
instance by 35 ps. The tracker of this RTL has more flip-flops and a later
tree of its own (mean 329.2 ps at SS inside the tracker, tracker-route-17),
so the two stages, about 18 ps each at SS and 12 ps at FF (top-eco-6), now
make it the latest. Without them its mean falls to about 440 ps at SS and
294 ps at FF, within 10 ps of the lanes and the top.

The setup miss of -8.71 ps lies at the top, on the path from the input
``report_ready`` to the enable of the report egress's clock gate for entry
0 (``u_report_egress.g_entry[0].u_gate.u_icg``), whose input delay of 515 ps
is counted in the report from a launch clock path that runs through the
sequencer's clock gate (432 ps at its buffer), while the egress gate's own
clock arrives 296 ps after the capturing edge. The
flat analysis was read on this path alone; why it differs from the top's
own sign-off, which times the same path with the partitions as views, was
not found in this session.

Fix, not yet run: the base top's routed ECO without the clock stages
(``flow/lrc_scrub/config.mk``), from its routed database before the ECO,
and flat timing again.
