Runs
====

Each row names the run's record. Figures are from the slow corner for setup
and the worst corner for hold. Blank cells were not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS 980 ps
     - WNS 943 ps
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - `bank_place_1 <bank_place_1.rst>`_
     - emt_bank
     - global placement
     - +57.1 ps
     - +47.1 ps
     - 0
     - 
     - 0 (trial global route)
     - 
     - 1,748.6 um2
   * - `top_place_1 <top_place_1.rst>`_
     - almonte_emt
     - global placement, budget view of the bank
     - +47.3 ps
     - +11.4 ps
     - 0
     - 
     - 0 (trial global route)
     - 
     - 1,864 um2
   * - `top_place_2 <top_place_2.rst>`_
     - almonte_emt
     - global placement, bank's own views
     - +36.0 ps
     - +0.1 ps
     - 0
     - 
     - 
     - 
     - 
   * - `bank_signoff_1 <bank_signoff_1.rst>`_
     - emt_bank
     - GDS, SIGNOFF PASS
     - +35.7 ps
     - +19.8 ps
     - 0
     - +4.8 ps
     - 0
     - 0
     - 1,929.4 um2
   * - `top_place_3 <top_place_3.rst>`_
     - almonte_emt
     - global placement, density 0.60
     - +100.0 ps
     - +64.1 ps
     - 0
     - 
     - 0 (trial global route)
     - 
     - 
   * - `top_route_1 <top_route_1.rst>`_
     - almonte_emt
     - GDS, sign-off subset passing
     - +71.2 ps
     - +35.3 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 2,144.3 um2
   * - `top_signoff_1 <top_signoff_1.rst>`_
     - almonte_emt
     - whole sign-off run on top_route_1, SIGNOFF FAIL (ir, sdc, exceptions, levels, record)
     - +71.2 ps
     - 
     - 0
     - +6.7 ps
     - 0
     - 0
     - 2,144.3 um2
   * - `bank_signoff_2 <bank_signoff_2.rst>`_
     - emt_bank
     - whole sign-off run on the bank of bank_signoff_1 with the RTL of commit 1082aab, SIGNOFF PASS
     - +35.7 ps
     - 
     - 0
     - +4.8 ps
     - 0
     - 0
     - 1,929.4 um2
   * - `bank_eco_1 <bank_eco_1.rst>`_
     - emt_bank, ECO revision
     - ECO round and GDS, SIGNOFF PASS at 943 ps
     - 
     - +20.2 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 1,933.0 um2
   * - `top_route_2 <top_route_2.rst>`_
     - almonte_emt
     - GDS, rebuilt on the frozen RTL and the 2.7 um grid
     - +78.4 ps
     - +42.5 ps
     - 0
     - +15.0 ps
     - 0
     - 0
     - 2,127.1 um2
   * - `top_signoff_2 <top_signoff_2.rst>`_
     - almonte_emt
     - whole sign-off run, SIGNOFF FAIL (ir: VDD 1.04% against 1.0%)
     - +78.4 ps
     - 
     - 0
     - +17.1 ps
     - 0
     - 0
     - 2,127.1 um2
   * - `top_eco_1 <top_eco_1.rst>`_
     - almonte_emt, ECO revision
     - ECO round (0 cells changed) and GDS, SIGNOFF FAIL at 943 ps (ir: VDD 1.08%)
     - 
     - +43.6 ps
     - 0
     - +17.1 ps
     - 0
     - 0
     - 2,127.1 um2
   * - `bank_signoff_3 <bank_signoff_3.rst>`_
     - emt_bank, both revisions
     - whole sign-off runs under the limits of the RTL freeze, SIGNOFF PASS at 980 ps and at 943 ps
     - +35.7 ps
     - +20.2 ps (emt_bank_943)
     - 0
     - +4.8 ps, +6.9 ps
     - 0
     - 0
     - 1,929.4 um2
   * - `top_place_4 <top_place_4.rst>`_
     - almonte_emt, 2:1 outline
     - placement in data-flow zones, timing-driven, density 0.40
     - +67.6 ps
     - +20.8 ps
     - 0
     - 
     - 
     - 
     - 
   * - `top_signoff_3 <top_signoff_3.rst>`_
     - almonte_emt, 2:1 outline
     - routed twice, whole sign-off runs, SIGNOFF FAIL (hold -1.0 ps, clock slew, stale feed points; then hold -12.5 ps)
     - +27.3 ps
     - 
     - 0
     - -12.5 ps
     - 0
     - 0
     - 2,203.5 um2
   * - `top_closure_1 <top_closure_1.rst>`_
     - almonte_emt, 2:1 outline
     - closure on the routed extraction, finish and GDS
     - +35.2 ps
     - -0.7 ps
     - 0
     - +9.2 ps
     - 0
     - 0
     - 2,213.1 um2
   * - `top_signoff_4 <top_signoff_4.rst>`_
     - almonte_emt, 2:1 outline
     - whole sign-off run, SIGNOFF PASS at 980 ps
     - +35.2 ps
     - 
     - 0
     - +9.2 ps
     - 0
     - 0
     - 2,213.1 um2
   * - `top_eco_2 <top_eco_2.rst>`_
     - almonte_emt, ECO revision on the 2:1 top
     - ECO round (2 hold buffers) and GDS; the revision's sign-off not run
     - 
     - +5.6 ps (own extraction)
     - 0
     - +9.5 ps
     - 0
     - 0
     - 
   * - `top_signoff_5 <top_signoff_5.rst>`_
     - almonte_emt, ECO revision on the 2:1 top
     - whole sign-off run on top_eco_2, SIGNOFF PASS at 943 ps with its record written
     - 
     - +5.6 ps
     - 0
     - +9.2 ps
     - 0
     - 0
     - 2,213.2 um2
   * - `release_1 <release_1.rst>`_
     - emt_bank
     - release build from an empty build, SIGNOFF PASS (release bars)
     - +35.7 ps
     - 
     - 0
     - +4.8 ps
     - 0
     - 0
     - 1,929.4 um2
   * - `release_1 <release_1.rst>`_
     - almonte_emt
     - release build, SIGNOFF PASS (release bars)
     - +35.2 ps
     - 
     - 0
     - +9.2 ps
     - 0
     - 0
     - 2,213.1 um2
   * - `release_1 <release_1.rst>`_
     - emt_bank, ECO revision
     - release build, ECO round, SIGNOFF PASS at 943 ps (release bars)
     - 
     - +20.2 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 1,933.0 um2
   * - `release_1 <release_1.rst>`_
     - almonte_emt, ECO revision
     - release build, ECO round of top_eco_2, SIGNOFF PASS at 943 ps (release bars); own flat timing fails one endpoint by 2.8 ps
     - 
     - +5.6 ps
     - 0
     - +9.2 ps
     - 0
     - 0
     - 2,213.2 um2
   * - `top_eco_3 <top_eco_3.rst>`_
     - almonte_emt, ECO revision
     - ECO round with a 15 ps setup margin in the release build, SIGNOFF PASS at 943 ps (release bars), own checks passing
     - 
     - +15.5 ps
     - 0
     - +9.0 ps
     - 0
     - 0
     - 2,213.2 um2
   * - `flow_refactor_1 <flow_refactor_1.rst>`_
     - both levels
     - base flow again after the script and signature changes, final DEF and netlists byte-identical to release_1
     - +35.2 ps (top, release_1)
     - 
     - 0
     - 
     - 0
     - 0
     - unchanged
   * - `bank_eco_2 <bank_eco_2.rst>`_
     - emt_bank, ECO revision
     - ECO round routing only the changed nets, SIGNOFF PASS at 943 ps (not release bars)
     - 
     - +19.1 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 1,933.0 um2
   * - `top_eco_4 <top_eco_4.rst>`_
     - almonte_emt, ECO revision
     - ECO round routing only the changed nets, two leaf buffers Vt-swapped for port skew, SIGNOFF PASS at 943 ps (not release bars), own checks passing
     - 
     - +14.0 ps
     - 0
     - +10.6 ps
     - 0
     - 0
     - 2,213.3 um2
   * - `bench_seeds_1 <bench_seeds_1.rst>`_
     - almonte_emt, RTL
     - errors and workload tests, 100 seeds at both periods, all passing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `bank_bench_1 <bank_bench_1.rst>`_
     - emt_bank, RTL
     - bench of the bank alone, mutants 30 of 30 and 20 of 20 at both periods
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release_2 <release_2.rst>`_
     - both levels, both revisions
     - release build of 1.1 from an empty build, one make, SIGNOFF PASS at all four configurations (release bars), base and ECO databases byte-identical to release_1, bank_eco_2 and top_eco_4
     - +35.7 ps bank, +35.2 ps top
     - +19.1 ps bank, +14.0 ps top
     - 0
     - +4.8 ps bank, +9.2 ps top at 980 ps; +10.1 ps and +10.6 ps at 943 ps
     - 0
     - 0
     - 
   * - `ndr_spacing_1 <ndr_spacing_1.rst>`_
     - both, ECO revision
     - clock rule spacing of the rounds' new wires: bank 8 pairs on 2 nets, top 4 on 1, all at the layers' own spacing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `logfix_1 <logfix_1.rst>`_
     - both levels, both revisions
     - layout of the error log fix (RTL of efb1102) from an empty build, SIGNOFF PASS at all four configurations (no release bars), own checks and hand-off
     - +56.0 ps bank, +33.2 ps top
     - +39.4 ps bank, +8.5 ps top
     - 0
     - +2.8 ps bank, +11.7 ps top at 980 ps; +4.6 ps and +12.2 ps at 943 ps
     - 0
     - 0
     - 1,929.7 um2 bank, 2,265.4 um2 top
   * - `release_3 <release_3.rst>`_
     - both levels, both revisions
     - release build of 1.2 (commit 4539180) from an empty build in one make, SIGNOFF PASS at all four configurations under the release bars, own checks and hand-off; final files equal to logfix_1's
     - +56.0 ps bank, +33.2 ps top
     - +39.4 ps bank, +8.5 ps top
     - 0
     - +2.8 ps bank, +11.7 ps top at 980 ps; +4.6 ps and +12.2 ps at 943 ps
     - 0
     - 0
     - 1,929.7 um2 bank, 2,265.4 um2 top
   * - `stitch_1 <stitch_1.rst>`_
     - almonte_emt, both revisions
     - trial, not on main: scan chain ends on the ungated clock tree and no clock Vt stage; SIGNOFF PASS at both periods without the release bars; the ECO revision fails ``eco-wires`` (1 net)
     - +39.1 ps top
     - +12.6 ps top
     - 0
     - +12.7 ps at 980 ps, +13.5 ps at 943 ps
     - 0
     - 0 (181 router markers on the base)
     - 

`reset_sweep <reset_sweep.rst>`_ and `fourstate_1 <fourstate_1.rst>`_ record
the changes that the four-state run called for. ``signoff.csv`` holds the bank's recorded
sign-off figures.
