flat-timing-6
=============

Flat timing (``make flat-timing``) on the same netlists as flat-timing-5
(top-eco-3, lane-signoff-6, tracker-signoff-4), with the per-instance
figures that the plan's share of the skew needs, in functional mode at both
corners. Instance means are the mean clock arrival at an instance's
flip-flops, the top's own flip-flops counted as one instance. Port
registers are the top's flip-flops behind a data input or in front of a
data output (ingress, report and re-verify streams).

.. code-block:: text

   info  slow func  instance top       mean  451.09  farthest flip-flop  31.50 from it (plan: 30)
   info  slow func  instance u_lane0   mean  456.07  farthest flip-flop  20.63 from it (plan: 30)
   info  slow func  instance u_lane1   mean  437.15  farthest flip-flop  20.63 from it (plan: 30)
   info  slow func  instance u_lane2   mean  456.03  farthest flip-flop  20.63 from it (plan: 30)
   info  slow func  instance u_lane3   mean  442.22  farthest flip-flop  20.63 from it (plan: 30)
   info  slow func  instance u_tracker mean  431.01  farthest flip-flop  29.13 from it (plan: 30)
   info  slow func  instance means span 25.06 (plan: within 10 of one target, 20)
   info  slow func  port registers: 394, spread 49.60 (plan: 40)
   info  fast func  instance top       mean  314.90  farthest flip-flop  26.21 from it (plan: 30)
   info  fast func  instance u_lane0   mean  317.99  farthest flip-flop   9.26 from it (plan: 30)
   info  fast func  instance u_lane1   mean  296.01  farthest flip-flop   9.26 from it (plan: 30)
   info  fast func  instance u_lane2   mean  317.50  farthest flip-flop   9.26 from it (plan: 30)
   info  fast func  instance u_lane3   mean  300.36  farthest flip-flop   9.26 from it (plan: 30)
   info  fast func  instance u_tracker mean  284.76  farthest flip-flop  28.28 from it (plan: 30)
   info  fast func  instance means span 33.23 (plan: within 10 of one target, 20)
   info  fast func  port registers: 394, spread 39.69 (plan: 40)
   FAIL  fast func  hold                -5.29
   FLAT TIMING FAIL

The specification's limits read as in flat-timing-5: skew 68.1 ps at SS
and 70.3 ps at FF, insertion at most 481.0 ps, setup +12.3 ps, and the one
hold miss at FF. The plan's shares are not met on the routed top: lanes 1
and 3 arrive about 17 ps (SS) and 20 ps (FF) before lanes 0 and 2, the
tracker 20 ps and 30 ps before the top's own flip-flops, the top's own
flip-flops reach 31.5 ps from their mean at SS, and the port registers
spread 49.6 ps at SS. At placement the clock structure had the instance
means within 1.7 ps at SS and 6.0 ps at FF of one target (top-clock-2).
