Release build of 1.1 from an empty build (release_2)
====================================================

A new clone of main at commit eec277b, with ``build/`` linked to an empty
folder, built with

::

    make -k -j3 signoff handoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=6

at the pinned thread counts (bank flow 4, top flow and ECO rounds 8, sign-off
runs 6 jobs) on 15 cores. It was one make, started at 20:12:40 and ended at
00:15:50 with exit 0 (4 h 3 min), and nothing was pulled into the checkout
while it ran. The records that the release runs compare with were made before
it, in runs of their own (``runs/signoff.csv``: the ECO configurations'
rows from the record runs of bank_eco_2 and top_eco_4, the base
configurations' from earlier runs of the same base databases). Beside it,
the machine ran CI twice and two ECO trials of one bank (ndr_spacing_1).

Reproducibility
---------------

First 16 hex digits of the SHA-256 of each final DEF and netlist:

.. list-table::
   :header-rows: 1

   * - File
     - This build
     - Earlier
   * - ``emt_bank/final.def``
     - 49ff3bfda906cd91
     - the same in release_1
   * - ``emt_bank/final.v``
     - 761c390625b025b8
     - the same in release_1
   * - ``almonte_emt/final.def``
     - 6de3f34b59c0e792
     - the same in release_1
   * - ``almonte_emt/final.v``
     - f6e88c765bf9ccdc
     - the same in release_1
   * - ``eco/emt_bank/final.def``
     - 5e2dd616d8c9816e
     - the same in bank_eco_2 (release_1: 61df68697afc7562)
   * - ``eco/emt_bank/final.v``
     - 79cc0d5f7c891e20
     - the same in bank_eco_2 and release_1
   * - ``eco/almonte_emt/final.def``
     - e296db3a9c665585
     - the same in top_eco_4
   * - ``eco/almonte_emt/final.v``
     - 250bbafec1d706d4
     - the same in top_eco_4

So the base flow of 1.1 gives release 1.0's databases, and the ECO rounds of
make give the rounds that bank_eco_2 and top_eco_4 made by hand, the bank's
included, although the script has changed since that round (the clock wires
copied before the repair, a dropped clock wire put back before the route,
the top's Vt swaps ahead of the repair and the routed-net check), since none
of those changes alters the bank's round. The bank's
ECO netlist is release 1.0's, since the rounds add the same 50 hold buffers,
and only the routing differs.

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
     - +19.1 ps
     - +10.1 ps
     - 0.37% (2.59 mV)
     - 11,814
     - 56.2 mW
   * - ``almonte_emt_943``
     - SIGNOFF PASS, 31 checks
     - +14.0 ps
     - +10.6 ps
     - 0.98% (6.86 mV)
     - 15,790
     - 457.1 mW

::

    SIGNOFF PASS emt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_bank_943: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS almonte_emt: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS almonte_emt_943: 31 passed; not applicable: antenna, rebuilt, faults

Every run passed record against ``runs/signoff.csv``. The top's port skew is
47.3 ps at 980 ps (limit 49 ps) and 43.4 ps at 943 ps (limit 47.15 ps), with
the two leaf buffers of the ECO configuration's ``[frozen]`` except. At a
release the mutants are counted by the top's testbench alone: the bank read
29 of 30 and 19 of 20 at both periods, with survivors 25 (``beat_s2``) and
103 (``st_dropped``), and mutant 21 was decided this time. The top read 30 of
30 and 19 of 20 at both periods, survivor 95 (``st_uncorrectable`` of
``u_bank6``).

Own checks
----------

Base revision (own-checks), all passing::

    emt_bank floorplan check: PASS
    VTMIX emt_bank SLVT 0.49% of 11764 standard cells in build/emt_bank/final.odb, limit 35%: PASS
    VTMIX almonte_emt SLVT 14.35% of 15787 standard cells in build/almonte_emt/final.odb, limit 35%: PASS
    FOURSTATE PASS       (415 clk and 48 clk_reg cycles after reset, 0 unknown samples, 60 of 60 results)
    SCAN PASS            (bank 4 chains, top 36 chains, 0 misses)
    almonte_emt floorplan check: PASS
    FLAT PASS            (setup +26.9 ps SS, hold +3.7 ps FF between registers, +9.8 ps at inputs)

ECO revision (own-checks-eco), all passing::

    VTMIX emt_bank SLVT 0.49% of 11814 standard cells in build/eco/emt_bank/final.odb, limit 35%: PASS
    emt_bank floorplan check: PASS
    ECOCOUNT emt_bank 50 of 11764 standard cells changed (0.43%), limit 4%: PASS
    VTMIX almonte_emt SLVT 14.39% of 15790 standard cells in build/eco/almonte_emt/final.odb, limit 35%: PASS
    ECO wires of emt_bank: wires kept 12284 nets, routed again 53, clock nets with the base's wires 317 of 317: ECOWIRES PASS
    ECOCOUNT almonte_emt 12 of 15787 standard cells changed (0.08%), limit 4%: PASS
    SCAN PASS            (bank and top, 0 misses)
    ECO wires of almonte_emt: wires kept 16116 nets, routed again 27, clock nets with the base's wires 252 of 252: ECOWIRES PASS
    almonte_emt floorplan check: PASS
    FLAT PASS            (setup +5.7 ps SS, hold +3.7 ps FF between registers, +10.7 ps at inputs)

The routed-net check of the route and the ECO rounds (``check_nets_routed``)
ran in this build for the first time, in both levels' routes and both
rounds, and raised no error (it prints nothing when every net with two or
more pins has wires). The base's final files are still release 1.0's, so the
check changes nothing in the route. The clock rule spacing measurement (``make
eco-ndr-spacing``) came after eec277b and did not run here; the rounds'
DEF files are those that ndr_spacing_1 measured.

Hand-off
--------

Both trees were built after the sign-off runs that they compare with, and
each manifest reads both runs' verdicts as PASS. Each revision's SPEF of both
levels is equal, apart from the date, to its sign-off run's own. The model
comparison passed at every port of both revisions (305 ports and 1,218 arcs
a view, four views a revision), against the 0.5 ps tolerance:

.. list-table::
   :header-rows: 1

   * - Revision
     - Largest optimism
     - Largest pessimism
   * - Base
     - 0.09 ps (late, ``scan_out[19]`` at SS)
     - 11.04 ps (hold, ``scan_in[5]`` at SS)
   * - ECO
     - 0.09 ps (late, ``scan_out[19]`` at SS)
     - 11.04 ps (hold, ``scan_in[5]`` at SS)

Every other largest figure is negative (pessimistic), down to -0.49 ps for
early outputs (``scan_out[5]`` at SS, ECO).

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
     - 45
     - 199
   * - Placement
     - 33
     - 177
   * - Clock tree and its repair
     - 160
     - 177
   * - Global route
     - 72
     - 95
   * - Detailed route
     - 1,392
     - 1,143
   * - Closure on the routed extraction
     -
     - 1,451
   * - Finish and GDS
     - 28
     - 365
   * - Sign-off at 980 ps (6 jobs)
     - 473
     - 3,050
   * - ECO round at 943 ps with both router checks, and GDS
     - 366
     - 1,561
   * - Sign-off at 943 ps (6 jobs)
     - 433
     - 3,860

The longest chain set the build's time: the bank's flow to its views
(20:12 to 20:42), the top's flow (to 21:43), its sign-off at 980 ps (to
22:34), its ECO round (to 23:00), its sign-off at 943 ps (to 00:04), and the
ECO revision's own checks and hand-off views (to 00:16). The bank's sign-off
runs and round ran beside the top's flow and were done by 21:04. The top's
ECO round peaked at 25 GB and its router checks at 31 GB, beside the base's
own checks and hand-off views.

Not covered
-----------

- One build was made, so the release's reproducibility rests on the digests
  above, against release_1 and against the rounds made by hand, not on a
  second release build.
- The clock rule spacing measurement (``make eco-ndr-spacing``) and the
  other commits after eec277b were not part of this build.
