Bank ECO revision at 943 ps
===========================

The routed bank of bank_signoff_1 was taken to 943 ps by one scripted repair
round (``make eco-bank``, ``eco/repair_943.tcl``, 8 threads) and signed off with
its own configuration (``signoff run signoff/emt_bank_943.toml --record``, out
folder ``build/signoff/emt_bank_943``).

The base layout already met 943 ps on its own extraction, so the round only
raised the hold margin, which flat timing at the top reads 4 to 6 ps lower than
the bank alone. Repair at a hold margin of 10 ps added 50 buffers. Every signal
net was then routed again from a new global route, since an incremental route
of the 99 touched nets left 'pin not visited' breaks on untouched ones. A first
attempt wrote the database after the last extraction, which drops the router's
patches, and sign-off's routing check found 10,000 min-area and corner-spacing
markers; the database is now written first.

.. list-table::
   :header-rows: 1

   * - At 943 ps
     - Base (flow extraction)
     - After the round (flow extraction)
     - Sign-off
   * - Setup, SS
     - +18.7 ps
     - +19.9 ps
     - +20.2 ps
   * - Hold, FF
     - +4.8 ps
     - +6.9 ps
     - +6.9 ps
   * - Cells changed
     - 
     - 50 added of 12,914 (0.39%)
     - frozen: ports, logic and clock tree kept

::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS emt_bank_943: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Other figures of the run: 11,814 cells, 1,933.0 um2, 55.73% utilization, power
56.2 mW, IR drop 0.38%, clock skew 52.9 ps, lines 98.8%, mutants 96.7% and 95%,
0 DRC and 0 router markers. The bench ran at 0.943 ns (``+period_ns=0.943``).
The figures are recorded in ``signoff.csv`` under emt_bank_943.
