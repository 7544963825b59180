Bank, both revisions, under the limits of the RTL freeze
========================================================

The specification's limits gained a die-area goal for the bank (at most
15,300 um2) and a cell ceiling of 24,000 at the RTL freeze. The bank's
databases were not rebuilt: the common route, finish and stage-report
scripts give byte-identical results (commit c4f71c8). Both revisions ran
the whole sign-off command again through make (``make signoff-bank
signoff-bank-943``, status files in ``build/signoff``), with the testbench
of commit f1e812e.

::

    SIGNOFF PASS emt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_bank_943: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - emt_bank (980 ps)
     - emt_bank_943
   * - Setup, func SS
     - +35.7 ps
     - +20.2 ps
   * - Hold, func FF
     - +4.8 ps
     - +6.9 ps
   * - Die area (goal at most 15,300 um2)
     - 15,140.4 um2
     - 15,140.4 um2
   * - Cells (ceiling 24,000)
     - 11,764
     - 11,814 (50 added)
   * - IR drop
     - 0.35%
     - 0.38%
   * - Power
     - 55.5 mW
     - 56.2 mW
   * - Mutants caught
     - 96.7%, control 95.0%
     - 96.7%, control 95.0%
   * - Wall time of the run (4 jobs)
     - 616 s
     - 620 s

The two bank mutants that survive change the bank's outputs only while the
bank is held by reset and its clearing sweep: ``beat_s2`` set while held
(``rtl/emt_bank.sv`` line 134) and ``st_dropped`` set while held
(``rtl/emt_bank_result.sv`` line 42). The top gates every bank output by its
own valid and beat flags, which are 0 from reset until the first slot after
the sweep, so no test at the top's ports can see them. They are not
equivalent at the bank's own pins, which the interface note requires to be 0
in any cycle without a lookup or a beat; the bank is only simulated inside
the top, so that requirement has no check of its own.
