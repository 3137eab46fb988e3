Implementation plan
===================

The LRC scrub engine checks erasure-coded stripes while their chunks are
read from the drives. Beats arrive in drive order, and their products
accumulate in SRAM syndrome banks addressed by slot and beat. When the
oldest open stripe is complete it is retired, its syndromes are drained and
zero-checked, and a stripe result is reported. The behaviour at the ports
is given in the interface specification. This document gives the
partitioning, the pipeline, the floorplan and the clocking, and derives the
main sizes and margins.

The design targets ASAP7 at 943 ps (1.06 GHz) at the SS corner (0.63 V,
100 C) with 5% on-chip variation, 28 ps of setup uncertainty and 8 ps of
hold uncertainty, with hold also signed off at the FF corner.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``lrc_scrub``
     - top
     - ingress, configuration decode, coefficient table, lane sequencer,
       egress, reset pipeline, clock trunk
   * - ``lrc_lane``
     - ``u_lane0`` to ``u_lane3``
     - GF(2^8) multipliers, bank read-modify-write with bypass, drain and
       zero check, seven 128x64 banks
   * - ``lrc_tracker``
     - ``u_tracker``
     - arrival bits, completion and retirement, slot state, stripe context,
       record ordering, report FIFO, re-verify queue

The open-slot count ``SLOTS`` is a parameter of the package ``lrc_pkg``.
It sizes the tracker's arrival array and slot state. Lane ``k`` carries
bytes ``8k`` to ``8k + 7`` of every beat (``in_data[64k+63:64k]``).

Pipeline
--------

The cycle budget below counts rising edges from the acceptance of a
stripe's last beat at edge 0, with no contention.

.. list-table::
   :header-rows: 1

   * - Edge
     - Top
     - Lanes
     - Tracker
   * - 0
     - in register
     -
     -
   * - 1
     - lane command, arrival request
     -
     -
   * - 2
     -
     - command registered
     - arrival registered
   * - 3
     -
     - bank read, products registered
     - verdict, retirement grant
   * - 4
     - drain step 0 issued
     - verdict registered, new value registered
     -
   * - 5
     -
     - beat written, drain step 0 registered
     -
   * - 6, 7
     -
     - drain reads
     -
   * - 7, 8
     -
     - drained values registered
     -
   * - 8, 9
     -
     - drain results registered
     -
   * - 9, 10
     -
     - 
     - results registered
   * - 11
     -
     -
     - report record written
   * - 12
     -
     -
     - record leaves the tracker
   * - 13
     - report register
     -
     -
   * - 14
     - report accepted
     -
     -

The latency is 14 cycles against the bound of 20. The lane command, the
arrival request and the verdict are fixed-latency legs that keep the lanes
and the tracker in step. A register added to one of them goes on all three,
with the bank write and the bypass moved by the same amount.

Partition interfaces
--------------------

Every partition port is registered at the partition's edge: an input goes
to a flip-flop before any logic, and an output comes from a flip-flop. A
partition's constraints put 660 ps (70% of the period) outside each port.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and reset from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``cmd_update``
     - in
     - 1
     - beat update
   * - ``cmd_drain``
     - in
     - 1
     - drain step
   * - ``cmd_redrain``
     - in
     - 1
     - re-drain step into the hold register (final revision)
   * - ``cmd_slot``, ``cmd_beat``
     - in
     - 6, 1
     - bank address ``{slot, beat}``
   * - ``cmd_group``
     - in
     - 2
     - local group of the beat's chunk, or of the re-drain
   * - ``cmd_local``
     - in
     - 1
     - the chunk has a local bank (chunk below 28)
   * - ``cmd_coef``
     - in
     - 24
     - ``{C[2], C[1], C[0]}`` of the beat's chunk
   * - ``cmd_data``
     - in
     - 64
     - the lane's quarter of the beat
   * - ``cand_valid``, ``cand_coef``
     - in
     - 1, 24
     - candidate test and its coefficients (final revision)
   * - ``verdict_accept``
     - in
     - 1
     - the beat registered two cycles earlier is accepted
   * - ``verdict_first_local``, ``verdict_first_global``
     - in
     - 1, 1
     - that beat is the first to reach its local, or global, entries
   * - ``result_valid``
     - out
     - 1
     - drain step result
   * - ``result_nonzero``
     - out
     - 7
     - bits 0 to 3 local banks, bits 4 to 6 global banks: the lane's quarter
       of the entry is nonzero
   * - ``result_match_valid``, ``result_match``
     - out
     - 1, 1
     - candidate test result (final revision)

At most one of ``cmd_update``, ``cmd_drain`` and ``cmd_redrain`` is high
in a cycle. The verdict inputs belong to the command registered at the
lane's edge two cycles earlier and are read only for an update. An
accepted update with the first-write flag writes the product (or the data,
for the local bank) without reading the old entry. A refused update writes
nothing and is not forwarded through the bypass. In the base revision the
top drives ``cmd_redrain``, ``cand_valid`` and ``cand_coef`` low, and the
lane drives ``result_match_valid`` and ``result_match`` low.

Tracker
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1, 1, 1
     - as for the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``req_valid``
     - in
     - 1
     - arrival request
   * - ``req_kind``
     - in
     - 3
     - 0 beat, 1 open, 2 abort, 3 register read, 4 error found by the top
   * - ``req_slot``, ``req_chunk``, ``req_beat``
     - in
     - 6, 5, 1
     - sideband of the transfer
   * - ``req_tag``, ``req_mask``
     - in
     - 24, 31
     - open: tag and expected-chunk mask
   * - ``req_address``, ``req_coef``
     - in
     - 8, 24
     - register read: address, and the coefficient entry that the top read
       for addresses 0x10 to 0x2E
   * - ``req_code``, ``req_opcode``
     - in
     - 4, 8
     - error: code, and the configuration operation code
   * - ``verdict_accept``, ``verdict_first_local``, ``verdict_first_global``
     - out
     - 1, 1, 1
     - verdict of the beat request registered one cycle earlier
   * - ``seq_valid``
     - out
     - 1
     - sequencer request
   * - ``seq_kind``
     - out
     - 2
     - 0 drain (two steps), 1 re-drain (final), 2 candidate test (final)
   * - ``seq_slot``, ``seq_group``, ``seq_chunk``
     - out
     - 6, 2, 5
     - slot; group and candidate chunk (final revision)
   * - ``result_valid``
     - in
     - 4
     - drain step result of each lane
   * - ``result_nonzero``
     - in
     - 28
     - lane ``k`` in bits ``7k`` to ``7k + 6``
   * - ``result_match_valid``, ``result_match``
     - in
     - 4, 4
     - candidate test results (final revision)
   * - ``hold``
     - out
     - 1
     - the ingress must stop accepting transfers
   * - ``busy``
     - out
     - 1
     - some slot is in use, or a localization is pending
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 64
     - report record pushed to the top's egress
   * - ``rpt_ready``
     - in
     - 1
     - the egress has room for pushes
   * - ``rv_valid``, ``rv_data``
     - out
     - 1, 46
     - re-verify request pushed to the top's egress
   * - ``rv_ready``
     - in
     - 1
     - the egress has room for pushes

The top sends every ingress transfer but an accepted coefficient write to
the tracker as one request, in acceptance order. It finds bad operation
codes, bad coefficient entries and refused coefficient writes itself and
sends them as error requests, so every record stays in request order.

The tracker's outputs toward the egress are pushes with no handshake in the
same cycle. ``rpt_ready`` and ``rv_ready`` are registered on both sides, so
the egress raises each only while it can take every push that can arrive
before a fall is seen (four). ``hold`` and ``busy`` reset high and fall once
the tracker has left reset.

Each grant of a stripe that is not aborted gives one drain request, and the
top issues its two drain steps in the two cycles after it arrives, ahead of
any beat. The tracker grants at most one retirement in any two consecutive
cycles, so drain steps never queue.

Record room
~~~~~~~~~~~

The package sets ``INFLIGHT`` (10) as the bound ``N`` below, and the
report FIFO holds 16 records.

Let ``F`` be the report FIFO's free entries less its reservations, and let
``N`` be the most transfers that can be accepted at the ingress and not yet
processed by the tracker, counting the ones accepted before a rise of
``hold`` reaches ``in_ready``. Each such transfer can need one record, which
is reserved when the transfer is processed. The tracker raises ``hold``
while ``F`` is below ``N`` plus the records that one cycle can add, and
grants a retirement while ``F`` also leaves room for the stripe's own
records (one in the base revision, two in the final). A grant also needs
four free unreserved entries in the re-verify queue. ``F`` therefore never
falls below the records still owed to accepted transfers.

Records keep the order of their transfers (interface specification, "Order
of records"). A stripe result belongs to the transfer that made its
retirement possible, which can lie several grants back when complete
stripes wait behind an older one. The tracker therefore keeps, for each
order position, whether its slot can retire, and after each transfer the
first position that cannot (the retirement boundary). An error or register
record waits with that boundary and is written only once every stripe
before it has its result written. Waiting records keep their reservations,
so a grant could wait for room that only its own result can free. To avoid
that deadlock a grant also goes when ``hold`` has been high for six cycles
with no grant, which is longer than any accepted transfer takes to reach
the tracker, and the report FIFO has room for the stripe's result. ``hold``
also rises while a waiting record needs a stripe that only such a grant can
release.

Slot context
~~~~~~~~~~~~

The tag and mask of each slot are kept in two 64x28 single-port macros.
An open writes them, a grant reads them, and a read has priority on the
port. An open's write waits in an eight-entry write buffer. Grants come
at most every other cycle, so the buffer drains at least that fast, and
``hold`` rises while fewer entries are free than the opens that can still
arrive before ``hold`` takes effect could add. A grant whose slot matches a
waiting entry takes the tag and mask from the buffer, newest entry first.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Each
     - Total
     - Ports
   * - lane local and global banks
     - ``fakeregfile_128x64``
     - 7 per lane
     - 28
     - 1R1W
   * - stripe context
     - ``fakeram7_64x28``
     - 2 in the tracker
     - 2
     - 1RW
   * - re-verify queue
     - ``fakeregfile_32x46``
     - 1 in the tracker
     - 1
     - 1R1W

Each macro stands behind a wrapper (``lrc_bank_128x64``,
``lrc_context_64x28`` and ``lrc_queue_32x46``) whose simulation model
returns the old data on a read of an address that is written in the same
cycle. The kit's models of these macros are missing or have other ports.
Clock gates are the kit's ICG cells behind ``lrc_clock_gate``, with the
test enable on ``scan_en``.

Floorplan
---------

The die is 366.2 um by 167.4 um (2.19:1), long side east-west, and the data
flows from west to east. Its width follows from the partitions' outlines,
which are sized from their netlists at 50% utilization: each lane is
109.7 um by 65.1 um and the tracker 92.2 um by 155.0 um. The tracker holds
twice the cells that the first estimate gave it (42 um by 155 um), which
widens the die by about 50 um.

.. code-block:: text

   west: in_*                                                   east: report_*, reverify_*
   +--------------------------------------------------------------------------+
   |     |  u_lane0 (R0), banks north  |  u_lane1 (R0)         |         |    |
   | in  |                             |                       | u_track |egr |
   | col |============ spine: lane commands, verdict, results ==>|  er     |col |
   |     |  u_lane2 (MX), banks south  |  u_lane3 (MX)         |         |    |
   +--------------------------------------------------------------------------+ clk

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - ingress column
     - 20 wide
     - input registers at the ``in_*`` pins, FIFO, decode, coefficient
       table, sequencer
   * - spine
     - 20 tall
     - lane command register copies and repeaters, about 400 nets
       east-west on M2 to M6
   * - lanes
     - 109.7 x 65.1 each
     - pins and clock pin on the spine edge, banks along the far edge
   * - tracker
     - about 90 x 155
     - inputs on the west edge, report and re-verify outputs on the east
       edge
   * - egress column
     - 15 wide
     - report and re-verify FIFOs and output registers at the east pins

Lanes 2 and 3 are mirrored about the x axis so that every lane faces the
spine. Inside a lane the seven banks stand in a row along the far edge, in
pairs that face each other (MY and R0) across a channel of read-modify-write
logic, and the multipliers sit between the spine edge and the banks. Every
other gap between partitions is a plain channel of at most 10 um. The
channel along the south edge under the tracker and the channel between
lane 3 and the tracker carry the clock trunk and are kept free of cells.

Outlines are frozen with the RTL. Each partition's core holds its base
netlist at 50% utilization, counting standard cells (each flip-flop at the
size of its scan twin), taps and macros, from the synthesized netlist of
the freeze. The core has a 1.08 um margin to the die on every side, and is
rounded up to whole sites (0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, macros and taps (um2)
     - Core (um)
     - Die (um)
     - Die area (um2)
   * - ``lrc_lane``
     - 1,367.3 + 1,966.3 (seven 128x64 banks) + about 48 (1,392 taps)
     - 107.514 x 62.910, height over width 0.584 as planned
     - 109.674 x 65.070
     - 7,136.5
   * - ``lrc_tracker``
     - 6,521.2 + 277.7 (two 64x28, one 32x46) + about 84 (2,825 taps)
     - 90.072 x 152.820, the planned height
     - 92.232 x 154.980
     - 14,294.1
   * - ``lrc_scrub``
     - the partitions' outlines, placed as above
     - 364.068 x 165.240
     - 366.228 x 167.400 (2.19:1)
     - 61,306.6

The top's width is the margin, the 20 um ingress column, two lanes with an
8.64 um channel between them, the trunk channel of at least 8.64 um (the
tracker's origin lies on a 0.432 um grid, common to the sites and the M5
tracks, so that its pins stay on the top's tracks), the tracker and the
15 um egress column; its height is the taller of two lanes around the 20 um
spine and the tracker over the trunk channel, with 1.62 um gaps at the
edges. The flow holds the frozen cores (``OUTLINE_CORE``) and stops if a
netlist fills more than 56% of a lane's core or 55% of the tracker's. The
final revision keeps every outline, every pin position and the partitions'
places at the top.

Timing budgets
--------------

A partition's constraints put 660 ps outside each port, which leaves 255 ps
inside for clock to pin or pin to setup. A wire of the top between two
partitions then has

.. code-block:: text

   943 - 255 - 255 - 28 (setup uncertainty) - 100 (skew) = 305 ps

in the worst case, and about 600 ps where the partitions' port flip-flops
use less than their share. The top's own ports carry the specification's
budgets: 380 ps of input delay on ``in_*``, 425 ps of output delay on
``reverify_*``, 515 ps on ``report_*`` and 472 ps on the other ports. Every
top port is registered next to its pin.

The partitions' timing views carry no slew limit on their pins, so the
top's constraints set the design's limit, the library's 320 ps, which holds
every partition pin as well: a top wire into a partition, or a top load on
a partition's output, then gets the repair that a cell pin would (top-route-2
found 21 partition pins over 320 ps without it).

Clocking
--------

There is one clock, ``clk``. The functional mode ``func`` runs it at
943 ps and the scan shift mode ``shift`` at 10 ns with ``scan_en`` held
high. The clock is named ``clk`` at every level and in both modes. Setup
uncertainty is 28 ps, hold uncertainty 8 ps, and derates are 5% early and
late on cells and nets. SS binds setup and FF binds hold.

The clock pin is at the east end of the south edge. No top wire can cross
the tracker from east to west, so the trunk runs west in the channel under
the tracker, north in the channel between lane 3 and the tracker, and west
along the spine. It taps each lane's clock pin, the tracker's clock pin and
the top's register groups, with a short branch at the corner for the egress
column. The top's tree is balanced to the insertion delay that each
partition's run reports.

As built, the tree builder makes the top's tree without its own delay
buffers, and a script after it (``flow/scripts/cts_balance.tcl``) sets the
balance from measured arrivals:

- the tracker, whose own tree is the longest (about 285 ps at SS against the
  200 ps planned) and which stands next to the clock pin, is fed from the
  pin through two buffers of its own;
- the clock loads of the egress column, east of the tracker, are fed from
  the pin as well, since a net of the builder that reached them from the
  spine had to go round the tracker;
- every other leaf group (the sinks of one leaf driver, a partition counting
  at its pin plus the insertion of its view) is delayed to the latest
  group's mean arrival, each delay in front of the highest driver whose
  every branch needs it, so that a clock gate is delayed with its registers.

.. code-block:: text

   pin to partition clock pin    350 ps at most
   inside a partition            200 ps at most
   total to any flip-flop        550 ps, against 595 ps
   skew over all flip-flops      100 ps at most

Reset
-----

``rst_n`` is registered twice at the top. The second register drives the
top's own synchronous reset and every partition's ``rst_n`` port, where it
is registered once more, so the lanes and the tracker leave reset in the
same cycle. The tracker holds ``hold`` high until it has left reset, and
the top keeps ``in_ready`` low while ``hold`` is high.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop with a synchronous reset, since the kit
has no scan flip-flop with an asynchronous reset. Synthesis maps plain
flip-flops, and a script on the floorplanned database swaps each for its
scan twin. The chains are stitched by placement after global placement:
two in each partition and two at the top, on ``scan_in`` and ``scan_out``.
Register groups with a shared enable are clocked through the kit's ICG
cells behind ``lrc_clock_gate``, with the test enable on ``scan_en``.

Power and layers
----------------

Partitions route signals on M1 to M6 and have their supply pins on M6. The
top routes signals on M1 to M7, where M7 crosses the partitions only
north-south. M8 and M9 carry power at the top and join the partitions' M6
pins through M7 straps. The controller's grid feeds the engine on its M9
straps at points every 40 um in both directions.

The static IR-drop limit of 3% per rail is split into 2% for the top and 1%
for each partition, since the drops of the levels add. Each partition's own
analysis is fed only where the top's M7 straps land on its M6 pins, so the
drop along those pins counts in the partition's share. Each 128x64 bank is
taken as 4 mW and each tracker macro as 1.5 mW.

The top's grid is sized for about 5.3 W/mm2 (326 mW over 61,307 um2). M7
straps of 0.544 um stand 10.8 um apart on each net, counted from each
partition's own edge over the partitions. M8 runs east-west at its widest,
2 um, every 6 um on each net, and M9 runs north-south at 3 um every 8 um on
each net, so that a strap of one net or the other lies every 4 um. The
controller feeds every fifth M9 strap of each net, which keeps its points
40 um apart. With one 3.2 um M9 strap and one 1.6 um M8 strap a net every
40 um and 10 um, the flat analysis of the whole engine read 5.0% on VDD;
with this grid it read 2.1% VDD and 2.9% VSS (top-eco-1).

The tracker's stacked memories stand two M4 tracks (96 nm) apart. The
memories' lowest pin lies 60 nm above their south edge, and with the macros
abutted the route into it passed 48 nm from the wide obstruction of the
memory below, where the technology asks for 72 nm.

Cells are LVT first, then RVT and SLVT, with SLVT at most 28% of cells at
every level.

Size
----

Cells were counted at the first synthesis of each level (ASAP7, LVT first,
before scan and placement buffers).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned (base)
     - First synthesis
     - Limit
   * - ``lrc_lane``
     - 19,400
     - 9,094
     - 42,000
   * - ``lrc_tracker``
     - 18,500
     - 36,383 at 64 slots, 30,721 at 48 slots; 38,702 at 48 slots with
       strict record order and the completion flags added since
     - 40,000
   * - ``lrc_scrub`` (own cells)
     - 10,200
     - 6,289
     - 22,000

The open-slot count moves only the tracker, whose size is set mostly by the
arrival bits (``SLOTS`` x 62), the per-slot mask copy that tells a chunk
outside the mask from a duplicate beat (``SLOTS`` x 31), the written bits
(``SLOTS`` x 10) and the 16-entry report FIFO. ``SLOTS`` is set to 48, the
end of the accepted range that comes nearest the tracker's planned size.
Even so the tracker is about twice its estimate. The lanes and the top
are about half their estimates, because the lane's datapath is 24 byte
multipliers and a few pipeline registers, and the top's largest parts are
the 744 coefficient flip-flops and the ingress queue. No level is padded or
cut to meet an estimate, so the planned sizes stand corrected by the
figures above.
