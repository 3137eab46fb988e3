flat-timing-2
=============

Flat timing across the hierarchy (``make flat-timing``,
``scripts/flat_timing.py``) on the final netlists and SPEFs that
top-signoff-3 judged: the top of top-eco-2, the lane of lane-route-2 (four
instances) and the tracker of tracker-route-3, one OpenSTA session a corner
and a mode, with the top's constraints. About 8 minutes.

.. code-block:: text

   ok    fast func  flops            18799.00
   FAIL  fast func  hold                -4.04
   ok    fast func  insertion_max      313.40  u_ingress.arrival[47]$_DFF_P_/CLK
   ok    fast func  insertion_min      202.29
   ok    fast func  setup              204.08
   FAIL  fast func  skew               111.11
   ok    fast func  stopped              0.00
   ok    fast shift flops            18799.00
   FAIL  fast shift hold                -4.04
   ok    fast shift insertion_max      313.40  u_ingress.arrival[47]$_DFF_P_/CLK
   ok    fast shift insertion_min      202.29
   ok    fast shift setup             4751.52
   ok    fast shift skew               111.11
   ok    fast shift stopped              0.00
   ok    slow func  flops            18799.00
   FAIL  slow func  hold               -25.09
   ok    slow func  insertion_max      441.34  u_reverify_egress.g_entry[0].stored[15]$_DFF_P_/CLK
   ok    slow func  insertion_min      317.92
   ok    slow func  setup                2.80
   FAIL  slow func  skew               123.42
   ok    slow func  stopped              0.00
   ok    slow shift flops            18799.00
   FAIL  slow shift hold               -25.09
   ok    slow shift insertion_max      441.34  u_reverify_egress.g_entry[0].stored[15]$_DFF_P_/CLK
   ok    slow shift insertion_min      317.92
   ok    slow shift setup             3939.53
   ok    slow shift skew               123.42
   ok    slow shift stopped              0.00
   FAIL  fast func  hold                -4.04
   FAIL  fast func  skew               111.11
   FAIL  fast shift hold                -4.04
   FAIL  slow func  hold               -25.09
   FAIL  slow func  skew               123.42
   FAIL  slow shift hold               -25.09
   FLAT TIMING FAIL

Arrival of the rising clock edge at the flip-flops by level, slow corner,
from the same netlists and SPEFs in a separate OpenSTA session:

.. code-block:: text

   LVL top          2765 mean 410.8 min 374.8 max 441.3
   LVL u_lane0      1556 mean 362.4 min 342.6 max 371.9
   LVL u_lane1      1556 mean 394.1 min 374.2 max 403.6
   LVL u_lane2      1556 mean 406.2 min 386.2 max 415.7
   LVL u_lane3      1556 mean 400.7 min 380.8 max 410.2
   LVL u_tracker    9810 mean 350.9 min 317.9 max 433.5

Insertion stays within the specification (441.3 ps at SS against 595 ps).
Misses:

- Skew over all flip-flops, 123.4 ps at SS and 111.1 ps at FF against
  100 ps (flat-timing-1: 95.6 and 97.2 ps with the earlier tracker). The
  rebuilt tracker's own tree spreads over 115.6 ps (317.9 to 433.5 ps), more
  than the whole budget, and its flip-flops sit 60 ps before the top's on
  average; lane 0 sits 48 ps before the top's. The top's balance
  (cts_balance.tcl) reads the partitions' clock latency from their views,
  which give one figure for a whole partition.
- Hold, -25.1 ps at SS and -4.0 ps at FF. Both worst paths start at an
  input port (``reverify_ready`` into ``u_reverify_egress.read_pointer[0]``
  at SS, ``in_data[98]`` into ``u_ingress.arrival[98]`` at FF). The port
  budgets count from the register whose arrival is nearest the mean
  (``at_mean_arrival``); flat, that mean takes in the tracker's 9,810
  early flip-flops, so the reference is a tracker register (321.4 ps)
  instead of a top one, and the top's port registers, clocked about 60 ps
  later, read hold misses that the top alone (+7.1 ps) does not. The miss
  is the skew between the levels above, seen at the ports.

Setup passes flat at both corners (+2.8 ps at SS).
