tracker-route-14
================

Detailed routing of tracker-route-13's global route (the base tracker with
the record queue, the flow of 6503725), thirteen threads, the flow's
``route``, beside the top's route and ECO on two threads and a CI
rehearsal on four. The route was still running when the working session
closed, so it left no database; the figures are from its log.

.. code-block:: text

   pass   violations after   elapsed   processor time
   0      21,471             26 min    4 h 46 min
   1       4,509             45 min    8 h 11 min
   2       3,427             38 min    7 h 14 min
   3       1,037             26 min    4 h 22 min
   4         492             19 min    1 h 53 min
   5         377             21 min    1 h 28 min
   6         341             18 min    1 h 3 min
   7         227             16 min      46 min
   8         221             23 min      42 min
   9         190             27 min      54 min
   10        130             21 min      41 min
   11         76             19 min      34 min

Against tracker-route-11 (RTL before the record queue): 21,471 against
22,127 after the first pass and 377 against 379 after the sixth. From the
fifth pass on the route keeps fewer than two threads busy: the markers
gather in a few windows that one worker each takes. After the sixth pass
(``5_route_drc.rpt-5.rpt``), 213 of the 377 markers lie in the window
x = 10 to 20 um, y = 40 to 50 um at the west edge, and 101 more in x = 0 to
20 um, y = 90 to 100 um; M3 spacing (112), M2 spacing (41), end-of-line
keep-out on M2 to M4 and shorts on M2 to M4. The nets most often named are
VDD and VSS, whose M5 straps come every 2.16 um with a via stack on every
row down to the M2 rails, and the root nets of slot rows' arrival clock
gate copies.

On the global route's database the hot window holds 75.9 um2 of cells in
its 100 um2 (47.4% over the block), of which 17.4 um2 are clock buffers and
9.2 um2 clock gates: 72 BUFx12 tree buffers and about 20 arrival gates of
different slot rows for 86 arrival flip-flops. The slot rows' arrival bits
of one chunk meet here from every row, and each row's gate copy builds a
tree of its own for the two or three flip-flops of that row in the window.

In that window the clock cells are 30 root buffers (``clkbuf_0_*``) with a
fanout of two, each beside its gate copy, and 31 first-level buffers with a
fanout of 4 to 9: every gate copy's tree, for its 7 to 16 flip-flops, is a
BUFx12 that drives two more. Two trials of the clock tree on this build's
placed database (not committed) left the window's clock-cell area where it
was: sink clusters of up to 30 within 60 um (``CTS_CLUSTER_SIZE``,
``CTS_CLUSTER_DIAMETER``) gave 1,776 BUFx12 against 1,910 in the block and
17.0 um2 against 17.4 um2 in the window, and BUFx4f as the clusters'
buffer gave 17.1 um2; setup and the insertion ranges stayed within 4 ps.
The root buffer of fanout two on each gate copy's net is what the window
could lose.

The last passes took 21 to 27 minutes each and removed a third to two fifths
of the markers each (190, 130, then 76); at that rate some eight more
passes, about three hours, would be needed.
