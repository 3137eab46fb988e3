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
       record ordering, held-record queue, re-verify queue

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
     - stripe decided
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

The latency is 14 cycles against the bound of 20. The grant at edge 3 needs
a free place of the retirement unit ("Record room"), which is why the
interface specification's condition holds ``reverify_ready`` high: with it
low the re-verify queue and the ten places fill. The lane command, the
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
     - slot; group and candidate chunk, or for a re-drain the beat in bit 0
       (final revision)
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
any beat. No grant follows such a grant in the next cycle, so drain steps
never queue. Aborted stripes have no drain steps and can be granted in
consecutive cycles.

Record room
~~~~~~~~~~~

The package sets ``INFLIGHT`` (10) for the transfers that can still bring
records after the record room is judged (derived below), ``REPORT_DEPTH``
(70) as the entries of the held-record queue and ``STRIPES`` (10) as the
places of the retirement unit. Both sizes are derived below from the rule
that, with ``rpt_ready`` and ``rv_ready`` high, nothing but drain and
re-drain steps may hold the ingress.

Records keep the order of their transfers (interface specification, "Order
of records"). A stripe result belongs to the transfer that made its
retirement possible, which can lie several grants back when complete
stripes wait behind an older one. The tracker therefore keeps, for each
order position, whether its slot can retire, and after each transfer the
first position that cannot (the retirement boundary). Every error or
register record enters the held-record queue with that boundary. The
writer sends one record a cycle to the egress: the head record once every
stripe result before its boundary has left, and otherwise the next stripe
result. ``STRIPES_RETIRED``, ``STRIPES_FAILED`` and ``ERRORS`` count the
records that have left, so a register record reads them as it leaves.

An order position is seven bits wide: the index of one of the 48 entries of
the order queue and a lap bit, which gives 96 values. The writer compares
the head record's boundary with the position of the next stripe result for
equality. The positions that can lie between them belong to the slots in
use (48 at most) and to stripes whose slot is already free but whose result
still waits in a place (ten at most), so a boundary lies at most 58
positions ahead of the writer. That is more than a lap of 48, which the
index alone could not tell apart, and less than the 96 values with the lap
bit, so every outstanding position has a value of its own.

Stripe results do not use the queue. A stripe takes one of the retirement
unit's places at its grant and keeps it until its result has left and its
re-verify words are in the re-verify queue. A grant needs a free place and
nothing of the record room, and every stripe before a held record's
boundary can retire without another transfer, so the records wait only for
grants that will come, and no grant waits for them.

The slot is freed at the edge after the decision, and can be opened again
with a new tag and mask before the stripe's result has left or its
requests are in the queue. A place therefore holds everything that the
result and the requests need, 73 bits: the slot, the aborted flag, the tag
and the whole expected-chunk mask, written from the context read in the
cycle after the grant, and from the decision the failing local groups, the
failing global syndromes and the groups that call for requests. The mask's
parity bits give the checked syndromes at the decision, and its data and
local parity bits the expected chunks of each request. In the final
revision a place also keeps a tested and a marked flag.

A record reserves its entry from its record stage, a cycle after its
transfer is processed. In every cycle the tracker compares the free entries
less reservations with ``INFLIGHT + 2`` (12) and raises ``hold`` when they
are fewer, that is when more than 70 - 12 = 58 entries are occupied or
reserved. ``hold`` is registered in the tracker and ``in_ready`` in the
ingress, so ``in_ready`` falls two cycles after the comparison. The records
that the comparison of a cycle does not count come from the transfers
processed in that cycle or later and accepted before ``in_ready`` falls:

.. code-block:: text

   tracker's arrival register, processed in the cycle     1
   top's request register                                 1
   ingress in register and queue together                 2
   accepted at the next three edges, the last as it falls 3
   transfers that can still bring a record                7

The ingress holds at most two transfers, because it lowers ``in_ready`` one
edge ahead for the transfer that may still arrive. Seven is the bound
``N``. ``INFLIGHT`` keeps three entries over it and the comparison two
more, so the queue holds at most 58 + 7 = 65 records and never overflows.
At the ports, the error and register records of accepted transfers that
have not been taken on the report port are never fewer than the entries
counted here, since a record stays in the egress for at least two cycles
after it leaves the writer. The writer takes at most one record a cycle, so
when ``in_ready`` is low for the room, at least 57 such records wait.

Waiting records
~~~~~~~~~~~~~~~

With ``rpt_ready`` and ``rv_ready`` high, records pile up only behind stripe
results that have not left. Every transfer brings at most one item for the
writer, a record or, through an open, one stripe result later, and the
writer sends one item a cycle. The records counted in the room therefore
grow beyond the stripe results ahead of them only in cycles in which the
writer has a record waiting and nothing to send while the tracker receives
a record. Such a cycle has one of these causes:

* The first result ahead of the records is not decided yet. Its stripe was
  granted in the cycle in which the transfer that made it retirable was
  processed and is decided eight edges later, and the first record behind
  it reserves its entry two edges after that transfer, so this accounts for
  at most eight cycles.
* The next result is a drained stripe's that is not decided yet. Drained
  stripes are granted at least two cycles apart, and each grant's two drain
  steps take two ingress cycles, which bring no record. Each such cycle is
  paid for by a cycle without a transfer.
* An aborted stripe's grant waits for room in the context write buffer
  ("Slot context"). That room is short only after opens in consecutive
  cycles, and every open brings no record, so each such cycle is paid for by
  an open.
* A grant waits for a place. A place is freed when its stripe result leaves
  and its words are written. An aborted stripe's place is taken for ten
  cycles, from its grant to the edge after its result leaves the writer, so
  the ten places let aborted stripes be granted one a cycle. A drained
  stripe is granted at most every second cycle and writes at most two words
  at one a cycle after its decision, so its place is free within two cycles
  after its result has left. Places run short only while the re-verify
  queue is full (below).

At most one stripe result can be ahead of the records for each slot, 48 in
all, so with the first cause alone at most 48 + 8 = 56 records are counted,
two fewer than the 58 at which ``hold`` rises. The worst runs reach the
bound: 48 aborted stripes that become retirable at the abort of the oldest,
followed by a record in every cycle, count 56 records, and the same chain
behind a drained head stripe counts 55 (runs of these inputs on the RTL
outside the bench).

Re-verify words
~~~~~~~~~~~~~~~

The re-verify queue is a 32x46 macro with one write and one read port. A
decided stripe with failing groups writes its first request as one word,
with its later failing groups in bits 3 to 1. A stripe with more than one
failing group writes a second word behind it with its tag and the expected
chunks of groups 1 to 3, 21 bits. The reader sends the first word as its
request and keeps the slot, the global syndromes and the later groups, and
then sends one request a cycle for each later group from the second word.
A word returns to the room when its last request has been pushed.

Stripes with failing groups are drained, so they are decided at least two
cycles apart, and each writes at most two words, one a cycle, so the write
port keeps pace with them and their places are freed within two cycles of
their decision while the queue has room. With one request a word the port
would need four cycles for a stripe with four failing groups, and a run of
such stripes would keep the places taken and hold back every later stripe
result at a quarter of the drained rate.

The queue fills only when words are written faster than the reader uses
them, that is when stripes with three or four failing groups are decided
back to back. A stripe with four failing groups writes two words in its two
cycles and the reader uses one word in that time, so the queue grows by one
word for each such stripe. Such stripes are decided back to back only when
they completed while an older slot was still open, at most 47 of them
behind one stripe. Behind the longest run the queue holds its 32 words
after about 32 stripes, the places then hold the decided stripes whose
words wait and the granted ones, and the last stripes of the run are
granted at the reader's rate of one every four cycles. The ingress takes a
transfer in the cycles that these grants leave free, and their records wait
behind the run. In the run of 47 such stripes behind an open one, followed
by a record in every cycle, at most nine records are held and ``in_ready``
falls only in the 96 drain cycles (a run of this input on the RTL outside
the bench).

Slot context
~~~~~~~~~~~~

The tag and mask of each slot are kept in two 64x28 single-port macros.
An open writes them, a grant reads them, and a read has priority on the
port. An open's write waits in a four-entry write buffer, which writes one
entry in every cycle that the port has free. Every grant reads, an aborted
stripe's too, since its result carries the tag. A drained stripe's read
is won back three and four edges after its grant, when its drain steps
take the ingress cycles. An aborted stripe has no drain steps, so it is
granted only while at most one write waits, a read for the grant in the
cycle before counting as a waiting write. At most three writes then wait,
and the buffer never holds the ingress. Under opens in every cycle
an aborted stripe's grant, and the grants behind it, wait for a cycle
without an open, which comes at the latest when every slot is in use. A
grant whose slot matches a waiting entry takes the tag and mask from the
buffer, newest entry first.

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

The die is 369.3 um by 167.4 um (2.21:1), long side east-west, and the data
flows from west to east. Its width follows from the partitions' outlines,
which are sized from their netlists at 50% utilization: each lane is
109.7 um by 65.1 um and the tracker 95.3 um by 155.0 um. The tracker holds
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

Outlines are frozen with the RTL and set again when a change of the RTL
moves a base netlist off 50%. Each partition's core holds its base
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
     - 7,112 placed, macros (277.7, two 64x28 and one 32x46) and taps
       included, from a flow synthesis of 39,883 cells
     - 93.150 x 152.820, the planned height
     - 95.310 x 154.980
     - 14,771.1, against the specification's goal of 14,800
   * - ``lrc_scrub``
     - the partitions' outlines, placed as above
     - 367.146 x 165.240
     - 369.306 x 167.400 (2.21:1)
     - 61,821.8, against the specification's goal of 61,900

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

The top's longest wires run about 115 um, from the ingress column to the
lanes and along the spine. They get repeaters at placement, one stage at
most 80 um long. A driver of resistance ``Rd`` on a wire of length ``L``
into a load ``Cl`` gives a far-end slew of about

.. code-block:: text

   2.2 (Rd (c L + Cl) + r L (c L / 2 + Cl)) + 17 ps

with the worst signal layer that global routing may take, M2 at SS
(r = 46.2 ohm/um, c = 0.185 fF/um). A BUFx2 (Rd about 3.2 kohm from the
slope of its SS output transition) into one BUFx4 input (0.5 fF) reaches
the repair's target of 256 ps (the 320 ps limit less 20%) at about 100 um,
and gives 190 ps at 80 um. A BUFx4 (1.6 kohm) reaches 256 ps at about
125 um. The routed ECO reads the extracted wires and runs again until no
pin is over the limit.

Clocking
--------

There is one clock, ``clk``. The functional mode ``func`` runs it at
943 ps and the scan shift mode ``shift`` at 10 ns with ``scan_en`` held
high. The clock is named ``clk`` at every level and in both modes. Setup
uncertainty is 28 ps, hold uncertainty 8 ps, and derates are 5% early and
late on cells and nets. SS binds setup and FF binds hold.

The clock pin is at the east end of the south edge. No top wire can cross
the tracker from east to west, so the branches run west in the channel under
the tracker, north in the channel between lane 3 and the tracker, and west
along the spine. They reach each lane's clock pin, the tracker's clock pin
and the top's register groups, with a short branch at the corner for the
egress column. The top's tree is balanced to the insertion delay that each
partition's run reports.

The tree builder builds only the trees below the clock gates. Everything
above them is one kind of buffer (BUFx16f, SLVT), placed by
``flow/scripts/cts_structure.tcl`` from the database's own shapes:

- a trunk of two stages over 64 um from the pin, west under the tracker, to
  one balance point below the tracker's clock pin. The tracker has the
  longest insertion of its own (about 310 ps at SS), so its branch is the
  shortest, and every other branch is matched to it;
- from there, ten matched branches of about 90 um a stage, to each lane's
  clock pin, the tracker's clock pin, the ingress column, the egress column
  and three stretches of the spine, with the top's ungated flip-flops in
  clusters behind one buffer each;
- a partition whose own insertion is shorter gets more stages of the same
  buffer on its branch, 10 um apart, in place of delay cells. The stage
  counts are chosen from the mean arrivals at SS and FF together, each
  measured in a session of its own corner, against the partitions' mean
  insertion that the views record (``LEVEL_slow.insertion``,
  ``LEVEL_fast.insertion``).

Each partition's own tree is built by the tree builder. In the tracker,
whose clock gates each serve a row of the slot table spread over the whole
block, every gate is copied next to each group of its registers that spans
more than 40 um, and its clock nets may use M3, since M4 carries the request
bus that enters at the west edge. Leaf groups that the builder leaves more
than half a stage early get stages of the tree's own buffer in front of
their leaf driver, and the memories' clock gates are SLVT cells, which scale
with the corners as the buffers do. That holds the tracker's flip-flops and
memory clock pins within 40 ps of one another at both corners. The scan
chains are stitched again after the tree, leaf group by leaf group, so that
neighbours in a chain share a clock branch.

The plan shares the 100 ps of skew per instance (the top's own registers,
each lane and the tracker): each instance's mean within 10 ps of one common
target, each flip-flop within 30 ps of its instance's mean, and the top's
port registers within 40 ps of one another, which bounds the skew at 80 ps.

.. code-block:: text

   pin to partition clock pin    350 ps at most
   inside a lane                 200 ps at most
   inside the tracker            350 ps at most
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

The top's grid is sized for about 5.3 W/mm2 (326 mW over 61,822 um2). M7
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
       strict record order and the completion flags added since; 36,272
       (5,718.5 um2) with the record queue and the retirement places;
       39,883 (6,226.7 um2) with ten places, 70 held-record entries and
       two-word re-verify requests
     - 40,000
   * - ``lrc_scrub`` (own cells)
     - 10,200
     - 6,289
     - 22,000

The open-slot count moves only the tracker, whose size is set mostly by the
arrival bits (``SLOTS`` x 62), the per-slot mask copy that tells a chunk
outside the mask from a duplicate beat (``SLOTS`` x 31), the written bits
(``SLOTS`` x 10), the 70-entry held-record queue (40 bits an entry: payload,
register flag and boundary) and the ten retirement places (73 bits
each). ``SLOTS`` is set to
48, the end of the accepted range that comes nearest the tracker's planned
size.
Even so the tracker is about twice its estimate. The lanes and the top
are about half their estimates, because the lane's datapath is 24 byte
multipliers and a few pipeline registers, and the top's largest parts are
the 744 coefficient flip-flops and the ingress queue. No level is padded or
cut to meet an estimate, so the planned sizes stand corrected by the
figures above.

Final revision
--------------

The final revision adds localization (interface specification, "Final
revision") through the partition ports listed above, with ``REVISION`` set
to 2 in ``lrc_pkg``. Each lane gains a hold register and a candidate test,
the top's sequencer issues re-drain steps and candidate tests, and the
tracker marks the stripes to be localized, runs one localization at a time
and writes each localization record into report room of its own. Outlines,
pins and the partitions' places at the top stay those of the base revision.

Localization sequence
~~~~~~~~~~~~~~~~~~~~~

At the decision the tracker marks every stripe that the interface
specification localizes ("Stripes that are localized"), and the stripe
result is written as in the base revision. A marked stripe keeps its slot in
use until its localization record is written, and it leaves its place in
the retirement unit as any other stripe does, once its stripe result has
left and its re-verify request is written ("Tracker additions"). Marked
stripes are localized one at a time, in the order of their stripe results.

A stripe marked while no localization is pending starts at its decision,
from the decision's own slot, tag, failing group, parity flag and
candidates. For the candidates the decision registers keep the mask's 24
data bits. A stripe marked while another is localized joins a list kept in
the rows of the retiring slots, which no beat updates before the slot's next
open. A listed slot holds its successor in its missing-bit field and its
group, parity flag and six candidate bits in its nine lowest written bits,
and the localization unit holds the list's head and tail. The head starts
from these bits at the edge at which the record before it is written, and
its lane work begins at once. Only its tag is read again from the context
macros, while the lane work runs, and its record waits for the tag.

The tag read takes the port as an aborted stripe's grant does. It waits for
the same room in the write buffer ("Slot context"), so at most three writes
still wait and the buffer never holds the ingress, and for a cycle with
neither a grant nor a grant's read. Once the read has waited a cycle, no
grant is made in a cycle that has the room, and the read goes in that cycle
or the next. Without this hold, drained stripes granted every second cycle
would leave it no cycle.

A localization that needs no lane work is settled when it starts. With no
failing global syndrome the record names the local parity ``24 + g``, and a
group without an expected data chunk gives found clear. Otherwise the
tracker has the lanes load beat 0 of the group's syndromes into their hold
registers, tests every candidate on that beat, has them load beat 1 and
tests every candidate again. It keeps one match bit for each chunk of the
group, bit ``k`` for chunk ``6g + k``, starting from the group's mask bits,
and clears a bit on every test that fails in any lane. With exactly one bit
left the record names its chunk, and with none or several it has found
clear.

The record is written in the first cycle in which the lane work is done and
the localization record's room is free ("Tracker additions"). A
localization that tested candidates hands its outcome, found or not, to the
re-verify queue in the same cycle.

A candidate's test compares each byte of the three global syndromes with
its coefficient times the local syndrome. With one bad data chunk ``i`` the
local syndrome is its error and global syndrome ``j`` is ``C[j][i]`` times
that error, so ``i`` matches and a chunk with other coefficients does not.

Sequencer requests
~~~~~~~~~~~~~~~~~~

The tracker sends at most one request a cycle on ``seq_*``. The top acts on
it with the latency of a drain request, and drives the lane command or the
candidate field in the next command cycle.

.. list-table::
   :header-rows: 1

   * - ``seq_kind``
     - Request
     - ``seq_group``, ``seq_chunk``
     - Action of the top
   * - 0
     - drain
     - not used
     - two drain steps of ``seq_slot``, beats 0 and 1, ahead of any beat
   * - 1
     - re-drain
     - ``g``, beat in bit 0 (bits 4 to 1 zero)
     - one command with ``cmd_redrain`` high, ``cmd_slot`` from
       ``seq_slot``, ``cmd_beat`` from ``seq_chunk[0]`` and ``cmd_group``
       from ``seq_group``, for which the queue head waits a cycle
   * - 2
     - candidate test
     - ``g``, candidate chunk ``i``
     - reads entry ``i`` of the coefficient table through a second read
       port and drives ``cand_valid`` high with ``cand_coef`` set to
       ``{C[2][i], C[1][i], C[0][i]}`` in both command copies, beside
       whatever the command carries

The tracker keeps these rules, counted in cycles on ``seq_*``:

* A drain request never waits. A localization request goes only in a cycle
  without one.
* A re-drain request never goes in the cycle after a drain request, which
  carries the drain's second step. While a re-drain request waits no
  retirement is granted, so it waits at most two cycles.
* A candidate test goes at least three cycles after the re-drain of its
  beat and at least three cycles after the previous test.
* The re-drain of beat 1 goes after the last test of beat 0.
* Candidates are tested in ascending chunk order, the same ones on both
  beats.

In the base revision ``seq_slot`` is also the register from which the
stripe context is read in the cycle after a grant. The final revision gives
the granted slot a register of its own (``granted_slot``, six flip-flops),
loaded by every grant, aborted ones included, and ``seq_slot`` carries only
the slot of the request that it goes with. A localization request can
therefore go in the cycle after any grant, and the context read and the
re-drain each use their own slot.

Lane additions
~~~~~~~~~~~~~~

The hold register has 256 flip-flops: the entry of local bank ``g`` (the
local syndrome) and the entries of the three global banks, each 64 bits, of
one beat. A re-drain step passes through the pipeline as a drain step does,
but reads only local bank ``cmd_group`` and the global banks, raises no
``result_valid``, writes no bank and loads the hold register from the value
registers one edge after they take the entries. Byte ``n`` of lane ``k`` is
byte ``8k + n`` of the beat.

A re-drain step loads zero into the stage 1 addend registers, as a drain
step does, so the value registers take the entries unchanged. The four
clock gates of those registers (three products and the data) are therefore
enabled by a re-drain as well as by an update or a drain. Left closed they
would add the last beat's product to the held syndromes, and at full rate a
re-drain always follows a beat.

The candidate test has eight GF(2^8) multipliers, one for each byte of the
lane. In step ``j`` they multiply the eight held bytes of the local syndrome
by ``C[j]`` of the registered ``cand_coef`` and compare the products with
the held bytes of global syndrome ``j``. ``result_match`` is one when all 24
compares of the three steps are equal, so a lane's result covers its eight
bytes of the held beat and all three coefficients. Edges are counted from
the lane's input register (``t`` for a re-drain step, ``u`` for a test).

.. list-table::
   :header-rows: 1

   * - Edge
     - Re-drain step
     - Candidate test
   * - ``t``, ``u``
     - ``cmd_redrain``, slot, beat and group registered
     - ``cand_valid`` and ``cand_coef`` registered
   * - ``+1``
     - bank entries read
     - step 0 compared and kept
   * - ``+2``
     - entries in the value registers, through the bypass
     - step 1 compared and kept
   * - ``+3``
     - hold register loaded
     - step 2 compared, ``result_match_valid`` and ``result_match``
       registered

A test registered at ``u`` reads the hold register in the three cycles
after ``u``. It therefore sees a re-drain registered at ``u - 3`` or
earlier, and a re-drain registered at ``u`` or later loads the register
only after the last compare. The tracker's rules keep both conditions,
since a request reaches the lane's input register two edges after it leaves
the tracker. A test in step 1 or 2 holds the multipliers, which is why tests
go three cycles apart.

Testing all three coefficients in one cycle would take 24 multipliers, about
350 um2 by the count below, which with the hold register is over the lane's
budget of 383.5 um2. Eight multipliers in three steps fit, and the steps
cost no stream cycle.

Tracker additions
~~~~~~~~~~~~~~~~~

* Record room. A localization record has a room of its own beside the
  held-record queue, a register of 38 bits. It is written only while the
  room is empty, and nothing reserves the room, since the record belongs to
  no transfer and may wait. The writer sends it ahead of held records and
  stripe results once its own stripe result has left, which a count of the
  marked stripe results that have left ahead of their localization records
  tells, since both kinds leave in stripe order. The room is freed as the
  record leaves and holds back no grant, so it closes no loop with the
  rules for waiting records.
* Decisions. A stripe decided in the cycle in which a localization record
  is written waits one cycle, and the retirement unit keeps its drain pair
  until it is used.
* Slots. A slot is freed at the edge after its stripe is decided, for an
  unmarked stripe, or after its localization record is written, for a
  marked one. The two never happen in the same cycle, so at most one slot is
  freed in a cycle.
* Re-verify requests. A stripe found in its parity writes no request, and
  one whose group has no expected data chunk writes its request as in the
  base revision. A stripe that tests candidates has one failing group. When
  the queue and its head are empty and its localization has not ended, it
  writes no word and joins the front run ("Localizations in drive order").
  Otherwise it writes its one word in stripe order with bit 0 set. The
  queue's reader holds such a word at the head until the localization's
  outcome arrives, then drops it when a chunk was found and sends it with
  bit 0 cleared otherwise, and either returns its entry. Words of later
  stripes wait behind it. The outcomes are kept one bit for each
  localization that tests candidates, in the order of their stripe
  results, which is the order of the front run and the held words. At most
  54 such stripes are passed by the writer and not yet served, and ten more
  can be in the places, so the 64 bits kept suffice.
* Registers. ``STATUS[7:0]`` is taken when the read is processed, as in the
  base revision. ``STATUS[8]`` is taken when the register record leaves the
  writer, from the count of marked stripe results that have left ahead of
  their localization records.
* Lane results. ``result_match_valid`` and ``result_match`` are registered
  at the edge like the drain results. A test's result reaches the tracker's
  input register six edges after its request leaves the tracker, the
  latency of a drain step's result.

``busy`` stays high while a marked stripe's slot is in use, which already
covers a pending localization.

Timeline
~~~~~~~~

Edges are counted from the edge ``W`` at which the stripe is decided, for a
group with ``n`` candidates, no localization pending before it and no drain
request in the way. A request's edge is the one at which it leaves the
tracker.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``W``
     - stripe decided and marked, localization started
   * - ``W + 1``
     - re-drain of beat 0, or in the parity case and with no candidate the
       record, if its room is free
   * - ``W + 4 + 3m``
     - test of candidate ``m`` on beat 0 (``m`` from 0 to ``n - 1``, in
       ascending chunk order)
   * - ``W + 2 + 3n``
     - re-drain of beat 1
   * - ``W + 5 + 3n + 3m``
     - test of candidate ``m`` on beat 1
   * - ``W + 8 + 6n``
     - last result in the tracker's input register
   * - ``W + 9 + 6n``
     - lane work done, and the record written if its room is free
   * - record edge plus one
     - slot free

The record is written at the later of the edge in the table and the edge at
which its room is free. The localization record before it leaves ahead of
every other record once its own stripe result has left, and that result
leaves ahead of this stripe's, so the room is free at the latest two cycles
after this stripe's result leaves. Grants can delay the lane work, and each
delay moves every later request. A test goes only in a cycle without a
drained stripe's grant, whose drain request takes the sequencer port, and
those grants are at least two cycles apart, so each test slips by at most
one cycle. The re-drain of beat 0 does not go in the cycle after a drain
request, and no grant is made while it waits, so it slips by at most one
cycle. The re-drain of beat 1 goes in the cycle after the last test of beat
0, which had no drain request, so it never slips. The delay is therefore at
most ``2n + 1`` cycles. With six candidates the lane work ends at
``W + 45``, or ``W + 58`` at most.

With ``report_ready`` held high the record leaves three edges after the
later of its writing and its stripe result's departure, and the stripe
result left three edges after ``W`` at the earliest. That is at most 58
cycles between the two, inside the interface specification's bound of 80
cycles.

A localization taken from the list follows the table with ``W`` at the edge
at which the record before it is written, and its stripe result left after
that record, so again no earlier than ``W + 3``. Its tag read waits while
the write buffer lacks the room, which under an accepted open in every
cycle lasts until the opens stop. In that time a cycle with an accepted open
and no read leaves the waiting writes as they are, and a cycle with neither
lowers them by one. Only drained stripes are granted, and each grant's read
is followed by two drain steps without an open. Working through the cases
from at most three waiting writes, the room returns after at most six
cycles without an accepted open, four drained grants among them at most.
The opens accepted in the wait need free slots: at most 47, since the
stripe's own slot is in use, and one for each slot freed in the wait, which
comes from at most ten stripes granted before the wait, one for each
place, and five during it. The read therefore takes the port by ``W + 69``
and its tag is in place two edges later. The record is written by
``W + 72`` and leaves by ``W + 75``, at most 72 cycles after the stripe
result. In the review's case
(design review, "Record queue review"), two writes wait and the room
returns two cycles after the opens stop. Up to 39 opens after the record
before it, the tag is in place before the lane work of six candidates ends
and the record comes at most 58 cycles after the stripe result.

A stripe result's own latency grows by at most six cycles while a
localization runs, two for a grant held back by a waiting re-drain, two for
grants held back by the tag read of a listed stripe, one for a decision that
the writing of a localization record puts off and one for a localization
record that the writer sends first. That gives 20 cycles, the bound itself,
as long as the stripe's grant finds a free place in the retirement unit.
Under the base revision's condition the result of every earlier stripe has
left before the stripe's last beat, so the places still taken are those of
earlier stripes whose re-verify requests are not all in the queue. The
stripes between the oldest one whose localization record has not left the
engine (that stripe included) and the stripe itself call for at most 28
requests by the interface specification's condition, and so hold at most
28 words, since no stripe writes more words than requests.
Every localization before them wrote its record at least three edges before
the last beat, so the requests ahead of theirs are held no longer and leave
or are dropped one a cycle. A word lasts at most three requests, so in the
five cycles before the grant these free at least two of the 32 entries, or
all that they hold. The earlier stripes then find room for their words,
which number at most two each, as fast as the places are needed, and the
grant finds a place.

Stream cycles
~~~~~~~~~~~~~

A drain step, a re-drain step and a beat update all read the global banks,
so a step and an update never share a cycle. This is the specification's
stall of a drain meeting an update on the same bank, and a re-drain step
costs an offered transfer one cycle exactly as a drain step does. Candidate
tests travel in their own field and cost nothing. With the ingress offering
a transfer in every cycle and one bad data drive, each full stripe takes

.. code-block:: text

   1 open + 31 chunks x 2 beats      63 transfers
   drain steps, beats 0 and 1         2 cycles
   re-drain steps, beats 0 and 1      2 cycles
   cycles per stripe                 67 (63 / 67 = 94.0 transfers per 100 cycles)

against 65 cycles (96.9) in the base revision. A bad local parity is found
without a re-drain, and a bad global parity fails no group, so stripes with
a bad parity drive take 65 cycles as in the base revision.

The base revision's ``test=workload +seed=1`` run (bench of top-signoff-3)
accepted 3,024 transfers in 3,114 cycles (97.11), with 90 cycles in which
``in_ready`` was low, against 96 allowed for its 48 drained stripes. The
same run repeated with ``+trace`` shows six stripes with one failing group
and every global syndrome failing, each with a full mask, so the final
revision localizes all six with six candidates each. Five of them are
decided inside the measured window, and their stripe results are at least 90
cycles apart, so none waits for another. Their ten re-drain steps give at
most 3,124 cycles, a figure of 96.80 or more against the specification's
96.5, with room for about nine such localizations. The stall count rises to
at most 100 against the interface specification's allowance of 108 (two for
each of 48 retired stripes and two for each of six localizations). These are
estimates from the base run. The final revision's own ``test=workload
+seed=1`` run will measure the figure.

Localizations in drive order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Localizations cost no stream cycles beyond their re-drains, but they are
served one at a time. With one bad data drive every full stripe is marked
with six candidates. A localization started at its decision writes its
record 45 cycles later, and one taken from the list writes it 45 cycles
after the record before it when its tag read finds room in that time,
against 67 cycles for each stripe read. The localizations therefore keep
pace with the stream on average, and they queue only where stripe results
come in bursts.

When stripes are read in drive order, ``S`` stripes are open together and
each drive's chunk is read for all of them in turn, so the last drive
completes the ``S`` stripes within about ``4S`` cycles (two beats and two
drain steps each). Their stripe results leave as the stripes complete, and
the ``S`` localizations queue, so the record of the ``k``-th is written
about ``48k`` cycles after the first stripe result. A stripe that tests
candidates and is passed by the re-verify writer while the queue and its
head are empty writes no word. It joins the front run, a count of such
stripes that the reader serves ahead of every word, each with the outcome
bit of its localization: a found stripe is dropped, and one that found
nothing has its request pushed from a register loaded at the end of its
localization with the request fields that the localization unit holds
(tag, slot, group, failing global syndromes and candidates). A burst of
stripes that test candidates behind an empty queue therefore takes no
word and frees each place as it is decided, however many localizations
queue. The stripes passed by the writer and not yet served are held to
54, so that with the ten places the 64 outcome bits suffice. A stripe that
tests candidates and finds words in the queue, or whose localization has
already ended, writes its marked word as before, and keeps it at the head
until its outcome is known.

The register holds one request. A localization that finds nothing while
it is full waits for it before writing its record, and the stripe result
of a stripe that tests candidates does not leave while it is full and not
pushed. So when a localization record is owed under the 80-cycle bound,
every earlier record was written before its stripe result left, the
register was empty then, and no outcome lies between, so the record never
waits for the register. The front run holds the oldest stripes not yet
served and the localizations end in its order, so the register's request
is at the reader's head when it is loaded, and with ``reverify_ready`` high
it leaves in the next cycle. Neither wait then arises, and the 20-cycle
latency bound is not touched. The tracker's property bench checks both
(``lrc_tracker_run_props``), and the final bench's
``localize_nothing_held`` holds ``reverify_ready`` low while twelve
localizations find nothing.

The burst of 48 bad-drive stripes followed by 200 records now stays within
the drain and re-drain steps with at most 11 records waiting. Where
stripes that test candidates follow queued requests of other stripes, the
marked words and the words between them still fill the 32 entries and the
ten places while the localizations run: 48 stripes in one burst, every
other one failing two groups, held up to 64 records and raised ``hold``
with both sinks ready, while 24 such stripes held ten (Verification,
"Localization burst run"). No room of fixed size removes this wait in
every mix, since a localization of six candidates takes 45 cycles, a
stripe that needs one can be read in 25, and the requests of later stripes
keep their order behind a request that may still be sent. It is the final
revision's one fall of ``in_ready`` beyond the drain and re-drain steps
with both sinks ready.

The next ``S`` stripes take ``67S`` cycles to read, longer than the ``48S``
that the queue needs, so the queue is empty before their burst. Their slots
are opened while the queue still holds the earlier batch's slots, so batches
of at most 24 stripes (half of the 48 slots) can follow each other without
an open being refused. In the base revision's ``test=workload +seed=1`` run
up to seven stripe results came within 14 cycles. With every stripe marked,
such a burst keeps seven re-verify entries and its last record is written
about 333 cycles later.

Abort, reset and coefficient writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An abort of a marked stripe's slot finds the slot retiring and is refused as
in the base revision. An aborted stripe is never marked. A coefficient write
in mid-localization is refused by the top, which refuses every write while
``busy`` is high, and a marked slot keeps ``busy`` high until its record is
written. The top sends the refused write to the tracker as an error request
with ``COEF_BUSY``, and the error record takes its transfer's place among
the records. The table is not written, so the candidates' coefficients are
those with which the stripe's syndromes were built.

Reset clears the sequencer's re-drain and candidate flags, the lanes'
re-drain and test flags (with ``result_match_valid``) and the tracker's
localization state, so no step or result of an ended localization is seen
after reset. The hold registers and the registered coefficients are not
reset, because every test follows a re-drain of its own localization.

Power and IR drop
~~~~~~~~~~~~~~~~~

The lane of lane-route-2 draws 76.6 mW under the activity of the workload
run, 28 mW of it in its seven banks, which gives 4.65 uW for each of its
10,441 placed cells while beats stream. The hold register and the test's
flip-flops are clock-gated, and the multipliers and compares switch only
while tests run, three cycles a test. The six localizations of the final
revision's ``test=workload +seed=1`` run keep the test logic busy for 216 of
about 3,124 cycles (7%) and load the hold register twelve times. At the
lane's cell power the test logic (the candidate test's 1,172 cells below,
about 1,640 with the allowance) then adds about 0.5 mW a lane, and the hold
register next to nothing. The tracker's added report entry is written once
for each localization record, and the top's coefficient read port switches
only during tests, so together they are taken as under 0.5 mW.
The engine would draw about 329 mW against the 326.6 mW of top-signoff-3,
0.8% more.

Static IR drop grows with the current on a fixed grid. Scaled by the power,
the flat analysis's 2.87% on VSS (flat-ir-2) becomes about 2.89% against 3%,
and a lane's own 0.82% (lane-route-2) about 0.83% against its 1%. A stream
in which every stripe has a bad data chunk keeps the test logic busy for 36
of every 67 cycles, about 4.2 mW a lane (5.5%), which scaled the same way
brings the flat VSS figure to about 3.0%. That stream does not set the
sign-off activity, but it leaves no margin, so the figure of the final
revision's flat run is read against it.

The final revision's drop is measured by the flat analysis (``make
flat-ir``) on the final databases of the three levels, with the power tables
of the final revision's sign-off, and by the ``ir`` check of the final
lane's and the final tracker's sign-off. The flat analysis reads the base
revision's databases and power tables by default, and takes the final
databases through ``FLAT_IR_TOP_ODB``, ``FLAT_IR_LANE_ODB`` and
``FLAT_IR_TRACKER_ODB``. Its power tables are those of the base sign-off
until the script is given the final revision's.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

The final revision is signed off with configurations of its own
(``lrc_lane-final``, ``lrc_tracker-final`` and ``lrc_scrub-final``), which
are the base revision's less the listings below. In the final revision these
ports are driven or read, and a listing that matches nothing fails the
structure check, so dropping them also lets a port left constant by mistake
be found.

.. list-table::
   :header-rows: 1

   * - Level
     - Listing dropped
     - Names
   * - ``lrc_lane``
     - constant outputs
     - ``result_match_valid``, ``result_match``
   * -
     - unread inputs
     - ``cmd_redrain``, ``cand_valid``, ``cand_coef``
   * - ``lrc_tracker``
     - constant outputs
     - ``seq_kind``, ``seq_group``, ``seq_chunk``, ``rpt_data[62]``
   * -
     - unread inputs
     - ``result_match_valid``, ``result_match``
   * - ``lrc_scrub``
     - static crossing
     - from ``u_tracker.seq_kind``
   * -
     - constant outputs
     - ``report_data[62]``

``rpt_data[63]`` and ``report_data[63]`` stay listed, because record types
stop at 4, and so do bits 3 to 0 of the re-verify request.

Size and utilization budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The additions were estimated by counting kit cells (LVT, each flip-flop at
the size of its scan twin, 0.3645 um2). A GF(2^8) multiplier by a variable
coefficient counts 64 AND and 56 XOR cells (14.6 um2), with the
coefficient's seven doublings shared by the eight bytes. The totals then
allow 20% in area and 40% in cells for what synthesis and placement add, and
are replaced by the final revision's synthesis and placed figures when those
runs are made.

.. list-table::
   :header-rows: 1

   * - Level
     - Block
     - Contents
     - Cells
     - Area (um2)
   * - ``lrc_lane`` (each)
     - hold register
     - 256 flip-flops, one clock gate, 64-bit select of local bank ``g``
     - 453
     - 116.3
   * -
     - candidate test
     - 31 flip-flops (inputs, steps, result), one clock gate, coefficient
       and global selects, eight multipliers, 64 compares and their
       reduction
     - 1,172
     - 156.8
   * -
     - re-drain control
     - three pipeline flip-flops, read enables, the re-drain term in the
       enables of the four stage 1 clock gates
     - 15
     - 2.2
   * -
     - total, with allowance
     - 1,640 counted
     - about 2,300
     - about 330
   * - ``lrc_tracker``
     - lane result inputs
     - 8 flip-flops
     - 8
     - 2.9
   * -
     - localization state
     - slot, tag, group, parity flag and candidates of the stripe being
       localized, head and tail of the waiting list, sequence state and
       counters, match bits, ``seq_kind``, ``seq_group`` and ``seq_chunk``:
       87 flip-flops
     - 87
     - 31.7
   * -
     - decision data
     - the mask's 24 data bits, kept with the stripe decision
     - 24
     - 8.7
   * -
     - candidate selection and decision
     - next candidate, match update, test for exactly one, chunk number
     - 67
     - 6.2
   * -
     - record write
     - localization room (38 flip-flops, one clock gate), the count of
       marked stripe results ahead of their localization records (6
       flip-flops) and the writer's select
     -
     -
   * -
     - waiting list and outcomes
     - successor, group, parity flag and candidates written into the slot
       rows and selected from the head's row, 64 outcome bits with their
       pointers and count, a tested and a marked flag in each granted-stripe
       entry, the hold and drop of the re-verify queue's head
     -
     -
   * -
     - other control
     - slot free select, localization room bit, re-verify request,
       ``STATUS[8]``, request select, the tag read of a listed stripe and
       its hold on grants
     -
     -
   * -
     - granted slot
     - ``granted_slot`` (6 flip-flops) and the select of ``seq_slot``
     - 12
     - 3.0
   * - ``lrc_scrub`` (own cells)
     - coefficient read port
     - 24-bit select of 31 entries and its decode
     - 401
     - 59.5
   * -
     - candidate field
     - ``cand_valid`` and ``cand_coef`` in both command copies, two clock
       gates
     - 52
     - 18.7
   * -
     - re-drain field
     - ``cmd_redrain`` in both copies, beat and group selects, request
       decode
     - 14
     - 2.0
   * -
     - total, with allowance
     - 467 counted
     - about 650
     - about 96

The tracker's rows without figures are not counted, so its total is left to
the final revision's synthesis. The lanes and the top gain about 9,850 cells
(four lanes at 2,300 each, the top 650), 10% over the base's 100,001 routed
cells (lane-route-2, tracker-route-3, top-eco-2).

The specification's utilization limits hold on the placed database, after
placement and its repair and before the clock tree, counting standard
cells, taps and macros over the core, the same measure for both revisions.
The budget for each partition's additions is its room under the limit on
the base revision's placed database, converted to cells at the base's mean
placed cell area (cell and tap area less the taps, over the placed cells).
The placed figures are those that the revision check read, to two decimals,
on the base databases (verification plan, "Outline, pin and utilization
checks").

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lrc_lane``
     - ``lrc_tracker``
   * - core
     - 107.514 x 62.910 um, 6,763.7 um2
     - 93.150 x 152.820 um, 14,235.2 um2 (90.072 x 152.820 um, 13,764.8 um2
       before the outline was set again)
   * - base, placed
     - 50.33% on the placed database of lane-route-2's build (placed in
       lane-place-2), 3,404.2 um2 of cells, taps and banks
     - 47.4% on the placed database of the tracker with its record queue
       and retirement places, 6,522.7 um2: 6,245.0 um2 of cells and taps
       (about 84 um2 taps) and 277.7 um2 macros
   * - limit
     - 56%, 3,787.7 um2
     - 55%, 7,570.6 um2
   * - budget for the additions
     - 383.5 um2 (5.67 points)
     - 1,047.9 um2 (7.6 points)
   * - mean placed cell area
     - 0.145 um2 (1,390 um2 over 9,559 cells, lane-place-2)
     - 0.173 um2 (6,161 um2 over 35,672 cells, same database)
   * - budget in cells
     - about 2,640
     - about 6,070
   * - estimate
     - about 330 um2, 2,300 cells
     -
   * - final, placed (estimate)
     - 55.2%
     -
   * - final, placed
     -
     - 50.4% (9,952 flip-flops) on the earlier RTL and core; 54.36% on the
       current RTL and core (tracker-final-8)

The lane's two-decimal figures fix its budget to within 0.7 um2, and the
tracker's one-decimal figure to within 7 um2. The tracker's base placed
database holds 35,672 cells, 9,646 of them flip-flops, with 6.7% SLVT and a
worst slack of +3.2 ps after placement repair. Its synthesis gives 36,272
cells and 5,718.5 um2. The current base RTL, with ten places, 70
held-record entries and two-word re-verify requests, synthesizes to 39,883
cells and 6,226.7 um2 with 10,655 flip-flops, 508.2 um2 and 1,009
flip-flops more. It places at 51.7% (``make place-lrc_tracker``), over the
50% target, with a worst slack of -0.4 ps at SS on placement parasitics in
the slot unit's boundary scan, which the change leaves as it was. Paths
into the retirement unit keep 92 ps and those into the record unit 37 ps.
The final revision's additions on top of that growth, 4.3 points of the
core, come to about 55.0% (an estimate, not placed), at the limit. The final
tracker, placed on the RTL before that change with the final revision's
additions, fills 50.4% with 9,952 flip-flops. The final RTL before that
change synthesizes to 39,810 cells and 6,161.8 um2 with 9,955
flip-flops.
On the core set again for the current base netlist (tracker-place-7), the
base tracker places at 49.96% and the final tracker with the front run at
54.36% (tracker-final-8), 0.64 points under the limit.
The lane's estimate leaves about 53 um2 (16%) for the real synthesis to come
out larger. The routed figure, which adds the clock tree and hold buffers,
is reported beside the placed one. The base lane routed at 52.08%
(lane-route-2) and the tracker, before its record queue, at 57.25%
(tracker-route-3), so the final lane can be expected near 57.0%.

The hold register and the candidate flip-flops lengthen the lane's two scan
chains from 778 to about 922 flip-flops each. The tracker's chains gain
153 flip-flops each (9,952 placed flip-flops against the base's 9,646), and
the top's about 26 each. The floorplan
check's chain limits follow for the final revision.
