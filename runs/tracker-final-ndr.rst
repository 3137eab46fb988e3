tracker-final-ndr
=================

A trial on a copy of tracker-final-6's placed database (the final tracker
with the Q1 mend): the clock tree built again without the trees'
non-default rule (``-apply_ndr none``), then global routing with the flow's
repair, four threads.

tracker-final-6's global route had stopped on the installed router's
GRT-0183 fault (heap underflow in 3D maze routing) on the two-pin net from
a record register's gate copy to its tree's root buffer, beside a strap's
via column. Without the rule the global route ends with no overflow:

.. code-block:: text

   Total          1550369        645556           41.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 474114 um
     slow: setup 10.0 ps (TNS 0.0), hold 25.6 ps (TNS 0.0)
     fast: setup 128.0 ps (TNS 0.0), hold 7.0 ps (TNS 0.0)
     cells 42800 (SLVT 13.1%), cell and tap area 7364.6 um2, utilization 55.5%

Utilization is over the final revision's 55% here, with the gate trees of
tracker-final-6. The flow now also lets the small gates drive their
registers directly (tracker-direct-16), which a second trial takes up.
