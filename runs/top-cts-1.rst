top-cts-1
=========

The top's clock tree, from its placement against the lane's routed views and
the tracker's clock-tree views (``4_cts``), in four steps. Figures are the
flow's reports with estimated parasitics: after the tree with placement
parasitics, after global routing with global-route parasitics; insertion is
over the top's 2,765 register clock pins at SS.

.. list-table::
   :header-rows: 1

   * - Step
     - Insertion at SS (ps)
     - Setup SS / hold FF (ps)
     - What changed
   * - tree builder alone
     - 523.0 to 715.0 (mean 582.5)
     - +3.3 / -69.0
     - 76 delay buffers of the builder; the lanes' pins at 447 to 487 ps
   * - builder without delays, own balance
     - 431.7 to 471.8 (mean 447.2)
     - +2.7 / -4.5
     - tracker fed from the port; 759 delay cells at the leaf drivers
   * - same, after global routing
     - 439.5 to 629.7 (mean 483.2)
     - -18.0 / -57.1
     - four nets from the spine to the egress column go round the tracker
   * - egress column fed from the port, delays hoisted
     - 409.3 to 448.7 (mean 425.0); 423.3 to 510.4 (mean 450.8) after
       global routing
     - +10.4 / +7.6; +4.5 / +5.4 after global routing
     - 137 delay cells; no global-route overflow

The tree builder's balancing (its latency balancer, which runs whatever
``-delay_buffer_derate`` says) delayed the lanes by ten buffers and the top's
registers by fourteen to match the tracker's 285 ps view, and overshot by up
to 200 ps. ``flow/scripts/cts_balance.tcl`` removes those chains and sets
the delays from measured arrivals; doc/plan.rst describes the steps.

Between the second and third rows the clock pin of the tracker had no access
point in global routing (DRT-0073): the tracker's origin was off the 48 nm M5
pitch, so its pin fell between the top's tracks. The tracker's origin now
lies on a 0.432 um grid, and the die is 366.228 um wide.

Open: the spread after global routing (87 ps over the top's registers)
comes from the difference between placement and routing parasitics, since
the balance measures with placement parasitics; the partitions' own trees
add their spread (lane 26 ps, tracker about 45 ps) to the skew over all
flip-flops, which flat timing measures on the routed levels.
