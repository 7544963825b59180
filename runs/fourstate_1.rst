Four-state run from a time-zero reset
=====================================

``make fourstate`` simulates the synthesized netlists of the top and the bank in
Icarus with every input but the clocks unknown wherever the interface allows,
both resets asserted from time zero (``rst_n`` for 16 ``clk`` cycles,
``rst_reg_n`` for 4 ``clk_reg`` cycles), then 64 cycles of lookups and three
register transfers.

It failed with 138 unknown samples of ``lkp_rsp_valid``, ``lkp_rsp_hit`` and
``lkp_rsp_error`` from about cycle 310 after ``rst_n`` rose, and passed when
``rst_n`` was held high for 16 cycles before the reset. Dumping the top's nets
showed the gated clock of the slot's key register going unknown at 290.6 ns,
fed by the command sequencer's state, which had taken an unknown bus write. The
bridge's request synchronizer was unknown from 17.2 to 23.0 ns: the main domain
left its reset at 17.2 ns, while the register side's request flop was first
reset by its own synchronized reset at 21.3 ns (the third ``clk_reg`` edge).

In silicon that flop holds a random value at power-up, and the bridge could
take it as a request and write a register after the main reset had cleared
it. Commit 1082aab synchronizes ``rst_reg_n`` into the main domain as well, and
the bridge starts no transfer while it reads low (DR-16).

.. list-table::
   :header-rows: 1

   * - Netlists
     - Unknown samples
     - Results
   * - before (top of top_route_1)
     - 138
     - 60 of 60
   * - after (synthesis of commit 1082aab)
     - 0
     - 60 of 60

The RTL bench (12 runs) passed on the change, and so did the bank's whole
sign-off (bank_signoff_2).
