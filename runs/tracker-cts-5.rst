tracker-cts-5
=============

Trial on a copy of the base tracker's placed database (tracker-route-8's
placement, three threads): the clock tree built again with four sites of
placement padding on every clock gate and on the tree's BUFx12 buffers,
set before the tree's legalization, to spread the spot at (7.5-12.5,
30-33.5) um where tracker-route-8's last 18 router markers sat.

.. code-block:: text

   cells in the spot        ICGx1   BUFx12   all
   tracker-route-8 (4_cts)     22       26    76
   padding 4 sites             21       10    68

   4_cts, estimated            slow setup   slow hold   fast hold   SS insertion
   tracker-route-8             +9.8 ps      -37.3 ps    -27.1 ps    328.8-358.7 ps
   padding 4 sites             +9.7 ps      -37.5 ps    -27.3 ps    328.0-360.9 ps

The legalizer moved the tree's buffers out but left the clock gate copies
in the spot: cts_clone_gates.tcl puts each slot row's copy at its register
group's centre, and 21 rows' groups share that centre. The padding is not
in the flow. Spreading the copies needs the groups themselves changed (a
copy per place rather than per row and place, or groups of more registers),
which only a detailed route can judge; not tried.
