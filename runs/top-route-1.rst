top-route-1
===========

The top from its placement (die 366.228 x 167.400 um, tracker on the
0.432 um grid) against the lane's routed views and the tracker's clock-tree
views, with the clock tree of top-cts-1's last row, routed on 6 threads:
global routing without overflow (8.5% of the resources used, M7 0.2%) in
5.6 minutes, detailed routing to 0 violations in 63 minutes. Finishing ran
as separate steps (``do-finish``, ``do-gds``), since the partitions' views
had been rewritten meanwhile and the flow's dependencies would have started
the top again from synthesis. The GDS takes the partitions' layouts from
their views (``ADDITIONAL_GDS``). The scripted ECO then renamed 146 clock
nets that shared an instance's name and found no setup path to swap.

Final report (extracted parasitics, the tracker's views after its ECO):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - func
     - +27.5 / +174.9
     - -0.1 / -15.1 (TNS -106.3)
   * - shift
     - +4,644.7 / +5,134.5
     - -0.1 / -15.1

Insertion over the top's 2,765 register clock pins: 371.2 to 444.3 ps (mean
396.5) at SS, 211.7 to 285.5 ps at FF; partition clock pins at 141.6 to
256.9 ps at SS. 10,827 cells, SLVT 11.4%, 74.5% of the core with the
partitions.

The hold misses are scan shift paths in the ingress column (a flip-flop's QN
straight into the next one's SI) between register groups whose clocks came
80 ps apart after routing, against 40 ps after the tree: the balance
measures with placement parasitics. They need hold buffers on the routed
database; the ECO stage does threshold swaps only.
