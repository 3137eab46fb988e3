lane-cts-2
==========

Trial on a copy of the signed-off base lane's placed database (four
threads): the clock tree and global route again with the tracker's scan
stitch after the tree (``SCAN_RESTITCH=1``: chains re-stitched in the order
of the leaf drivers, by placement inside a leaf group, before hold repair).

.. code-block:: text

   scan chain 0: 779 flops in 97 leaf groups, 6 strips
   scan chain 1: 777 flops in 95 leaf groups, 4 strips

                         hold buffers (tree)   cells after global route   area (um2)   slow setup / fast hold (5_1_grt)
   lane as signed off    455                   10,441                     1,556.1      +19.6 / +10.0 ps
   stitch after tree     129 (+3 at global)    10,088                     1,520.9      +19.7 / +10.2 ps

Insertion and spread are unchanged (163.6 to 195.4 ps at SS, 103.9 to 123.3
ps at FF). The stitch saves 326 hold buffers and 2.3% of the cell area at
the same timing. Not routed; the lane's flow does not set it yet, since the
lane's signed-off build and its views serve the top's sign-off run under
way. It goes in with the lane's next rebuild, which then needs its route,
scan shift and sign-off again.
