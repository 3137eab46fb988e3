top-final-2
===========

The final revision's top placed again with a target density of 0.45 instead
of 0.60 (``flow/lrc_scrub/config.mk``, final revision only), its clock
structure built, and globally routed with the flow's repair, on three
threads, with the same partition views as top-final-1 (final lane signed
off, final tracker from its clock-tree database).

Cause, read from top-final-1's global route: the congestion reports of its
overflow iterations put the channel's overflow at x 148 to 158 um, y 70 to
86 um, on the coefficient table's clock nets. Its 31 clock gates, each with a
root buffer and two leaf buffers of the tool's tree, sat within 8 x 7 um
(x 151 to 159 um, y 74 to 81 um); in the base they spread over 17 x 13 um.
Their upper tree nets are non-leaf clock nets, held to M4 and up, and the
structure's clock_branch_34 stands in the same spot (151.0, 77.8). The
branch from clock_branch_33 was guided down M3, along M2 through the edge
gcells of lane 3 and back, 160 um on each of M2 and M3. The spine's
average cell density is 19% (placed database), so the knot came from the
placer's packing at a target density of 0.60.

Two trials on copies of the database, global route without repair:

.. code-block:: text

   trial                              branch 33->34 guides           slow setup   fast hold
   top-final-1 (0.60)                 M2 160.7, M3 160.2 um          -394.8 ps    -242.4 ps
   padding 8 sites on clock gates     M4 151.6, M5 155.0 um (detour) -265.1 ps     -95.6 ps
   target density 0.45                M4 31.9, M5 22.8, M6 77.0 um    -86.8 ps     -19.1 ps

At 0.45 the clock gates spread over 11.5 x 7.3 um (x 142.5 to 154.0 um).
The worst setup path of that trial is a logic path of sixteen stages from
u_ingress.count[0] to the enable of u_sequencer.u_open_gate, which the
flow's repair then works on.

The build itself (``make REVISION=final place-lrc_scrub cts-lrc_scrub``, then
the flow's global route with repair):

.. code-block:: text

   3_place              9,391 cells, 2,824 flip-flops, setup +22.7 ps
   4_cts                12,613 cells; slow: setup +7.8, hold +23.7 ps; fast: setup +175.5, hold +9.8 ps
   clock structure      instance means within 3.7 ps (SS, of 454.8 ps) and 5.5 ps (FF, of 310.6 ps)
   5_1_grt (estimated)  slow: setup -7.6 ps (TNS -13.3), hold +22.6 ps; fast: hold +10.1 ps
                        insertion 420.0 to 472.9 ps (SS), 297.2 to 346.6 ps (FF) over 2,824 register clock pins
                        one slew miss, u_sequencer.req_tag[18]$_DFF_P_/D 479 ps against 320 ps
                        no overflow after 23 extra iterations

Still in the global route: six nets of the reset and scan-enable trees have
pins both west and east of the tracker (repair buffers at x 230 to 255 um
and at x 352 um), and run round it; each starts the global route with 162
gcells over the tracker at capacity zero, which the router takes 20 to 23
extra iterations to resolve. The base has five such nets.

Detailed route of this global route (ORFS ``route``, three threads, started
beside the base's ECO and sign-off runs): 6,488, 1,288, 796, 55, 11, 2 and 2
violations after passes 0 to 6 (the base top: 5,378, 1,006, 692, 62 after
passes 0 to 3), about four hours; it was in a further stubborn-tile pass,
not finished, when this record was written. The final top has not been
finished, repaired after routing or signed off.
