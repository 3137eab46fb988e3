top-ir-d
========

A fourth change to the top's grid after the three attempts of
top-ir-attempts, made because flat-ir-3 had found the engine's VSS drop at
3.28% in all, over the 3% of the specification, with the top's share at
2.87%. Each variant was built on a copy of the routed base top of
top-signoff-5 (``pdngen -ripup``, the grid script, ``pdngen``, the feed-row
step) and judged by the flat analysis (``scripts/flat_ir.tcl``, one thread,
about 25 minutes) and by the sign-off command's ir check alone (``signoff
run ... --only ir``, signoff 1.6d, about 10 minutes), with the lane and
tracker databases and every power table of flat-ir-3.

Cause
-----

flat-ir-3's voltage files put the drop at the feed points themselves. The
cells within 2 um of a feed read 0.2 to 13.7 mV, the most where the feed
stood off every M8 strap of its own net: the controller's M9 feed then sends
its current along the 2 um M9 strap to the next crossing of its net. The M8
pattern (6 um a pair) does not divide the 40 um between feed rows, so each
net had one row on a strap of its own, two rows 0.5 um beside one and one row
1.5 um away. Both nets are fed in the same rows, so a strap through the row
can belong to only one of them.

Change
------

- M8 pairs a ground and a supply strap every 6.667 um (six pairs every 40
  um), with a ground strap centred on every feed row.
- A step after pdngen (``flow/scripts/pdn_feed_rows.tcl``, POST_PDN_TCL, and
  in the routed ECO's grid step) cuts that strap into 19 um segments centred
  on the feed columns, each on its column's net, 1 um apart, and moves the
  M7 and M9 vias with them. Every feed then stands over an M8 strap and a
  via array of its own net.
- The feed points (``make power-sources``) now stand on the M9 strap
  centres (6.58 um instead of 6.08 um for the first ground column); the 2 um
  straps had kept the centres of the 3 um ones before them.

top-ir-e added seven M9 straps a net every 40 um (1.85 um wide, 1.007 um
apart) to top-ir-d's M8. top-ir-f had those M9 straps with the M8 of
top-signoff-5.

Results
-------

Percent of 0.7 V, VDD / VSS.

.. list-table::
   :header-rows: 1

   * - Grid
     - Command
     - Flat total
     - Top share
     - Flat verdict
   * - top-signoff-5 (flat-ir-3)
     - 3.15 / 3.01
     - 2.04 / 3.28
     - 1.62 / 2.87
     - FAIL
   * - top-ir-d (adopted)
     - 2.67 / 3.65
     - 1.86 / 1.93
     - 1.45 / 1.61
     - PASS
   * - top-ir-e
     - 2.62 / 3.67
     - 1.90 / 2.06
     - 1.49 / 1.74
     - PASS
   * - top-ir-f
     - 3.29 / 3.19
     - not run
     - not run
     -

.. code-block:: text

   top-ir-d, command:
   fail drop/VDD: 2.6713 % (at most 2), 18.7 mV at u_lane2 (75.957, 34.986)
   fail drop/VSS: 3.6483 % (at most 2), 25.5 mV at u_lane3 (194.277, 35.37)

The flat analysis, with each partition's current where its cells draw it,
now passes on both rails with the top's share inside 2%. The command, which
puts a lane's whole current on the middles of its supply pins, reads less on
VDD and more on VSS than before. Its worst VSS point is lane 3's pin at
(194.277, 35.37): the line of pin middles at x = 194.277 stands 12.3 um from
the nearest ground column and 7.7 um from the nearest supply column, and the
M7 pair there must carry each pin's current to the grid above. The seven
narrower M9 straps of top-ir-e gave nothing over the 2 um straps, so the M9
pattern stays. The command's IR stays open in signoff/pending as a design
miss at 3.65%.
