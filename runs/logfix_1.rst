Layout of the error log fix (logfix_1)
=======================================

Both levels laid out again from the RTL of efb1102, which counts a
``LOG_DATA`` read cut by ``rst_reg_n`` and a rebuild's further uncorrectable
ways as lost log entries. The build ran in a clone of main with ``build/``
linked to an empty folder, at the pinned thread counts (bank flow 4, top flow
and ECO rounds 8). It was not one make: the clone, first at efb1102, was
brought forward four times while it ran, for the tests and the faults below,
and each make went on from the stages whose inputs had not changed. The last
make was

::

    make -k -j3 signoff handoff SIGNOFF_THREADS=12 SIGNOFF_ARGS_emt_bank=--record \
      SIGNOFF_ARGS_almonte_emt=--record SIGNOFF_ARGS_emt_bank_943=--record \
      SIGNOFF_ARGS_almonte_emt_943=--record

on the files of commit fb5cac0. The sign-off runs were not under the release
bars, and each wrote its figures to ``runs/signoff.csv``.

Faults met on the way
---------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Seen
     - Fix
   * - Bank sign-off on 43bc7ce
     - ``fail bench/runs: 14 runs (at most 12)``
     - the two new tests run after ``reset_read`` and ``reset_write`` in one
       run each (``+test=`` takes a list), commit 3cc68a4
   * - Top grid stage
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``: the merge
       columns' 326 cells sat in R0 on an MX row, their VDD pins on a VSS
       rail, after the taller bank moved the spine's middle one row
     - the cells take the orientation of their row, commit 26f11c8
   * - Top sign-off, first run
     - ``fail port_skew/func/SS/clk: 0.055378 ns (at most 0.049),
       u_csr.u_log.g_entry[12].value[11]$_DFF_P_/CLK at 0.5429, mean 0.4875``,
       the last flop of scan chain 32 behind its log entry's clock gate
     - a stage before finish gives that gate and its two buffers SLVT,
       17.4 ps earlier at SS in the flow's own timing, commit fb5cac0
   * - The machine
     - ``xvfb-run`` missing, so the bank's route picture failed
     - Debian's xvfb and imagemagick installed, as the README's tool list
       has it (CI makes no picture)

The bank's flow, sign-off and ECO round ran on files whose bank inputs are
those of fb5cac0, so they were not run again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
     - Cells
     - Power
   * - ``emt_bank`` (980 ps)
     - SIGNOFF PASS, 28 checks
     - +56.0 ps
     - +2.8 ps
     - 0.53% (3.74 mV)
     - 11,600
     - 55.4 mW
   * - ``almonte_emt`` (980 ps)
     - SIGNOFF PASS, 29 checks
     - +33.2 ps
     - +11.7 ps
     - 0.95% (6.62 mV)
     - 16,259
     - 450.9 mW
   * - ``emt_bank_943``
     - SIGNOFF PASS, 29 checks
     - +39.4 ps
     - +4.6 ps
     - 0.56% (3.90 mV)
     - 11,638
     - 56.1 mW
   * - ``almonte_emt_943``
     - SIGNOFF PASS, 30 checks
     - +8.5 ps
     - +12.2 ps
     - 0.96% (6.70 mV)
     - 16,259
     - 456.7 mW

::

    SIGNOFF PASS emt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_bank_943: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS almonte_emt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS almonte_emt_943: 30 passed; not applicable: antenna, rebuilt, faults, record

The top reads port skew 45.5 ps at 980 ps (limit 49 ps) and 39.4 ps at 943 ps
(limit 47.15 ps), and clock skew 112.0 ps. Against release 1.1 the base's
setup grew at the bank (+56.0 against +35.7 ps) and fell a little at the
top (+33.2 against +35.2 ps), and the bank's fast-corner hold fell from
+4.8 to +2.8 ps. Mutants: the bank caught 30 of 30 and 20 of 20 with its
own bench (29 and 19 by the top's testbench alone), the top 30 of 30 and
19 of 20, survivor 95 (``st_uncorrectable`` of ``u_bank6``), as before.
The ``record`` check wrote each run's figures to ``runs/signoff.csv`` and
compared none.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Before (flow timing at 943 ps)
     - Changes
     - After
     - Router markers
   * - Bank
     - setup +28.6 ps, hold +2.8 ps (FF)
     - 38 hold buffers added
     - setup +28.6 ps, hold +10.0 ps
     - 106, the base's 106, none new
   * - Top
     - setup -3.8 ps, hold +11.7 ps (FF)
     - the two leaf buffers of ``u_slot.request_clk`` to RVT, 2 more Vt
       swaps by the repair
     - setup +8.5 ps, hold +12.2 ps
     - 140, the base's 140, none new

The top's round met setup by 8.5 ps in its own timing, short of its 15 ps
margin, and the sign-off run at 943 ps reads +8.5 ps.

Own checks
----------

Base revision (own-checks), all passing::

    emt_bank floorplan check: PASS
    VTMIX emt_bank SLVT 0.53% of 11600 standard cells in build/emt_bank/final.odb, limit 35%: PASS
    VTMIX almonte_emt SLVT 16.95% of 16259 standard cells in build/almonte_emt/final.odb, limit 35%: PASS
    FOURSTATE checked 415 clk and 48 clk_reg cycles after reset, 0 unknown samples, 60 requests, 60 results
    SCAN 4 chains, 16864 flop readings, 543 shift cycles, 0 scan_out misses, 0 flop misses
    SCAN 36 chains, 148880 flop readings, 569 shift cycles, 0 scan_out misses, 0 flop misses
    almonte_emt floorplan check: PASS
    FLAT PASS

Flat timing of the base read setup +24.7 ps at SS and hold +2.8 ps at FF
between registers, hold +26.0 ps at inputs and +54.6 ps at outputs (FF).

ECO revision (own-checks-eco), all passing (the ECO wires and scan lines
condensed from their reports)::

    VTMIX emt_bank SLVT 0.53% of 11638 standard cells in build/eco/emt_bank/final.odb, limit 35%: PASS
    emt_bank floorplan check: PASS
    ECOCOUNT emt_bank 38 of 11600 standard cells changed (0.33%), limit 4%: PASS
    VTMIX almonte_emt SLVT 16.96% of 16259 standard cells in build/eco/almonte_emt/final.odb, limit 35%: PASS
    ECOCOUNT almonte_emt 4 of 16259 standard cells changed (0.02%), limit 4%: PASS
    ECO wires of emt_bank: wires kept 12129 nets, routed again 40, clock nets with the base's wires 313 of 313: ECOWIRES PASS
    ECO wires of almonte_emt: wires kept 16604 nets, routed again 10, clock nets with the base's wires 252 of 252: ECOWIRES PASS
    SCAN PASS            (bank and top, 0 misses)
    almonte_emt floorplan check: PASS
    FLAT PASS

Flat timing of the ECO revision at 943 ps read setup +0.1 ps at SS and hold
+10.0 ps at FF between registers, setup +22.4 ps and hold +26.1 ps at inputs.
The sign-off run reads the top's setup at +8.5 ps on the banks' views; flat
timing, with each bank's own parasitics, leaves 0.1 ps. Two of the bank's
re-routed nets are on no changed cell, with a base wire across a changed
cell (``make eco-wires``). The clock rule spacing measurement (``make
eco-ndr-spacing``) found 3 pairs on 1 bank net beside 1 clock net at the
layer's own spacing (0.018 um, run 0.325 um), and none at the top; both bases
have none.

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
     - 0.03 ps (late, ``scan_out[28]`` at SS)
     - 9.82 ps (hold, ``scan_in[5]`` at SS)
   * - ECO
     - 0.02 ps (late, ``scan_out[28]`` at SS)
     - 9.82 ps (hold, ``scan_in[5]`` at SS)

The last make ended with exit 0.

Wall time
---------

From ``make stage-times``, in seconds. The runs overlapped as the makes
started them, with CI twice beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Synthesis, floorplan, scan, grid
     - 52
     - 275
   * - Placement
     - 36
     - 159
   * - Clock tree and its repair
     - 194
     - 236
   * - Global route
     - 87
     - 138
   * - Detailed route
     - 1,829
     - 1,729
   * - Closure on the routed extraction
     -
     - 1,679
   * - Clock cell Vt stage, finish and GDS
     - 47
     - 562
   * - Sign-off at 980 ps
     - 668
     - 4,320 (12 jobs)
   * - ECO round with both router checks
     - 547
     - 2,194
   * - Sign-off at 943 ps
     - 715
     - 3,433 (12 jobs)

Not covered
-----------

- No release build: the runs were made without the release bars, and the
  makes did not run uninterrupted from an empty folder.
- The top's first sign-off run (before the clock Vt stage) was stopped once
  its clocks check had failed, before its DRC check; the second run passed
  every check.
