Release build of 1.2 from an empty build (release_3)
====================================================

A new clone of main at commit 4539180, with ``build/`` linked to an empty
folder, built with

::

    make -k -j3 signoff handoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=6

at the pinned thread counts (bank flow 4, top flow and ECO rounds 8, sign-off
runs 6 jobs) on 15 cores. It was one make, started at 16:01:27 and ended at
20:03:52 with exit 0, and nothing was pulled into the checkout while it
ran. The records that the release runs compare with are those of logfix_1
(``runs/signoff.csv``). Beside it, the machine ran CI once and the trial
stitch_1 (``runs/stitch_1.rst``), whose stages and sign-off runs shared the
cores from 16:20 on. Twice the kernel ended a process of the trial for want
of memory (its top ECO round's router check, 31 GB); the trial's processes
were started with the highest OOM score, and no process of this build was
ended.

Commit 4539180 holds the RTL of efb1102, the flow of fb5cac0 with the Vt
swap loop of the top's clock Vt stage and of the ECO round in one procedure
(``swap_vt``), and documents.

Reproducibility
---------------

The first 16 hex digits of the SHA-256 of each final DEF and netlist equal
logfix_1's, which was built from the files of fb5cac0 in several makes:

.. list-table::
   :header-rows: 1

   * - File
     - This build and logfix_1
   * - ``emt_bank/final.def``
     - 815372a39dbb6df4
   * - ``emt_bank/final.v``
     - 37c7a52ad9b4433b
   * - ``almonte_emt/final.def``
     - 936deb4eb39ace0b
   * - ``almonte_emt/final.v``
     - 099f3705c9ea0b86
   * - ``eco/emt_bank/final.def``
     - e1822e594b9e12d2
   * - ``eco/emt_bank/final.v``
     - 074047ce29aa103b
   * - ``eco/almonte_emt/final.def``
     - c127dff6d6f39f75
   * - ``eco/almonte_emt/final.v``
     - c6644537355c83ea

So the one Vt swap procedure changes neither ECO round, and logfix_1's
several makes gave what one make gives. The bank's views (LEF and the three
Liberty views) are byte-identical to logfix_1's; the GDS files differ in
their header dates.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars
     - Setup (SS)
     - Hold (FF)
     - IR drop
     - Cells
     - Power
   * - ``emt_bank`` (980 ps)
     - SIGNOFF PASS, 29 checks
     - +56.0 ps
     - +2.8 ps
     - 0.53% (3.74 mV)
     - 11,600
     - 55.4 mW
   * - ``almonte_emt`` (980 ps)
     - SIGNOFF PASS, 30 checks
     - +33.2 ps
     - +11.7 ps
     - 0.95% (6.62 mV)
     - 16,259
     - 450.9 mW
   * - ``emt_bank_943``
     - SIGNOFF PASS, 30 checks
     - +39.4 ps
     - +4.6 ps
     - 0.56% (3.90 mV)
     - 11,638
     - 56.1 mW
   * - ``almonte_emt_943``
     - SIGNOFF PASS, 31 checks
     - +8.5 ps
     - +12.2 ps
     - 0.96% (6.70 mV)
     - 16,259
     - 456.7 mW

::

    SIGNOFF PASS emt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_bank_943: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS almonte_emt: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS almonte_emt_943: 31 passed; not applicable: antenna, rebuilt, faults

Every run passed ``record`` against ``runs/signoff.csv`` (logfix_1's
figures). The top's port skew is 45.5 ps at 980 ps (limit 49 ps) and
39.4 ps at 943 ps (limit 47.15 ps); clock skew 112.0 ps at 980 ps. At a
release the mutants are counted by the top's testbench alone: the bank read
29 of 30 and 19 of 20 at both periods, survivors 24 (``beat_s2``, numbered
25 before the RTL of efb1102) and 103 (``st_dropped``); the top read 30 of 30
and 19 of 20, survivor 95 (``st_uncorrectable`` of ``u_bank6``).

Own checks and hand-off
-----------------------

Every own check of both revisions passed, with the figures of logfix_1, as
the equal files let one expect:

- Base: floorplan checks of both levels, SLVT 0.53% (bank) and 16.95% (top),
  four-state run (0 unknown samples, 60 of 60 results), scan shift (bank 4
  chains, top 36 chains, 0 misses), and flat timing: setup +24.7 ps at SS and
  hold +2.8 ps at FF between registers, hold +26.0 ps at inputs (FF).
- ECO revision: ``eco-count`` bank 38 added (0.33%), top 4 Vt swapped
  (0.02%); ``eco-wires`` bank 12,129 nets kept, 40 routed again, 313 of 313
  clock nets with the base's wires, top 16,604 kept, 10 routed again, 252 of
  252; ``eco-ndr-spacing`` 3 pairs on 1 bank net at 0.018 um (run 0.325 um),
  none at the top; flat timing at 943 ps setup +0.1 ps at SS and hold
  +10.0 ps at FF between registers.
- Hand-off: both trees built after their sign-off runs, and the model
  comparison passed at every arc, largest optimism 0.03 ps (base) and
  0.02 ps (ECO), late ``scan_out[28]`` at SS.

The own checks' lines are in the make log, which is not kept in the
repository.

Wall time
---------

From ``make stage-times`` in the build, in seconds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Detailed route
     - 1,390
     - 1,601
   * - Closure on the routed extraction
     -
     - 1,160
   * - Sign-off at 980 ps (6 jobs)
     - 519
     - 3,100
   * - ECO round (repair and route) at 943 ps
     - 383
     - 1,128
   * - Router checks of the ECO round (base and round)
     - 120
     - 335
   * - Sign-off at 943 ps (6 jobs)
     - 724
     - 3,587

The top's ECO round peaked at 24.8 GB and each of its router checks at
31.4 GB, its 943 ps sign-off run at 21.8 GB. The clock Vt stage took 1 s.

Not covered
-----------

- One release build was made. Its reproducibility rests on the digests
  above against logfix_1, which ran the same stages on the files of fb5cac0.
- The commits after 4539180 (documents and records) were not part of this
  build.
