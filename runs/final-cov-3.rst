final-cov-3
===========

The final revision's function groups with the runs for findings F1 to F3
merged into the final bench (eco/50_review_tests.patch), on a copy made by
``make final-src``:

.. code-block:: text

   signoff run signoff/lrc_scrub-final.toml --only lock,design,bench,coverage,mutants -j 1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        15 of 15 items passed, 442 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  mutants      2 of 2 items passed, 1687 s
   figures: bench_throughput_pct=96.8 bench_cycles=3422 bench_retire_latency_cycles=14
            bench_final_bad_drive_cycles_per_stripe=67
   lines 99.79%, branches 99.23%; mutants 29 of 30 caught (2 equivalent, 1 set aside),
   control 18 of 20 caught (3 equivalent)

Lines from the new runs:

.. code-block:: text

   localize_burst:  clean stripe result 15 cycles after its last beat, stripe results 14 to 18 cycles, 18 stall cycles
   localize_order:  localization record 45 cycles after its stripe result (each of three rounds)
   abort_redrain:   40 rounds, aborted result's slot and tag and the record checked

``make check-tracker-props-final`` (24 of 24 runs pass, from zeros and
from a random start) counts, over the new runs, re-drain requests 1, 2 and
3 cycles after an aborted grant at 0, 1 and 3, and two aborted grants held
back a cycle by a re-drain request in their cycle. The exact cycle of
finding F2 (a re-drain in the cycle after an aborted grant) does not occur,
since the tracker holds a grant back while a re-drain is due.

Each new check failed once on a copy with a wrong expectation (a 10-cycle
latency bound, a wrong expected chunk, the aborted stripe's tag expected
from the other slot, a 40-cycle record bound, three requests expected
instead of four). ``localize_burst`` also fails on RTL with room for one
localization record, the design before F1's fix: a clean stripe's result
171 cycles after its last beat. Gate-level simulation of the new runs was
not done.
