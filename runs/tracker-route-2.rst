tracker-route-2
===============

The tracker rebuilt from its sources (RTL of d8ceb97, with the SRAM clock
gates) on a new machine: placement, clock tree, global and detailed routing,
fill and GDS on 8 threads, then the scripted ECO on the routed database
(``make eco-lrc_tracker``, commit d12a470), finishing again and the hand-off
views. Flow settings of commit 9f7a1ee: macro straps at 0.54 um, a macro
grid halo of 1 um, setup and slew repair margins of 10.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Other
   * - placement (func)
     - +39.1
     - not run
     - 38,241 cells, 9,810 flops, 49.6% of the core, SLVT 8.2%
   * - global route (flow)
     - +10.6
     - +10.0
     - no overflow (31.0% of the routing resources used);
       insertion 271.5 to 337.3 ps at SS, estimated
   * - detailed route
     -
     -
     - 2 h 54 min on 8 threads (the machine shared with the top's runs);
       1 violation left by the router
   * - final, extracted (func)
     - -10.4 (one path into ``u_slots.u_boundary.start_run[31]``)
     - +5.9
     - insertion 243.8 to 305.5 ps (mean 272.4) at SS; 46,279 cells,
       56.8% utilization, SLVT 11.3%
   * - after the ECO (func)
     - +13.3
     - +5.9
     - 22 cells one threshold step faster in two passes; shift mode hold
       +5.9 ps at FF

The ECO reads the final extraction, since extracting inside it reordered
the database's wires and the GDS merge then lost 14 M2 wires (sign-off's GDS
check found them in a first attempt, which was stopped). The GDS after the
ECO holds every wire (71.07 MB, no joined path in the merge log).
