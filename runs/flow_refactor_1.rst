Base flow after the script and signature changes (flow_refactor_1)
==================================================================

Commit 79d12cf changed the flow scripts that every base stage from the bank's
placement and the top's clock tree on reads, and the signature of every stage:

- ``flow/common/steps.tcl`` gained ``cell_snapshot``, ``place_new_cells`` and
  ``count_router_markers``, which ``flow/almonte_emt/closure.tcl``,
  ``flow/common/route.tcl`` and the ECO round now call instead of their own
  copies.
- ``closure.tcl``, ``grt.tcl`` and ``cts_repair.tcl`` of the top read their
  constraints through ``read_functional_constraints``, and the top's twin of
  it in ``corners.tcl`` is gone. ``cts.tcl`` takes a leaf buffer's net once.
- Each stage's signature holds the settings that its scripts read, picked by
  name from the level's environment (``top_pick``, ``bank_pick``), and the
  routes' signatures now hold the top routing layer, which they read and did
  not hold before. ``signoff/pending`` is an input of every sign-off run.

With every signature new, ``make -k -j3 signoff-bank signoff-top own-checks``
in the stage-by-stage build ran both levels again from synthesis (bank flow 4
threads, top flow 8, beside the ECO trials of bank_eco_2 and top_eco_4 on the
same machine). The final DEF and netlists came out byte-identical to release
1.0's (first 16 hex digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - release_1
     - This build
   * - ``emt_bank/final.def``
     - 49ff3bfda906cd91
     - 49ff3bfda906cd91
   * - ``emt_bank/final.v``
     - 761c390625b025b8
     - 761c390625b025b8
   * - ``almonte_emt/final.def``
     - 6de3f34b59c0e792
     - 6de3f34b59c0e792
   * - ``almonte_emt/final.v``
     - f6e88c765bf9ccdc
     - f6e88c765bf9ccdc

So were the databases of every stage in between that the build held from
before, the top's closure database among them (``5_3_closure.odb``), with two
exceptions: the bank's ``4_cts.odb`` and the top's ``5_1_grt.odb`` differ from
the copies in the build, while the next stage's database of each is
identical. We did not find out why those two differ. The databases of the
stages after them are identical, so the difference did not reach the routed
design. The bank's views of its three corners are identical as Liberty; their
SPEF files differ in the header date alone.

Wall time of the stages, in seconds, with the runs side by side:

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Synthesis
     - 17
     - 18
   * - Placement
     - 31
     - 258
   * - Clock tree
     - 73
     - 94
   * - Global route
     -
     - 96
   * - Detailed route
     - 1,722
     - 1,297
   * - Closure
     -
     - 1,991
   * - Finish
     - 26
     - 412

The closure stage still routes every signal net again after its hold repair.
It is a stage of the base flow before sign-off, so no signed-off wire is
disturbed, and its own record (top_closure_1) gives the margin that allows
for the move of the fast-corner hold across that route.

Sign-off and own checks
-----------------------

The same make ran both levels' sign-off at 980 ps under the release bars
(``SIGNOFF_ARGS=--release``, 6 jobs) and the own checks of the base:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup SS / hold FF
     - Mutants (all / control)
   * - ``emt_bank``
     - SIGNOFF PASS, 29 checks
     - +35.7 ps / +4.8 ps
     - 29 of 30 / 19 of 20 (the top's testbench; the bank's own bench is not counted at a release)
   * - ``almonte_emt``
     - SIGNOFF PASS, 30 checks
     - +35.2 ps / +9.2 ps
     - 30 of 30 / 19 of 20

Every own check passed: both floorplan checks, Vt mix (bank 0.49%, top
14.35%), four-state, scan shift, and flat timing (setup +26.9 ps SS, hold
+3.7 ps FF between registers, +9.8 ps at inputs). The top's sign-off ran a
second time in the next make, because the bank's new testbench file joined
its inputs, and passed again with the same figures. ``make handoff-base`` then
built the base views with the new models (``reports/model_vs_sta.rpt``: 305
ports and 1,218 arcs a view, largest optimism 0.09 ps, largest pessimism
11.04 ps, every arc within 0.5 ps).

A later ``make handoff-model-bad`` without ``SIGNOFF_ARGS=--release`` took the
bank's sign-off for out of date, by its arguments, and emptied its folder
before it was stopped. The run above had already been read by the hand-off.
``make handoff-model-bad SIGNOFF_ARGS=--release`` then ran the bank's sign-off
again (SIGNOFF PASS, 29 checks) and the failure case::

    func SS: lkp_rsp_tag[0] early rise from clk is 9.45 ps optimistic, over the tolerance of 0.5 ps
    the comparison fails on a model with one arc 10 ps optimistic, as it must

After this run, the routed-net check of ``flow/common/route.tcl`` moved into
``check_nets_routed`` of ``flow/common/steps.tcl``, which the ECO round calls
too. It reads the database and writes nothing, and the base was not built
again with it.
