Top closure on the routed extraction
====================================

The 2:1 top of top_signoff_3's second run missed hold into ``u_bank0`` and
``u_bank1`` by up to 12.5 ps on its routed wires. The closure stage
(``flow/almonte_emt/closure.tcl``, ``make top-finish``, 8 threads) extracts the
routed top with the sign-off command's rules, repairs hold at a margin of 15 ps,
places the new cells with every routed cell locked and routes every signal net
again. It runs between detailed routing and finish.

::

    routed: setup slow -8.6 ps, hold fast -12.5 ps
    [INFO RSZ-0046] Found 130 endpoints with hold violations.
    CLOSURE cells added or changed: 189
    closure router violations 0, 189 cells added or changed, every signal net routed again

The flow's own reports (extracted, both corners, the bank's views):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (5_2_route)
     - After closure (final)
   * - Setup SS at 980 ps
     - +27.3 ps
     - +35.2 ps
   * - Setup SS at 943 ps
     - -8.6 ps
     - -0.7 ps
   * - Hold FF
     - -12.5 ps (30 endpoints)
     - +9.2 ps
   * - Cells (hold buffers)
     - 15,656 (2,811)
     - 15,787 (2,942)
   * - Router markers
     - 0
     - 0

A first closure at a margin of 5 ps added 49 buffers and left -3.5 ps at
5 endpoints, because routing every signal net again moved hold by up to 8.5 ps;
the margin went to 15 ps. The stage took 1,505 s (most of it the second
detailed route) and 19.5 GB.

Stage times of the top in this build (8 threads): synthesis 16 s, floorplan,
scan and grid 197 s, placement 158 s, tree 56 s and 114 s, global route 98 s,
detailed route 1,199 s, closure 1,505 s, finish 434 s, GDS 28 s.
