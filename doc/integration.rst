Chip integration
================

The LRC scrub engine (``lrc_scrub``) is a hard block of 369.306 um by
167.400 um, long side east-west, with one clock, one synchronous reset and
twelve scan chains. It contains four ``lrc_lane`` partitions and one
``lrc_tracker`` partition, whose layouts are part of its own. The engine
routes signals on M1 to M7 and carries its supplies on M8 and M9, so the
controller routes nothing over it and meets it only at its pins.

The controller carries two engines, one for each drive-shelf port. The two
instances share no pin and no signal inside the block. Each needs its own
clock balance, feed points, scan connections and reset, as listed under
"Two instances".

Revisions
---------

Two revisions are delivered. The final revision keeps the outline, the pins
and their positions, and the partitions' places of the base revision, so
one floorplan of the controller takes either.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``IDENT[23:16]``
     - Behaviour at the ports
     - Build
   * - base
     - 1
     - as given in the interface specification, without localization
     - built to GDS on the tracker RTL before its context write buffer
       mend (top-eco-5 with lane-signoff-6 and tracker-signoff-5), not
       signed off; the tracker and the top are being built again on the
       mended RTL, and the figures below are those of the earlier build
   * - final
     - 2
     - adds localization records (type 0x4), ``STATUS[8]`` and two
       ``in_ready`` stall cycles for each localization that tests
       candidates (interface specification, "Final revision")
     - the lane signed off (lane-final-3), the top routed
       (top-final-3), the tracker globally routed (tracker-final-1); no
       views of the engine yet

The base revision ships while the localization record awaits the
customer's approval.

Some outputs are constant by design, and the sign-off configurations list
them as such.

.. list-table::
   :header-rows: 1

   * - Output
     - base
     - final
     - Reason
   * - ``report_data[63]``
     - 0
     - 0
     - record types stop at 3 (base) and 4 (final)
   * - ``report_data[62]``
     - 0
     - 1 in type 0x4 records
     - record types stop at 3 in the base revision
   * - ``reverify_data[3:0]``
     - 0
     - 0
     - zero field of every re-verify request

Hand-off views
--------------

``make handoff-base`` and ``make handoff-final`` write one folder for each
revision, ``build/handoff/base`` and ``build/handoff/final``, from the final
databases of every level of that revision. The folder holds the files
below for ``lrc_scrub``, ``lrc_lane`` and ``lrc_tracker``, and a
``README.txt`` that names the databases and marks the estimates.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout; the engine's holds the partitions' layouts
   * - ``LEVEL.lef``
     - abstract: signal pins, supply pins, and one obstruction on each
       layer up to M9 (M6 for a partition) over the block's shapes
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``LEVEL.v``, ``LEVEL.spef``
     - netlist and extracted parasitics; the engine's are of its top level,
       with the partitions as instances
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``LEVEL.model.sdc``
     - the constraints under which the timing models were written
   * - ``LEVEL_ROLE.insertion``, ``lrc_scrub_ROLE.hierarchy``
     - clock arrival at the registers, and through the partitions
   * - ``LEVEL.pins.txt``
     - the abstract's pins against the frozen pin map
       (``scripts/check_lef_pins.py``)

The engine's timing models are written from the top's final database and
parasitics with the partitions' models of the same corner in place of the
partitions, one corner a session. They are estimates in two respects. They
rest on the partitions' models, which are abstracts, and the SRAM macros
inside the partitions (``fakeregfile_128x64``, ``fakeram7_64x28`` and
``fakeregfile_32x46``) have one typical model (0.7 V, 25 C), which every
corner reads. Every arc through a macro is therefore an estimate at SS and
FF. No sign-off run reads the TT models.

The base folder was written from the databases of top-eco-5, lane-signoff-6
and tracker-signoff-5 (``make handoff-base``, 2026-12-25). Every signal pin
of the three abstracts matches its pin map in layer and rectangle, with no extra pin, and the supply pins are
present (411 engine pins with 45 M9 shapes on each supply, 146 lane pins
and 297 tracker pins with their M6 supply pins). A copy of the engine's
abstract with ``clk`` moved by one M5 track (0.048 um) fails the check
(``make handoff-check-test``). The engine's obstructions span the whole
width and end at y 166.464 um, 0.936 um short of the north edge.

Pins
----

Every pin is 0.024 um wide and reaches 0.5 um into the block from its edge.
The exact rectangles are in ``flow/pins/lrc_scrub.pins`` and in the
abstract, with the origin at the south-west corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span along the edge (um)
   * - ingress
     - ``in_valid``, ``in_ready``, ``in_slot[5:0]``, ``in_chunk[4:0]``,
       ``in_beat``
     - west
     - M4
     - y 79.728 to 87.648
   * -
     - ``in_data[255:0]``
     - west
     - M4
     - y 1.392 to 165.984
   * - report
     - ``report_valid``, ``report_ready``, ``report_data[63:0]``
     - east
     - M4
     - y 1.776 to 96.000
   * - re-verify
     - ``reverify_valid``, ``reverify_ready``, ``reverify_data[45:0]``
     - east
     - M4
     - y 97.440 to 165.600
   * - clock
     - ``clk``
     - south
     - M5
     - x 364.656 to 364.680
   * - reset
     - ``rst_n``
     - south
     - M5
     - x 4.416 to 4.440
   * - scan
     - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - south
     - M5
     - x 11.088 to 356.664

Clock
-----

``clk`` is the only clock. It runs at 943 ps in functional mode and at
10 ns in scan shift. Its pin lies at the south-east corner, 1.548 um from
the east edge, where the neighbouring clock spine ends.

The engine's tree starts at the pin, so the insertion delay is measured
from it. The figures below are late arrivals with the 5% derate unless
marked otherwise, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - every flip-flop through the hierarchy, range (18,730)
     - 417.0 to 486.3
     - not run
     - 286.7 to 342.6
     - flat-timing-7, flat netlists and parasitics
   * - mean of each instance's flip-flops
     - top 450.3, lanes 462.8 to 468.0, tracker 464.8
     - not run
     - top 314.5, lanes 315.9 to 324.6, tracker 310.3
     - flat-timing-7
   * - every flip-flop, range and mean (estimate)
     - 408.7 to 476.0, mean 452.1
     - 326.0 to 383.8, mean 358.9
     - 282.5 to 338.4, mean 309.1
     - base hand-off views, ``lrc_scrub_ROLE.hierarchy``
   * - the top's own registers (2,765), midway between early and late
     - 388.3 to 446.6, mean 418.1
     - not run
     - 267.7 to 317.4, mean 292.6
     - top-eco-5, final report
   * - the partitions' clock pins, midway between early and late
     - 126.4 to 280.2
     - not run
     - 86.9 to 203.9
     - top-eco-5, final report

The flat figures come from the final netlists and extractions of every
level, with each partition's port nets stitched into the top's nets. A
partition's own flip-flops lie 142.7 to 174.0 ps (lane) and 310.5 to
348.2 ps (tracker) behind its clock pin at SS, and 94.6 to 113.0 ps and
202.5 to 236.1 ps at FF (``lrc_lane_slow.insertion`` and the others of the
base views that the top reads; the hand-off folder carries the same files
for its own build). The hand-off estimates add each partition's own
insertion to the arrival at its clock pin, each level driven by an ideal
edge at its clock pin; they read a spread of 67.3 ps at SS and 55.9 ps at
FF, against 69.3 and 55.9 ps flat.

The port budgets below count from the clock edge at the top's register
whose arrival is nearest the mean of the top's registers (``at_mean_arrival``
in the constraints), taken midway between early and late. A neighbour that
exchanges data with the engine's ports therefore balances its own
registers to that mean, 418.1 ps at SS and 292.6 ps at FF in top-eco-5.
For the whole chip's skew, the engine's flip-flops lie 417.0 to 486.3 ps
behind the pin at SS, against the specification's 595 ps.

The spread over all flip-flops is 69.3 ps at SS and 55.9 ps at FF against
100 ps (flat-timing-7), and the top's port registers lie within 28.8 ps of
their mean at SS against 47.15 ps (top-eco-5).

Port budgets
------------

The functional constraints (``lrc_scrub.func.sdc``) give each port the
time that the logic outside the engine takes, relative to the clock edge
above. Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the analysis,
and every pin is held to the library's slew limit of 320 ps. Every top port
is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Output load (fF)
   * - ingress
     - ``in_valid``, ``in_slot``, ``in_chunk``, ``in_beat``, ``in_data``
     - 380, 0
     -
     -
   * -
     - ``in_ready``
     -
     - 380, 0
     - 4
   * - report
     - ``report_ready``
     - 515, 0
     -
     -
   * -
     - ``report_valid``, ``report_data``
     -
     - 515, 0
     - 12
   * - re-verify
     - ``reverify_ready``
     - 425, 0
     -
     -
   * -
     - ``reverify_valid``, ``reverify_data``
     -
     - 425, 0
     - 8
   * - reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in``
     - 472, 0
     -
     -
   * -
     - ``scan_out``
     -
     - 472, 0
     - 8

The ingress budget assumes the abutting read-issue neighbour and the report
budget the firmware mailbox across the die, as the specification gives
them. In functional mode ``scan_en`` is held low. In scan shift
(``lrc_scrub.shift.sdc``) every input and output has 4,000 ps of the 10 ns
period, with 8 fF on every output.

With these budgets the base top meets setup by 12.2 ps at SS and hold by
30.5 ps at SS and 10.0 ps at FF (top-eco-5). Timed flat across the levels,
setup holds by 10.5 ps and hold by 29.6 ps at SS and 4.3 ps at FF
(flat-timing-7). The flat mean that sets the reference includes the
partitions' flip-flops, so the top repairs the scan inputs' hold against
arrivals 20 ps earlier than its own reference gives.

Supplies
--------

The supplies are ``VDD`` and ``VSS``, reached on the engine's M9 straps.
The abstract's supply pins are these straps, 45 of each net. They run
north-south, 3 um wide, with a strap of one net or
the other every 4 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Strap centres (um)
     - Extent in y (um)
   * - ``VDD``
     - M9
     - 45
     - x 10.08 to 362.08, every 8
     - 1.071 to 166.329
   * - ``VSS``
     - M9
     - 45
     - x 6.08 to 358.08, every 8
     - 1.071 to 166.329

The controller feeds every fifth strap of each net, at points 40 um apart
in both directions, in rows centred on the die. The engine's IR analyses
are fed at exactly these points (``[power]`` of the top's sign-off
configuration, written by ``make power-sources`` from the top's grid).

.. list-table::
   :header-rows: 1

   * - Net
     - Feed columns, x (um)
     - Feed rows, y (um)
     - Points
   * - ``VDD``
     - 26.08 to 346.08, every 40
     - 23.7, 63.7, 103.7, 143.7
     - 36
   * - ``VSS``
     - 6.08 to 326.08, every 40
     - 23.7, 63.7, 103.7, 143.7
     - 36

The specification allows a static IR drop of 3% a rail, and the drops of
the levels add. The whole 3% is spent below the feed points, 2% in the
top's grid and 1% in each partition, since the engine's analyses hold the
feed points at the nominal supply. The controller's grid must therefore
deliver the nominal supply at every feed point, because any drop above them
adds to the engine's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - engine power under the workload activity
     - 333.4 mW (top 9.8, each lane 76.6, tracker 17.2)
     - top-signoff-6, flat-ir-4
   * - flat static drop, all levels fed at the feed points
     - 1.86% on VDD (13.0 mV), 1.93% on VSS (13.5 mV); the top's share
       1.45% and 1.61%
     - flat-ir-4, limit 3% (top 2%)
   * - lane's own drop
     - 0.60%
     - lane-signoff-6, limit 1%
   * - tracker's own drop
     - 0.31% on VDD, 0.32% on VSS
     - tracker-signoff-5, limit 1%

The flat drop rests on the lane's power with each bank taken at 4 mW and
each tracker macro at 1.5 mW, as the specification sets. The sign-off
command's own analysis of the top reads 2.67% on VDD and 3.65% on VSS
(top-signoff-6), because it places each lane's whole power at the middle of
its M6 supply pins. That check stands open in the pending list, and the flat
analysis above stands in for it.

Scan
----

Every flip-flop is a scan flip-flop with a synchronous reset, and every
clock gate is held open while ``scan_en`` is high. Chain ``k`` enters at
``scan_in[k]`` and leaves at ``scan_out[k]``. The chains are stitched inside
the engine, and the controller's test logic connects the twelve pairs of
each instance.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers of
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Flip-flops
     - ``scan_out`` gives
   * - 0
     - top
     - 17.712
     - 131.952
     - 1,383
     - the inverse
   * - 1
     - top
     - 132.240
     - 356.640
     - 1,382
     - the shifted data
   * - 2, 3
     - ``u_lane0``
     - 132.528, 132.816
     - 135.552, 135.840
     - 778 each
     - the shifted data
   * - 4, 5
     - ``u_lane1``
     - 133.152, 133.440
     - 136.176, 136.464
     - 778 each
     - the shifted data
   * - 6, 7
     - ``u_lane2``
     - 133.728, 134.064
     - 136.752, 137.088
     - 778 each
     - the shifted data
   * - 8, 9
     - ``u_lane3``
     - 134.352, 134.640
     - 137.376, 137.664
     - 778 each
     - the shifted data
   * - 10, 11
     - ``u_tracker``
     - 134.976, 135.264
     - 137.952, 138.288
     - 4,905 each
     - the inverse

The lengths and polarities are those that the shift simulation of the base
netlists read (top-scan-2). A shift holds ``scan_en`` high with ``clk`` at
10 ns. The final revision lengthens the chains, each lane chain to about
922 flip-flops, each tracker chain by about 290 and each top chain by about
26 (estimates of the implementation plan, "Size and utilization budget").

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, so the clock must run
while it is low. It must be held low for at least four cycles. From the
third rising edge at which it is sampled low, ``in_ready``,
``report_valid`` and ``reverify_valid`` are low, and ``in_ready`` rises
within eight cycles after ``rst_n`` is first sampled high (interface
specification, "Reset"). Inside, ``rst_n`` is registered twice at the top
and once more at each partition. Its input budget is that of the other
ports, 472 ps.

A reset of one instance acts on that instance alone. It frees every slot,
drops every record not yet taken, clears the coefficient table and the
counters and, in the final revision, ends every pending localization, so
the controller writes the coefficients again after each reset.

Two instances
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Each instance needs
   * - clock
     - a spine end at its own ``clk`` pin, balanced to the neighbours of
       that instance's ports
   * - supplies
     - its own 36 ``VDD`` and 36 ``VSS`` feed points at nominal supply
   * - scan
     - its own ``scan_en`` and twelve chain connections
   * - reset
     - its own ``rst_n``, held low for four cycles
   * - ports
     - its own ingress, report and re-verify streams
   * - views
     - the same hand-off folder as the other instance
