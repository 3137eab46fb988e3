flat-timing-3
=============

Flat timing across the hierarchy (``make flat-timing``) on the top of the
first routed ECO pass of top-signoff-4's build (top-route-8, ECO pass 1),
four lanes of lane-signoff-5 and the tracker of tracker-signoff-4, with the
top's constraints, one OpenSTA session a corner and a mode.

.. code-block:: text

   ok    fast func  flops            18730.00
   FAIL  fast func  hold               -14.07
   ok    fast func  insertion_max      369.49  u_sequencer.req_valid$_SDFF_PN0_/CLK
   ok    fast func  insertion_min      268.95
   ok    fast func  setup              195.71
   FAIL  fast func  skew               100.54
   ok    slow func  hold                25.68
   ok    slow func  insertion_max      500.26  u_sequencer.req_valid$_SDFF_PN0_/CLK
   ok    slow func  insertion_min      412.84
   ok    slow func  setup                5.11
   ok    slow func  skew                87.42
   (shift mode: the same hold, skew and insertion; setup +5,022.6 ps FF, +4,511.3 ps SS)
   FLAT TIMING FAIL

Against flat-timing-2 (the old tree): skew 123.4 -> 87.4 ps at SS and
111.1 -> 100.5 ps at FF, hold -25.1 -> +25.7 ps at SS and -4.0 -> -14.1 ps
at FF, insertion at most 500.3 ps (limit 595).

The latest flip-flop at both corners is u_sequencer.req_valid, the
farthest pin of the structure's cluster net clock_cluster_2_net, which also
carries five dummy loads of the tree builder (CKINVDCx11, x14, x20, INVx4,
INVx1); the sign-off's clock-slew item reads 117.3 ps there at TT against
60 ps. Without that pin the FF skew is under 100 ps.

The hold miss at FF is from the tracker's report registers
(u_tracker/rpt_data[28], clock at 244.7 ps behind the tracker's report gate)
to the egress column's entry registers (clock at 303.2 ps): 50.7 ps of data
against 58.5 ps of skew. The top's ECO read +2.0 ps on this path with the
partitions' arcs counted 8% early.

Both went into a second ECO pass (the dummy loads removed from
clock_cluster_2_net and the net routed again; the partitions' arcs counted
18% early in the hold repair).
