Release build from an empty build (release_1)
=============================================

A new clone of main with ``build/`` linked to an empty folder, built with

::

    make -k -j3 signoff handoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=6

at the pinned thread counts (bank flow 4, top flow and ECO rounds 8, sign-off
runs 6 jobs) on 15 cores, beside other runs of the same size.

How the run went
----------------

- 02:55, commit bf4f514. The first invocation also passed
  ``SIGNOFF_ARGS_NAME=--record`` for the four runs. The bank's flow ran to its
  views, and the bank's sign-off then stopped at once::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The top's flow was in detailed routing. Make was stopped by its process id.
- 03:47, commit 85344e8 (design review text and the hand-off scripts' shared
  module, neither read by a stage that had run). Make was started again in the
  same build without ``--record``. The bank's stages were up to date by their
  signatures, and the top's detailed route began again.
- 04:12, commit b9fe80a (the testbench change that catches mutant 20 at
  943 ps) was pulled into the checkout. The bank's sign-off run had already
  started with the old testbench, and no other sign-off run had.
- 05:11, commit c702518 (the record of the top's ECO revision in
  ``runs/signoff.csv``, which release runs compare with) was pulled, before
  the top's ECO round and its sign-off run.
- 06:20, commit e73c645. The bank's sign-off was run again by
  ``make build/signoff/emt_bank.status SIGNOFF_ARGS=--release``, since its
  testbench input had changed. Nothing else reran.
- 07:22, the first make ended with its own-checks-eco target failing
  (flat timing at 943 ps, below), every other target made. The hand-off views
  of both revisions had been built before the sign-off runs that they compare
  with (fixed in 527e861, remade by the next make).
- 07:36, commit 134590b (a 15 ps setup margin for the top's ECO round) was
  pulled and make started again; the top's round stopped with signal 11 in
  its first setup move (run top_eco_3 gives the cause and the fix).
- 07:38, commit 8ba5dde (the ECO script's fix) was pulled and make started
  again. The bank's round ran again and came out unchanged, so the bank's
  943 ps sign-off was not rerun. The top's round (top_eco_3), its sign-off,
  both sets of own checks and the hand-off views of both revisions followed,
  and make ended at 09:12 with exit 0.

Reproducibility
---------------

Both levels and both ECO rounds came out byte-identical to the stage-by-stage
build that made the records bank_signoff_3, top_signoff_4, bank_eco_1 and
top_eco_2 (first 16 hex digits of the SHA-256 of ``final.def`` and
``final.v``):

.. list-table::
   :header-rows: 1

   * - File
     - Both builds
   * - ``emt_bank/final.def``
     - 49ff3bfda906cd91
   * - ``emt_bank/final.v``
     - 761c390625b025b8
   * - ``almonte_emt/final.def``
     - 6de3f34b59c0e792
   * - ``almonte_emt/final.v``
     - f6e88c765bf9ccdc
   * - ``eco/emt_bank/final.def``
     - 61df68697afc7562
   * - ``eco/emt_bank/final.v``
     - 79cc0d5f7c891e20
   * - ``eco/almonte_emt/final.def``, round of top_eco_2
     - c4f67d724bb71635
   * - ``eco/almonte_emt/final.v``, round of top_eco_2
     - 8ed15eb2ba8efab8

So the bank's ECO database, which was first made by an older copy of
``eco/repair_943.tcl``, is what the current script makes. The top's round was
then replaced by the round of top_eco_3, which has no earlier twin.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars
     - Setup
     - Hold
     - IR drop
     - Cells
     - Power
   * - ``emt_bank`` (980 ps)
     - SIGNOFF PASS, 29 checks
     - +35.7 ps
     - +4.8 ps
     - 0.35% (2.47 mV)
     - 11,764
     - 55.5 mW
   * - ``almonte_emt`` (980 ps)
     - SIGNOFF PASS, 30 checks
     - +35.2 ps
     - +9.2 ps
     - 0.95% (6.65 mV)
     - 15,787
     - 451.2 mW
   * - ``emt_bank_943``
     - SIGNOFF PASS, 30 checks
     - +20.2 ps
     - +6.9 ps
     - 0.38% (2.65 mV)
     - 11,814
     - 56.2 mW
   * - ``almonte_emt_943``
     - SIGNOFF PASS, 31 checks
     - +5.6 ps
     - +9.2 ps
     - 0.97% (6.79 mV)
     - 15,789
     - 457.1 mW
   * - ``almonte_emt_943``, round of top_eco_3
     - SIGNOFF PASS, 31 checks
     - +15.5 ps
     - +9.0 ps
     - 0.97% (6.78 mV)
     - 15,789
     - 457.1 mW

Not applicable in every run: antenna (the kit has no antenna rules), rebuilt
and faults (none listed). Frozen is not applicable at 980 ps (no frozen
database), and levels at the bank (it holds no hardened block). Every run passed record, against
``runs/signoff.csv``.

Own checks
----------

Base revision (own-checks), all passing::

    emt_bank floorplan check: PASS
    VTMIX almonte_emt SLVT 14.35% of 15787 standard cells in build/almonte_emt/final.odb, limit 35%: PASS
    FOURSTATE PASS
    SCAN PASS            (bank 4 chains, top 36 chains, 0 misses)
    almonte_emt floorplan check: PASS
    FLAT PASS            (setup +26.9 ps SS, hold +3.7 ps FF, every endpoint)

The bank's Vt mix was read here on the placed bank (0.00% of 10,112 cells);
on the routed bank it is 0.49% of 11,764 (``scripts/vt_mix.py``, run by hand
in the build, and own-checks reads the routed bank since e73c645).

ECO revision (own-checks-eco), all passing but flat timing::

    VTMIX emt_bank SLVT 0.49% of 11814 standard cells in build/eco/emt_bank/final.odb, limit 35%: PASS
    emt_bank floorplan check: PASS
    ECOCOUNT emt_bank 50 of 11764 standard cells changed (0.43%), limit 4%: PASS
    VTMIX almonte_emt SLVT 14.35% of 15789 standard cells in build/eco/almonte_emt/final.odb, limit 35%: PASS
    ECOCOUNT almonte_emt 2 of 15787 standard cells changed (0.01%), limit 4%: PASS
    almonte_emt floorplan check: PASS
    SCAN PASS
    FLAT func SS setup registers worst -2.8 ps, TNS -2.8 ps, 1 of 37149 endpoints failing (0 inside a bank, 1 across a bank's edge, 0 top only)
    FLAT FAIL

The failing path starts at ``u_bank6/rsp_hit`` and runs through the four merge
columns to ``merged_data[13]`` of the top. The top's sign-off run at 943 ps,
which times the bank as its Liberty view, read this path at +5.6 ps, so the
view is 8.4 ps optimistic here against the bank's own netlist and parasitics.
The ECO round repaired setup to a 0 ps margin only, and no change was made on
this path. The next round takes a setup margin of 15 ps at the top
(top_eco_3). Every hold and every other setup endpoint passed, the worst hold
+3.0 ps at the inputs (FF).

On the round of top_eco_3 every own check of the ECO revision passed::

    VTMIX emt_bank SLVT 0.49% of 11814 standard cells in build/eco/emt_bank/final.odb, limit 35%: PASS
    emt_bank floorplan check: PASS
    VTMIX almonte_emt SLVT 14.38% of 15789 standard cells in build/eco/almonte_emt/final.odb, limit 35%: PASS
    almonte_emt floorplan check: PASS
    SCAN PASS            (bank and top, 0 misses)
    ECOCOUNT emt_bank 50 of 11764 standard cells changed (0.43%), limit 4%: PASS
    ECOCOUNT almonte_emt 8 of 15787 standard cells changed (0.05%), limit 4%: PASS
    FLAT PASS            (setup +7.1 ps SS, hold +4.2 ps FF between registers, +2.9 ps at inputs)

The base's own checks ran again in the same make, with the bank's Vt mix on
the routed bank (0.49%), and passed.

Hand-off
--------

The last make built the views of both revisions after their sign-off runs.
Each revision's SPEF of both levels is equal, apart from the date, to the
sign-off run's own, and each manifest reads both runs' verdicts as PASS. The
models' largest optimism against the block's own timing is 143.4 ps (base) and
142.0 ps (ECO) for early outputs, at ``lkp_rsp_tag[0]`` at SS.

Wall time
---------

From ``make stage-times`` in the build, in seconds, with the runs side by
side as make started them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Synthesis, floorplan, scan, grid
     - 43
     - 201
   * - Placement
     - 33
     - 151
   * - Clock tree and its repair
     - 186
     - 183
   * - Global route
     - 78
     - 96
   * - Detailed route
     - 1,547
     - 1,646
   * - Closure on the routed extraction
     -
     - 1,509
   * - Finish and GDS
     - 30
     - 375
   * - Sign-off at 980 ps (6 jobs)
     - 639
     - 4,030
   * - ECO round at 943 ps and GDS
     - 1,051
     - 1,667
   * - Sign-off at 943 ps (6 jobs)
     - 492
     - 3,062

The stage reports and views add about 10 minutes. In sequence the stages add up
to about 4.9 hours. With the branches side by side the build took 52 minutes
from its first start to the stop (the bank's flow, and the top's flow up to
detailed routing) and 3.6 hours from its second start (03:47 to 07:22), which
began the top's detailed route again. The top's detailed route took 1,199 s at 8 threads alone and 1,646 s
here beside the bank's ECO round.

Not covered
-----------

- The stages' outputs were compared with the earlier build by file digest,
  not by a second release build.
- The runs' sequence was not one uninterrupted make (above), and the top's
  ECO round of top_eco_3 was made in this build only.
- Wall times of the last make are not in the table: the top's round took
  1,659 s and its sign-off 2,769 s at 8 jobs.
