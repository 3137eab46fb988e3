flat-timing-8
=============

``make flat-timing`` (REVISION=base) on the final netlists and extractions of
top-eco-7, lane-signoff-7 and tracker-route-16: the whole engine timed flat
in sta, one session a corner and a mode, with each partition's SPEF read
under its instances.

.. code-block:: text

   ok    slow func  setup                7.51
   ok    slow func  hold                26.20
   ok    slow func  skew                63.95
   ok    slow func  insertion_max      488.17  u_tracker/u_records.g_held[23].position[0]$_DFF_P_/CLK
   ok    fast func  hold                 7.83
   ok    fast func  skew                40.36
   ok    fast func  insertion_max      336.46  u_lane0/data_s2[33]$_DFF_P_/CLK
   info  slow func  instance means span 18.19 (plan: within 10 of one target, 20)
   info  slow func  port registers: 394, spread 33.15 (plan: 40)
   info  fast func  instance means span 15.45 (plan: within 10 of one target, 20)
   info  fast func  port registers: 394, spread 33.67 (plan: 40)
   FLAT TIMING PASS

Over all 18,635 flip-flops: setup +7.51 ps at SS, hold +7.83 ps at FF,
skew 63.95 ps at SS and 40.36 ps at FF against 100, insertion at most
488.17 ps against 595. The plan's shares hold too: the instance means span
18.19 and 15.45 ps against 20, every instance's farthest flip-flop lies
within 26.27 ps of its mean at SS against 30 (the top's own; 33.3 ps in
flat-timing-7), and the 394 port registers spread 33.15 and 33.67 ps against 40.
