top-final-1
===========

The final revision's top (``REVISION=final``) built for the first time:
synthesis, floorplan, placement and its clock structure on one thread, with
the final lane's signed-off views (lane-final-2) and the final tracker's
views written from its clock-tree database (tracker-final-1's placement and
tree; its global route had been cleaned for the new layer setting). Global
routing then ran without the flow's repair (``SKIP_INCREMENTAL_REPAIR=1``),
since with it the repair's hold pass made no progress in 490 iterations,
and the database was read for diagnosis. Not routed.

.. code-block:: text

   synthesis            8,152 cells (base 7,229)
   3_place              9,301 cells, 2,824 flip-flops, setup +29.3 ps (base: 8,390, +10.2 ps)
   4_cts                12,390 cells; slow: setup +4.0, hold +17.8 ps; fast: setup +179.8, hold +9.8 ps
   clock structure      instance means within 3.6 ps at SS of 452.4 ps (tracker +3.6, lanes -3.6 to +0.6, top -0.8)
   5_1_grt (estimated)  slow: setup -394.8 ps; fast: hold -242.4 ps

Cause, read from the paths and the global route's guides: the clock branch
from clock_branch_33 (226.3, 78.0) to clock_branch_34 (151.0, 77.8) along the
spine between the lane rows has its guides on M2 (160.7 um) and M3 (160.2
um), and the branch's second buffer then takes 274.5 ps at FF behind 52.3 fF.
In the base (top-route-8's global route) the same branch lies on M4 and M6.
The ingress registers' clock arrives 734.5 ps after the edge at SS against
457.2 ps with placement parasitics, and the worst setup path ends behind a
head-slot net (_11936_, 122.0 to 196.9 um) also routed on M2 and M3.
Horizontal guide length in the spine channel (y 75 to 81 um), base against
final: M2 8,984 against 12,586 um, M4 5,215 against 6,887 um, M6 1,482
against 2,144 um, over 1,749 against 2,016 nets. The final top's own logic
(13% more cells after synthesis) adds its wires to the channel, and the
global router moves nets, the clock's among them, down to M2 and M3 there.

Open: the final top's channel congestion (the clock structure's branches
held to M4 and above at global route, and the head-slot logic placed out of
the channel) before its route.
