Seed sweep of the errors and workload tests (bench_seeds_1)
===========================================================

The sign-off command runs each bench test with a single seed (``+seed=1``
unless the plusargs name another, and Verilator seed 1). We ran the errors and
workload tests of the RTL bench over many seeds at both periods, to find
expectations that hold only for some random keys.

Failures before the fix
-----------------------

With the testbench of commit bb56b67, 6 of 200 errors runs failed (seeds 1 to
100 at 0.98 and 0.943 ns, each seed also the Verilator seed, with random
reset). All 200 workload runs passed. With Verilator seed 1 and no random
reset, as in the sign-off command's bench check, 3 of 200 errors runs failed.
Two sections were at fault::

    ERROR cycle 111527: DR-6 zero key, bank 2: lookup of 00000000000000000000000000 hit 0 action 0000 error 1, expected 0 0000 0
    BENCH FAIL 8 errors, first: DR-6 zero key, every bank: lookup of 00000000000000000000000000 hit 0 action 0000 error 1, expected 0 0000 0

    ERROR cycle 123110: error in a lower bank: lookup of c662d9cd8b501b9202bcf5cbd5 hit 1 action 96f7 error 1, expected 1 96f7 0

In no failing run did a result differ from the reference model. Only a fixed
expectation of the section was wrong. The double-error sections leave
their uncorrectable words in the table behind FFFF digests, in buckets of
random keys. DR-6 looks up the zero key, whose bucket is 0 in every bank, under
a parity error that makes each bank read all four ways. When a random key of an
earlier section had landed in bucket 0, the lookup read that word and set
``lkp_rsp_error``. The lower-bank case of the error flag section expects no
error for a hit in bank 2, and its random key sometimes shared a bank 1 bucket
with an uncorrectable word of bank 1, which is above the winner.

.. list-table::
   :header-rows: 1

   * - Seed, period
     - Section that failed
     - Uncorrectable word that was read
   * - 2, 0.943 ns
     - error in a lower bank
     - bank 1, bucket 1B, way 0 (double error repaired to the wildcard)
   * - 23, 0.98 ns
     - DR-6 zero key
     - bank 6, bucket 0, way 1 (DR-5 rebuild by a parity repair)
   * - 29, 0.98 ns
     - DR-6 zero key
     - bank 1, bucket 0, way 0 (double error repaired to the wildcard)
   * - 69, 0.943 ns
     - error in a lower bank
     - bank 1, bucket 54, way 0 (the same section's error in a higher bank)
   * - 91, 0.943 ns
     - DR-6 zero key
     - bank 7, bucket 0, way 0 (DR-5 rebuild by the rebuild command)
   * - 93, 0.98 ns
     - DR-6 zero key
     - bank 1, bucket 0, way 0 (double error repaired to the wildcard)

Seed 29 at 0.98 ns also fails with Verilator seed 1 and no random reset, and
seed 2 at 0.943 ns fails with Verilator seed 2 with or without random reset.

Fix
---

The sections that expect a fixed error flag now take their random keys from
``clean_key``, which draws until the key's bucket holds no uncorrectable word
in any bank of the reference model. These are the repairs that log, the
single-bit errors, DR-3, the wildcard repair, the three DR-5 sections and the
three lookups of the error flag section. DR-6 first deletes any uncorrectable
word in bucket 0 of each bank. No expectation was changed or removed, and a
seed whose keys were already clean draws the same stream as before.

Sweep after the fix
-------------------

::

    make bench-seeds THREADS=4 BENCH_SEEDS="$(seq -s ' ' 1 40)" BENCH_SEEDS_BUILD=<scratch folder>

Each run is ``+verilator+seed+N +verilator+rand+reset+2 +test=T +seed=N
+period_ns=P``. All 160 runs passed, in 44 s of wall time on 4 threads (the
bench's build included). Run times are in seconds.

.. list-table::
   :header-rows: 1

   * - Seed
     - errors, 0.98 ns
     - errors, 0.943 ns
     - workload, 0.98 ns
     - workload, 0.943 ns
   * - 1
     - pass, 1.2
     - pass, 1.2
     - pass, 0.2
     - pass, 0.2
   * - 2
     - pass, 1.1
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 3
     - pass, 1.2
     - pass, 1.1
     - pass, 0.1
     - pass, 0.1
   * - 4
     - pass, 1.1
     - pass, 1.1
     - pass, 0.1
     - pass, 0.1
   * - 5
     - pass, 1.1
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 6
     - pass, 1.1
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 7
     - pass, 1.1
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 8
     - pass, 1.1
     - pass, 1.6
     - pass, 0.1
     - pass, 0.1
   * - 9
     - pass, 1.1
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 10
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 11
     - pass, 1.2
     - pass, 1.3
     - pass, 0.1
     - pass, 0.2
   * - 12
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 13
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 14
     - pass, 1.1
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 15
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 16
     - pass, 1.3
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 17
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.2
   * - 18
     - pass, 1.2
     - pass, 1.3
     - pass, 0.1
     - pass, 0.1
   * - 19
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.2
   * - 20
     - pass, 1.2
     - pass, 1.3
     - pass, 0.1
     - pass, 0.1
   * - 21
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 22
     - pass, 1.1
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 23
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 24
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 25
     - pass, 1.2
     - pass, 1.9
     - pass, 0.1
     - pass, 0.1
   * - 26
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 27
     - pass, 1.4
     - pass, 1.2
     - pass, 0.2
     - pass, 0.2
   * - 28
     - pass, 1.2
     - pass, 1.3
     - pass, 0.1
     - pass, 0.1
   * - 29
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 30
     - pass, 1.1
     - pass, 1.3
     - pass, 0.1
     - pass, 0.1
   * - 31
     - pass, 1.2
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 32
     - pass, 1.2
     - pass, 1.5
     - pass, 0.1
     - pass, 0.1
   * - 33
     - pass, 1.2
     - pass, 1.3
     - pass, 0.1
     - pass, 0.1
   * - 34
     - pass, 1.2
     - pass, 1.3
     - pass, 0.1
     - pass, 0.1
   * - 35
     - pass, 1.3
     - pass, 1.3
     - pass, 0.1
     - pass, 0.2
   * - 36
     - pass, 1.7
     - pass, 1.7
     - pass, 0.2
     - pass, 0.2
   * - 37
     - pass, 1.2
     - pass, 1.3
     - pass, 0.1
     - pass, 0.1
   * - 38
     - pass, 1.3
     - pass, 1.2
     - pass, 0.1
     - pass, 0.1
   * - 39
     - pass, 1.2
     - pass, 1.3
     - pass, 0.1
     - pass, 0.1
   * - 40
     - pass, 1.2
     - pass, 2.0
     - pass, 0.1
     - pass, 0.1

The same bench, run over seeds 1 to 100 in both ways, passed every run.

.. list-table::
   :header-rows: 1

   * - Runs, seeds 1 to 100
     - Failed before
     - Failed after
   * - errors at both periods, Verilator seed N, random reset
     - 6 of 200
     - 0 of 200
   * - workload at both periods, Verilator seed N, random reset
     - 0 of 200
     - 0 of 200
   * - errors at both periods, Verilator seed 1, no random reset
     - 3 of 200
     - 0 of 200

The sign-off command's bench and mutant checks passed on the changed bench at
both levels and both revisions, and its design and coverage checks at both
levels of the base revision. Its gate-level runs were not repeated. The errors
test passed at both periods on the routed netlists of both levels (base
revision) from three random starts and from all ones.

CI target
---------

``make bench-seeds`` is part of ``make ci``. It builds the bench once with
Verilator and runs seeds 2, 23, 29, 69, 91 and 93 of the errors and workload
tests at both periods, 24 runs, in 21 s to 24 s on 4 threads. It fails when any run
fails, and when Verilator, the design file or the fakeram models are missing,
when the bench does not build or compile, and when a run times out or does not
end in ``BENCH PASS``.

It was seen to fail with the testbench of commit bb56b67, given through a
design file whose bench entries name a copy of it (``BENCH_SEEDS_DESIGN``)::

    BENCH SEEDS test=errors,seed=2,period_ns=0.943 1.2 s FAIL (exit 0, last line: BENCH FAIL 1 errors, first: error in a lower bank: lookup of c662d9cd8b501b9202bcf5cbd5 hit 1 action 96f7 error 1, expected 1 96f7 0)
    BENCH SEEDS test=errors,seed=29,period_ns=0.98 0.8 s FAIL (exit 0, last line: BENCH FAIL 8 errors, first: DR-6 zero key, every bank: lookup of 00000000000000000000000000 hit 0 action 0000 error 1, expected 0 0000 0)
    BENCH SEEDS FAIL (6 of 24 runs, logs in ...)

It also failed with no Verilator (``VERILATOR=verilator-not-installed``), with
a design file that does not exist, with a bench that does not parse
(``Verilator could not read the bench``), with a 0.05 s time-out per run
(``FAIL (time-out after 0.05 s)``) and with an unknown test name.

Zero rule at the bank's pins
----------------------------

The interface note requires a bank to return all zeros in any cycle without a
lookup or a beat. The bank's two surviving mutants (``beat_s2`` and
``st_dropped`` set while the bank is held) break only this rule, and the top
gates every bank output, so no test at the top's ports sees them. A check bound
into every ``emt_bank``, reading only the bank's ports, passed on the RTL and on
both levels' routed netlists (8 banks each), and failed at once on RTL copies
with either mutant. The sign-off command's design check refuses it::

    FAIL  design       13 of 14 items passed, 7 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/almonte_emt_tb.sv:3169 bind emt_bank

So the check is not in the bench, and the rule still has no check at the
bank's pins. It can be checked only by a bench of the bank's own.

Mutants with the changed bench, ``signoff run CONFIG --only bench,mutants -j 4``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All
     - Control
     - Survivors
   * - ``emt_bank``
     - 29 of 30
     - 19 of 20
     - 25 (``beat_s2``), 103 (``st_dropped``)
   * - ``emt_bank_943``
     - 29 of 30
     - 19 of 20
     - 25 (``beat_s2``), 105 (``st_dropped``)
   * - ``almonte_emt``
     - 30 of 30
     - 19 of 20
     - 95 (``st_uncorrectable`` of ``u_bank6``)
   * - ``almonte_emt_943``
     - 30 of 30
     - 19 of 20
     - 95 (``st_uncorrectable`` of ``u_bank6``)

Mutant 21 of the bank (``lookup_s4`` set while the bank is held) is
equivalent, and the command proved it so in both bank runs (7.2 s to 7.5 s of
the 10 s of processor time that it allows each proof). While the bank is held, every read flag of
the key stage is reset and the sweep writes all four ways, so the false lookup
reaches ``lookup_s6`` in the second cycle after the sweep with ``read_s6`` at 0
in every way. Its hit, status, repair and log terms are all gated by
``read_s6`` or by the digest stage's own lookup flag, which is 0, and the key
and bucket it loads into stages 5 and 6 are loaded again by every real lookup
before use.
