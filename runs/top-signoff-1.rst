top-signoff-1
=============

The top's first whole sign-off, on the database of top-route-1 after its
name ECO, with the lane's and the tracker's final views and layouts.

- Command: ``signoff run signoff/lrc_scrub.toml -j 6`` (signoff 1.6d), with
  the configuration of commit d12a470 (before the structure and crossing
  entries of a4aae46).
- 50 minutes on 6 threads, on a machine shared with the tracker's sign-off
  and CI; drc alone took most of it (126 of the die's 629 windows).

Verdict: ``SIGNOFF FAIL lrc_scrub-base (not signed off): 22 passed; failed:
structure, crossings, ir, drc, slack, electrical, levels, record; not
applicable: frozen, antenna, rebuilt, faults``.

Figures: setup +27.5 ps (SS), hold -15.1 ps (FF), 12,623 timed endpoints,
power 312.4 mW (the whole engine, bench workload), die 61,307 um2, top cell
area 1,805.8 um2, top wire 133,180 um.

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail constant_output: reverify_data[0] to [3] not listed
         fail listed: the allowances for scan_in and scan_out match nothing
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 134 crossings with no [[crossing]] entry:
         u_tracker.seq_kind[1] (asynchronous) to u_sequencer.req_valid (clk)
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 15 pins over; worst place1569/A 0.3909 ns (at most 0.32)
         fail slew/shift/SS: the same 15 pins
   FAIL  slack        24 of 30 items passed
         fail hold/func/FF: -0.015134 ns, u_ingress.arrival[65]$_DFF_P_/QN to
         u_ingress.g_entry[1].stored[53]$_DFF_P_/SI; 14 of 6162 endpoints miss
         (also -0.0097 ns at TT and -0.00006 ns at SS, in both modes)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.6434 % (at most 2), 67.5 mV at u_lane2 (75.957, 34.986)
         fail drop/VSS: 6.4334 % (at most 2), 45 mV at u_lane3 (194.277, 35.37)
   FAIL  drc          3 of 4 items passed
         fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (90.67, 166.18) in
         lrc_scrub, (90.77, 166.18), (92.83, 166.18) and 5 more
   FAIL  levels       1 of 2 items passed
         fail lrc_tracker: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for lrc_scrub-base
   PASS  placement, size, grid, design, equiv, parasitics, corners, bench,
         macros, exceptions, clocks, constrained, power, sdc, coverage, rtl,
         routing, gatesim, lvs, mutants

Diagnosis and what follows:

- structure and crossings: configuration. The top's scan ports are stitched
  at layout, so their allowances matched nothing; bits 3 to 0 of a
  re-verify request are zero by the interface specification; seq_kind is a
  constant of the tracker in the base revision, so its view has no arc.
  a4aae46 lists these; they are not yet confirmed by a whole run.
- slack and electrical: hold on ingress scan shift paths whose register
  groups came 80 ps apart after routing, and 15 slew pins on routed wires
  longer than their estimates. Both need buffers placed and routed on the
  routed database; the ECO stage does threshold swaps and names only.
- ir: the drop peaks inside the lanes, which alone read 0.82% when fed at
  the top's landing points; the path from the top's M9 feed points through
  its M8 and M7 straps into the lanes' grids is not diagnosed.

- drc: eight bends of top-level M6 wires near the die's north edge
  (y = 166.18 um, x about 91 um); not yet traced to the router's or the
  grid's shapes.
- levels: the tracker's GDS was judged by tracker-signoff-2, which failed;
  the level check wants a run of the tracker's own that passes.
- record: the run was made without ``--record``.

Every miss stands in signoff/pending.
