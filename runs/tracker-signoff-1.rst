tracker-signoff-1
=================

The tracker's first pass to GDS and its first whole sign-off run.

- Database: ``6_final.odb`` of the flow (clock tree of tracker-cts-1, detailed
  route, fill, GDS), built from the tracker sources before the SRAM clock
  gates (commit b9c6fa8). The scripted repair stage on the routed database
  (setup and hold repair, then routing of the changed nets) stopped with a
  segmentation fault in the detailed router after "checkConnectivity break,
  net req_slot[5]"; sign-off ran on the database before it.
- Command: ``signoff run signoff/lrc_tracker.toml`` (signoff 1.6d), 21 minutes.

Verdict: ``SIGNOFF FAIL lrc_tracker-base (not signed off): 23 passed; failed:
routing, ir, slack, electrical, record``.

Tool lines of the failed checks::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/FF: 15 pins over; worst _47825_/A1 0.3248 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.007721 ns (at least 0), req_address[6] to
        request_address[6]$_DFF_P_/D; 9 of 19902 endpoints miss, by 0.02347 ns in all
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 ... inst:u_context.u_context_low.u_macro
        and u_context.high_read[0] at 75.838 147.912 um
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.2164 % (at most 1), 15.5 mV at u_retire.u_queue.u_macro
        fail drop/VSS: 2.0081 % (at most 1), 14.1 mV at u_context.u_context_low.u_macro
  ERROR record       no row for lrc_tracker-base (the run was not recorded)

Figures: setup -7.7 ps (SS), hold +6.2 ps (FF), 40,052 timed endpoints,
power 25.1 mW, cell area 7,451.9 um2, die 14,185 um2, wire 291,530 um.
Passed among others: lvs, equiv, crossings, parasitics, bench (15 of 15),
gatesim (24 of 24), drc (36 of 160 windows), mutants, coverage, clocks, sdc.

Diagnosis
---------

- Slew: the 15 pins are loads of one 91-load net (``net6210``, a BUFx10
  placed by the flow's repair), 0.311 ns at SS and 0.325 ns at FF.
- Setup: input-port paths, which the flow repaired to 5 ps of margin against
  port delays counted from another reference register than sign-off's.
- IR drop, read from the sign-off's own current and voltage files: the
  macros' supply current (4.5 mW for each context macro and 7.3 mW for the
  queue, of which 2.85 mW a port is the clock pin's 1.345 pJ a edge, enabled
  or not) passes two-cut V5 and V4 vias at about 1 mA each (11.8 ohm a cut),
  and the top's M7 landings lie up to 4.8 um from the macros' centres. The VSS
  worst point after that is the last row under the context macro, whose
  0.018 um rail has no via for 8 um, since the core's M5 straps stop at the
  macro grid's halo, where the rows stop too.

Trial on this database (the sign-off's analysis scripts run on a copy of the
database with another grid; not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - Grid
     - Macro power
     - VDD drop
     - VSS drop
   * - as built
     - as signed off
     - 2.22%
     - 2.01%
   * - macro straps at 0.54 um
     - as signed off
     - 1.98%
     - 1.82%
   * - the same and M6 at 2.16 um
     - as signed off
     - 1.52%
     - 1.73%
   * - as built
     - clocks enabled about 30% of cycles
     - 1.00%
     - 1.68%
   * - macro straps at 0.54 um, macro halo 1 um
     - clocks enabled about 30% of cycles
     - 0.74%
     - 0.86%

The 30% activity is an assumption of the trial, not a measured figure.

Changes taken into the next tracker run
---------------------------------------

- RTL: each SRAM clock behind an ICG enabled by its read or write enable.
- Grid: macro straps at 0.54 um and macro-grid halo of 1 um
  (``MACRO_STRAP_PITCH``, ``PDN_MACRO_HALO``).
- Repair: ``SETUP_SLACK_MARGIN`` 10 and ``SLEW_MARGIN`` 10.

That run was started and stopped at placement; it is not landed.
