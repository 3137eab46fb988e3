tracker-route-16
================

The base tracker on the RTL with the record queue: tracker-buffer-16's
global route taken through the pre-route slew repair, detailed routing on
nine threads, finishing, the routed ECO and the hand-off views (one corner
a session), then ``signoff run signoff/lrc_tracker.toml --record -j 4``.

Detailed routing ended clean in 19 min 56 s (peak 9.4 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15495.
   [INFO DRT-0199]   Number of violations = 2282.
   [INFO DRT-0199]   Number of violations = 1514.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:33:21, elapsed time = 00:19:56, memory = 8261.61 (MB), peak = 9441.37 (MB)

The routed ECO found nothing to do:

.. code-block:: text

   [INFO FLW-0960] ECO: worst setup 7.5 ps, hold 6.9 ps before
   [INFO FLW-0974] ECO: no hold, slew or capacitance repair needed

Sign-off:

.. code-block:: text

   SIGNOFF PASS lrc_tracker-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's report)
     - value
   * - setup slack, SS (ns)
     - 0.0075
   * - hold slack, FF (ns)
     - 0.0069
   * - clock latency, skew, port skew (ns)
     - 0.317, 0.0375, 0.0152
   * - clock slew (ps)
     - 53.6
   * - placed cells, cell area, utilization
     - 38,813, 6,760.7 um2, 51.5%
   * - static IR drop
     - 0.322% (2.254 mV)
   * - DRC violations, router violations
     - 0, 0
   * - lines, branches, mutants (control)
     - 100%, 100%, 86.7% (95.0%)

Against tracker-route-14 on the builder's trees (76 markers after twelve
passes and 5 h 10 min, unfinished), the route took a sixteenth of the time.
The utilization at sign-off is the routed one (51.5%); the specification's
50% is of the placed base netlist, whose outline was set at 50% before the
record queue (placed 47.4%, tracker-route-12).
