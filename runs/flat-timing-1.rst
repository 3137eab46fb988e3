flat-timing-1
=============

Flat timing across the hierarchy (``make flat-timing``,
``scripts/flat_timing.py``): the top's final netlist and SPEF with the
lane's (four instances) and the tracker's (after its ECO) read at their
instances, one OpenSTA session a corner and a mode, with the top's
constraints. The top's database was the routed one before its name ECO
(the same cells and wires; the ECO only renames 146 clock nets).

.. code-block:: text

   ok    fast func  flops            18799.00
   FAIL  fast func  hold               -17.97
   ok    fast func  insertion_max      301.77  u_lane2/data_s2[33]$_DFF_P_/CLK
   ok    fast func  insertion_min      204.62
   ok    fast func  setup              168.68
   ok    fast func  skew                97.15
   ok    fast func  stopped              0.00
   ok    fast shift flops            18799.00
   FAIL  fast shift hold               -17.97
   ok    fast shift insertion_max      301.77  u_lane2/data_s2[33]$_DFF_P_/CLK
   ok    fast shift insertion_min      204.62
   ok    fast shift setup             5171.36
   ok    fast shift skew                97.15
   ok    fast shift stopped              0.00
   ok    slow func  flops            18799.00
   FAIL  slow func  hold               -18.78
   ok    slow func  insertion_max      456.30  u_sequencer.req_mask[23]$_DFF_P_/CLK
   ok    slow func  insertion_min      360.69
   ok    slow func  setup                9.55
   ok    slow func  skew                95.61
   ok    slow func  stopped              0.00
   ok    slow shift flops            18799.00
   FAIL  slow shift hold               -18.78
   ok    slow shift insertion_max      456.30  u_sequencer.req_mask[23]$_DFF_P_/CLK
   ok    slow shift insertion_min      360.69
   ok    slow shift setup             4687.79
   ok    slow shift skew                95.61
   ok    slow shift stopped              0.00
   FAIL  fast func  hold               -17.97
   FAIL  fast shift hold               -17.97
   FAIL  slow func  hold               -18.78
   FAIL  slow shift hold               -18.78
   FLAT TIMING FAIL

Insertion is the propagated arrival of the rising clock edge at each
flip-flop's clock pin with the 5% late derate; skew is its spread over all
18,799 flip-flops (2,765 at the top, 4 x 1,556 in the lanes, 9,810 in the
tracker). Both are within the specification (at most 595 ps and 100 ps) at
both corners, with 4 ps of skew to spare at SS.

Misses: hold at both corners. The worst path (-18.8 ps at SS) runs from the
tracker's report register ``u_tracker/rpt_data[54]`` (clocked at 315 ps) to
the top's egress entry ``u_report_egress.g_entry[1].stored[54]``; the top's
own report also shows hold misses on the ingress column's scan shift paths
(QN straight to SI) between register groups 80 ps apart after routing. They
need hold buffers placed and routed on the routed top, which no scripted
stage does yet.

The bad case (``make flat-timing-test``, a 600 ps clock) failed as it must:
