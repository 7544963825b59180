Top ECO round at 943 ps on the 2:1 top
======================================

``make eco-top`` (``eco/repair_943.tcl``, 8 threads) on the top of
top_signoff_4, timed on that run's extraction, with the bank's ECO views of
bank_signoff_3. Setup margin 0, hold margin 10 ps.

::

    base at 943 ps: setup slow 0.4 ps, hold fast 9.5 ps, hold slow 33.3 ps
    cells: 2 added, 0 resized, 0 moved, 0 removed, 2 of 30782 (0.01%)
    router violations 0, 4 nets on changed cells, every signal net routed again
    after the round: setup slow 5.6 ps, hold fast 9.5 ps, hold slow 33.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 943 ps
     - After the round
   * - Setup SS (WNS)
     - +0.4 ps
     - +5.6 ps
   * - TNS
     - 0
     - 0
   * - Hold FF
     - +9.5 ps
     - +9.5 ps
   * - Cells changed
     -
     - 2 added, 0.01% of 15,787 standard cells (``make eco-count-top``)
   * - Router markers
     -
     - 0

Setup was already met at 943 ps by the base, so the round made no setup
change. The two hold buffers bring the paths under the 10 ps margin; the round
routes every signal net again when any cell changes. The "after" figures come
from the round's own extraction, not from the sign-off command.

The revision's whole sign-off ran afterwards on this round (top_signoff_5,
SIGNOFF PASS once its record was written) and in the release build release_1,
which remade the round from an empty build.
