Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it: ordinary
operation, limits and errors, and budgets. A second reading of the plan
added cases S1 to S6. Each row gives the failing case, its severity, the fix
now in the specification and the bench run or layout run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Final revision: stripe A is granted at edge 3 and stripe B at edge
       4. B's drain overwrites a kept copy of A's syndromes before A's
       results reach the tracker, so A is localized on B's syndromes.
     - Banks are never cleared. First-write flags replace the clear, so a
       retired stripe's syndromes stay in its entries until the slot
       reopens. Localization re-drains the group into a hold register, one
       localization at a time, and the slot stays in use until its
       localization record is written.
     - ``test=review``: back-to-back completions, each with one bad chunk in
       one group, and slot reuse. In the final bench the same run
       (``test=review +seed=10``) also checks each localization record, and
       ``test=localize +seed=13`` queues ten localizations back to back.
       Both pass in final-cov.
   * - R2
     - high
     - With ``reverify_ready`` low and four free entries, two stripes are
       granted on consecutive edges and both count the same four entries. A
       register read accepted before a grant takes the report entry that the
       grant counted on.
     - Error and register records take entries of a record queue of their
       own, and ``in_ready`` falls while its free entries are fewer than the
       transfers in flight. Stripe results wait in the tracker's retirement
       places, and a stripe's re-verify requests enter the queue as it has
       room (the final revision gives localization records room of their
       own, F1). This replaced reservations at the grant (Q1 to Q9).
     - ``test=backpressure``
   * - R3
     - high
     - Final revision: keeping a full set of drained syndromes (896
       flip-flops) takes a lane to 57.7% inside the base outline, against
       56%.
     - A 256-bit hold register and a small multiplier set replace the kept
       set. The final's additions to a lane are capped at 6% of the base
       lane's core area.
     - final-cov: flow synthesis of the final RTL adds 2,907 cells
       (331.2 um2) to a lane against a budget of 383.5 um2. lane-final-3:
       55.29% placed against 56% (``make check-utilization-lrc_lane``), with
       56.84% routed beside it.
   * - R4
     - medium
     - Final revision: candidate tests on the beat multipliers stall the
       stream 12 cycles per localization.
     - Tests run off the command stream on the hold register. Only re-drain
       reads take stream cycles.
     - final bench ``test=workload +seed=1`` within the final stall
       allowance (96.80 transfers per 100 cycles) and ``test=bad_drive
       +seed=14`` (67 cycles a stripe with one bad data drive), both passing
       in final-cov
   * - R5
     - medium
     - Final revision: a bad local parity gives a failing group with zero
       global syndromes and matches no data candidate.
     - When exactly one group fails and every global syndrome is zero, the
       local parity is reported directly.
     - ``test=review`` corrupts each local parity, which gives a re-verify
       request in the base revision and a localization record that names
       the parity in the final bench (``test=review +seed=10``). The final
       ``test=localize +seed=13`` also corrupts each local parity on either
       beat. Both pass in final-cov.
   * - R6
     - medium
     - The verdict path from the tracker to the banks' write enable needed
       990 ps against 915 ps and could not take a register.
     - The verdict is registered at each lane's edge and the bank write
       moves to edge 5, behind a two-deep bypass. Latency stays 14 cycles.
     - ``test=review``: refused beats between accepted beats to one entry; placed timing of the tracker and lane ports
   * - R7
     - medium
     - A burst of opens delays the grants' reads of the single-port context
       memory, so a stripe result leaves late or with the wrong tag.
     - The grant's read has priority. Opens wait in a four-entry write
       buffer, and an aborted stripe, which has no drain steps to free the
       port, is granted only while at most one write waits, so the buffer
       never fills and ``in_ready`` is not held for it.
     - ``test=opens,abort_chain``
   * - R8
     - medium
     - A coefficient write after a stripe's last beat changes the
       coefficients that its syndromes or localization use.
     - Coefficient writes are refused while any slot is in use or a
       localization is pending.
     - ``test=coefficients``
   * - R9
     - medium
     - A clock trunk drawn across the tracker has no free layer.
     - The trunk runs in reserved channels under the tracker and between
       lane 3 and the tracker.
     - floorplan check script. The top's clock structure runs its trunk in
       the channel under the tracker and its branches up between lane 3 and
       the tracker (top-clock-2), and the top built with that structure
       routed with no violation (top-route-8).
   * - R10
     - low
     - A register added to the arrival leg alone puts each verdict one
       cycle late, so a beat after a bubble is not written.
     - The lane command, arrival request and verdict are fixed-latency legs
       that take any added register together.
     - ``test=review``: back-to-back completions, each with one bad chunk in
       one group, and slot reuse, in the base bench and in the final bench
       (``test=review +seed=10``, final-cov)
   * - R11
     - low
     - The IR split left out the drop along a partition's M6 pins between
       sparse M7 straps.
     - Each partition's analysis is fed only where the top's straps land.
     - each partition's sign-off ``ir`` run: lane 0.60% (lane-signoff-6),
       tracker 0.31% on VDD and 0.32% on VSS (tracker-signoff-4), against
       1%
   * - S1
     - high
     - With ``report_ready`` low and exactly ``N`` unreserved entries, a
       last beat is followed by ``N`` register reads. The grant takes one
       entry after ``in_ready`` has let the reads in, and the last read has
       no room.
     - A grant needs ``N`` unreserved entries left after its own
       reservation, so grants and accepted transfers never count on one
       entry.
     - ``test=backpressure``: a last beat followed by 40 register reads with ``report_ready`` low
   * - S2
     - medium
     - An open, a beat and a coefficient write arrive back to back with no
       slot open. The top applies the write before the tracker has marked
       the slot open, so the stripe mixes two codes. The top also had no way
       to report a refused write.
     - The top refuses a write while ``busy`` is high or an open is still
       in flight to the tracker, and sends every refused write to the
       tracker as an error request, in order.
     - ``test=coefficients``: writes one to nine transfers after an open
   * - S3
     - medium
     - Final revision: with one bad drive every stripe needs 7 to 12
       candidate tests, but coefficients travel only in beat-free cycles, so
       the backlog grows.
     - The lane command port carries a separate candidate field
       (``cand_valid``, ``cand_coef``) from the base revision on, so tests
       run in cycles that carry beats.
     - lane ports in the base netlist. Final bench ``test=bad_drive
       +seed=14``: 24 stripes with one bad data chunk at full rate in 67
       cycles a stripe with no localization backlog, and ``test=workload
       +seed=1``, both passing in final-cov.
   * - S4
     - medium
     - A re-read of group 0 (chunks 0 to 5 and 24) leaves partial sums in
       the global banks, and the stripe fails although the data is good.
     - Local group ``g`` is checked only when the mask holds chunk
       ``24 + g``, and global syndrome ``j`` only when it holds ``28 + j``.
       Localization needs every global syndrome checked.
     - ``test=review``: masks of one group that pass
   * - S5
     - medium
     - Final revision: a localization that finds no single chunk sends a
       re-verify request and no record, so firmware cannot tell when the
       slot is free.
     - Every attempted localization ends with a localization record, found
       or not, and the slot is freed when it is written.
     - final bench ``test=localize +seed=13``: localizations that find no
       single chunk end with a found-clear record, and a run fails on any
       localization record that never arrives. ``test=interactions
       +seed=15`` opens the slot in the first cycle after its record. Both
       pass in final-cov.
   * - S6
     - medium
     - Slot 5 is opened and aborted while older slots retire, and its grant
       reads the context memory while the new tag still waits in the write
       buffer, so the aborted result carries the old tag.
     - A grant whose slot matches a waiting write takes the tag and mask
       from the buffer.
     - ``test=opens``: the case above, checking the aborted result's tag

Final revision
--------------

The detailed design of localization (implementation plan and interface
specification, sections "Final revision") was read against the requirements,
the architecture plan, the findings above, the base RTL and the reference
model by a reader who had no part in it. The fixes below were made in those
two documents before the final revision's RTL was written. The final
revision's bench was written afterwards from the interface specification
and the reference model (verification plan, "Final revision"), and each of
its runs named below passed in final-cov. A case that no run of that bench
reaches is marked as not covered.

The following were checked and hold. The ports that the design relies on
exist in the base RTL and in the pin maps (``cmd_redrain``, ``cand_valid``,
``cand_coef``, ``result_match_valid``, ``result_match``, ``seq_kind``,
``seq_group``, ``seq_chunk``). A re-drain registered at ``t`` loads the hold
register at ``t + 3``, and a test registered at ``u`` reads it in the three
cycles after ``u``, which the request rules keep. The timeline gives
``W + 45`` for six candidates. A slot is free at the edge after its record
is written, and the record is taken on the report port three edges after the
write at the earliest, so an open accepted in the next cycle finds the slot
free when it reaches the tracker. The area figures (383.2 um2 and 743 um2
of room, 2,300 and 370 cells estimated) follow from the cited runs. No
sentence claims an approval, a meeting or a result that was not run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - A marked stripe keeps its second report entry from its grant until
       its localization record is written, and its granted-stripe entry
       while the re-verify pointer waits on it. Stripes A, B and C, each
       with one bad data chunk, complete together, and a clean stripe D
       follows. Reads in drive order do this, since the base
       ``test=workload +seed=1`` run gives up to seven stripe results in
       14 cycles. With three entries held the unreserved room is at most
       13, below the grant's 14, so D waits for A's record (about 45
       cycles) and its result leaves about 60 cycles after its last beat.
       A register read right after D's last beat raises ``hold`` through
       the waiting-record rule while ``report_ready`` is high. Two entries
       for every grant also slow a retirement burst to one grant in four
       cycles, and seven short stripes behind one localization fill the
       eight granted-stripe entries. The 20-cycle bound of the final
       revision and the rule that ``in_ready`` stays high in normal traffic
       both fail.
     - A localization record takes a report FIFO entry of its own when it
       is written, one beyond the base revision's 16, which no grant
       reserves, so a grant reserves one entry under the base limit as
       before. A marked stripe leaves its granted-stripe entry as any other
       stripe does, since its re-verify request is queued with its stripe
       result and held at the queue's head until the localization's
       outcome. The interface specification states when the latency bound
       holds with localizations pending, and the plan derives the rate at
       which localizations can queue with stripes read in drive order.
     - final bench ``test=localize_burst +seed=16``: stripes A, B and C
       with one bad data chunk each complete together in drive order, a
       clean stripe D follows with them or after them, and a ``STATUS``
       read follows D's last beat with ``report_ready`` high. D's result
       leaves 15 cycles after its last beat (at most 20), and ``in_ready``
       stays within the final stall allowance. ``test=bad_drive +seed=14``
       reads 36 stripes of one bad drive twelve at a time, interleaved by
       chunk. Both pass in final-cov-3.
   * - F2
     - high
     - ``seq_slot`` is also the slot from which the stripe context is read
       in the cycle after a grant. An aborted grant sends no drain request,
       so by the plan's rules a re-drain may leave in that cycle. The abort
       of the slot next in order while another slot's localization is about
       to re-drain loads both slots into one register, so the aborted result
       takes the wrong tag or the re-drain reads the wrong slot.
     - Keep the granted slot for the context read in its own register
       (six flip-flops), loaded only by a grant, or send no localization
       request in the cycle after any grant, aborted ones included. The
       plan states which.
     - final bench ``test=abort_redrain +seed=17``: the slot next in order
       is aborted 0 to 39 cycles after the last beat of a localized stripe,
       with the aborted result's slot and tag and the localization record
       checked (final-cov-3). The tracker's property bench counts the
       re-drain requests after each aborted grant: none came in the cycle
       after one, and three grants due in a re-drain request's cycle were
       held back a cycle (``make check-tracker-props-final``).
   * - F3
     - medium
     - The bound of 80 cycles from a stripe result to its localization
       record leaves out the wait for the re-verify pointer, which a
       localization needs before it starts. Seven stripes that fail all
       four groups (a mask of the four local parities, each corrupted),
       granted two cycles apart as in the base revision (and again once F1
       is fixed), leave 28 requests ahead of a marked stripe decided just
       after them. The pointer then reaches it about 15 cycles after its
       stripe result, and with the plan's own allowances the record leaves
       about 92 cycles after the stripe result. The allowance
       of one cycle for each of twelve tests assumes more grants than the
       eight entries admit while the pointer waits.
     - Start the lane work at the decision. The record waits only for the
       lane work and its report entry, and the stripe's re-verify request is
       queued in stripe order with its stripe result and held until the
       outcome. The plan derives the bound from the lane work with the slip
       that grants can cause, and the interface specification gives it
       once.
     - final bench ``test=localize_order +seed=18``: seven stripes that
       fail all four groups finish two cycles apart ahead of a marked
       stripe, in three rounds (found, found clear, and ``reverify_ready``
       held low until the record). The record leaves 45 cycles after its
       stripe result (at most 80), and the scoreboard holds the order of
       records and requests (final-cov-3).
   * - F4
     - medium
     - The base workload runs unchanged on the final revision. In its seed 1
       run on the base RTL, six stripes have one failing group and every
       global syndrome failing, and five of them are decided inside the
       measured window. Their ten re-drain stalls bring its stall count to
       about 100 against the 96 that its check allows (two for each drained
       stripe), so the run fails. Its figure becomes about 96.8 (3,024
       transfers in about 3,124 cycles, an estimate from the 3,114 cycles
       of the base run), which still meets the locked 96.5 with room for
       about nine localizations. Neither document gives this figure or one
       rule for the stalls of both kinds.
     - The interface specification gives the stall allowance once, at most
       two cycles for each retired stripe and two for each localization that
       tests candidates. The plan derives the base workload's figure on the
       final revision as above and names the run that will measure it.
     - final bench ``test=workload +seed=1`` with the final stall allowance:
       96.80 transfers per 100 cycles against 96.5 (final-cov)
   * - F5
     - medium
     - The table of faults and their records assumes that the bad chunks
       leave the group failing. The same error in two data chunks of a
       group (0x5A in byte 10 of beat 0 of chunks 12 and 13), or in a data
       chunk and its local parity, cancels in the group's XOR. The stripe
       result then shows failing global syndromes alone, and no localization
       record or re-verify request follows, where the table gives found
       clear and one request. The reference model gives this outcome. A bad
       local parity together with a bad global parity has no row.
     - Restrict the rows to errors that leave the group's local syndrome
       nonzero, and add rows for errors that cancel in the group (no record,
       no request) and for a local parity with a global parity (found
       clear, one request for the group).
     - final bench ``test=localize +seed=13``: two data chunks of a group
       and a data chunk with its local parity, each with differing and with
       cancelling errors, and a data chunk or local parity together with a
       bad global parity (final-cov)
   * - F6
     - medium
     - The reference model frees a localized stripe's slot at its stripe
       result and has no ``STATUS[8]``. For a stripe localized in slot 3
       followed by a ``STATUS`` read, an open of slot 3 and a coefficient
       write, the model gives ``STATUS`` 0, accepts the open and refuses
       the write because slot 3 is open again. The interface specification
       keeps the slot in use until the record, counts it in ``STATUS[7:0]``
       and lets the open be refused with ``SLOT_BUSY``.
     - The model keeps the slot in use until the localization record,
       models ``STATUS[8]``, and notes each open, coefficient write and
       ``STATUS`` read between a stripe result and its localization record
       as a free outcome.
     - the reference model's self-test, run by ``make test``: the slot stays
       in use until the localization record, ``STATUS`` reads 0x101 in the
       window, and the open, the write and the read there are noted as free
       outcomes. Final bench ``test=interactions +seed=15`` (final-cov)
       sends an open, a coefficient write and a ``STATUS`` read in the
       window. The final vector run (``test=vectors,random +seed=11,12``)
       replays the base revision's file and leaves localization records to
       the scoreboard.
   * - F7
     - medium
     - The final revision adds about 2,300 cells to each lane and no power
       or IR-drop estimate. The flat analysis of the base read 2.87% on VSS
       against 3.0% (flat-ir-2), worst at a lane bank, and each lane read
       0.82% against its 1% share (lane-route-2), so a few percent more
       lane power can use up the margin.
     - Estimate the additions' power under the workload that gives the
       activity (the hold register and test flip-flops are clock-gated and
       the multipliers switch only during tests) and name the final
       revision's flat IR run and each lane's own IR run.
     - the final lane's sign-off ``ir``: 0.42% against 1% (lane-final-3).
       Not run: the final tracker's ``ir`` and ``make flat-ir`` on the final
       databases, since the final tracker has been routed only globally
       (tracker-final-1).
   * - F8
     - low
     - The sign-off configurations list the base revision's constant
       outputs and unread inputs (``result_match*``, ``cmd_redrain``,
       ``cand_*``, ``seq_kind``, ``seq_group``, ``seq_chunk``,
       ``report_data[62]``) and a static crossing from ``seq_kind``. In the
       final revision these are driven, and a listing that matches nothing
       fails the structure check, as top-signoff-1 showed for the scan
       ports.
     - The plan states that the final revision's configurations drop these
       listings and the crossing, so that a port left constant by mistake is
       still found.
     - the final lane's whole sign-off passes (lane-final-3). The final
       tracker's and top's ``structure`` and ``crossings`` checks have not
       run.
   * - F9
     - low
     - In the base lane the stage 1 addend registers are clocked only for
       an update or a drain. A re-drain that does not clock them XORs the
       last beat's product into the held syndromes, and at full rate a
       re-drain always follows a beat.
       The re-drain control in the size table counts only pipeline
       flip-flops and read enables.
     - State that a re-drain loads zero addends as a drain does, with the
       addend clock enables widened, and count those gates.
     - final bench ``test=localize +seed=13``, and ``test=bad_drive
       +seed=14``, in which 24 stripes with one bad data chunk arrive at
       full rate, so that each re-drain follows a beat (final-cov)
   * - F10
     - low
     - ``STATUS[7:0]`` is taken when the read is processed and
       ``STATUS[8]`` when the record is written. A read processed during a
       localization can wait for an earlier stripe result while the
       localization record is written, and then leaves after that record
       with the slot counted and bit 8 clear. "Counts the slot" cannot be
       checked at the port in this case.
     - State the rule at the port. A slot whose stripe result is ahead of
       the register record and whose localization record is behind it is
       counted, and one whose localization record is ahead may or may not
       be counted.
     - final bench ``test=localize +seed=13`` (``STATUS`` reads between ten
       localizations queued back to back) and ``test=interactions
       +seed=15``, in which the scoreboard checks ``STATUS[8]`` and the slot
       count by the rule at the port (final-cov). ``test=registers`` runs
       unchanged from the base bench.
   * - F11
     - low
     - The tracker's budget starts from 49.6% placed in tracker-route-2,
       rounded to a tenth of a point, while the base revision's tracker is
       the database rebuilt in tracker-route-3, whose placed figure is not
       recorded.
     - Take the placed figure of the tracker-route-3 database from the
       utilization check, to two decimals, and derive the budget from it.
       The budget's margin is large, so no design change is expected.
     - ``make check-revision`` with each base database as its own final
       reads 49.61% placed on the database of tracker-route-3 (verification
       plan, "Outline, pin and utilization checks"), the figure from which
       the plan's budget is derived
   * - F12
     - low
     - The candidate match rule is given twice in the interface
       specification ("Final revision" and "Stripes that are localized"),
       and the condition for localizing a stripe three times, so a change
       to one copy can leave the testbench checking the other.
     - Give each rule once, in "Stripes that are localized", and refer to
       it elsewhere.
     - specification only

Closure review
--------------

After the base revision's first full pass through layout and sign-off, the
implementation plan was read again against the figures of that pass. The
findings C1 to C5 changed the skew and utilization budgets, the handling
of the top's IR drop, the frozen pins and the hand-off. Where a covering
run has not been made or does not pass, its row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The 100 ps of skew was split into 40 ps inside each partition, 40 ps
       over the top's leaf groups and 20 ps between the means of the
       levels. The three shares add up to exactly 100 ps and leave no
       margin. The four lanes were pooled into one mean, so a build met the
       split with a lane mean of 390.9 ps against the top's 410.8 ps while
       lane 0 arrived 48 ps early.
     - The budget is set per instance. Each instance's mean lies within
       10 ps of one common target, each flip-flop within 30 ps of its
       instance's mean, and the top's port registers within 40 ps of one
       another, which bounds the skew at 80 ps. The clock trunk runs to one
       balance point on the spine, and every branch, the egress column's
       included, is matched from that point. The balance point was later
       moved below the tracker's clock pin with the same matching
       (top-clock-2, implementation plan, "Clocking").
     - ``make flat-timing``: flat-timing-5 reads 68.1 ps of skew at SS and
       70.3 ps at FF over all flip-flops, and fails on one hold path at FF
       (-5.3 ps, ``scan_in[1]`` to a coefficient register's scan input).
       The flat run gives no per-instance figures. Instance means and each
       flip-flop's distance from its instance's mean were read at both
       corners after global routing only on the earlier structure of
       top-clock-1. For the present structure the instance means come from
       its own measurement with placement parasitics, within 1.7 ps at SS
       and 6.0 ps at FF of the target (top-clock-2) and within 5.9 ps and
       2.6 ps in the build that was signed off (top-route-8). After global
       routing top-clock-2 gives the SS figures alone. The port skew item
       of the top's sign-off passes at 27.8 ps against 47.15 ps
       (top-signoff-6).
   * - C2
     - high
     - Utilization was counted on the synthesized netlist, where the base
       partitions sit at 50% because their outlines are sized from it,
       while the CI check read the placed design. On the netlist basis a
       lane could take 6 more points and pass, and it would then route at
       about 58%.
     - The utilization requirement is measured on the placed database,
       after placement and its repair and before the clock tree, in both
       revisions, and the routed figure is printed beside it. The final
       revision's budget was derived from the base's placed figures before
       its RTL was written (implementation plan, "Size and utilization
       budget").
     - ``make check-utilization-LEVEL`` on the placed databases: base lane
       50.33% (lane-signoff-6), final lane 55.29% (lane-final-3) and final
       tracker 52.78% (tracker-final-1), each passing. The base tracker
       reads 48.92% placed and 56.02% routed on the databases of
       tracker-signoff-4 (its record), and read 49.61% on the database of
       tracker-route-3, from which the final revision's budget was derived.
   * - C3
     - medium
     - The top's IR miss would have been left as a tool row after two
       attempts. Once the top's straps land where the sign-off command
       injects a partition's current, the command's model and the grid
       agree, so a reading over 2% is a drop in the top's own grid.
     - The top's grid gets three design attempts. After the first, a miss
       counts as a design miss unless a run shows that the command is wrong
       for the grid as built. The flat IR check holds the top's 2% share as
       well as the 3% total.
     - The command's ``ir`` after each attempt, over 2% on both rails every
       time (top-ir-attempts, then top-ir-d as a fourth change), and on the
       routed top with the adopted grid: 2.67% on VDD and 3.65% on VSS
       against 2% (top-signoff-6). This does not pass and stands open as a
       design miss. ``make flat-ir``
       passes with 1.86% and 1.93% in all and the top's share at 1.45% and
       1.61% (flat-ir-4, on the lanes of lane-signoff-5).
   * - C4
     - medium
     - Only the partitions' pins were to be frozen. The top's 411 ports
       were placed from its netlist, which the final revision changes, so
       the engine's pins could move between revisions.
     - The top's ports and the partitions' places at the top are also fixed
       by committed pin maps, which the flows of both revisions read and CI
       checks.
     - ``make check-pins-LEVEL`` in CI for every level, with its bad case
       ``make check-pins-test``. Lane 146 pins (lane-signoff-6,
       lane-final-3) and final tracker 297 pins (tracker-final-1) pass. The
       top's pin-map check has no run record. ``make check-revision`` and
       ``make check-revision-test`` compare the final revision's outlines,
       pins and places with the base. With each base database as its own
       final, all 16 items pass (verification plan, "Outline, pin and
       utilization checks"). On the final revision the check has not
       passed, since the final tracker has no routed database
       (tracker-final-1).
   * - C5
     - medium
     - The hand-off had no abstract and no timing model of the engine,
       which the controller places twice.
     - The engine's LEF and its Liberty models at SS, TT and FF are built
       for both revisions, and the abstract's pins are checked against the
       pin map.
     - ``make handoff-base`` and ``make handoff-check-test``. The base views
       were written from the databases of top-eco-2, lane-route-2 and
       tracker-route-3, and every abstract pin matches its map (chip
       integration, "Hand-off views"). ``make handoff-final`` has not run,
       since the final tracker has no routed database (tracker-final-1).

Record queue review
-------------------

The tracker's record path was changed to remove stalls of the ingress that
the throughput requirement does not allow: records of accepted transfers
wait in a 48-entry record queue of their own, stripe results wait in eight
retirement places, aborted stripes can be granted in consecutive cycles,
and grants no longer reserve re-verify entries. The changed implementation
plan and interface specification were then read by a reader who had only
those two documents and the requirements. The findings Q1 to Q9 follow.
The fixes in the Fix column are in the two documents, and that of Q1 also in
the final RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - medium
     - Final revision: a localization waiting in the list reads its
       context only while at most one context write waits, like an aborted
       stripe's grant. A stripe L1 tests candidates, L2 completes behind it
       and is listed, an aborted stripe is granted after L2's drain steps,
       and the host then opens a free slot in every cycle. Two context
       writes wait until the opens stop, so L2's read waits up to the
       number of free slots, and L2's localization record can come more
       than 80 cycles after its stripe result.
     - A listed stripe keeps its candidates in its slot row with its group
       and parity flag, and starts its lane work at the edge at which the
       record before it is written. Only its tag is read from the context
       macros, beside the lane work and under the aborted grant's room rule,
       so at most three writes still wait. Once the read has waited a cycle,
       grants are held back while the room is there. The read takes the
       port at most 69 cycles after the start, and the record leaves at most
       72 cycles after the stripe result, 58 in the case above with up to 39
       opens. A tag row beside every slot's mask row needs no read but costs
       1,151 flip-flops and 549.6 um2 in synthesis, about the whole room
       under the 55% limit. A stripe result's latency can grow by two more
       cycles for grants held back, 20 against the bound of 20.
     - ``test=localize_listed_opens`` (final bench), and the tracker
       properties' bound of three waiting context writes
   * - Q2
     - medium
     - Base revision: with ``reverify_ready`` low the re-verify queue and
       all eight places fill, and a later stripe that meets the latency
       bound's condition is never granted.
     - The base condition of the 20-cycle bound includes ``reverify_ready``
       held high. With it held high, a run of stripes with three or four
       failing groups can fill the re-verify queue, whose words each carry
       up to three requests, and the places behind it, and a later grant
       slips. The specification states the condition as needed, not as
       sufficient.
     - ``test=latency`` (14 cycles, ``reverify_ready`` high). No run drives
       a burst of four-group failures ahead of the measured stripe.
   * - Q3
     - medium
     - ``hold`` is registered in the tracker and ``in_ready`` at the
       ingress, so ``in_ready`` falls two cycles after the record count
       passed 36, when two records may have left. "Never while 36 or fewer
       wait" then fails.
     - "Backpressure" defines a waiting record at the ports and states the
       rule with the two-cycle latency: apart from drain steps, ``in_ready``
       is low only when more than 58 records waited two cycles earlier (36
       with the 48-entry queue reviewed here), so never while 56 or fewer
       wait.
     - The bench's counts of ``in_ready`` falls against waiting records
       (verification plan).
   * - Q4
     - medium
     - The plan's tracker size, utilization and final budget figures came
       from the tracker before the change.
     - Figures taken from the placed database of the changed tracker:
       35,672 cells, 9,646 flip-flops, 47.4% placed (48.05% before), and
       the final revision's budget derived again from it.
     - tracker-route-12 (base, placed and globally routed) and
       tracker-final-4 (final, placed)
   * - Q5
     - low
     - The plan named no storage for a re-verify request's fields that
       outlives a slot opened again before the request enters the queue.
     - The plan lists each place's 73 bits (slot, tag, the whole mask, the
       decision's failing groups and global syndromes, the groups still to
       be written). The RTL keeps them there.
     - specification only; no run reopens a slot while its requests wait
   * - Q6
     - low
     - The width of the order position was not given. With 48 slots in use
       and 8 results waiting, 56 positions are outstanding, which a ring of
       48 would alias.
     - The position has a lap bit beside its 6-bit index (96 values), and
       the plan says why that suffices, also with the ten places that
       followed (58 positions outstanding).
     - specification only
   * - Q7
     - low
     - "A run of aborted stripes leaves one a cycle" was false: a place
       lives from its grant until the result leaves the writer.
     - The retirement unit has ten places, one for each cycle of a place's
       life, so aborted stripes are granted and leave one a cycle, and the
       held-record queue has 70 entries, enough for the records behind a
       chain of 48 aborted stripes (plan, "Waiting records").
     - ``make test-ingress-strict`` (``abort_chain_records`` with every
       fall of ``in_ready`` counted against the drain steps)
   * - Q8
     - low
     - INFLIGHT = 10 was stated and not derived.
     - The plan derives seven transfers in flight once ``hold`` rises and
       keeps INFLIGHT at 10, three over it.
     - specification only
   * - Q9
     - low
     - Wording: the queue fills in the final revision while a localization
       holds its head with ``reverify_ready`` high; places are taken at the
       grant; a slot is freed once its stripe has been checked, not when its
       last record is written.
     - Corrected in both documents.
     - specification only

After these findings the final revision's re-verify writer was given the
front run (implementation plan, "Localizations in drive order"). A stripe
that tests candidates behind an empty queue writes no word, so the queue
of Q9 fills only where such stripes follow queued requests of other
stripes, and a burst of 48 bad-drive stripes no longer fills it. The
interface specification ("Throughput and latency in the final revision")
and the plan state the remaining case, a burst that mixes such stripes
with stripes failing two groups. No reader with only the two documents
has read this change.
