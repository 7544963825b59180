Top placement at the 2:1 outline
================================

The top was re-floorplanned to the chip's slot, 633.96 x 316.98 um (2.000:1,
200,950 um2), with the same height and a west strip of 169.3 um in place of
40 um (``flow/almonte_emt/floorplan.tcl``). The top's registers are set in
zones of the strip along the data flow after a first global placement, each
group moved as a block and shrunk to fit, and the logic is placed again around
them (``flow/almonte_emt/place.tcl``). The west strip's M5 and M6 straps were
doubled to a 5.4 um pitch (``flow/almonte_emt/pdn.tcl``; 15 M5 and 28 to 29 M6
straps added on each net).

::

    die 633.960 x 316.980 um (2.000:1), west strip 169.344 um, bank 100.494 x 150.660 um, channel 11.826 um, spine 11.880 um
    zone register 1162 registers, from 75.8,3.7 (175.8 x 153.5 um) to 3.1,3.9, scale 0.92 x 0.74
    zone command   209 registers, from 116.9,129.9 (110.9 x 54.7 um) to 123.3,133.5, scale 0.38 x 0.90
    zone lookup    150 registers, from 1.1,129.9 (170.8 x 49.6 um) to 3.1,129.9, scale 0.22 x 1.00
    zone slot      248 registers, from 26.2,107.9 (113.4 x 67.5 um) to 46.1,133.5, scale 0.63 x 0.73

Three placements were judged on their placed timing (slow corner, ideal clocks,
the bank's own views, after the placement's repair) and the trial global route:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS 980 ps
     - WNS 943 ps
     - Note
   * - Second pass incremental, wirelength-driven
     - -109.9 ps
     -
     - the second pass skipped every placed cell (GPL-0156), so the logic stayed
       behind its moved registers and repair added 7,138 buffers
   * - Second pass from the first one's cells, wirelength-driven
     - -191.9 ps (1 endpoint)
     - -227.8 ps
     - ``cmd_fp[0]``: the fingerprint's wildcard compare, a 14-input chain, was
       spread between the hash and the command registers; every other endpoint
       +5 ps or better at 943 ps; trial route 0 overflow after 13 extra passes
   * - Timing-driven, the same zones
     - +43.8 ps
     - +8.0 ps
     - kept; the second pass ends at once, since the moves leave the overflow
       under 0.3

The maintenance operands (``maint_*``) were first set with the register side,
and the hash and command multiplexers that they share with the lookup key were
drawn between the south end and the mouth. They now sit in the slot zone.

In the 40 um strip of the earlier outline the timing-driven mode had stretched
the hash's XOR trees along the strip (top_place_3). In the 170 um strip it
gives the best placed slack, so ``TOP_GPL_TIMING_DRIVEN`` is now 1.

Not run on the kept placement: the trial global route (``make top-congestion``),
since the flow's own global route follows at once.
