Verification
============

The engine is verified at its top ports by one self-checking testbench,
``lrc_scrub_tb``, which tests the partitions where they stand. It was
written from the interface specification by an engineer who did not write
the RTL. Its scoreboard keeps its own model of slots, masks, arrival bits,
the coefficient table, the pass rule and the order of records, and compares
every report record and re-verify request with it. Where the specification
leaves an outcome free (an open that races its slot's last record, a
coefficient write close to an open), the scoreboard accepts either outcome
and settles it before sending anything that depends on it. The Python
reference model (``model/lrc_model.py``) writes the vector file that one run
replays, so the two models are compared directly.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=workload +seed=1``
     - 48 full stripes, twelve interleaved in shuffled drive order, offered
       every cycle, a quarter with injected faults; prints
       ``FIGURE throughput_pct`` and gives the activity for power
   * - ``+test=latency``
     - one stripe at a time with every beat position completing; prints
       ``FIGURE retire_latency_cycles`` and requires equal latency for every
       uncontended stripe
   * - ``+test=refusals,drive_batches +seed=3,20``
     - every error code, duplicates back to back, retirement cascades
       followed at once by reads and refused transfers, beats and aborts to
       retiring slots; then four batches of 24 stripes read in drive order
       with one bad data chunk a batch under a Cauchy code, with a register
       read or refused beat after every 150th, 60th or 400th beat, counting
       the cycles in which ``in_ready`` falls against two for each retired
       stripe
   * - ``+test=abort +seed=4``
     - aborts in mid-stripe, before any beat, of a free slot and of the
       oldest slot
   * - ``+test=backpressure,localize_backlog +seed=5,22``
     - both output streams held low in long and random stretches, failing
       stripes, reads held behind stripes waiting for room, cascades with
       ``report_ready`` low; then stripes read in drive order under a
       Cauchy code, so that they complete one after another in the last
       chunk's pass: one with a bad data chunk in every slot, four such
       stripes each ahead of ten that fail two to four groups, and one
       ahead of 40, with a register read or refused beat after every 24th
       or 6th beat and 32 in a row behind the last beat, counting the falls
       of ``in_ready`` against the drain and re-drain steps
   * - ``+test=opens,abort_chain +seed=6,19``
     - a burst of opens against retirements, and the grant that reads a
       slot's context from the write buffer; then a chain of 8 and of 17
       aborted stripes retiring behind one full stripe while 39 and 30 opens
       arrive back to back, counting the falls of ``in_ready`` against the
       drain steps
   * - ``+test=coefficients +seed=7``
     - coefficient writes with slots open and right after opens, new codes
       used by later stripes, read-back of every entry
   * - ``+test=registers +seed=8``
     - identification, status and the counters against the records ahead
   * - ``+test=reset +seed=9``
     - reset in mid-traffic and while idle, output levels during reset, the
       first transfer after reset
   * - ``+test=review +seed=10``
     - the design review's cases, a one-bit error through every bank bit,
       pairs of slots one bit apart
   * - ``+test=vectors +seed=11``
     - the reference model's vector file
   * - ``+test=random +seed=12``
     - a random mix of every transfer kind with changing output readiness

All twelve runs pass on the RTL of this revision. Seeds 1 to 25 of ten of
the runs were also run and passed, without the chains with records and the
localization backlog.

Falls of ``in_ready``
~~~~~~~~~~~~~~~~~~~~~

Several runs offer a transfer in every cycle with both output streams
ready and count the cycles in which ``in_ready`` falls. They allow the
drain and re-drain steps alone: two falls for each drained stripe and, in
the final revision, two more for each localization that tests candidates.
``abort_chain``, ``drive_batches``, ``localize_backlog`` and the workload
are judged in this way among the runs above.

Each span also prints how many of its falls beyond the steps came in
cycles in which 36 or fewer error and register records of accepted
transfers had not yet left on the report stream, which tells falls behind
waiting records from falls of other causes and judges nothing. The bench
counts these records at the ports: the error and register records that the
scoreboard expects of each accepted transfer, less those taken on the
report stream. A record that the specification lets the engine send or not
is left out of the count.

Strict ingress-stall runs
~~~~~~~~~~~~~~~~~~~~~~~~~

``make test-ingress-strict``, which CI runs, builds the bench on the base
RTL and on the final revision's sources and runs ``+test=abort_chain_records
+seed=21`` and ``+test=failing_chain_records +seed=24`` on each, with the
falls judged as above. Both pass on the RTL of both revisions, and they
are not among the runs above. The scoreboard checks every record and
request of both runs.

``abort_chain_records`` opens and aborts slots 1 to 47, 30, 12 or none
behind a full stripe in slot 0 that lacks its last beat, and waits until
every record has left. Slot 0's last beat is then followed by 96 transfers,
one a cycle, in five mixes. In four of them the free slots are opened among
``STATUS`` and ``STRIPES_RETIRED`` reads and beats for slots that are not
open, with one such record after each open, runs of two to six, sixteen
first and then one after each open, or zero to two after each open. In the
fifth every transfer gives a record: one of the two reads, a beat for a slot
at or above the open-slot count (``SLOT_NOT_OPEN``) or an abort of one of
slots 1 to 47 (``ABORT_NOT_OPEN``).

``failing_chain_records`` opens slots 1 to 47, 30 or 16 behind slot 0 in
the same way, each with the four local parities alone in its mask (chunks
24 to 27), and sends both beats of every parity, each parity wrong in one
byte. Every such stripe fails all four groups and calls for four re-verify
requests. A last chain of 47 fails two groups a stripe. Once every record
has left, slot 0's last beat is followed by 192 transfers, one a cycle,
each a ``STATUS`` or ``STRIPES_RETIRED`` read or a beat for a slot at or
above the open-slot count.

.. list-table::
   :header-rows: 1

   * - Run and case
     - Falls
     - Allowed, base and final
     - Beyond the steps, with 36 or fewer records waiting
   * - ``abort_chain_records``, 47, 30 and 12 aborted slots and none, each
       of the five mixes
     - 2
     - 2, 2
     - 0
   * - ``failing_chain_records``, 47 stripes failing four groups
     - 96 (92 in a row)
     - 96, 96
     - 0
   * - ``failing_chain_records``, 30 stripes failing four groups
     - 62 (62 in a row)
     - 62, 62
     - 0
   * - ``failing_chain_records``, 16 stripes failing four groups
     - 34
     - 34, 34
     - 0
   * - ``failing_chain_records``, 47 stripes failing two groups
     - 96 (96 in a row)
     - 96, 96
     - 0
   * - ``localize_backlog``, a bad data chunk in each of 48 stripes
     - 96 base, 102 final
     - 96, 192
     - 0
   * - ``localize_backlog``, four bad-drive stripes each ahead of ten
     - 88 base, 96 final
     - 88, 96
     - 0
   * - ``localize_backlog``, one bad-drive stripe ahead of 40
     - 82 base, 84 final
     - 82, 84
     - 0

The counts are the same in both revisions but where the table gives two,
and every span stays within the steps. In the final revision the most
localization records owed at once are 45 of the 48.

Localization burst run
~~~~~~~~~~~~~~~~~~~~~~

``make test-ingress-final-burst`` builds the bench on the final revision's
sources and runs ``+test=localize_burst_records +seed=25``. It runs in CI
(``make test``) but not among the sign-off bench's runs. ``make
test-ingress-final-mixed`` runs ``+test=localize_mixed_records +seed=25``
(``eco/87_mixed_records_tests.patch``) in the same way. It fails on the
final RTL and is a listed miss ("Known weaknesses"), so it runs neither in
CI nor among the sign-off bench's runs.

The run opens 48 slots, and then 40, with full masks under the Cauchy code
of ``drive_batches``, each stripe with the same bad data chunk on both
beats. The beats are sent in drive order, so the stripes complete one after
another in slot order in the last chunk's pass. Behind the last beat a
transfer that gives a record follows in every cycle for 200 cycles, a
``STATUS`` or ``STRIPES_RETIRED`` read or a beat for a slot at or above the
open-slot count. Both output streams are held ready. The scoreboard checks
every record and request, and every stripe must be localized with candidate
tests. The mixed run gives the odd slots a second bad data chunk in another
group, so that they fail two groups, send two requests each and are not
localized.

The falls of ``in_ready`` are counted from the first open to the last
record-giving transfer against two drain steps for each stripe and two
re-drain steps for each localization that can have taken them inside that
span. A localization's re-drain steps come before its record and
localizations are served one at a time, so these are the localizations
whose records were taken by the last transfer and the two after them. Most
localizations of the burst end long after the span, and an allowance for
all of them would admit every fall that the run looks for.

.. list-table::
   :header-rows: 1

   * - Stripes
     - Falls
     - Allowed
     - Most records waiting
     - Localization records taken in the span
   * - 48, final RTL
     - 114 (5 in a row)
     - 116
     - 11
     - 8
   * - 40, final RTL
     - 96
     - 98
     - 10
     - 7
   * - 48 mixed, final RTL
     - 293 (199 in a row)
     - 124
     - 64
     - 12
   * - 24 mixed, final RTL
     - 61
     - 64
     - 10
     - 6
   * - 48, final RTL before the front run
     - 161 (50 in a row)
     - 118
     - 64
     - 9
   * - 48, base RTL
     - 96
     - 96
     - 10
     - none
   * - 40, base RTL
     - 80
     - 80
     - 10
     - none

The base revision has no localization, and its stripes each send one
re-verify request. The same run on the base RTL
(``scripts/run_ingress_strict.sh -r "+test=localize_burst_records
+seed=25"``) passes with the drain steps alone, and it is not part of any
make target. On the final RTL before the front run, copies of the final run
with other burst sizes gave 118 falls against 114 for 47 stripes with 64
records waiting, and 46, 44, 43 and 42 stayed within the allowance with at
most 26 records waiting. The figures of the final RTL are those printed by
``make test-ingress-final-burst`` and ``make test-ingress-final-mixed`` on
the commit that adds the front run.

Tracker properties
------------------

The retirement decision depends on a fixed drain latency inside the tracker,
the context write buffer on a bound of three waiting writes, and the
held-record queue and the retirement unit's places on bounds of their own.
Six properties of the tracker are held on its internal signals by
``lrc_tracker_props``, a module bound into every instance of
``lrc_tracker``.

.. list-table::
   :header-rows: 1

   * - Name
     - Property
     - Signals
   * - drain latency
     - the second result of every drain arrives in the input register at
       most seven edges after the drain request
     - ``seq_valid``, ``lane_valid``
   * - context writes
     - at most three opens' writes wait in the context write buffer
     - ``u_context.count``
   * - ingress after hold
     - at most ``INFLIGHT`` + 1 transfers reach the tracker from the cycle in
       which its hold limit is reached while it stays reached
     - ``u_records.hold``, ``u_records.request_valid``
   * - record room
     - the records held or in the record and entry stages never outnumber
       the held-record queue's 70 entries
     - ``u_records.held_count``, ``u_records.entry_valid``,
       ``u_records.record_valid``
   * - retirement places
     - at most ten granted stripes have a result that has not left or
       re-verify words that are not written
     - ``u_retire.context_valid``, ``u_retire.leaving_taken``,
       ``u_retire.stripe_done``
   * - re-verify words
     - the words written to the re-verify queue and not yet used up never
       outnumber its 32 entries, with or without the room that the writer
       sees beside them
     - ``u_retire.request_write``, ``u_retire.head_taken``,
       ``u_retire.queue_room``

The tracker takes the top's ``rst_n`` three edges late, and nothing inside
it tells that reset has acted. The properties are held from the fourth
edge after ``rst_n`` was last low. The module's own state is initialized,
so it needs no reset.

The sign-off bench may not reach inside the design, so the module is not
among its files and takes no part in the gate-level runs. Instead
``scripts/check_tracker_props.sh`` (``make check-tracker-props``, in CI)
builds the same bench with it on the RTL and runs each of the twelve runs
above twice, from zeros and from random initial values. All 24 pass. In the
twelve runs without the chains with records and the localization backlog,
every one of the 1,496 drains had its second result exactly seven edges
after the request, so the decision has no cycle in hand. Seeds 1 to 25 of
those runs (300 runs, 37,332 drains) gave the same.

The retirement had a queue for drain results that arrive ahead of their
stripe's decision, whose lines were the uncovered ones. Another property of
the same module held that the queue is never written, and no run wrote it:
the twelve runs from zeros, from random values and from all ones, and seeds
1 to 25 of each. The queue was then removed as dead logic, and the property
with it.

Each property but the ingress bound fails on a copy of the RTL with one
change, and ``make check-tracker-props-test`` applies each. The room's
change also cuts the held-record queue to 24 entries, and the places'
change cuts the places to four.

.. list-table::
   :header-rows: 1

   * - Change
     - Failing property
     - Runs failed
   * - one more register on the lane results in the tracker
     - drain latency
     - 24 of 24
   * - aborted stripes granted whatever the write buffer holds
     - context writes (4 waiting)
     - 2 of 24, the opens run from zeros and from random values
   * - a hold limit that leaves out the transfers in flight, and 24 entries
     - record room (25 held)
     - 8 of 24, the backpressure, opens, random and reset runs
   * - places freed once the requests are written, whether or not the
       result has left, and four places
     - retirement places
     - 6 of 24, the backpressure, opens and random runs
   * - a re-verify queue room of 33 words after reset, one more than the
       queue holds
     - re-verify words
     - 24 of 24

Mutants and coverage
--------------------

The sign-off mutants check caught 29 of 30 mutants over all modules and 17
of 20 in control logic, and line and branch coverage are 100% (783 lines,
283 branches), in ``make test`` on commit 4098437. The survivors are below.
No short test reaches them, for the reason given.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason no test at the ports sees it
   * - context buffer, clearing of ``entry_current`` (two mutants: the
       open and the slot match each stuck at 0)
     - an open's buffered write leaves within two cycles of its own grant,
       while its slot is freed only eight cycles after the grant, so two
       entries for one slot never meet in the buffer
   * - tracker, reset value of ``pushed``
     - it only reloads the decision registers once after reset, and the
       first grant reloads them before they are used
   * - tracker, one case of the report room limit
     - it tightens the limit for one cycle, which can delay a grant by a
       cycle without changing any record or the latency bound


Known weaknesses
----------------

- The scoreboard accepts no transfer while an open that races its slot's
  last record is unresolved, so such opens are never mixed into bursts.
- The fixed-latency check assumes the base revision.
- The counts of ``in_ready`` falls allow two for each stripe counted as
  retired when its last beat is accepted, so the last stripe's drain steps
  are allowed even when they fall after the counted span.
- The bit sweep relies on a code whose local parities have zero global
  coefficients.
- Verilator is two-state, so unknown values are not seen by the bench. The
  scan chains and the four-state check after reset are not run yet.
- Listed miss: ``localize_mixed_records`` fails on the final RTL and runs
  only in ``make test-ingress-final-mixed``, outside CI. Behind 48 stripes
  in one burst, every other one localized with candidate tests and the
  rest failing two groups, followed by a record in every cycle, ``in_ready``
  falls in 293 cycles against the 124 of the drain and re-drain steps, 199
  of them in a row, with up to 64 records waiting. Behind 24 such stripes
  it stays within the steps. Other mixes between these two were not run.
- The allowance of ``localize_burst_records`` assumes that at most one
  ended localization's record has not been taken by the span's last
  transfer. ``drive_batches``, ``localize_backlog`` and the workload allow
  two re-drain steps for every localization counted when its stripe's last
  beat is accepted, also where the steps come after the span, so they cannot
  see the falls that the burst run counts.
- Two mutants of the final tracker's sign-off sample survive the bench.
  One lets a slot row's link field take the list link in an open, which no
  read sees before a beat rewrites it. The other drops one input of the
  boundary's start select, which matters only when the retirement scan
  wraps the ring of 48 order positions with an abort or beat timed against
  the slot next in order; no run drives that case. With
  ``listed_heads`` and ``mask_rows`` the final tracker's mutants group
  caught 28 of 30.
- Until ``eco/88_partition_bench_runs.patch`` the final partitions' design
  files listed the base bench's runs, so their sign-offs of the final
  revision ran no localization test, lane-signoff-10's final lane
  included.
- The front run's bound of 80 cycles for a localization record that waits
  for the kept request is reasoned in the plan ("Localizations in drive
  order"); ``localize_nothing_held`` checks the bound only where both
  streams are ready, and the property that the kept request leaves in the
  cycle after it is kept with ``reverify_ready`` high is held on the bench's
  runs, not proven.
- No run of the final bench reaches a listed localization that needs no
  lane work, a stripe found in its parity or without candidates queued
  behind another localization.
- No run puts a localization that waited behind another under the 80-cycle
  bound of the localization record, so the bound has not been checked on
  a listed localization ("Listed localization behind opens"), and the
  plan's count of at most 72 cycles for one is not shown by a run.
- The final revision's latency condition (interface specification,
  "Throughput and latency in the final revision") rests on the plan's
  argument that the re-verify requests ahead of the oldest pending
  localization leave one a cycle once released. That step is reasoned from
  the RTL, not proven for every traffic mix, and no run drives its worst
  case.

Outline, pin and utilization checks
-----------------------------------

The specification's utilization limits hold on each partition's placed
database (``3_place.odb``), after placement and its repair and before the
clock tree, in both revisions. Utilization counts standard cells, taps and
macros over the core, without fill and decap cells.
``scripts/check_utilization.py``
judges the placed figure and prints the routed figure (``6_final.odb``)
beside it without judging it, because the clock tree and the hold buffers
add several points after placement. The SLVT share and the top's aspect
ratio are judged on the routed database once the level has been routed, and
on the placed database before that. A database that is missing or can't be
read fails the check.

``scripts/check_revision.py`` holds the final revision to the base revision
level by level. On the routed databases it compares the die, the core, every
shape of every signal and supply pin (layer and rectangle) and, at the top,
the master, place and orientation of every partition, exactly in database
units. It then judges each partition's utilization on the final revision's
placed database, with the final's routed figure and the base's figures
beside it. Every item gives one PASS or FAIL line and the last line gives
the verdict. The pin-map check (``scripts/check_pins.py``) differs in that it
holds each level to the committed pin maps and leaves out the supply pins.

The final revision has not been built, so the revision check has been run
only with each base database as its own final. The figures below come from
that run on the databases of lane-route-2, tracker-route-3 and top-eco-2,
and all 16 items passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Routed
     - Limit
     - SLVT, routed
     - Compared
   * - ``lrc_lane``
     - 50.33%
     - 52.08%
     - 56%
     - 23.9%
     - die, core, 148 pins with 176 shapes
   * - ``lrc_tracker``
     - 49.61%
     - 57.25%
     - 55%
     - 10.9%
     - die, core, 299 pins with 369 shapes
   * - ``lrc_scrub``
     - 73.89%
     - 74.52%
     - none
     - 10.9%
     - die, core, 413 pins with 501 shapes, five partition places

Each case below is a copy of a base database with one change, written by
``tests/cases/revision_bad_final.py``, or a run with a wrong input. Every
case failed on the item named and nowhere else.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Failing item
   * - pin moved
     - the lane's ``cand_coef[0]`` moved one M5 track (0.048 um) east
     - ``lrc_lane pin cand_coef[0]``
   * - supply pin moved
     - the lane's 15 ``VDD`` shapes moved 0.048 um north
     - ``lrc_lane pin VDD``
   * - outline grown
     - the lane's die grown by 0.216 x 0.270 um, core unchanged
     - ``lrc_lane die``
   * - partition moved
     - ``u_lane1`` moved 0.432 um east at the top
     - ``lrc_scrub partition u_lane1``
   * - over the limit
     - the lane against a limit of 50%
     - ``lrc_lane utilization``
   * - missing database
     - a final results folder that does not exist
     - both final databases of the lane
   * - unreadable database
     - a text file as the lane's final routed database
     - the run itself, stopped by the database reader
   * - utilization over the limit
     - ``check_utilization.py`` on the lane's placed database with a limit of 40%
     - ``utilization 50.33% placed``
   * - placed database missing
     - ``check_utilization.py`` without a placed database
     - ``placed database``

Final revision
--------------

The final revision's bench is the base bench with the patches
``eco/30_tb.patch``, ``eco/50_review_tests.patch``,
``eco/60_ingress_tests.patch``, ``eco/70_listed_opens_tests.patch``,
``eco/80_burst_records_tests.patch``, ``eco/85_localize_nothing_tests.patch``,
``eco/86_mutant_tests.patch`` and ``eco/87_mixed_records_tests.patch``, with
its runs from ``eco/40_bench.patch``, ``eco/50_review_tests.patch``,
``eco/70_listed_opens_tests.patch``, ``eco/85_localize_nothing_tests.patch``
and ``eco/86_mutant_tests.patch``
and the tracker's front-run properties from ``eco/90_front_run_props.patch``,
built by ``make final-src`` on the patched copy. It was written from the interface
specification and the reference model, not from the final RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=localize,localize_order,localize_listed_opens +seed=13,18,23``
     - the fault table: every data chunk bad on either beat and in every
       byte, bad local and global parities, two chunks in a group with
       differing and with cancelling errors, two to four failing groups, the
       seven masks without some global parity, fewer candidates, and codes
       with zero or equal coefficients; then seven stripes that fail all
       four groups ahead of a localized stripe, whose record must leave
       within 80 cycles of its stripe result and in order with the requests;
       then a localization listed behind another's candidate tests while
       every free slot is opened back to back ("Listed localization behind
       opens")
   * - ``test=bad_drive,localize_burst +seed=14,16``
     - 24 stripes with one bad data chunk at full rate, at most 67 cycles a
       stripe (printed as ``final_bad_drive_cycles_per_stripe``), no
       localization backlog, and parity drives at 65 cycles a stripe; then
       three localized stripes completing together with a clean stripe and
       a ``STATUS`` read behind them, every result within 20 cycles of its
       last beat
   * - ``test=interactions,abort_redrain +seed=15,17``
     - a coefficient write, an open, an abort and a beat for the slot in mid
       localization, a reopen in the first cycle after the record, an abort
       of another slot, and a reset during candidate tests; then the next
       slot aborted 0 to 39 cycles after a localized stripe's last beat,
       checking the aborted result's tag and the record
   * - ``test=localize_nothing_held +seed=26``
     - 16 stripes with one failing group each, twelve of them found clear
       or found nothing by the fault table, completing a few cycles apart
       while ``reverify_ready`` stays low until no localization record has
       left for 200 cycles; then 12 such stripes with ``reverify_ready``
       high in two cycles of three; then nine one after another with both
       streams ready, each record that found nothing within 80 cycles of its
       stripe result where the bound applies
   * - ``test=workload,listed_heads +seed=1,28``
     - the base workload, with two more stall cycles allowed for each
       localization that tests candidates; then two sweeps over the 48
       slots in shuffled batches of eight, each stripe with one bad data
       chunk and 1 to 6 data chunks in its group, the last beats back to
       back, so that every slot heads the list of waiting localizations
   * - ``test=review,mask_rows +seed=10,27``
     - the base run, and a slot completed by a beat that another slot's row
       also lacks ("Surviving mutants"); then every slot opened with a
       random mask and with its complement, a beat of every chunk refused
       with ``CHUNK_NOT_EXPECTED`` exactly where the mask is clear, and 70 to
       72 register reads held behind a stopped report port, three times
   * - ``test=abort,reset``, ``test=coefficients,registers``,
       ``test=vectors,random``
     - two base runs each, merged to stay within twelve runs, each part as it
       runs alone

The base runs that the final revision changes on purpose: localization
records may pass later records (the final revision's order rules), so the
scoreboard checks them apart from the ordered stream; the stall
allowances of the workload, ``drive_batches``, the chains with records and
the localization backlog count localizations;
``drive_batches`` and the localization backlog require a localization with
candidate tests for every stripe with a bad data chunk, and the backlog
prints the most localization records owed at once; and ``IDENT`` reads revision 2, so the
vector file's comparison leaves out localization records and the revision
field, which the scoreboard still checks.

Run ``final-cov`` (``signoff run signoff/lrc_scrub-final.toml --only
lock,design,bench,coverage,mutants``, in CI) passed: 15 of 15 bench items,
96.8 transfers per 100 cycles against the specification's 96.5, 67 cycles a
bad-drive stripe, and coverage and mutants. Four mutants survived, which are
answered under "Surviving mutants".

Run ``final-cov-2`` is the same command on the bench with the slot
completion case ("Surviving mutants") added to ``test=review``, on a copy
made by ``make final-src``. It passed
with 15 of 15 bench items, 96.8 transfers per 100 cycles, 67 cycles a
bad-drive stripe and a retirement latency of 14 cycles.

.. list-table::
   :header-rows: 1

   * - Check
     - ``final-cov-2``
   * - line coverage
     - 99.79% (958 of 960)
   * - branch coverage
     - 99.23% (386 of 389)
   * - mutants over all modules
     - 29 of 30 caught, 2 proved equivalent, 1 set aside
   * - mutants in control logic
     - 18 of 20 caught, 3 proved equivalent

Run ``final-cov-3`` is the same command (``-j 1``) on the bench with
the three runs above that cover the review's findings F1 to F3 merged into
the final runs. It passed 15 of 15 bench items with 96.8 transfers per 100
cycles, 67 cycles a bad-drive stripe and a retirement latency of 14 cycles,
and gave the same coverage and mutant figures as ``final-cov-2``. Each new
check was seen to fail on a copy with a wrong expectation, and
``localize_burst`` fails on a copy of that run's RTL whose grants each
reserve the only localization report entry (a clean stripe's result 171
cycles after its last beat).

The uncovered lines and branches are in ``lrc_tracker_localize`` (a queued
localization that needs no lane work, lines 164 and 165, and a re-drain that
waits a second cycle, line 173) and in the retirement's use of a kept drain
pair (line 182).

Listed localization behind opens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``localize_listed_opens`` drives the case of finding Q1 of the design
review ("Record queue review"). Under a Cauchy code two stripes with full
masks, L1 and L2, each have one bad data chunk, and zero, one or three
more slots are opened behind them. Once every beat but the last of each
stripe has been accepted and the ports are quiet, L1's last beat, L2's last
beat and the aborts of the other slots are offered in consecutive cycles.
L2 therefore completes while L1 tests its candidates, and the aborted
stripes retire right behind it. After 0 to 6 idle cycles every slot that
was free when the round began is opened, one a cycle (46, 45 or 43 opens
for zero, one or three aborted stripes). Each count also has a control
round without opens, which gives 24 rounds. Both output streams are held
ready throughout, and the opened slots are aborted before the next round.

The scoreboard checks every record, and the fault table both localization
records. Each round prints how many cycles each localization record left
after its stripe result, and the largest of these delays that the bound
of the interface specification ("Order in the final revision") covers.
The bound covers L1 in every round, since no earlier localization record
is owed, and L2 only when L1's record left ahead of L2's stripe result. A
covered delay above 80 cycles fails the run.

The run passes on the final RTL, whose listed localizations keep their
candidates in the slot row and read only their tag beside the lane work:
``signoff run signoff/lrc_scrub-final.toml --only bench`` passed 15 of 15
bench items with it, the run taking 24,323 cycles. On the earlier final RTL,
whose listed localizations read their tag and mask before their lane work,
it passed as well, taking 24,398 cycles.

.. list-table::
   :header-rows: 1

   * - Rounds
     - L1's record after its result
     - L2's record after its result
     - L1's record after L2's result
     - Largest delay under the bound
   * - all 24, controls included, present final RTL
     - 45 cycles
     - 88 cycles
     - 43 cycles
     - 45 cycles
   * - all 24, controls included, earlier final RTL
     - 45 cycles
     - 91 cycles
     - 43 cycles
     - 45 cycles

The opens do not delay L2's record, which comes 88 cycles after its stripe
result with and without them (91 on the earlier RTL). The bound does not
cover L2 here, because L1's record leaves 43 cycles after L2's stripe
result. On the earlier RTL, copies of the test that completed L2 1, 20 and
30 to 59 cycles behind L1, left up to 20 idle cycles before the opens or
placed the abort among the opens changed L2's delay by at most two cycles.
L2 waited for L1 while it completed up to 44 cycles behind L1, and L1's
record then always left after L2's stripe result. From 45 cycles on L2's
result left after L1's record and L2's record followed 45 cycles after its
result. None of these inputs put a localization that waited behind another
under the bound.

The check fails on a copy of the final sources in which
``LOCALIZATION_WAIT_LIMIT`` in ``tb/lrc_scrub_tb.sv`` is 20, run with
``+test=localize,localize_order,localize_listed_opens +seed=13,18,23``.
Each of the first 20 rounds then fails on L1's 45 cycles, and the run
stops after 20 failed checks:

.. code-block:: text

   BENCH FAIL cycle 14698: localize listed opens, 0 aborted, no opens: localization
   record 45 cycles after its stripe result, at most 20 allowed

With the bound at 80 and L2 counted as covered in every round, the same
run fails on L2's 91 cycles (earlier RTL) in each of the first 20 rounds, so a listed
localization as late as this one fails the run once the bound covers it.

Surviving mutants
~~~~~~~~~~~~~~~~~

One of ``final-cov``'s four survivors changes what the ports show and now
has a test. The other three cannot be seen at the ports, for the reasons
below, and are the three survivors of ``final-cov-2``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Seen at the ports
     - Answer
   * - ``u_slots.last_select[42]`` stuck at 1 in ``almost``
     - yes
     - the slot completion case of ``test=review``, which catches it in
       ``final-cov-2``
   * - ``u_context.open_push`` stuck at 0 in ``entry_current``
     - no
     - two valid buffer entries never hold one slot
   * - ``entry_slot[i] == open_slot`` stuck at 0 in ``entry_current``
     - no
     - the same
   * - ``u_retire.pushed`` set to 1 where it is cleared
     - no
     - the decision registers are loaded again before any use

Slot completion. With the mutant, ``almost`` of slot 42 is loaded in every
cycle from the row of whichever slot had the last beat, and ``missing`` of
slot 42 only from its own. A beat to slot 42 that names its own stored
missing bit, while the row of the last beat lacks one bit, then completes
slot 42 early. The final bench's ``test=review`` therefore ends with a slot
completion case for every slot in turn. The slot opens as the oldest stripe
with chunks 0 and 1 expected, and the next slot opens with chunk 1
expected. Beat 0 of chunk 1 goes to both, so the first row lacks bits 0, 1
and 3 (stored missing bit 3, the OR of the three) and the second lacks bit
3 alone. After three idle cycles the oldest stripe gets beat 1 of chunk 1,
and it must stay open until its two beats of chunk 0. On a copy of the
final RTL with the mutant written in, the run fails at slot 42, whose
stripe is granted on beat 1 of chunk 1 and whose last two beats are
refused:

.. code-block:: text

   BENCH FAIL cycle 13832: report record: expected stripe result slot 43 tag 050e3c groups 0000
   globals 000 aborted 0 (1ac1438f00000000), seen error code 1 slot 42 chunk 0 beat 0 opcode 00
   (21a8000000000000) (0 localization records behind)

Without the case the same run passes on that copy. Loading ``missing`` in
every cycle as well fails the base part of ``test=review`` already.

Context write buffer. An open's entry waits in the buffer until the context
macros' port is free, and the buffer writes one entry in every cycle that
follows no grant. The buffer and the order queue take opens in the same
order, so no entry lies between the entries of two stripes granted one after
the other. Grants are at least two cycles apart, so between them at least
one entry leaves whenever the buffer holds one. From an empty buffer at
reset it follows that at most one entry lies ahead of a stripe's own entry
when it is granted, and that its own entry leaves by the second cycle after
the grant. The slot is freed no earlier than the stripe's decision, eight
cycles after the grant (later for a marked stripe), and only a later open of
the slot writes a second entry for it. Two valid entries therefore never
hold one slot, which is the only case in which clearing ``entry_current``
changes a context read.

Decision registers. ``pushed`` only opens the clock gate of the decision
registers (``decide_slot``, ``decide_tag``, ``decide_aborted``,
``checked_local``, ``checked_global`` and ``decide_chunks``). With the
mutant they also load during reset and in the first cycle after it, from
granted-stripe entry 0. Every use of them is qualified by ``decide``, which
cannot rise before the eighth cycle after the first grant that follows
reset. That grant's context write raises ``pushed`` five cycles before the
decision, which loads all of them from entry 0 in both designs, and from
then on the two designs hold the same state.

Tracker properties in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the final revision the sequencer port carries three kinds of request
(implementation plan, "Sequencer requests"), and only a drain gives lane
results. The base revision's module counts every request as a drain, and
on the final RTL all 24 runs failed its drain latency check. The final
revision's copy therefore has a module of its own, with the same start after
reset, which tells the requests apart by ``seq_kind``. ``make
check-tracker-props-final`` builds it into the final bench on the copy that
``make final-src`` writes and runs the twelve runs from zeros and from
random values.

.. list-table::
   :header-rows: 1

   * - Name
     - Property
     - Signals
   * - drain latency
     - the second result of every drain request arrives in the input
       register at most seven edges after the request
     - ``seq_valid``, ``seq_kind``, ``lane_valid``
   * - drain results
     - no lane result arrives that a drain request has not asked for, so a
       re-drain step gives none
     - ``seq_valid``, ``seq_kind``, ``lane_valid``
   * - candidate results
     - every lane's match result reaches the input register exactly six
       edges after each candidate test request, and at no other time
     - ``seq_valid``, ``seq_kind``, ``lane_match_valid``
   * - request order
     - A localization request never goes in the cycle of a drain request,
       nor a re-drain in the cycle after one. Each localization sends the
       re-drain of beat 0, its tests, the re-drain of beat 1 for the same
       slot and group, and the same tests again. Tests name chunks of the
       group in ascending order on each beat, at least three cycles after
       the re-drain of their beat and after the previous test. A re-drain
       names its beat in bit 0 of ``seq_chunk`` alone, and no request has
       kind 3.
     - ``seq_*``, ``drain_request``, ``localize_request``
   * - context writes, ingress after hold, record room, retirement places
     - as in the base revision
     - as in the base revision
   * - front run
     - a request is pushed from the kept register only while it holds one,
       and is never written over before it is pushed; a stripe never joins
       the front run in a cycle in which it writes a word or its outcome is
       written; at most 54 tested stripes are passed and not served and at
       most 64 outcomes wait; with the registered ``reverify_ready`` high
       the kept request is pushed in every cycle in which it is held
     - ``u_retire.kept_valid``, ``kept_load``, ``run_push``, ``run_pass``,
       ``front_run``, ``tested_ahead``, ``outcome_count`` and their
       neighbours (``lrc_tracker_run_props``, bound into the retirement
       unit and held from the tracker's own reset)

All 24 runs pass on the final RTL. The twelve runs without the chains
with records and the localization backlog sent 1,919 drain requests, 1,102 re-drains and 6,592 candidate tests, and the closest test
came three cycles after a re-drain or a test, the least that the rules
allow. Not held by the module are the candidates' choice from the mask and
the outcome, which the scoreboard checks, and the bound of two cycles on a
waiting re-drain.

Each change below was made to a copy of the final RTL and run through the
same 24 runs. The last column gives the sign-off bench's own twelve runs on
that copy. ``make check-tracker-props-final-test`` applies the first change
and requires the candidate results property to fail, then the second,
with which the front run property must fail.

.. list-table::
   :header-rows: 1

   * - Change
     - Failing property
     - Runs failed
     - Bench runs failed
   * - one more register on the lane match results in the tracker
     - candidate results
     - 24 of 24
     - 0 of 12
   * - the kept register's room always given
       (``tests/cases/lrc_tracker_kept_room.patch``)
     - front run
     - 2 of 24 (``localize_nothing_held`` from zeros and from random
       values)
     - the bench's own scoreboard fails ``localize_nothing_held`` on six
       re-verify requests
   * - one more register on the lane drain results in the tracker
     - drain latency
     - 24 of 24
     - 12 of 12
   * - a lane's drain result raised by a re-drain step as well
     - drain results
     - 24 of 24
     - 10 of 12
   * - a re-drain let go in the cycle after a drain request
     - request order (after a drain)
     - 4 of 24
     - 1 of 12
   * - a candidate test let go in the cycle of a grant
     - request order (drain cycle)
     - 10 of 24
     - 5 of 12
   * - tests two cycles after their re-drain and each other
     - request order (after the re-drain)
     - 24 of 24
     - 11 of 12
   * - tests two cycles apart after the first of a beat
     - request order (after the previous test)
     - 24 of 24
     - 11 of 12
   * - candidates in descending order
     - request order (ascending)
     - 24 of 24
     - 12 of 12
   * - ``seq_group`` of a test one group up
     - request order (chunk of the group)
     - 24 of 24
     - 0 of 12
   * - beat 0 re-drained again after its first test
     - request order (re-drain of beat 0)
     - 24 of 24
     - 12 of 12

No property failed on the final RTL, so no miss is listed for it.
