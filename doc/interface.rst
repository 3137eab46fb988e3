Interface
=========

The engine takes one 256-bit transfer per cycle on its ingress stream and
gives stripe results, errors and register data on its report stream and
re-verify requests on its re-verify stream. Every port is synchronous to
``clk``. A transfer takes place on a rising edge of ``clk`` at which both
valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 943 ps in functional mode and 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``in_valid``
     - in
     - 1
     - Ingress transfer offered
   * - ``in_ready``
     - out
     - 1
     - Ingress transfer can be taken
   * - ``in_slot``
     - in
     - 6
     - Open-stripe slot
   * - ``in_chunk``
     - in
     - 5
     - Chunk index 0 to 30, or 31 for a configuration packet
   * - ``in_beat``
     - in
     - 1
     - Beat of the chunk (0 or 1)
   * - ``in_data``
     - in
     - 256
     - Beat data, or configuration payload
   * - ``report_valid``
     - out
     - 1
     - Report record offered
   * - ``report_ready``
     - in
     - 1
     - Report record can be taken
   * - ``report_data``
     - out
     - 64
     - Report record
   * - ``reverify_valid``
     - out
     - 1
     - Re-verify request offered
   * - ``reverify_ready``
     - in
     - 1
     - Re-verify request can be taken
   * - ``reverify_data``
     - out
     - 46
     - Re-verify request
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, holds every clock gate open
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs

``scan_en`` is held low in functional operation. Chains 0 and 1 belong to
the top, chains 2 to 9 to the four lane partitions (two each, lane 0 first)
and chains 10 and 11 to the tracker.

Stripes and the pass rule
-------------------------

A stripe has 31 chunks of two beats each. Chunks 0 to 23 carry data, chunks
24 to 27 are local parities and chunks 28 to 30 are global parities. Data
chunk ``i`` belongs to local group ``i / 6``, and local parity ``24 + g``
closes group ``g``. Beat ``b`` of chunk ``i`` is written ``D[i][b]``, a
256-bit vector of 32 bytes.

The local syndrome of group ``g`` and beat ``b`` is the XOR of ``D[i][b]``
over every expected chunk ``i`` of the group, its parity included. Global
syndrome ``j`` (0 to 2) of beat ``b`` is the bytewise sum over every expected
chunk ``i`` of ``C[j][i] * D[i][b]``, where the product is taken byte by byte
in GF(2^8) with the polynomial 0x11D and ``C`` is the coefficient table.

A slot is opened with a 31-bit expected-chunk mask. The stripe completes
when both beats of every expected chunk have been accepted. Local group
``g`` is checked only when the mask holds chunk ``24 + g``, and global
syndrome ``j`` only when the mask holds chunk ``28 + j``. A checked
syndrome fails when any byte of either beat is nonzero. The stripe passes
when no checked syndrome fails. A mask without parities therefore always
passes, and a re-read of one group (its six data chunks and its parity)
checks that group alone.

Ingress transfers
-----------------

``in_chunk`` from 0 to 30 marks a data beat for slot ``in_slot``. Every
beat is checked in request order against the slot's state, and a refused
beat changes no syndrome and gives an error record. A beat is refused when

* the slot is not open (free, aborted, retiring, or ``in_slot`` is at least
  the open-slot count), with code ``SLOT_NOT_OPEN``,
* the chunk is not in the slot's mask, with code ``CHUNK_NOT_EXPECTED``,
* the same beat of the same chunk was already accepted for the stripe, with
  code ``DUPLICATE_BEAT``.

Beats of one stripe can arrive in any order and interleaved with beats of
other stripes.

``in_chunk`` of 31 marks a configuration packet. Its operation code is
``in_data[7:0]``.

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Fields
   * - 0x01
     - Open
     - slot ``in_slot``, tag ``in_data[39:16]``, mask ``in_data[94:64]``
   * - 0x02
     - Abort
     - slot ``in_slot``
   * - 0x03
     - Coefficient write
     - entry ``in_data[12:8]``, ``C[0]`` in ``in_data[23:16]``, ``C[1]`` in
       ``in_data[31:24]``, ``C[2]`` in ``in_data[39:32]``
   * - 0x04
     - Register read
     - address ``in_data[15:8]``

Bits that the table does not name are ignored, and so is ``in_beat``. Any
other code gives an error record with code ``BAD_OPCODE``.

An open is refused with ``SLOT_BUSY`` when the slot is not free or
``in_slot`` is at least the open-slot count. Otherwise the slot becomes
open with the given tag and mask. A mask bit set for chunk 31 does not
exist, since the mask is 31 bits wide. An open whose mask is zero completes
at once and passes.

An abort is refused with ``ABORT_NOT_OPEN`` unless the slot is open. An
aborted slot keeps its place in the retirement order and retires there with
an aborted stripe result. Beats for it after the abort are refused with
``SLOT_NOT_OPEN``.

A coefficient write sets entry ``e`` of the table to
``(C[0][e], C[1][e], C[2][e])``. It is refused with ``COEF_BUSY`` while any
slot is in use, because a stripe whose syndromes mix two codes cannot be
checked. A write that follows an open by eight transfers or fewer may be
refused even when that open was refused, and a write may be refused until
the last stripe result ahead of it has left on the report port. An entry
above 30 is refused with ``BAD_ENTRY``, also while a write would be
refused with ``COEF_BUSY``. Reset clears every entry to zero.

A register read gives a register record, or an error record with code
``BAD_REGISTER`` for an address that the register table does not list.

Slot states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - Free
     - reset, or once its stripe has been checked
     - open
   * - Open
     - open
     - its stripe can retire, or abort
   * - Aborted
     - abort
     - its stripe can retire
   * - Retiring
     - its stripe can retire
     - its stripe has been checked

A slot is in use in every state but free. Slots retire in the order in
which they were opened. A stripe can retire once it is complete (or
aborted) and every slot opened before it has retired or can retire. From
the transfer that makes this so, the slot is retiring: later beats for it
are refused with ``SLOT_NOT_OPEN`` and an abort with ``ABORT_NOT_OPEN``.
A retiring slot is freed inside the engine once its syndromes have been
checked (an aborted stripe's once its result is prepared), which can be
before its stripe result leaves. At the ports the slot is therefore free at
the latest when its stripe's last record is taken on the report port, and
an open of it before then may be accepted or refused ("Order of records").

Report records
--------------

``report_data[63:60]`` gives the record type.

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Fields
   * - 0x1
     - Stripe result
     - ``[59:54]`` slot, ``[53:30]`` tag, ``[29:26]`` failing local
       groups (bit ``g``), ``[25:23]`` failing global syndromes (bit
       ``j``), ``[22]`` aborted
   * - 0x2
     - Error
     - ``[59:56]`` code, ``[55:50]`` ``in_slot``, ``[49:45]``
       ``in_chunk``, ``[44]`` ``in_beat`` (as offered, for a configuration
       packet too), ``[43:36]`` operation code
       (``in_data[7:0]`` of a configuration packet, zero for a beat)
   * - 0x3
     - Register data
     - ``[59:52]`` address, ``[31:0]`` value
   * - 0x4
     - Localization (final revision only)
     - ``[59:54]`` slot, ``[53:30]`` tag, ``[29:28]`` group, ``[27]``
       found, ``[26:22]`` chunk

Bits that the table does not name are zero. An aborted stripe result has
zero failing groups and syndromes.

.. list-table::
   :header-rows: 1

   * - Error code
     - Name
     - Cause
   * - 1
     - ``SLOT_NOT_OPEN``
     - beat for a slot that is not open
   * - 2
     - ``CHUNK_NOT_EXPECTED``
     - beat of a chunk outside the mask
   * - 3
     - ``DUPLICATE_BEAT``
     - beat already accepted
   * - 4
     - ``SLOT_BUSY``
     - open of a slot that is not free or does not exist
   * - 5
     - ``ABORT_NOT_OPEN``
     - abort of a slot that is not open
   * - 6
     - ``COEF_BUSY``
     - coefficient write while a slot is in use
   * - 7
     - ``BAD_ENTRY``
     - coefficient write to an entry above 30
   * - 8
     - ``BAD_REGISTER``
     - register read of an unlisted address
   * - 9
     - ``BAD_OPCODE``
     - configuration packet with an unknown operation code

Re-verify requests
------------------

A stripe result with failing local groups is followed on the re-verify
stream by one request for each failing group, in ascending group order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[45:22]``
     - tag
   * - ``[21:16]``
     - slot
   * - ``[15:14]``
     - failing group ``g``
   * - ``[13:11]``
     - failing global syndromes of the stripe
   * - ``[10:4]``
     - expected chunks of the group: bit ``k`` for data chunk ``6g + k``
       (``k`` from 0 to 5), bit 6 for parity ``24 + g``
   * - ``[3:0]``
     - zero

Requests of different stripes leave in the order of their stripe results.
A re-verify request can leave before or after the stripe result that caused
it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Value
   * - 0x00
     - ``IDENT``
     - ``[31:24]`` 0x4C, ``[23:16]`` revision (1 base, 2 final),
       ``[15:8]`` open-slot count, ``[7:0]`` 31
   * - 0x01
     - ``STATUS``
     - ``[7:0]`` slots in use, ``[8]`` localization pending
   * - 0x02
     - ``STRIPES_RETIRED``
     - stripe results ahead of this record on the report stream
   * - 0x03
     - ``STRIPES_FAILED``
     - stripe results with a failing syndrome ahead of this record
   * - 0x04
     - ``ERRORS``
     - error records ahead of this record
   * - 0x10 to 0x2E
     - ``COEF[e]``
     - entry ``e = address - 0x10``: ``[23:16]`` ``C[2][e]``,
       ``[15:8]`` ``C[1][e]``, ``[7:0]`` ``C[0][e]``

The counters count from reset and wrap at 2^32. While a stripe is
retiring, ``STATUS[7:0]`` counts every open and aborted slot and may or
may not count each retiring slot. A coefficient entry reads as written by every
accepted write ahead of the read.

Order of records
----------------

Every ingress transfer is processed in the order of acceptance. A refused
transfer and a register read each give one record. A stripe result belongs
to the transfer that completed its stripe (the last beat, an abort or the
open of an empty mask), or, when older slots were still waiting, to the
transfer that made its retirement possible. Records leave on the report
stream in the order of the transfers that they belong to. A stripe result
and a record of the same transfer leave in that order. Stripe results leave
in the order in which their slots were opened.

Where requests meet on one resource the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two accepted beats to one syndrome entry, back to back
     - both updates are applied
   * - beat and abort of one slot
     - in request order: a beat after the abort is refused
   * - open of a slot and its stripe's last record
     - an open accepted in the first cycle after the record is taken on the
       report port, or later, is accepted, and an earlier open may be
       refused with ``SLOT_BUSY``
   * - open and coefficient write
     - the write is refused
   * - retirement of a stripe and a register read
     - the counters count every record ahead of the register record
   * - two stripes completing in one cycle
     - results leave in open order

Backpressure
------------

``in_ready`` falls for a cycle when a drain step of a retired stripe takes
the lane command stream, at most twice for each retired stripe. An aborted
stripe takes no drain step.

``in_ready`` also falls when the room for the records of accepted transfers
runs short. An error or register record waits in a cycle when its transfer
was accepted at or before the rising edge that starts the cycle and the
record had not been taken on the report port by that edge. Apart from the
falls for drain steps, ``in_ready`` is low in a cycle only when more than 58
such records waited two cycles earlier. At most two of them can leave in
between, so ``in_ready`` is never low for waiting records while 56 or fewer
wait. A record waits for every stripe result ahead of it ("Order of
records"), and the report stream takes one record a cycle.

A stripe result can leave before its re-verify requests. The requests wait
in a queue of 32 entries, which keeps the requests of a stripe with one
failing group in one entry and those of a stripe with two to four failing
groups in two. A retiring stripe takes one of ten places of the tracker
when its syndromes are drained (an aborted stripe when its result is
prepared), and keeps it until its stripe result has left and its requests
have entered the queue. While the queue is full, stripes go on retiring
until these places are taken. Stripe results then wait, and the records
behind them, and ``in_ready`` can fall as above. In the base revision
this lowers ``in_ready`` only while ``reverify_ready`` is low or soon
after. With ``reverify_ready`` held high the queue can fill behind stripes
with three or four failing groups that retire back to back, but stripes
then wait for a place so briefly that ``in_ready`` does not fall for
waiting records ("Throughput and latency"). In the final revision the
queue also fills behind a localization that holds its head ("Throughput
and latency in the final revision").

``report_valid`` and ``reverify_valid`` stay high until the record is
taken, with the record unchanged.

Reset
-----

``rst_n`` resets the whole engine, since it has one clock domain. It must be
held low for at least four cycles. From the third rising edge at which
``rst_n`` is sampled low, ``in_ready``, ``report_valid`` and
``reverify_valid`` are low. Transfers accepted in the two cycles before
that edge may be discarded. Reset frees every slot, drops every record not
yet taken, clears the coefficient table and the counters. Syndrome banks
keep their contents but are never read again before the next stripe writes
them. ``in_ready`` rises within eight cycles after ``rst_n`` is first
sampled high, and the first transfer accepted then is processed normally.

Throughput and latency
----------------------

With ``report_ready`` and ``reverify_ready`` held high, the engine accepts
a transfer in every cycle but those taken by drain steps, so back-to-back
full stripes (one open and 62 beats each) give 63 transfers in 65 cycles.
From the acceptance of a stripe's last beat to the acceptance of its stripe
result, at most 20 cycles pass when, at the acceptance of the last beat, no
slot opened before the stripe's is still open and every record of an
earlier transfer has left on the report port, ``report_ready`` is high
from then on and ``reverify_ready`` is held high. With ``reverify_ready``
low the re-verify queue and the ten places of "Backpressure" fill, and a
later stripe waits for a place.

Final revision
--------------

The final revision localizes a single bad chunk inside the engine. When a
stripe result shows one failing local group, the engine tests that group's
candidates against the stripe's syndromes and reports the outcome in a
localization record, which follows the stripe result on the report stream.
A fault that is found needs no re-verify request. ``IDENT`` gives revision
2, and localization records count in no counter.

In a register record of the final revision, ``STATUS[8]`` is one exactly
when some stripe result ahead of the record has its localization record
behind it. ``STATUS[7:0]`` counts every slot whose stripe result is ahead of
the register record and whose localization record is behind it. A slot
whose localization record is ahead of the register record but had not been
taken when the read was accepted may or may not be counted, and every other slot is counted as in the base revision.

Localization record
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
     - Value
   * - ``[63:60]``
     - 4
     - type
     - 0x4
   * - ``[59:54]``
     - 6
     - slot
     - slot of the stripe
   * - ``[53:30]``
     - 24
     - tag
     - tag given at the slot's open
   * - ``[29:28]``
     - 2
     - group
     - the failing local group ``g``
   * - ``[27]``
     - 1
     - found
     - 1 when one bad chunk was identified, 0 when none was
   * - ``[26:22]``
     - 5
     - chunk
     - with found set, the bad chunk (``6g`` to ``6g + 5`` for a data chunk,
       ``24 + g`` for the local parity), zero with found clear
   * - ``[21:0]``
     - 22
     -
     - zero

Stripes that are localized
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stripe is localized when its stripe result shows exactly one failing local
group ``g``, its mask holds all three global parities (chunks 28 to 30), and
it is not aborted. Its slot stays retiring until its localization record is
written. Every other stripe is handled as in the base revision, and its
slot is freed once its syndromes have been checked ("Slot states").

.. list-table::
   :header-rows: 1

   * - Stripe result
     - Localization record
     - Re-verify requests
   * - aborted, or no failing local group
     - none
     - none
   * - two or more failing local groups
     - none
     - one for each failing group
   * - one failing group ``g``, and some global parity not in the mask
     - none
     - one for ``g``
   * - one failing group ``g``, all global parities in the mask, no failing
       global syndrome
     - found, chunk ``24 + g``
     - none
   * - one failing group ``g``, all global parities in the mask, some failing
       global syndrome, exactly one candidate matches
     - found, the matching chunk
     - none
   * - as above, but no candidate or more than one matches
     - found clear
     - one for ``g``

The candidates are the expected data chunks of group ``g`` (mask bits ``6g``
to ``6g + 5``), and a group without an expected data chunk has none.
Candidate ``i`` matches when every byte of both beats of each global
syndrome ``j`` equals ``C[j][i]`` times the same byte of the local syndrome.
The local syndrome of a failing group is nonzero in some byte, so a
candidate cannot match on zero syndromes alone.

Localization needs every global syndrome checked. An unchecked global
syndrome can hold partial sums (a re-read of one group leaves them so),
which cannot be compared with any candidate's coefficients, and the parity
case needs every global syndrome known to be zero.

Faults and their records
~~~~~~~~~~~~~~~~~~~~~~~~

By the match rule a candidate matches exactly when the group's syndromes
are those that an error in that chunk alone gives. The table below holds
for a code like the Cauchy code of the reference model: every coefficient
of a data chunk is nonzero, no two data chunks of a group have the same
``C[j]`` for any ``j``, the coefficient columns of any three data chunks of
a group are linearly independent over GF(2^8), and the local parities have
zero coefficients. Under such a code two bad chunks of one group, or a bad
chunk together with a bad global parity, leave syndromes that no single
chunk gives, so no candidate matches. The stripe has a full mask in every
row, and its stripe result follows the pass rule.

Where two chunks of group ``g`` are bad, the rows with found clear hold
when their errors differ in some byte, so that the group fails. Errors that
are equal in every byte of both beats cancel in the local syndrome and have
a row of their own.

.. list-table::
   :header-rows: 1

   * - Bad chunks
     - Localization record
     - Re-verify requests
   * - data chunk ``i`` of group ``g``, either beat or both
     - found, chunk ``i``
     - none
   * - local parity ``24 + g``
     - found, chunk ``24 + g``
     - none
   * - global parity ``28 + j``
     - none (no group fails)
     - none
   * - data chunk ``i`` of group ``g`` and global parity ``28 + j``
     - found clear
     - one for ``g``
   * - local parity ``24 + g`` and global parity ``28 + j``
     - found clear
     - one for ``g``
   * - two data chunks of group ``g``, errors not equal
     - found clear
     - one for ``g``
   * - data chunk ``i`` and local parity ``24 + g``, errors not equal
     - found clear
     - one for ``g``
   * - two data chunks of group ``g``, or a data chunk and local parity
       ``24 + g``, with equal errors
     - none (no group fails, and the stripe result shows failing global
       syndromes alone)
     - none
   * - chunks of two or more groups, each group failing
     - none
     - one for each failing group

With a code that lacks these properties the engine applies the same match
rule. A data chunk whose three coefficients are all zero leaves every
global syndrome zero, so its fault is reported as the local parity, and two
data chunks of a group with equal coefficients both match, which gives found
clear.

Order in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A localization record belongs to no transfer. It leaves after its own
stripe result, and localization records leave in the order of their stripe
results. Records that belong to later transfers (stripe results, error and
register records) can leave between a stripe result and its localization
record, and the order of a localization record against each of them is
free. Every other record keeps the order given in "Order of records", so a
testbench can check the stream without its localization records in exact
order and each localization record by the rules of this section.

With ``report_ready`` held high, a localization record leaves at most 80
cycles after its stripe result when every localization record of an earlier
stripe leaves ahead of that stripe result.

The request of a localization that finds nothing keeps the order of its
stripe result among the requests of other stripes ("Re-verify requests"),
and it can leave before or after the localization record.

Where requests meet a localization, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - open of the slot and its localization record
     - an open accepted in the first cycle after the record is taken on the
       report port, or later, is accepted, and an earlier open may be
       refused with ``SLOT_BUSY``
   * - beat for the slot during its localization
     - refused with ``SLOT_NOT_OPEN``
   * - abort of the slot during its localization
     - refused with ``ABORT_NOT_OPEN``, and the localization goes on
   * - abort of another open slot
     - accepted, and its aborted stripe result may leave before the pending
       localization record
   * - coefficient write while a localization is pending
     - refused with ``COEF_BUSY`` (error record with ``[43:36]`` 0x03), the
       table unchanged, and the error record and the localization record
       leave in either order
   * - coefficient write after the localization record
     - as in the base revision, and a write may be refused until the last
       localization record ahead of it has left on the report port
   * - register read of ``STATUS`` during a localization
     - as given under "Final revision"

Throughput and latency in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A localization that tests candidates reads the failing group's syndromes
again, once for each beat, and each of these two re-drain steps takes a lane
command cycle as a drain step does. Candidate tests take no such cycle, and
neither does a localization that reports the local parity or whose group
has no expected data chunk. In the final revision ``in_ready`` falls for a
cycle for each drain step and each re-drain step, at most two cycles for
each retired stripe and two for each localization that tests candidates.
This allowance replaces the base revision's two for each retired stripe,
and the other falls given under "Backpressure" stay.

With ``report_ready`` and ``reverify_ready`` held high, back-to-back full
stripes that each have one bad data chunk (one bad drive) give 63 transfers
in 67 cycles, and stripes whose bad chunk is a parity give 63 in 65 as in
the base revision.

Localizations are served one at a time, in the order of their stripe
results, and no re-verify request of a later stripe leaves before the
request of a localization that finds nothing. A stripe that tests
candidates and retires while the re-verify queue is empty takes no entry
of the queue. When its localization finds nothing, its request is kept in
a register from the end of the localization until it leaves. A further
localization that finds nothing while that request waits holds its record
until the request has left, and the stripe result of a stripe that tests
candidates waits as long. With ``reverify_ready`` high the request leaves
in the cycle after the localization ends, so neither of them waits. A
stripe that tests candidates behind requests still queued keeps one entry
of the queue until its localization has ended, found or not. The requests
of later stripes keep their entries too, and once the queue is full later
stripes retire only while the tracker's ten places last ("Backpressure").
While no localization is pending, no request is held and the queue empties
one request a cycle as in the base revision.

With ``reverify_ready`` held high, the latency bound of 20 cycles ("Throughput
and latency") holds in the final revision when the condition given there
holds and, at the acceptance of the stripe's last beat, the stripe results
between the oldest stripe result whose localization record has not yet left
on the report port (that result included) and the stripe's own call for at
most 28 re-verify requests, each stripe whose localization tests candidates
counting as one. Otherwise its
stripe result can wait until localizations ahead of it end, and the bound
does not apply. While it waits, error and register records of later
transfers wait behind it ("Order of records").

With ``report_ready`` and ``reverify_ready`` held high, a burst of stripes
that test candidates and complete together behind an empty queue takes
neither entries of the queue nor places while its localizations run, so
``in_ready`` falls only for drain and re-drain steps behind it, whatever
its length. Stripes that test candidates behind queued requests take one
entry each until their localizations end, and the requests of other
stripes between them wait in the queue. When 48 stripes complete in one
burst, every other one testing candidates and the rest failing in two
groups, the 32 entries and the ten places fill before the localizations
end (a burst of 24 such stripes does not fill them).
Later stripe results then wait, and once more than 58 records wait behind
them ``in_ready`` falls as given under "Backpressure". Since a
localization of six candidates takes 45 cycles and stripes in a burst
complete two cycles apart, no room of fixed size removes this wait for
every burst while the requests keep the order of their stripe results.

Reset during a localization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset ends every localization. No localization record and no re-verify
request is sent for a stripe whose localization was pending, its slot is
free after the reset like every other, and nothing of the localization
reaches the ports after ``in_ready`` rises.
