ci-shift-1
==========

The CI constraint check (``flow/scripts/ci_checks.tcl``) no longer passes
unconstrained endpoints behind clock gates in the shift mode. Since the shift
constraints hold only the flip-flops' SE pins constant, every gated register
has a clock in that mode, and the exemption could hide only endpoints that
lack a constraint. This run placed every level of the base revision from a
clean build folder and ran the check in all three modes, first with the
exemption and then without it.

- Commands: ``make place-lrc_lane``, ``place-lrc_tracker``, ``views-early``,
  ``synth-lrc_scrub`` and ``place-lrc_scrub``, then ``make check-place-LEVEL``
  for each level and ``make check-place-test``, on at most three threads.

.. code-block:: text

   [INFO FLW-0942] 3_place with lrc_lane.shift.sdc: constraints, macros and supplies are clean
   [INFO FLW-0942] 3_place with lrc_tracker.shift.sdc: constraints, macros and supplies are clean
   [INFO FLW-0942] 3_place with lrc_scrub.shift.sdc: constraints, macros and supplies are clean

The flow and functional constraints pass at every level as well. With the
exemption, the same databases printed no count of excused endpoints, so no
endpoint of the present constraints depended on it, and no constraint file
changed. Earlier records (lane-place-2, tracker-place-2, top-place-4) counted
1,664, 11,448 and 3,055 such endpoints under the former shift constraints,
which held the port ``scan_en`` constant.

The bad case copies the lane's shift constraints into build/checks without
the input delays of ``scan_in[0]``, which enters chain 0 at a flip-flop of
local bank 0 behind ``g_local[0].u_bank.u_value_gate``. The check now fails
on that scan input alone, in 30 s:

.. code-block:: text

   FAIL lrc_lane_scan_in_open.shift.sdc: unconstrained endpoint g_local[0].u_bank.value[3]$_DFF_P_/SI
   [ERROR FLW-0941] 1 checks failed on 3_place with lrc_lane_scan_in_open.shift.sdc

With the exemption the same case passed:

.. code-block:: text

   note: lrc_lane_scan_in_open.shift.sdc leaves 1 endpoints behind clock gates held open untimed
   [INFO FLW-0942] 3_place with lrc_lane_scan_in_open.shift.sdc: constraints, macros and supplies are clean

CI runs the lane's check and this case. The tracker's and the top's checks
stay outside CI, as before.
