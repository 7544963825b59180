Layout of the error log fix (logfix_1)
=======================================

Both levels laid out again from the RTL of efb1102, which counts a
``LOG_DATA`` read cut by ``rst_reg_n`` and a rebuild's further uncorrectable
ways as lost log entries. The build ran in a clone of main with ``build/``
linked to an empty folder, at the pinned thread counts (bank flow 4, top flow
and ECO rounds 8). It was not one make: the clone was brought forward three
times while it ran, for the faults below, and each make went on from the
stages whose inputs had not changed. The last make was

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

Verdicts so far
---------------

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

::

    SIGNOFF PASS emt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_bank_943: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS almonte_emt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top reads port skew 45.5 ps (limit 49 ps) and clock skew 112.0 ps. The
bank's ECO round added 38 hold buffers (0.30% of 12,753 cells) and kept the
router's 106 markers of its base, none new. The mutant survivor at the top is
95 (``st_uncorrectable`` of ``u_bank6``), as before.
